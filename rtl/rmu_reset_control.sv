// Reset synchronizers, the clk reset pipeline and the start-up timer
module rmu_reset_control (
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic port_reset_n,
  output logic core_reset_n,
  output logic slice_reset_n,
  output logic cfg_reset_n,
  output logic core_reset_cfg_n,
  output logic ports_open,
  output logic ports_opening,
  output logic credit_starting
);

  // The port registers take the synchronizer's output, so that the ports close
  // at the first clk edge with rst_n low. The rest of the clk domain and the
  // slices take it one and two registers later, which only delays their release.
  localparam logic [5:0] OPEN_AT = 6'd5;
  localparam logic [5:0] CREDIT_AT = 6'd34;

  rmu_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (port_reset_n)
  );

  rmu_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .reset_n   (cfg_reset_n)
  );

  // rst_n seen in cfg_clk
  // The register port takes this as data in registers that rst_n does not reset, so it passes one
  // more register and changes only at a cfg_clk edge. Straight from the synchronizer it would fall
  // anywhere in the cycle and could split those registers.
  logic core_reset_cfg_sync_n;

  rmu_reset_sync u_core_reset_cfg (
    .clk       (cfg_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_cfg_sync_n)
  );

  always_ff @(posedge cfg_clk) begin
    core_reset_cfg_n <= core_reset_cfg_sync_n;
  end

  // pipeline
  always_ff @(posedge clk) begin
    core_reset_n <= port_reset_n;
    slice_reset_n <= core_reset_n;
  end

  // start-up timer
  // The ports take nothing in the first 8 cycles after rst_n rises (the AXI
  // ready outputs rise after edge 9), and the first response credit is high
  // after edge 38, inside the specification's window of 32 to 48. The response
  // distributor sits across the die, so it takes ports_opening and
  // credit_starting a cycle early and registers them once more under the same
  // reset.
  logic [5:0] startup;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      startup <= '0;
      ports_open <= 1'b0;
      ports_opening <= 1'b0;
      credit_starting <= 1'b0;
    end else begin
      if (!credit_starting) begin
        startup <= startup + 1'b1;
      end
      if (startup == OPEN_AT) begin
        ports_open <= 1'b1;
      end
      if (startup == OPEN_AT - 1'b1) begin
        ports_opening <= 1'b1;
      end
      if (startup == CREDIT_AT - 1'b1) begin
        credit_starting <= 1'b1;
      end
    end
  end

endmodule

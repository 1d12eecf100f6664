// Reset synchronizer: asynchronous assertion, synchronous release
module rmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan test drives the reset from the pin. The two arms of the bypass are
  // kept nets, so that synthesis builds the mux as two gates and an OR and
  // adds no consensus term of rst_n and stage[1]: with test_mode low, rst_n
  // then reaches nothing past the synchronizer.
  (* keep *) logic pin_arm;
  (* keep *) logic sync_arm;

  assign pin_arm = test_mode & rst_n;
  assign sync_arm = !test_mode & stage[1];
  assign reset_n = pin_arm | sync_arm;

endmodule

// Simulation model of the kit's fakeram_256x64 single-port macro
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // A write replaces the word, where the kit's model ORs it into the old one. Read data is
  // registered. The output is unknown after a write, while disabled, and when the enable, the
  // write enable or the address is unknown while enabled.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end
    else if (ce_in === 1'b1 && (^{we_in, addr_in}) !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
    else begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int row = 0; row < 256; row++) begin
          memory[row] <= 'x;
        end
      end
    end
  end

endmodule

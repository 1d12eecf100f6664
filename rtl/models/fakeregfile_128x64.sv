// Simulation model of the kit's fakeregfile_128x64 macro, one read and one write port
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // write port, bits under the mask replaced
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && (^waddr_in) !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      for (int row = 0; row < 128; row++) begin
        memory[row] <= 'x;
      end
    end
  end

  // Read data is registered. A read and a write of one address at the same edge return the
  // old word. The output is unknown while disabled and when the enable or the address is unknown.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && (^raddr_in) !== 1'bx) begin
      rdata_out <= memory[raddr_in];
    end
    else begin
      rdata_out <= 'x;
    end
  end

endmodule

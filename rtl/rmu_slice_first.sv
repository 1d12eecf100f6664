// One-hot of the lowest set bit, through a parallel prefix OR
module rmu_slice_first #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] span [LEVELS+1];

  // OR of each bit and all below it
  assign span[0] = request;
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_join
        assign span[level+1][bit_index] = span[level][bit_index] | span[level][bit_index-(1<<level)];
      end
      else begin : g_pass
        assign span[level+1][bit_index] = span[level][bit_index];
      end
    end
  end

  assign first = request & ~{span[LEVELS][WIDTH-2:0], 1'b0};

endmodule

// Request queue of four entries with a bypass when empty; a credit pulse for each request taken
module rmu_slice_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        in_valid,
  input  logic [WIDTH-1:0]            in_data,
  output logic                        out_valid,
  output logic [WIDTH-1:0]            out_data,
  input  logic                        take,
  output logic                        credit,

  // entries held, head first
  output logic [DEPTH-1:0][WIDTH-1:0] entry,
  output logic [2:0]                  count
);

  // The head always sits in entry 0, so that the output is one 2:1 multiplexer behind flops.
  logic [2:0]                  count_next;
  logic [2:0]                  write_index;
  logic                        empty;
  logic                        push;
  logic                        pop;

  assign out_valid = !empty || in_valid;
  assign out_data = empty ? in_data : entry[0];
  assign pop = take && !empty;
  assign push = in_valid && !(empty && take);
  assign write_index = count - 3'(pop);
  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      empty <= 1'b1;
      credit <= 1'b0;
    end
    else begin
      count <= count_next;
      empty <= (count_next == 3'd0);
      credit <= take;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_index == 3'(index)) begin
        entry[index] <= in_data;
      end
      else if (pop && index < DEPTH - 1) begin
        entry[index] <= entry[(index + 1) % DEPTH];
      end
    end
  end

endmodule

// AXI input register: two slots, with ready from a flop
module rmu_input_register #(
  parameter int WIDTH = 1,
  parameter int KEY_WIDTH = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [(KEY_WIDTH > 0 ? KEY_WIDTH : 1)-1:0] out_key,
  input  logic             out_take
);

  // The take only moves the read pointer. It comes late in the cycle, at the
  // end of the issue decision, and is kept off the enables of the wide slots.
  logic [WIDTH-1:0] slot [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             accept;

  assign accept = in_valid && in_ready;
  assign count_next = count + 2'(accept) - 2'(out_take);
  assign out_valid = count != 2'd0;
  assign out_data = slot[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (out_take) begin
        read_pointer <= !read_pointer;
      end
      in_ready <= open && count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot[write_pointer] <= in_data;
    end
  end

  // head key
  // The top KEY_WIDTH bits of the head (the AXI ID) also sit in a register of
  // their own, so that the lookups by ID start from a flop and not from the
  // slot multiplexer behind the read pointer.
  if (KEY_WIDTH > 0) begin : g_key
    logic [KEY_WIDTH-1:0] in_key;

    assign in_key = in_data[WIDTH-1 -: KEY_WIDTH];

    always_ff @(posedge clk) begin
      if (out_take) begin
        out_key <= (count == 2'd2) ? slot[!read_pointer][WIDTH-1 -: KEY_WIDTH] : in_key;
      end else if (count == 2'd0) begin
        out_key <= in_key;
      end
    end
  end else begin : g_no_key
    assign out_key = '0;
  end

endmodule

// AXI output register with a skid buffer behind it
module rmu_output_queue #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             dequeue
);

  localparam int SKID = DEPTH - 1;
  localparam int POINTER_WIDTH = (SKID > 1) ? $clog2(SKID) : 1;
  localparam int COUNT_WIDTH = $clog2(SKID + 1);

  // The bus is written into the skid slot at the write pointer in every cycle
  // unless the skid is full, and the pointer moves on only with a valid word.
  // A word that goes straight on into the output register is also written, and
  // the read pointer steps over it. The slot enables so depend on flops alone,
  // not on the bus valid or the ready input, which both arrive late.
  logic [WIDTH-1:0]         skid_data [SKID];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   skid_count;
  logic                     head_free;
  logic                     skid_empty;
  logic                     head_load;
  logic                     skid_full;

  assign dequeue = out_valid && out_ready;
  assign head_free = !out_valid || out_ready;
  assign skid_empty = skid_count == '0;
  assign skid_full = skid_count == COUNT_WIDTH'(SKID);
  assign head_load = head_free && (!skid_empty || in_valid);

  // valid, count and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (head_free) begin
        out_valid <= !skid_empty || in_valid;
      end
      skid_count <= skid_count + COUNT_WIDTH'(in_valid) - COUNT_WIDTH'(head_load);
      if (head_load) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(SKID - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (in_valid) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(SKID - 1)) ? '0 : write_pointer + 1'b1;
      end
    end
  end

  // data
  logic [WIDTH-1:0] skid_head;

  always_comb begin
    skid_head = '0;
    for (int k = 0; k < SKID; k++) begin
      skid_head = skid_head | ((read_pointer == POINTER_WIDTH'(k)) ? skid_data[k] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= skid_empty ? in_data : skid_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_full) begin
      skid_data[write_pointer] <= in_data;
    end
  end

endmodule

// Response buffer, ROB and R output of the slice.
// A response waits in the response register and a buffer of three lines until the ROB port is
// free, and its line is written as two half-lines. A granted R line owns the port for the two
// cycles after its grant is sampled, and leaves on the R bus in the cycle after that, with the
// lanes outside the request's mask zeroed.
module rmu_slice_response
  import rmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // from the distributor
  input  logic                   rsp_valid,
  input  logic [TAG_WIDTH-1:0]   rsp_tag,
  input  logic [1:0]             rsp_status,
  input  logic [DATA_WIDTH-1:0]  rsp_data,
  output logic                   rsp_credit,

  // arrival, to the return state and the ORT
  output logic                   arrival_valid,
  output logic [TAG_WIDTH-1:0]   arrival_tag,
  output logic [1:0]             arrival_status,
  input  logic                   arrival_has_data,

  // line complete in the ROB
  output logic                   line_done,
  output logic [TAG_WIDTH-1:0]   line_done_tag,

  // granted R line
  input  logic                   read_start,
  input  logic [TAG_WIDTH-1:0]   read_tag,
  input  logic [ID_WIDTH-1:0]    read_id,
  input  logic [1:0]             read_status,

  // byte mask of the line from the ORT
  output logic                   mask_read,
  output logic [TAG_WIDTH-1:0]   mask_tag,
  input  logic [MASK_WIDTH-1:0]  mask_data,

  // read tag freed
  output logic                   read_free,
  output logic [TAG_WIDTH-1:0]   read_free_tag,

  // R bus
  output logic                   rdat_valid,
  output logic [ID_WIDTH-1:0]    rdat_id,
  output logic [1:0]             rdat_resp,
  output logic [DATA_WIDTH-1:0]  rdat_data
);

  localparam int HALF_WIDTH = DATA_WIDTH / 2;
  localparam int BUFFER_LINES = 3;

  // response register at the pin
  logic                  in_new;
  logic                  in_held;
  logic [TAG_WIDTH-1:0]  in_tag;
  logic [1:0]            in_status;
  logic [DATA_WIDTH-1:0] in_data;
  logic                  in_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_new <= 1'b0;
    end
    else begin
      in_new <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      in_tag <= rsp_tag;
      in_status <= rsp_status;
      in_data <= rsp_data;
    end
  end

  assign arrival_valid = in_new;
  assign arrival_tag = in_tag;
  assign arrival_status = in_status;

  // a line that needs the ROB sits in the response register
  assign in_line = (in_new && arrival_has_data) || in_held;

  // buffer lines
  logic [BUFFER_LINES-1:0][DATA_WIDTH-1:0] buffer_data;
  logic [BUFFER_LINES-1:0][TAG_WIDTH-1:0]  buffer_tag;
  logic [1:0]                              buffer_head;
  logic [1:0]                              buffer_tail;
  logic [1:0]                              buffer_count;
  logic                                    head_half;
  logic                                    push;
  logic                                    pop;

  // ROB port: the read of a granted line first, then the oldest line waiting
  logic                  s1_valid;
  logic [TAG_WIDTH-1:0]  s1_tag;
  logic [ID_WIDTH-1:0]   s1_id;
  logic [1:0]            s1_status;
  logic                  port_read;
  logic                  write_now;
  logic [TAG_WIDTH-1:0]  write_tag;
  logic [DATA_WIDTH-1:0] write_line;
  logic [HALF_WIDTH-1:0] write_half;
  logic [7:0]            rob_address;
  logic [HALF_WIDTH-1:0] rob_read_data;

  assign port_read = read_start || s1_valid;
  always_comb begin
    if (buffer_count == 2'd0) begin
      write_tag = in_tag;
      write_line = in_data;
    end
    else if (buffer_head == 2'd0) begin
      write_tag = buffer_tag[0];
      write_line = buffer_data[0];
    end
    else if (buffer_head == 2'd1) begin
      write_tag = buffer_tag[1];
      write_line = buffer_data[1];
    end
    else begin
      write_tag = buffer_tag[2];
      write_line = buffer_data[2];
    end
  end
  assign write_half = head_half ? write_line[DATA_WIDTH-1:HALF_WIDTH] : write_line[HALF_WIDTH-1:0];
  assign write_now = !port_read && (buffer_count != 2'd0 || in_line);

  always_comb begin
    if (read_start) begin
      rob_address = {read_tag, 1'b0};
    end
    else if (s1_valid) begin
      rob_address = {s1_tag, 1'b1};
    end
    else begin
      rob_address = {write_tag, head_half};
    end
  end

  // The second half is always written from the buffer head, because the response register moves
  // into an empty buffer at the edge that writes its first half.
  assign line_done = write_now && head_half;
  assign line_done_tag = write_tag;
  assign pop = line_done;
  assign push = in_line && (buffer_count != 2'(BUFFER_LINES) || pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_held <= 1'b0;
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      head_half <= 1'b0;
    end
    else begin
      in_held <= in_line && !push;
      if (push) begin
        buffer_tail <= (buffer_tail == 2'(BUFFER_LINES - 1)) ? 2'd0 : buffer_tail + 2'd1;
      end
      if (pop) begin
        buffer_head <= (buffer_head == 2'(BUFFER_LINES - 1)) ? 2'd0 : buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
      if (write_now) begin
        head_half <= !head_half;
      end
    end
  end

  for (genvar line = 0; line < BUFFER_LINES; line++) begin : g_line
    always_ff @(posedge clk) begin
      if (push && buffer_tail == 2'(line)) begin
        buffer_data[line] <= in_data;
        buffer_tag[line] <= in_tag;
      end
    end
  end

  // ROB, four macros side by side, row {tag, half}
  for (genvar bank = 0; bank < 4; bank++) begin : g_rob
    rmu_ram_sp_256x64 u_rob (
      .clk        (clk),
      .enable     (port_read || write_now),
      .write      (write_now),
      .address    (rob_address),
      .write_data (write_half[bank*64 +: 64]),
      .read_data  (rob_read_data[bank*64 +: 64])
    );
  end

  // Credits: one for a response without data as it arrives, one for each line written. Both can
  // fall in one cycle, so a small count holds the one that waits.
  logic [2:0] credit_owed;
  logic [2:0] credit_total;

  assign credit_total = credit_owed + 3'(in_new && !arrival_has_data) + 3'(line_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_owed <= '0;
      rsp_credit <= 1'b0;
    end
    else begin
      credit_owed <= credit_total - 3'(credit_total != 3'd0);
      rsp_credit <= (credit_total != 3'd0);
    end
  end

  // read pipeline
  logic                  s2_valid;
  logic [ID_WIDTH-1:0]   s2_id;
  logic [1:0]            s2_status;
  logic [HALF_WIDTH-1:0] first_half;
  logic [MASK_WIDTH-1:0] lane_enable;
  logic [DATA_WIDTH-1:0] lane_bits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end
    else begin
      s1_valid <= read_start;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag <= read_tag;
    s1_id <= read_id;
    s1_status <= read_status;
    s2_id <= s1_id;
    s2_status <= s1_status;
    if (s1_valid) begin
      first_half <= rob_read_data;
    end
  end

  assign mask_read = s1_valid;
  assign mask_tag = s1_tag;
  assign read_free = s1_valid;
  assign read_free_tag = s1_tag;

  // lanes outside the mask, and every lane when idle, are zero
  assign lane_enable = mask_data & {MASK_WIDTH{s2_valid}};
  for (genvar lane = 0; lane < MASK_WIDTH; lane++) begin : g_lane
    assign lane_bits[lane*8 +: 8] = {8{lane_enable[lane]}};
  end

  // R bus registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rdat_valid <= 1'b0;
      rdat_id <= '0;
      rdat_resp <= '0;
    end
    else begin
      rdat_valid <= s2_valid;
      rdat_id <= s2_id & {ID_WIDTH{s2_valid}};
      rdat_resp <= s2_status & {2{s2_valid}};
    end
  end

  always_ff @(posedge clk) begin
    rdat_data <= {rob_read_data, first_half} & lane_bits;
  end

  // the return arbiter never grants this slice's R in two consecutive cycles
  // The check waits for the first reset, because registers start from any state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen) begin
      assert (!(read_start && s1_valid));
    end
  end

endmodule

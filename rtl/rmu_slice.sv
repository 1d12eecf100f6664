// Slice partition of the RMU, one of eight, interleaved by line address.
// Requests from steering wait in a read queue, a write queue and a one-entry atomic register, take a
// tag, and leave as link words through the egress word register; partial writes may first merge in
// the combine buffer. Responses are written to the ROB by tag, and the return state offers the
// nearest ready line and write response to the return arbiter, sending a granted line onto the R bus
// three cycles later. The B of an atomic that returns data leaves for the return arbiter as soon as
// its response arrives, so that its tag holds only the R.
module rmu_slice
  import rmu_pkg::*;
(
  // clock, reset and test
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [SLICE_WIDTH-1:0]        ctl_slice_id,
  input  logic [WINDOW_WIDTH-1:0]       ctl_window,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out,

  // request from steering (north)
  input  logic                          req_valid,
  input  logic [1:0]                    req_kind,
  input  logic                          req_mergeable,
  input  logic [LINE_WIDTH-1:0]         req_line,
  input  logic [ID_WIDTH-1:0]           req_id,
  input  logic [SEQ_WIDTH-1:0]          req_seq,
  input  logic [5:0]                    req_atomic,
  input  logic                          req_compare_upper,
  input  logic [DATA_WIDTH-1:0]         req_data,
  input  logic [STRB_WIDTH-1:0]         req_mask,
  output logic                          req_read_credit,
  output logic                          req_write_credit,
  output logic                          req_atomic_credit,

  // link egress (north)
  output logic                          egr_request,
  input  logic                          egr_grant,
  output logic                          egr_valid,
  output logic [LINK_WORD_WIDTH-1:0]    egr_data,

  // responses from the distributor (south)
  input  logic                          rsp_valid,
  input  logic [TAG_WIDTH-1:0]          rsp_tag,
  input  logic [1:0]                    rsp_status,
  input  logic [DATA_WIDTH-1:0]         rsp_data,
  output logic                          rsp_credit,

  // return candidates and grants (south)
  output logic                          rcand_valid,
  output logic [ID_WIDTH-1:0]           rcand_id,
  output logic [SEQ_WIDTH-1:0]          rcand_seq,
  output logic                          rcand_unordered,
  input  logic                          rcand_grant,
  output logic                          bcand_valid,
  output logic [ID_WIDTH-1:0]           bcand_id,
  output logic [SEQ_WIDTH-1:0]          bcand_seq,
  output logic [1:0]                    bcand_resp,
  input  logic                          bcand_grant,
  output logic                          atomic_b_valid,
  output logic [ID_WIDTH-1:0]           atomic_b_id,
  output logic [1:0]                    atomic_b_resp,

  // next-return advances, broadcast to every slice (south)
  input  logic                          advance_read_valid,
  input  logic [ID_WIDTH-1:0]           advance_read_id,
  input  logic                          advance_write_valid,
  input  logic [ID_WIDTH-1:0]           advance_write_id,

  // read data onto the R bus (south)
  output logic                          rdat_valid,
  output logic [ID_WIDTH-1:0]           rdat_id,
  output logic [1:0]                    rdat_resp,
  output logic [DATA_WIDTH-1:0]         rdat_data
);

  // reset and control pin registers
  logic                    reset_n;
  logic [SLICE_WIDTH-1:0]  slice_id;
  logic [WINDOW_WIDTH-1:0] window;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    slice_id <= ctl_slice_id;
    window <= ctl_window;
  end

  // Scan chains are stitched after synthesis, so the RTL leaves the test pins unused.
  assign scan_out = '0;

  // request pin registers
  logic                   request_valid;
  logic [1:0]             request_kind;
  logic                   request_mergeable;
  logic [LINE_WIDTH-1:0]  request_line;
  logic [ID_WIDTH-1:0]    request_id;
  logic [SEQ_WIDTH-1:0]   request_seq;
  logic [5:0]             request_atomic;
  logic                   request_compare_upper;
  logic [DATA_WIDTH-1:0]  request_data;
  logic [STRB_WIDTH-1:0]  request_mask;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end
    else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      request_kind <= req_kind;
      request_mergeable <= req_mergeable;
      request_line <= req_line;
      request_id <= req_id;
      request_seq <= req_seq;
      request_atomic <= req_atomic;
      request_compare_upper <= req_compare_upper;
      request_data <= req_data;
      request_mask <= req_mask;
    end
  end

  // advance pin registers
  // The three grant inputs come from registers in the strip arbiters and are
  // used here without a pin register, so that each half of the round trip to
  // the arbiter gets a whole cycle.
  logic                 egress_grant;
  logic                 r_grant;
  logic                 b_grant;
  logic                 advance_read;
  logic [ID_WIDTH-1:0]  advance_read_number_id;
  logic                 advance_write;
  logic [ID_WIDTH-1:0]  advance_write_number_id;

  assign egress_grant = egr_grant;
  assign r_grant = rcand_grant;
  assign b_grant = bcand_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      advance_read <= 1'b0;
      advance_write <= 1'b0;
    end
    else begin
      advance_read <= advance_read_valid;
      advance_write <= advance_write_valid;
    end
  end


  always_ff @(posedge clk) begin
    advance_read_number_id <= advance_read_id;
    advance_write_number_id <= advance_write_id;
  end

  // request queues
  // An atomic that returns data (AWATOMIC[5] set) has a register of its own, so that it never waits
  // behind a write that waits for a tag. AtomicStore travels in the write queue.
  localparam int READ_ENTRY_WIDTH = LINE_WIDTH + ID_WIDTH + SEQ_WIDTH + STRB_WIDTH;
  localparam int WRITE_ENTRY_WIDTH = 2 + LINE_WIDTH + ID_WIDTH + SEQ_WIDTH + 6 + 1 + DATA_WIDTH + STRB_WIDTH;
  localparam int WRITE_QUEUE_DEPTH = 4;
  localparam int WRITE_LINE_LSB = WRITE_ENTRY_WIDTH - 2 - LINE_WIDTH;

  logic request_fetch;

  assign request_fetch = request_kind == KIND_ATOMIC && request_atomic[5];

  logic                         read_valid;
  logic [LINE_WIDTH-1:0]        read_line;
  logic [ID_WIDTH-1:0]          read_id;
  logic [SEQ_WIDTH-1:0]         read_seq;
  logic [STRB_WIDTH-1:0]        read_mask;
  logic                         read_go;
  logic                         write_queued;
  logic                         write_valid;
  logic                         write_atomic;
  logic                         write_mergeable;
  logic [LINE_WIDTH-1:0]        write_line;
  logic [ID_WIDTH-1:0]          write_id;
  logic [SEQ_WIDTH-1:0]         write_seq;
  logic [5:0]                   write_operation;
  logic                         write_compare_upper;
  logic [DATA_WIDTH-1:0]        write_data;
  logic [STRB_WIDTH-1:0]        write_mask;
  logic                         write_join;
  logic                         write_go;
  logic [WRITE_QUEUE_DEPTH-1:0][WRITE_ENTRY_WIDTH-1:0] write_entry;
  logic [2:0]                   write_count;
  logic                         write_pop;

  rmu_slice_queue #(.WIDTH(READ_ENTRY_WIDTH)) u_read_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (request_valid && request_kind == KIND_READ),
    .in_data   ({request_line, request_id, request_seq, request_mask}),
    .out_valid (read_valid),
    .out_data  ({read_line, read_id, read_seq, read_mask}),
    .take      (read_go),
    .credit    (req_read_credit),
    .entry     (),
    .count     ()
  );

  rmu_slice_queue #(.WIDTH(WRITE_ENTRY_WIDTH), .DEPTH(WRITE_QUEUE_DEPTH)) u_write_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (request_valid && request_kind != KIND_READ && !request_fetch),
    .in_data   ({request_kind == KIND_ATOMIC, request_mergeable, request_line, request_id, request_seq,
                 request_atomic, request_compare_upper, request_data, request_mask}),
    .out_valid (write_queued),
    .out_data  ({write_atomic, write_mergeable, write_line, write_id, write_seq,
                 write_operation, write_compare_upper, write_data, write_mask}),
    .take      (write_join || write_go),
    .credit    (req_write_credit),
    .entry     (write_entry),
    .count     (write_count)
  );

  // atomic register
  // The atomic still reaches the link in AW order with the writes to its line. When it arrives it
  // notes which queued writes share its line, and it waits until those have left the queue and
  // every combine entry of its line has been sent. Once nothing older of its line is queued, the
  // head of the write queue waits behind it, so that no younger write overtakes it.
  logic                          atomic_valid;
  logic                          atomic_push;
  logic                          atomic_go;
  logic                          atomic_first;
  logic                          atomic_blocked;
  logic [LINE_WIDTH-1:0]         atomic_line;
  logic [ID_WIDTH-1:0]           atomic_id;
  logic [5:0]                    atomic_operation;
  logic                          atomic_compare_upper;
  logic [DATA_WIDTH-1:0]         atomic_data;
  logic [STRB_WIDTH-1:0]         atomic_mask;
  logic [WRITE_QUEUE_DEPTH-1:0]  atomic_ahead;
  logic [WRITE_QUEUE_DEPTH-1:0]  same_line;

  assign atomic_push = request_valid && request_fetch;
  assign write_pop = (write_join || write_go) && write_count != 3'd0;

  // Every line of this slice has the same low bits, the slice index, so they are not compared.
  for (genvar index = 0; index < WRITE_QUEUE_DEPTH; index++) begin : g_same_line
    assign same_line[index] = (write_count > 3'(index))
      && (write_entry[index][WRITE_LINE_LSB + SLICE_WIDTH +: LINE_WIDTH - SLICE_WIDTH]
          == request_line[LINE_WIDTH-1:SLICE_WIDTH]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      atomic_valid <= 1'b0;
      req_atomic_credit <= 1'b0;
    end
    else begin
      atomic_valid <= atomic_push || (atomic_valid && !atomic_go);
      req_atomic_credit <= atomic_go;
    end
  end

  always_ff @(posedge clk) begin
    if (atomic_push) begin
      atomic_ahead <= write_pop ? same_line >> 1 : same_line;
    end
    else if (write_pop) begin
      atomic_ahead <= atomic_ahead >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (atomic_push) begin
      atomic_line <= request_line;
      atomic_id <= request_id;
      atomic_operation <= request_atomic;
      atomic_compare_upper <= request_compare_upper;
      atomic_data <= request_data;
      atomic_mask <= request_mask;
    end
  end

  assign atomic_first = atomic_valid && atomic_ahead == '0;
  assign write_valid = write_queued && !atomic_first;

  // tags
  logic [TAG_WIDTH-1:0] tag;
  logic                 read_allowed;
  logic                 write_allowed;
  logic                 atomic_allowed;
  logic                 allocate;
  logic                 allocate_write;
  logic                 read_free;
  logic [TAG_WIDTH-1:0] read_free_tag;
  logic                 b_free;
  logic [TAG_WIDTH-1:0] b_free_tag;

  rmu_slice_tags u_tags (
    .clk            (clk),
    .reset_n        (reset_n),
    .allocate       (allocate),
    .allocate_write (allocate_write),
    .tag            (tag),
    .read_allowed   (read_allowed),
    .write_allowed  (write_allowed),
    .atomic_allowed (atomic_allowed),
    .read_free      (read_free),
    .read_free_tag  (read_free_tag),
    .write_free     (b_free),
    .write_free_tag (b_free_tag)
  );

  // combine buffer
  logic                         write_wants_tag;
  logic                         write_wants_word;
  logic                         send_request;
  logic                         send_grant;
  logic [TAG_WIDTH-1:0]         send_tag;
  logic [LINE_WIDTH-1:0]        send_line;
  logic [ID_WIDTH-1:0]          send_id;
  logic [SEQ_WIDTH-1:0]         send_seq;
  logic [MERGE_COUNT_WIDTH-1:0] send_merge;
  logic [DATA_WIDTH-1:0]        send_data;
  logic [STRB_WIDTH-1:0]        send_mask;

  rmu_slice_combine u_combine (
    .clk              (clk),
    .reset_n          (reset_n),
    .window           (window),
    .write_valid      (write_valid),
    .write_mergeable  (write_mergeable),
    .write_line       (write_line),
    .write_id         (write_id),
    .write_seq        (write_seq),
    .write_data       (write_data),
    .write_mask       (write_mask),
    .write_join       (write_join),
    .write_wants_tag  (write_wants_tag),
    .write_wants_word (write_wants_word),
    .write_go         (write_go),
    .tag              (tag),
    .atomic_first     (atomic_first),
    .atomic_line      (atomic_line[LINE_WIDTH-1:SLICE_WIDTH]),
    .atomic_blocked   (atomic_blocked),
    .send_request     (send_request),
    .send_grant       (send_grant),
    .send_tag         (send_tag),
    .send_line        (send_line),
    .send_id          (send_id),
    .send_seq         (send_seq),
    .send_merge       (send_merge),
    .send_data        (send_data),
    .send_mask        (send_mask)
  );

  // issue and egress
  logic                         issue_valid;
  logic [TAG_WIDTH-1:0]         issue_tag;
  logic [LINE_WIDTH-1:0]        issue_line;
  logic [1:0]                   issue_class;
  logic [ID_WIDTH-1:0]          issue_id;
  logic [SEQ_WIDTH-1:0]         issue_seq;
  logic [MERGE_COUNT_WIDTH-1:0] issue_merge;
  logic [MASK_WIDTH-1:0]        issue_mask;

  rmu_slice_egress u_egress (
    .clk                 (clk),
    .reset_n             (reset_n),
    .slice_id            (slice_id),
    .tag                 (tag),
    .read_allowed        (read_allowed),
    .write_allowed       (write_allowed),
    .allocate            (allocate),
    .allocate_write      (allocate_write),
    .read_valid          (read_valid),
    .read_line           (read_line),
    .read_id             (read_id),
    .read_seq            (read_seq),
    .read_mask           (read_mask),
    .read_go             (read_go),
    .write_atomic        (write_atomic),
    .write_line          (write_line),
    .write_id            (write_id),
    .write_seq           (write_seq),
    .write_operation     (write_operation),
    .write_compare_upper (write_compare_upper),
    .write_data          (write_data),
    .write_mask          (write_mask),
    .write_wants_tag     (write_wants_tag),
    .write_wants_word    (write_wants_word),
    .write_go            (write_go),
    .atomic_allowed      (atomic_allowed),
    .atomic_first        (atomic_first),
    .atomic_blocked      (atomic_blocked),
    .atomic_line         (atomic_line),
    .atomic_id           (atomic_id),
    .atomic_operation    (atomic_operation),
    .atomic_compare_upper (atomic_compare_upper),
    .atomic_data         (atomic_data),
    .atomic_mask         (atomic_mask),
    .atomic_go           (atomic_go),
    .send_request        (send_request),
    .send_grant          (send_grant),
    .send_tag            (send_tag),
    .send_line           (send_line),
    .send_id             (send_id),
    .send_seq            (send_seq),
    .send_merge          (send_merge),
    .send_data           (send_data),
    .send_mask           (send_mask),
    .egr_request         (egr_request),
    .egr_grant           (egress_grant),
    .egr_valid           (egr_valid),
    .egr_data            (egr_data),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .issue_line          (issue_line),
    .issue_class         (issue_class),
    .issue_id            (issue_id),
    .issue_seq           (issue_seq),
    .issue_merge         (issue_merge),
    .issue_mask          (issue_mask)
  );

  // response buffer, ROB and R output
  logic                   arrival_valid;
  logic [TAG_WIDTH-1:0]   arrival_tag;
  logic [1:0]             arrival_status;
  logic                   arrival_has_data;
  logic                   line_done;
  logic [TAG_WIDTH-1:0]   line_done_tag;
  logic                   read_start;
  logic [TAG_WIDTH-1:0]   read_tag;
  logic [ID_WIDTH-1:0]    read_return_id;
  logic [1:0]             read_status;
  logic                   mask_read;
  logic [TAG_WIDTH-1:0]   mask_tag;
  logic [MASK_WIDTH-1:0]  mask_data;

  rmu_slice_response u_response (
    .clk              (clk),
    .reset_n          (reset_n),
    .rsp_valid        (rsp_valid),
    .rsp_tag          (rsp_tag),
    .rsp_status       (rsp_status),
    .rsp_data         (rsp_data),
    .rsp_credit       (rsp_credit),
    .arrival_valid    (arrival_valid),
    .arrival_tag      (arrival_tag),
    .arrival_status   (arrival_status),
    .arrival_has_data (arrival_has_data),
    .line_done        (line_done),
    .line_done_tag    (line_done_tag),
    .read_start       (read_start),
    .read_tag         (read_tag),
    .read_id          (read_return_id),
    .read_status      (read_status),
    .mask_read        (mask_read),
    .mask_tag         (mask_tag),
    .mask_data        (mask_data),
    .read_free        (read_free),
    .read_free_tag    (read_free_tag),
    .rdat_valid       (rdat_valid),
    .rdat_id          (rdat_id),
    .rdat_resp        (rdat_resp),
    .rdat_data        (rdat_data)
  );

  // ORT
  logic [SEQ_WIDTH-1:0]         ort_seq;
  logic [MERGE_COUNT_WIDTH-1:0] ort_merge;

  rmu_slice_ort u_ort (
    .clk         (clk),
    .write_valid (issue_valid),
    .write_tag   (issue_tag),
    .write_line  (issue_line),
    .write_class (issue_class),
    .write_id    (issue_id),
    .write_seq   (issue_seq),
    .write_merge (issue_merge),
    .write_mask  (issue_mask),
    .info_read   (arrival_valid),
    .info_tag    (arrival_tag),
    .info_seq    (ort_seq),
    .info_merge  (ort_merge),
    .mask_read   (mask_read),
    .mask_tag    (mask_tag),
    .mask_data   (mask_data)
  );

  // return state and candidates
  rmu_slice_return u_return (
    .clk                 (clk),
    .reset_n             (reset_n),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .issue_class         (issue_class),
    .issue_id            (issue_id),
    .arrival_valid       (arrival_valid),
    .arrival_tag         (arrival_tag),
    .arrival_status      (arrival_status),
    .arrival_has_data    (arrival_has_data),
    .ort_seq             (ort_seq),
    .ort_merge           (ort_merge),
    .line_done           (line_done),
    .line_done_tag       (line_done_tag),
    .rcand_grant         (r_grant),
    .bcand_grant         (b_grant),
    .advance_read_valid  (advance_read),
    .advance_read_id     (advance_read_number_id),
    .advance_write_valid (advance_write),
    .advance_write_id    (advance_write_number_id),
    .rcand_valid         (rcand_valid),
    .rcand_id            (rcand_id),
    .rcand_seq           (rcand_seq),
    .rcand_unordered     (rcand_unordered),
    .bcand_valid         (bcand_valid),
    .bcand_id            (bcand_id),
    .bcand_seq           (bcand_seq),
    .bcand_resp          (bcand_resp),
    .atomic_b_valid      (atomic_b_valid),
    .atomic_b_id         (atomic_b_id),
    .atomic_b_resp       (atomic_b_resp),
    .read_start          (read_start),
    .read_tag            (read_tag),
    .read_id             (read_return_id),
    .read_status         (read_status),
    .b_free              (b_free),
    .b_free_tag          (b_free_tag)
  );

endmodule

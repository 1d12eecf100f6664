// Issue and egress of the slice.
// Each cycle at most one link word is built into the word register: a closed combine entry first,
// else a read or a direct request, taking turns when both wait. The direct request is the waiting
// atomic, which holds back the write queue, or else the head of the write queue. The word register
// raises egr_request and goes out on the egress bus in the cycle after egr_grant. The ORT row and
// the tag's class are written in the cycle after the word is built.
module rmu_slice_egress
  import rmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic [SLICE_WIDTH-1:0]        slice_id,

  // tags
  input  logic [TAG_WIDTH-1:0]          tag,
  input  logic                          read_allowed,
  input  logic                          write_allowed,
  output logic                          allocate,
  output logic                          allocate_write,

  // head of the read queue
  input  logic                          read_valid,
  input  logic [LINE_WIDTH-1:0]         read_line,
  input  logic [ID_WIDTH-1:0]           read_id,
  input  logic [SEQ_WIDTH-1:0]          read_seq,
  input  logic [STRB_WIDTH-1:0]         read_mask,
  output logic                          read_go,

  // head of the write queue
  input  logic                          write_atomic,
  input  logic [LINE_WIDTH-1:0]         write_line,
  input  logic [ID_WIDTH-1:0]           write_id,
  input  logic [SEQ_WIDTH-1:0]          write_seq,
  input  logic [5:0]                    write_operation,
  input  logic                          write_compare_upper,
  input  logic [DATA_WIDTH-1:0]         write_data,
  input  logic [STRB_WIDTH-1:0]         write_mask,
  input  logic                          write_wants_tag,
  input  logic                          write_wants_word,
  output logic                          write_go,

  // atomic register
  input  logic                          atomic_allowed,
  input  logic                          atomic_first,
  input  logic                          atomic_blocked,
  input  logic [LINE_WIDTH-1:0]         atomic_line,
  input  logic [ID_WIDTH-1:0]           atomic_id,
  input  logic [5:0]                    atomic_operation,
  input  logic                          atomic_compare_upper,
  input  logic [DATA_WIDTH-1:0]         atomic_data,
  input  logic [STRB_WIDTH-1:0]         atomic_mask,
  output logic                          atomic_go,

  // closed combine entry
  input  logic                          send_request,
  output logic                          send_grant,
  input  logic [TAG_WIDTH-1:0]          send_tag,
  input  logic [LINE_WIDTH-1:0]         send_line,
  input  logic [ID_WIDTH-1:0]           send_id,
  input  logic [SEQ_WIDTH-1:0]          send_seq,
  input  logic [MERGE_COUNT_WIDTH-1:0]  send_merge,
  input  logic [DATA_WIDTH-1:0]         send_data,
  input  logic [STRB_WIDTH-1:0]         send_mask,

  // egress pins
  output logic                          egr_request,
  input  logic                          egr_grant,
  output logic                          egr_valid,
  output logic [LINK_WORD_WIDTH-1:0]    egr_data,

  // ORT row and class of the tag just issued
  output logic                          issue_valid,
  output logic [TAG_WIDTH-1:0]          issue_tag,
  output logic [LINE_WIDTH-1:0]         issue_line,
  output logic [1:0]                    issue_class,
  output logic [ID_WIDTH-1:0]           issue_id,
  output logic [SEQ_WIDTH-1:0]          issue_seq,
  output logic [MERGE_COUNT_WIDTH-1:0]  issue_merge,
  output logic [MASK_WIDTH-1:0]         issue_mask
);

  localparam logic [1:0] CLASS_READ = 2'd0;
  localparam logic [1:0] CLASS_WRITE = 2'd1;
  localparam logic [1:0] CLASS_STORE = 2'd2;
  localparam logic [1:0] CLASS_FETCH = 2'd3;

  logic                         word_valid;
  logic [LINK_WORD_WIDTH-1:0]   word;
  logic [1:0]                   word_class;
  logic [ID_WIDTH-1:0]          word_id;
  logic [SEQ_WIDTH-1:0]         word_seq;
  logic [MERGE_COUNT_WIDTH-1:0] word_merge;
  logic                         prefer_read;

  // choice
  logic word_free;
  logic word_open;
  logic read_ready;
  logic write_ready;
  logic atomic_ready;
  logic direct_ready;
  logic load_word;

  // The write queue offers nothing while the atomic waits, so the two direct requests never meet.
  assign word_free = !word_valid || egr_grant;
  assign send_grant = word_free && send_request;
  assign word_open = word_free && !send_request;
  assign read_ready = read_valid && read_allowed && word_open;
  assign write_ready = write_wants_tag && write_allowed && (!write_wants_word || word_open);
  assign atomic_ready = atomic_first && !atomic_blocked && atomic_allowed && word_open;
  assign direct_ready = write_ready || atomic_ready;
  assign read_go = read_ready && (!direct_ready || prefer_read);
  assign write_go = write_ready && (!read_ready || !prefer_read);
  assign atomic_go = atomic_ready && (!read_ready || !prefer_read);
  assign allocate = read_go || write_go || atomic_go;
  assign allocate_write = write_go;
  assign load_word = send_grant || read_go || atomic_go || (write_go && write_wants_word);

  // next word
  logic [HEADER_WIDTH-1:0]      header_next;
  logic [DATA_WIDTH-1:0]        payload_next;
  logic [MASK_WIDTH-1:0]        mask_next;
  logic [1:0]                   class_next;
  logic [ID_WIDTH-1:0]          id_next;
  logic [SEQ_WIDTH-1:0]         seq_next;
  logic [MERGE_COUNT_WIDTH-1:0] merge_next;

  always_comb begin
    if (send_request) begin
      header_next = {3'b000, 1'b0, 6'd0, OPCODE_WRITE, send_line, slice_id, send_tag};
      payload_next = send_data;
      mask_next = send_mask;
      class_next = CLASS_WRITE;
      id_next = send_id;
      seq_next = send_seq;
      merge_next = send_merge;
    end
    else if (read_go) begin
      header_next = {3'b000, 1'b0, 6'd0, OPCODE_READ, read_line, slice_id, tag};
      payload_next = '0;
      mask_next = read_mask;
      class_next = CLASS_READ;
      id_next = read_id;
      seq_next = read_seq;
      merge_next = '0;
    end
    else if (atomic_first) begin
      header_next = {3'b000, atomic_compare_upper, atomic_operation, OPCODE_ATOMIC, atomic_line, slice_id, tag};
      payload_next = atomic_data;
      mask_next = atomic_mask;
      class_next = CLASS_FETCH;
      id_next = atomic_id;
      seq_next = '0;
      merge_next = '0;
    end
    else begin
      header_next = {3'b000, write_compare_upper, write_operation, write_atomic ? OPCODE_ATOMIC : OPCODE_WRITE,
                     write_line, slice_id, tag};
      payload_next = write_data;
      mask_next = write_mask;
      class_next = write_atomic ? CLASS_STORE : CLASS_WRITE;
      id_next = write_id;
      seq_next = write_seq;
      merge_next = '0;
    end
  end

  // word register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      egr_request <= 1'b0;
      egr_valid <= 1'b0;
      issue_valid <= 1'b0;
      prefer_read <= 1'b0;
    end
    else begin
      word_valid <= load_word || (word_valid && !egr_grant);
      egr_request <= load_word || (word_valid && !egr_grant);
      egr_valid <= egr_grant;
      issue_valid <= load_word;
      if (read_ready && direct_ready) begin
        prefer_read <= !prefer_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      word <= {mask_next, payload_next, header_next};
      word_class <= class_next;
      word_id <= id_next;
      word_seq <= seq_next;
      word_merge <= merge_next;
    end
  end

  // egress bus, zero unless sending
  always_ff @(posedge clk) begin
    egr_data <= word & {LINK_WORD_WIDTH{egr_grant}};
  end

  // ORT row from the word register
  assign issue_tag = word[TAG_WIDTH-1:0];
  assign issue_line = word[HDR_LINE_LSB +: LINE_WIDTH];
  assign issue_mask = word[HEADER_WIDTH + DATA_WIDTH +: MASK_WIDTH];
  assign issue_class = word_class;
  assign issue_id = word_id;
  assign issue_seq = word_seq;
  assign issue_merge = word_merge;

endmodule

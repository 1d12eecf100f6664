// Combine buffer.
// Partial writes of one ID with consecutive write numbers collect in an open entry per line. An
// entry takes its tag when it opens, closes when the window runs out, the mask fills, it holds 32
// writes, a new line needs it, or a write to its line cannot join; a closed entry waits for the
// egress word register. The head of the write queue is decided here: join, open, or go direct. A
// waiting atomic closes the entries of its line and waits until they have been sent.
module rmu_slice_combine
  import rmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic [WINDOW_WIDTH-1:0]       window,

  // head of the write queue
  input  logic                          write_valid,
  input  logic                          write_mergeable,
  input  logic [LINE_WIDTH-1:0]         write_line,
  input  logic [ID_WIDTH-1:0]           write_id,
  input  logic [SEQ_WIDTH-1:0]          write_seq,
  input  logic [DATA_WIDTH-1:0]         write_data,
  input  logic [STRB_WIDTH-1:0]         write_mask,
  output logic                          write_join,
  output logic                          write_wants_tag,
  output logic                          write_wants_word,
  input  logic                          write_go,
  input  logic [TAG_WIDTH-1:0]          tag,

  // atomic with nothing older of its line left in the write queue
  input  logic                          atomic_first,
  input  logic [LINE_WIDTH-1:SLICE_WIDTH] atomic_line,
  output logic                          atomic_blocked,

  // a closed entry to send
  output logic                          send_request,
  input  logic                          send_grant,
  output logic [TAG_WIDTH-1:0]          send_tag,
  output logic [LINE_WIDTH-1:0]         send_line,
  output logic [ID_WIDTH-1:0]           send_id,
  output logic [SEQ_WIDTH-1:0]          send_seq,
  output logic [MERGE_COUNT_WIDTH-1:0]  send_merge,
  output logic [DATA_WIDTH-1:0]         send_data,
  output logic [STRB_WIDTH-1:0]         send_mask
);

  localparam int ENTRIES = COMBINE_ENTRIES;

  logic [ENTRIES-1:0]                         busy;
  logic [ENTRIES-1:0]                         open;
  logic [ENTRIES-1:0][LINE_WIDTH-1:0]         entry_line;
  logic [ENTRIES-1:0][ID_WIDTH-1:0]           entry_id;
  logic [ENTRIES-1:0][SEQ_WIDTH-1:0]          entry_first;
  logic [ENTRIES-1:0][SEQ_WIDTH-1:0]          entry_next;
  logic [ENTRIES-1:0][MERGE_COUNT_WIDTH-1:0]  entry_merge;
  logic [ENTRIES-1:0][WINDOW_WIDTH-1:0]       entry_timer;
  logic [ENTRIES-1:0][TAG_WIDTH-1:0]          entry_tag;
  logic [ENTRIES-1:0][DATA_WIDTH-1:0]         entry_data;
  logic [ENTRIES-1:0][STRB_WIDTH-1:0]         entry_mask;
  logic [ENTRIES-1:0][ENTRIES-1:0]            older;

  // head of the write queue against the entries
  logic                     merge_allowed;
  logic [ENTRIES-1:0]       line_hit;
  logic [ENTRIES-1:0]       join_hit;
  logic [ENTRIES-1:0]       oldest;
  logic [ENTRIES-1:0]       vacant_first;
  logic                     any_line_hit;
  logic                     any_vacant;
  logic                     all_open;
  logic                     write_open;

  assign merge_allowed = write_mergeable && (window != '0);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    logic [ENTRIES-1:0] open_older;

    assign line_hit[entry] = busy[entry] && (entry_line[entry] == write_line);
    assign join_hit[entry] = line_hit[entry] && open[entry] && merge_allowed
                          && (entry_id[entry] == write_id) && (entry_next[entry] == write_seq);
    for (genvar other = 0; other < ENTRIES; other++) begin : g_other
      assign open_older[other] = open[other] && older[other][entry];
    end
    assign oldest[entry] = open[entry] && !(|open_older);
  end

  // entries of the atomic's line; the low bits of every line are the slice index
  logic [ENTRIES-1:0] atomic_hit;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_atomic
    assign atomic_hit[entry] = busy[entry]
      && (entry_line[entry][LINE_WIDTH-1:SLICE_WIDTH] == atomic_line);
  end

  assign atomic_blocked = |atomic_hit;

  assign any_line_hit = |line_hit;
  assign any_vacant = !(&busy);
  assign all_open = &open;

  always_comb begin
    vacant_first = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!busy[entry]) begin
        vacant_first = '0;
        vacant_first[entry] = 1'b1;
      end
    end
  end

  assign write_join = write_valid && (|join_hit);
  assign write_wants_word = write_valid && !merge_allowed && !any_line_hit;
  assign write_open = write_valid && merge_allowed && !any_line_hit && any_vacant;
  assign write_wants_tag = write_wants_word || write_open;

  // closed entry to send, lowest first
  logic [ENTRIES-1:0] closed;
  logic [ENTRIES-1:0] send_pick;

  assign closed = busy & ~open;
  assign send_request = |closed;

  always_comb begin
    send_pick = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (closed[entry]) begin
        send_pick = '0;
        send_pick[entry] = 1'b1;
      end
    end
  end

  always_comb begin
    send_tag = '0;
    send_line = '0;
    send_id = '0;
    send_seq = '0;
    send_merge = '0;
    send_data = '0;
    send_mask = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      send_tag = send_tag | (entry_tag[entry] & {TAG_WIDTH{send_pick[entry]}});
      send_line = send_line | (entry_line[entry] & {LINE_WIDTH{send_pick[entry]}});
      send_id = send_id | (entry_id[entry] & {ID_WIDTH{send_pick[entry]}});
      send_seq = send_seq | (entry_first[entry] & {SEQ_WIDTH{send_pick[entry]}});
      send_merge = send_merge | (entry_merge[entry] & {MERGE_COUNT_WIDTH{send_pick[entry]}});
      send_data = send_data | (entry_data[entry] & {DATA_WIDTH{send_pick[entry]}});
      send_mask = send_mask | (entry_mask[entry] & {STRB_WIDTH{send_pick[entry]}});
    end
  end

  // entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                  opening;
    logic                  joining;
    logic [STRB_WIDTH-1:0] merged_mask;
    logic [DATA_WIDTH-1:0] merged_data;
    logic                  close_timer;
    logic                  close_full;
    logic                  close_conflict;
    logic                  close_needed;
    logic                  close_atomic;

    assign opening = write_open && write_go && vacant_first[entry];
    assign joining = write_valid && join_hit[entry];
    assign merged_mask = entry_mask[entry] | write_mask;
    for (genvar lane = 0; lane < STRB_WIDTH; lane++) begin : g_lane
      assign merged_data[lane*8 +: 8] = write_mask[lane] ? write_data[lane*8 +: 8] : entry_data[entry][lane*8 +: 8];
    end

    // reasons to close
    assign close_timer = open[entry] && (entry_timer[entry] == WINDOW_WIDTH'(1));
    assign close_full = joining && ((&merged_mask) || entry_merge[entry] == MERGE_COUNT_WIDTH'(MERGE_LIMIT - 2));
    assign close_conflict = write_valid && line_hit[entry] && open[entry] && !join_hit[entry];
    assign close_needed = write_valid && merge_allowed && !any_line_hit && all_open && oldest[entry];
    assign close_atomic = atomic_first && atomic_hit[entry];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        busy[entry] <= 1'b0;
        open[entry] <= 1'b0;
      end
      else if (opening) begin
        busy[entry] <= 1'b1;
        open[entry] <= 1'b1;
      end
      else begin
        if (send_grant && send_pick[entry]) begin
          busy[entry] <= 1'b0;
        end
        if (close_timer || close_full || close_conflict || close_needed || close_atomic) begin
          open[entry] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (opening) begin
        entry_line[entry] <= write_line;
        entry_id[entry] <= write_id;
        entry_first[entry] <= write_seq;
        entry_next[entry] <= write_seq + SEQ_WIDTH'(1);
        entry_merge[entry] <= '0;
        entry_timer[entry] <= window;
        entry_tag[entry] <= tag;
        entry_data[entry] <= write_data;
        entry_mask[entry] <= write_mask;
      end
      else begin
        if (open[entry]) begin
          entry_timer[entry] <= entry_timer[entry] - WINDOW_WIDTH'(1);
        end
        if (joining) begin
          entry_next[entry] <= entry_next[entry] + SEQ_WIDTH'(1);
          entry_merge[entry] <= entry_merge[entry] + MERGE_COUNT_WIDTH'(1);
          entry_data[entry] <= merged_data;
          entry_mask[entry] <= merged_mask;
        end
      end
    end

    // opening order
    for (genvar other = 0; other < ENTRIES; other++) begin : g_order
      always_ff @(posedge clk) begin
        if (opening) begin
          older[entry][other] <= 1'b0;
        end
        else if (write_open && write_go && vacant_first[other]) begin
          older[entry][other] <= 1'b1;
        end
      end
    end
  end

endmodule

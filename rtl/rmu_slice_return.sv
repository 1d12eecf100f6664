// Return state of the slice.
// Each tag keeps the ID, number, class, merge count and status of its request once the response
// has arrived, and a 2-bit nearness: how far its number is ahead of our local copy of the next
// return number of its ID and direction (0, 1, 2, or 3 for further). The nearness is computed once
// at arrival and then moved by the advance broadcasts, so that no tag compares its number against
// the 32 copies. Every cycle the R and B candidate registers are reloaded with the nearest ready tag.
module rmu_slice_return
  import rmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // class of a tag at issue
  input  logic                          issue_valid,
  input  logic [TAG_WIDTH-1:0]          issue_tag,
  input  logic [1:0]                    issue_class,

  // response in the slice's response register
  input  logic                          arrival_valid,
  input  logic [TAG_WIDTH-1:0]          arrival_tag,
  input  logic [1:0]                    arrival_status,
  output logic                          arrival_has_data,

  // ORT row of that response, one cycle later
  input  logic [ID_WIDTH-1:0]           ort_id,
  input  logic [SEQ_WIDTH-1:0]          ort_seq,
  input  logic [MERGE_COUNT_WIDTH-1:0]  ort_merge,

  // line complete in the ROB
  input  logic                          line_done,
  input  logic [TAG_WIDTH-1:0]          line_done_tag,

  // grants and advances, from the pin registers
  input  logic                          rcand_grant,
  input  logic                          bcand_grant,
  input  logic                          advance_read_valid,
  input  logic [ID_WIDTH-1:0]           advance_read_id,
  input  logic                          advance_write_valid,
  input  logic [ID_WIDTH-1:0]           advance_write_id,

  // candidates
  output logic                          rcand_valid,
  output logic [ID_WIDTH-1:0]           rcand_id,
  output logic [SEQ_WIDTH-1:0]          rcand_seq,
  output logic                          rcand_unordered,
  output logic                          bcand_valid,
  output logic [ID_WIDTH-1:0]           bcand_id,
  output logic [SEQ_WIDTH-1:0]          bcand_seq,
  output logic [1:0]                    bcand_resp,

  // granted R line to the ROB read
  output logic                          read_start,
  output logic [TAG_WIDTH-1:0]          read_tag,
  output logic [ID_WIDTH-1:0]           read_id,
  output logic [1:0]                    read_status,
  output logic                          read_frees,

  // tag freed by its last B
  output logic                          b_free,
  output logic [TAG_WIDTH-1:0]          b_free_tag
);

  localparam logic [1:0] CLASS_READ = 2'd0;
  localparam logic [1:0] CLASS_WRITE = 2'd1;
  localparam logic [1:0] CLASS_STORE = 2'd2;
  localparam logic [1:0] CLASS_FETCH = 2'd3;

  // per tag
  logic [SLICE_TAGS-1:0][1:0]                   tag_class;
  logic [SLICE_TAGS-1:0][ID_WIDTH-1:0]          tag_id;
  logic [SLICE_TAGS-1:0][SEQ_WIDTH-1:0]         tag_seq;
  logic [SLICE_TAGS-1:0][MERGE_COUNT_WIDTH-1:0] tag_merge;
  logic [SLICE_TAGS-1:0][1:0]                   tag_status;
  logic [SLICE_TAGS-1:0][1:0]                   tag_near;
  logic [SLICE_TAGS-1:0]                        r_ready;
  logic [SLICE_TAGS-1:0]                        b_ready;

  // local copies of the next return numbers
  logic [ID_COUNT-1:0][SEQ_WIDTH-1:0] local_read;
  logic [ID_COUNT-1:0][SEQ_WIDTH-1:0] local_write;

  // arrival pipeline
  logic                 arrived_valid;
  logic [TAG_WIDTH-1:0] arrived_tag;
  logic [1:0]           arrived_status;
  logic                 arrived_ordered_write;
  logic [1:0]           arrival_class;

  // Candidates on show and one cycle before, as one-hot halves of the tag (8 x 16) so that each
  // tag finds itself with one AND gate
  localparam int HIGH_COUNT = SLICE_TAGS / 16;

  logic [HIGH_COUNT-1:0]        r_cand_high;
  logic [15:0]                  r_cand_low;
  logic [HIGH_COUNT-1:0]        r_shown_high;
  logic [15:0]                  r_shown_low;
  logic [HIGH_COUNT-1:0]        b_cand_high;
  logic [15:0]                  b_cand_low;
  logic [HIGH_COUNT-1:0]        b_shown_high;
  logic [15:0]                  b_shown_low;
  logic [TAG_WIDTH-1:0]         r_cand_tag;
  logic [1:0]                   r_cand_status;
  logic [TAG_WIDTH-1:0]         r_shown_tag;
  logic [ID_WIDTH-1:0]          r_shown_id;
  logic [1:0]                   r_shown_status;
  logic                         r_shown_unordered;
  logic [TAG_WIDTH-1:0]         b_cand_tag;
  logic [MERGE_COUNT_WIDTH-1:0] b_cand_merge;
  logic [TAG_WIDTH-1:0]         b_shown_tag;
  logic [SEQ_WIDTH-1:0]         b_shown_seq;
  logic [MERGE_COUNT_WIDTH-1:0] b_shown_merge;

  // class lookup at arrival
  assign arrival_class = tag_class[arrival_tag];
  assign arrival_has_data = (arrival_class == CLASS_READ) || (arrival_class == CLASS_FETCH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived_valid <= 1'b0;
    end
    else begin
      arrived_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_tag <= arrival_tag;
    arrived_status <= arrival_status;
    arrived_ordered_write <= (arrival_class != CLASS_READ);
  end

  // advances
  logic [SEQ_WIDTH-1:0] read_current;
  logic [SEQ_WIDTH-1:0] write_current;
  logic [SEQ_WIDTH-1:0] read_target;
  logic [SEQ_WIDTH-1:0] write_target;

  assign read_current = local_read[advance_read_id];
  assign write_current = local_write[advance_write_id];
  assign read_target = read_current + SEQ_WIDTH'(3);
  assign write_target = write_current + SEQ_WIDTH'(3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_read <= '0;
      local_write <= '0;
    end
    else begin
      if (advance_read_valid) begin
        local_read[advance_read_id] <= read_current + SEQ_WIDTH'(1);
      end
      if (advance_write_valid) begin
        local_write[advance_write_id] <= write_current + SEQ_WIDTH'(1);
      end
    end
  end

  // nearness of the arriving response
  logic [SEQ_WIDTH-1:0] arrival_local;
  logic                 arrival_same_cycle;
  logic [SEQ_WIDTH-1:0] arrival_distance;
  logic [1:0]           arrival_near;

  assign arrival_local = arrived_ordered_write ? local_write[ort_id] : local_read[ort_id];
  assign arrival_same_cycle = arrived_ordered_write ? (advance_write_valid && advance_write_id == ort_id)
                                                    : (advance_read_valid && advance_read_id == ort_id);
  assign arrival_distance = ort_seq - arrival_local - SEQ_WIDTH'(arrival_same_cycle);
  assign arrival_near = (arrival_distance > SEQ_WIDTH'(2)) ? 2'd3 : arrival_distance[1:0];

  // granted B
  logic                         b_last;
  logic [SEQ_WIDTH-1:0]         b_next_seq;
  logic [MERGE_COUNT_WIDTH-1:0] b_next_merge;

  assign b_last = (b_shown_merge == '0);
  assign b_next_seq = b_shown_seq + SEQ_WIDTH'(1);
  assign b_next_merge = b_shown_merge - MERGE_COUNT_WIDTH'(1);

  // per tag state
  logic [SLICE_TAGS-1:0] r_near0;
  logic [SLICE_TAGS-1:0] r_near1;
  logic [SLICE_TAGS-1:0] r_near2;
  logic [SLICE_TAGS-1:0] b_near0;
  logic [SLICE_TAGS-1:0] b_near1;
  logic [SLICE_TAGS-1:0] b_near2;
  logic [SLICE_TAGS-1:0] tag_fetch;
  logic [SLICE_TAGS-1:0] r_exclude;
  logic [SLICE_TAGS-1:0] b_exclude;

  for (genvar tag = 0; tag < SLICE_TAGS; tag++) begin : g_tag
    logic       ordered_write;
    logic       advanced;
    logic       reached;
    logic       arrived_here;
    logic       r_granted_here;
    logic       b_granted_here;
    logic       r_shown_here;
    logic       b_shown_here;
    logic [1:0] near_next;

    assign ordered_write = (tag_class[tag] != CLASS_READ);
    assign tag_fetch[tag] = (tag_class[tag] == CLASS_FETCH);
    assign advanced = ordered_write ? (advance_write_valid && advance_write_id == tag_id[tag])
                                    : (advance_read_valid && advance_read_id == tag_id[tag]);
    assign reached = (tag_seq[tag] == (ordered_write ? write_target : read_target));
    assign arrived_here = arrived_valid && (arrived_tag == TAG_WIDTH'(tag));
    assign r_granted_here = rcand_grant && r_shown_high[tag / 16] && r_shown_low[tag % 16];
    assign b_granted_here = bcand_grant && b_shown_high[tag / 16] && b_shown_low[tag % 16];
    assign r_shown_here = r_cand_high[tag / 16] && r_cand_low[tag % 16];
    assign b_shown_here = b_cand_high[tag / 16] && b_cand_low[tag % 16];

    // A granted merged write moves to its next number, one further from the local copy, until
    // the advance of the grant comes back. A tag at distance 0 that sees an advance without a
    // grant holds a number a full wrap ahead, so it goes far.
    always_comb begin
      near_next = tag_near[tag];
      if (arrived_here) begin
        near_next = arrival_near;
      end
      else if (b_granted_here && !advanced) begin
        near_next = tag_near[tag] + 2'd1;
      end
      else if (advanced && !b_granted_here) begin
        if (tag_near[tag] == 2'd3) begin
          near_next = reached ? 2'd2 : 2'd3;
        end
        else if (tag_near[tag] == 2'd0) begin
          near_next = 2'd3;
        end
        else begin
          near_next = tag_near[tag] - 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      tag_near[tag] <= near_next;
      if (issue_valid && issue_tag == TAG_WIDTH'(tag)) begin
        tag_class[tag] <= issue_class;
      end
      if (arrived_here) begin
        tag_id[tag] <= ort_id;
        tag_seq[tag] <= ort_seq;
        tag_merge[tag] <= ort_merge;
        tag_status[tag] <= arrived_status;
      end
      else if (b_granted_here) begin
        tag_seq[tag] <= b_next_seq;
        tag_merge[tag] <= b_next_merge;
      end
    end

    // ready flags
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        r_ready[tag] <= 1'b0;
        b_ready[tag] <= 1'b0;
      end
      else begin
        if (line_done && line_done_tag == TAG_WIDTH'(tag)) begin
          r_ready[tag] <= 1'b1;
        end
        else if (r_granted_here) begin
          r_ready[tag] <= 1'b0;
        end
        if (arrived_here && (tag_class[tag] == CLASS_WRITE || tag_class[tag] == CLASS_STORE)) begin
          b_ready[tag] <= 1'b1;
        end
        else if (r_granted_here && tag_fetch[tag]) begin
          b_ready[tag] <= 1'b1;
        end
        else if (b_granted_here && b_last) begin
          b_ready[tag] <= 1'b0;
        end
      end
    end

    // Leave out the tag on show, which may be granted now, and the tag just granted, whose state
    // changes at the next edge. An R shown in the cycle after a grant to this slice cannot be
    // granted, since the arbiter never grants one slice's R twice running, so it stays in. An
    // atomic's R is unordered and goes with the nearest.
    assign r_exclude[tag] = (r_shown_here && !rcand_grant) || r_granted_here;
    assign b_exclude[tag] = b_shown_here || b_granted_here;
    assign r_near0[tag] = r_ready[tag] && (tag_fetch[tag] || tag_near[tag] == 2'd0);
    assign r_near1[tag] = r_ready[tag] && !tag_fetch[tag] && tag_near[tag] == 2'd1;
    assign r_near2[tag] = r_ready[tag] && !tag_fetch[tag] && tag_near[tag] == 2'd2;
    assign b_near0[tag] = b_ready[tag] && tag_near[tag] == 2'd0;
    assign b_near1[tag] = b_ready[tag] && tag_near[tag] == 2'd1;
    assign b_near2[tag] = b_ready[tag] && tag_near[tag] == 2'd2;
  end

  // candidate choice
  logic [TAG_WIDTH-1:0]  r_last;
  logic [TAG_WIDTH-1:0]  b_last_pick;
  logic [SLICE_TAGS-1:0] r_pick;
  logic [SLICE_TAGS-1:0] b_pick;
  logic                  r_found;
  logic                  b_found;

  rmu_slice_select u_r_select (
    .near0   (r_near0),
    .near1   (r_near1),
    .near2   (r_near2),
    .exclude (r_exclude),
    .last    (r_last),
    .pick    (r_pick),
    .found   (r_found)
  );

  rmu_slice_select u_b_select (
    .near0   (b_near0),
    .near1   (b_near1),
    .near2   (b_near2),
    .exclude (b_exclude),
    .last    (b_last_pick),
    .pick    (b_pick),
    .found   (b_found)
  );

  // fields of the picked tags
  logic [TAG_WIDTH-1:0]         r_pick_tag;
  logic [ID_WIDTH-1:0]          r_pick_id;
  logic [SEQ_WIDTH-1:0]         r_pick_seq;
  logic [1:0]                   r_pick_status;
  logic                         r_pick_fetch;
  logic [TAG_WIDTH-1:0]         b_pick_tag;
  logic [ID_WIDTH-1:0]          b_pick_id;
  logic [SEQ_WIDTH-1:0]         b_pick_seq;
  logic [1:0]                   b_pick_status;
  logic [MERGE_COUNT_WIDTH-1:0] b_pick_merge;

  always_comb begin
    r_pick_tag = '0;
    r_pick_id = '0;
    r_pick_seq = '0;
    r_pick_status = '0;
    r_pick_fetch = 1'b0;
    b_pick_tag = '0;
    b_pick_id = '0;
    b_pick_seq = '0;
    b_pick_status = '0;
    b_pick_merge = '0;
    for (int tag = 0; tag < SLICE_TAGS; tag++) begin
      r_pick_tag = r_pick_tag | (TAG_WIDTH'(tag) & {TAG_WIDTH{r_pick[tag]}});
      r_pick_id = r_pick_id | (tag_id[tag] & {ID_WIDTH{r_pick[tag]}});
      r_pick_seq = r_pick_seq | (tag_seq[tag] & {SEQ_WIDTH{r_pick[tag]}});
      r_pick_status = r_pick_status | (tag_status[tag] & {2{r_pick[tag]}});
      r_pick_fetch = r_pick_fetch | (tag_fetch[tag] & r_pick[tag]);
      b_pick_tag = b_pick_tag | (TAG_WIDTH'(tag) & {TAG_WIDTH{b_pick[tag]}});
      b_pick_id = b_pick_id | (tag_id[tag] & {ID_WIDTH{b_pick[tag]}});
      b_pick_seq = b_pick_seq | (tag_seq[tag] & {SEQ_WIDTH{b_pick[tag]}});
      b_pick_status = b_pick_status | (tag_status[tag] & {2{b_pick[tag]}});
      b_pick_merge = b_pick_merge | (tag_merge[tag] & {MERGE_COUNT_WIDTH{b_pick[tag]}});
    end
  end

  // candidate registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rcand_valid <= 1'b0;
      bcand_valid <= 1'b0;
      r_last <= '0;
      b_last_pick <= '0;
    end
    else begin
      rcand_valid <= r_found;
      bcand_valid <= b_found;
      if (r_found) begin
        r_last <= r_pick_tag;
      end
      if (b_found) begin
        b_last_pick <= b_pick_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    rcand_id <= r_pick_id;
    rcand_seq <= r_pick_seq;
    rcand_unordered <= r_pick_fetch;
    r_cand_tag <= r_pick_tag;
    r_cand_status <= r_pick_status;
    bcand_id <= b_pick_id;
    bcand_seq <= b_pick_seq;
    bcand_resp <= b_pick_status;
    b_cand_tag <= b_pick_tag;
    b_cand_merge <= b_pick_merge;
  end

  // picks as one-hot halves
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_cand_high <= '0;
      b_cand_high <= '0;
      r_shown_high <= '0;
      b_shown_high <= '0;
    end
    else begin
      for (int high = 0; high < HIGH_COUNT; high++) begin
        r_cand_high[high] <= |r_pick[high*16 +: 16];
        b_cand_high[high] <= |b_pick[high*16 +: 16];
      end
      r_shown_high <= r_cand_high;
      b_shown_high <= b_cand_high;
    end
  end

  logic [15:0] r_pick_low;
  logic [15:0] b_pick_low;

  always_comb begin
    r_pick_low = '0;
    b_pick_low = '0;
    for (int high = 0; high < HIGH_COUNT; high++) begin
      r_pick_low = r_pick_low | r_pick[high*16 +: 16];
      b_pick_low = b_pick_low | b_pick[high*16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    r_cand_low <= r_pick_low;
    b_cand_low <= b_pick_low;
    r_shown_low <= r_cand_low;
    b_shown_low <= b_cand_low;
  end

  // what was on show when the grant was sampled
  always_ff @(posedge clk) begin
    r_shown_tag <= r_cand_tag;
    r_shown_id <= rcand_id;
    r_shown_status <= r_cand_status;
    r_shown_unordered <= rcand_unordered;
    b_shown_tag <= b_cand_tag;
    b_shown_seq <= bcand_seq;
    b_shown_merge <= b_cand_merge;
  end

  // R grant starts the ROB read; a read's tag is freed when its line has left the ROB
  assign read_start = rcand_grant;
  assign read_tag = r_shown_tag;
  assign read_id = r_shown_id;
  assign read_status = r_shown_status;
  assign read_frees = !r_shown_unordered;

  assign b_free = bcand_grant && b_last;
  assign b_free_tag = b_shown_tag;

endmodule

// Return state of the slice.
// Each tag keeps the class and ID of its request from issue, and the number, merge count and status
// once the response has arrived, with a 2-bit nearness: how far its number is ahead of our local copy
// of the next return number of its ID and direction (0, 1, 2, or 3 for further). The nearness is
// computed once at arrival and then moved by the advance broadcasts, so that no tag compares its
// number against the 32 copies. Every cycle the R and B candidate registers are reloaded with the
// nearest ready tag, and among equals with the first after the last granted one. The grant pins come
// late, so the choice leaves out the tag shown in the last cycle, and the pin only decides at the end
// whether that tag may be shown again. The B of an atomic with data is not kept here: it goes out on
// the atomic B pins when the response arrives.
module rmu_slice_return
  import rmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // class and ID of a tag at issue
  input  logic                          issue_valid,
  input  logic [TAG_WIDTH-1:0]          issue_tag,
  input  logic [1:0]                    issue_class,
  input  logic [ID_WIDTH-1:0]           issue_id,

  // response in the slice's response register
  input  logic                          arrival_valid,
  input  logic [TAG_WIDTH-1:0]          arrival_tag,
  input  logic [1:0]                    arrival_status,
  output logic                          arrival_has_data,

  // ORT row of that response, one cycle later
  input  logic [SEQ_WIDTH-1:0]          ort_seq,
  input  logic [MERGE_COUNT_WIDTH-1:0]  ort_merge,

  // line complete in the ROB
  input  logic                          line_done,
  input  logic [TAG_WIDTH-1:0]          line_done_tag,

  // grants from the pins, advances from the pin registers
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

  // B of an atomic with data, for its register beside the return arbiter
  output logic                          atomic_b_valid,
  output logic [ID_WIDTH-1:0]           atomic_b_id,
  output logic [1:0]                    atomic_b_resp,

  // granted R line to the ROB read
  output logic                          read_start,
  output logic [TAG_WIDTH-1:0]          read_tag,
  output logic [ID_WIDTH-1:0]           read_id,
  output logic [1:0]                    read_status,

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
  logic [ID_WIDTH-1:0]  arrived_id;
  logic [SEQ_WIDTH-1:0] arrived_local;
  logic [1:0]           arrival_class;
  logic [ID_WIDTH-1:0]  arrival_id;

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
  logic [SEQ_WIDTH-1:0]         r_shown_seq;
  logic [1:0]                   r_shown_status;
  logic                         r_shown_unordered;
  logic [TAG_WIDTH-1:0]         b_cand_tag;
  logic [MERGE_COUNT_WIDTH-1:0] b_cand_merge;
  logic [TAG_WIDTH-1:0]         b_shown_tag;
  logic [ID_WIDTH-1:0]          b_shown_id;
  logic [SEQ_WIDTH-1:0]         b_shown_seq;
  logic [1:0]                   b_shown_resp;
  logic [MERGE_COUNT_WIDTH-1:0] b_shown_merge;
  logic                         r_shown_stale;
  logic                         b_shown_stale;

  // class and ID lookup at arrival
  assign arrival_class = tag_class[arrival_tag];
  assign arrival_id = tag_id[arrival_tag];
  assign arrival_has_data = (arrival_class == CLASS_READ) || (arrival_class == CLASS_FETCH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived_valid <= 1'b0;
    end
    else begin
      arrived_valid <= arrival_valid;
    end
  end

  // atomic B pins, zero unless sending
  logic arrival_fetch;

  assign arrival_fetch = arrival_valid && arrival_class == CLASS_FETCH;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      atomic_b_valid <= 1'b0;
    end
    else begin
      atomic_b_valid <= arrival_fetch;
    end
  end

  always_ff @(posedge clk) begin
    atomic_b_id <= arrival_id & {ID_WIDTH{arrival_fetch}};
    atomic_b_resp <= arrival_status & {2{arrival_fetch}};
  end

  // The local copy of the arriving tag's ID is looked up from the response register, a cycle
  // before the ORT row comes out, so that the late ORT data only meets three short compares.
  logic                 arrival_ordered_write;
  logic                 arrival_advanced;
  logic [SEQ_WIDTH-1:0] arrival_local;

  assign arrival_ordered_write = (arrival_class != CLASS_READ);
  assign arrival_advanced = arrival_ordered_write ? (advance_write_valid && advance_write_id == arrival_id)
                                                  : (advance_read_valid && advance_read_id == arrival_id);
  assign arrival_local = arrival_ordered_write ? local_write[arrival_id] : local_read[arrival_id];

  always_ff @(posedge clk) begin
    arrived_tag <= arrival_tag;
    arrived_status <= arrival_status;
    arrived_ordered_write <= arrival_ordered_write;
    arrived_id <= arrival_id;
    arrived_local <= arrival_local + SEQ_WIDTH'(arrival_advanced);
  end

  // local copies, each with its own increment
  for (genvar id = 0; id < ID_COUNT; id++) begin : g_local
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        local_read[id] <= '0;
        local_write[id] <= '0;
      end
      else begin
        if (advance_read_valid && advance_read_id == ID_WIDTH'(id)) begin
          local_read[id] <= local_read[id] + SEQ_WIDTH'(1);
        end
        if (advance_write_valid && advance_write_id == ID_WIDTH'(id)) begin
          local_write[id] <= local_write[id] + SEQ_WIDTH'(1);
        end
      end
    end
  end

  // far tags that an advance brings to distance 2
  logic [SEQ_WIDTH-1:0] read_target;
  logic [SEQ_WIDTH-1:0] write_target;

  assign read_target = local_read[advance_read_id] + SEQ_WIDTH'(3);
  assign write_target = local_write[advance_write_id] + SEQ_WIDTH'(3);

  // nearness of the arriving response
  logic                 arrival_same_cycle;
  logic [SEQ_WIDTH-1:0] local_plus1;
  logic [SEQ_WIDTH-1:0] local_plus2;
  logic [SEQ_WIDTH-1:0] local_plus3;
  logic [SEQ_WIDTH-1:0] near0_seq;
  logic [SEQ_WIDTH-1:0] near1_seq;
  logic [SEQ_WIDTH-1:0] near2_seq;
  logic [1:0]           arrival_near;

  assign arrival_same_cycle = arrived_ordered_write ? (advance_write_valid && advance_write_id == arrived_id)
                                                    : (advance_read_valid && advance_read_id == arrived_id);
  assign local_plus1 = arrived_local + SEQ_WIDTH'(1);
  assign local_plus2 = arrived_local + SEQ_WIDTH'(2);
  assign local_plus3 = arrived_local + SEQ_WIDTH'(3);
  assign near0_seq = arrival_same_cycle ? local_plus1 : arrived_local;
  assign near1_seq = arrival_same_cycle ? local_plus2 : local_plus1;
  assign near2_seq = arrival_same_cycle ? local_plus3 : local_plus2;

  always_comb begin
    if (ort_seq == near0_seq) begin
      arrival_near = 2'd0;
    end
    else if (ort_seq == near1_seq) begin
      arrival_near = 2'd1;
    end
    else if (ort_seq == near2_seq) begin
      arrival_near = 2'd2;
    end
    else begin
      arrival_near = 2'd3;
    end
  end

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
  logic [SLICE_TAGS-1:0] r_shown;
  logic [SLICE_TAGS-1:0] b_shown;
  logic [SLICE_TAGS-1:0] b_exclude;

  for (genvar tag = 0; tag < SLICE_TAGS; tag++) begin : g_tag
    logic       ordered_write;
    logic       advanced;
    logic       reached;
    logic       arrived_here;
    logic       r_granted_here;
    logic       b_granted_here;
    logic       b_on_show_here;
    logic [1:0] near_next;

    assign ordered_write = (tag_class[tag] != CLASS_READ);
    assign tag_fetch[tag] = (tag_class[tag] == CLASS_FETCH);
    assign advanced = ordered_write ? (advance_write_valid && advance_write_id == tag_id[tag])
                                    : (advance_read_valid && advance_read_id == tag_id[tag]);
    assign reached = (tag_seq[tag] == (ordered_write ? write_target : read_target));
    assign arrived_here = arrived_valid && (arrived_tag == TAG_WIDTH'(tag));
    assign r_shown[tag] = r_shown_high[tag / 16] && r_shown_low[tag % 16];
    assign b_shown[tag] = b_shown_high[tag / 16] && b_shown_low[tag % 16];
    assign b_on_show_here = b_cand_high[tag / 16] && b_cand_low[tag % 16];
    assign r_granted_here = rcand_grant && r_shown[tag];
    assign b_granted_here = bcand_grant && b_shown[tag];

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
        tag_id[tag] <= issue_id;
      end
      if (arrived_here) begin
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
        else if (b_granted_here && b_last) begin
          b_ready[tag] <= 1'b0;
        end
      end
    end

    // The R on show stays in the choice. If it is granted, the arbiter grants no R of this slice
    // in the next cycle, so showing it once more costs nothing, and it is never granted twice, even
    // as an atomic's R, whose number the arbiter does not check. The B on show is left out: shown
    // again after a grant it would only waste the next cycle, in which another B of this slice may
    // be granted. Once a B has been granted ahead of the first in turn, the B on show stays in
    // the choice too, so that the first is shown in every cycle until its grant. A tag whose copy
    // was on show as its grant came back is chosen afresh in the next cycle, since the copy holds
    // its number from before the grant. An atomic's R is unordered and goes with the nearest.
    assign b_exclude[tag] = (b_shown[tag] && !b_shown_stale) || (b_on_show_here && !b_hold);
    assign r_near0[tag] = r_ready[tag] && (tag_fetch[tag] || tag_near[tag] == 2'd0);
    assign r_near1[tag] = r_ready[tag] && !tag_fetch[tag] && tag_near[tag] == 2'd1;
    assign r_near2[tag] = r_ready[tag] && !tag_fetch[tag] && tag_near[tag] == 2'd2;
    assign b_near0[tag] = b_ready[tag] && tag_near[tag] == 2'd0;
    assign b_near1[tag] = b_ready[tag] && tag_near[tag] == 2'd1;
    assign b_near2[tag] = b_ready[tag] && tag_near[tag] == 2'd2;
  end

  // candidate choice
  logic                  b_hold;
  logic [TAG_WIDTH-1:0]  r_last;
  logic [TAG_WIDTH-1:0]  b_last_pick;
  logic [SLICE_TAGS-1:0] r_pick;
  logic [SLICE_TAGS-1:0] b_pick;
  logic                  r_found;
  logic                  b_found;

  logic                  r_found_near0;
  logic                  r_found_near1;
  logic                  b_found_near0;
  logic                  b_found_near1;
  logic                  r_shown_first;
  logic                  b_shown_first;

  rmu_slice_select u_r_select (
    .near0       (r_near0),
    .near1       (r_near1),
    .near2       (r_near2),
    .exclude     (r_shown),
    .last        (r_last),
    .shown       (r_shown),
    .shown_tag   (r_shown_tag),
    .pick        (r_pick),
    .found       (r_found),
    .found_near0 (r_found_near0),
    .found_near1 (r_found_near1),
    .shown_first (r_shown_first)
  );

  rmu_slice_select u_b_select (
    .near0       (b_near0),
    .near1       (b_near1),
    .near2       (b_near2),
    .exclude     (b_exclude),
    .last        (b_last_pick),
    .shown       (b_shown),
    .shown_tag   (b_shown_tag),
    .pick        (b_pick),
    .found       (b_found),
    .found_near0 (b_found_near0),
    .found_near1 (b_found_near1),
    .shown_first (b_shown_first)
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

  // picks as one-hot halves
  logic [HIGH_COUNT-1:0] r_pick_high;
  logic [HIGH_COUNT-1:0] b_pick_high;
  logic [15:0]           r_pick_low;
  logic [15:0]           b_pick_low;

  always_comb begin
    r_pick_low = '0;
    b_pick_low = '0;
    for (int high = 0; high < HIGH_COUNT; high++) begin
      r_pick_high[high] = |r_pick[high*16 +: 16];
      b_pick_high[high] = |b_pick[high*16 +: 16];
      r_pick_low = r_pick_low | r_pick[high*16 +: 16];
      b_pick_low = b_pick_low | b_pick[high*16 +: 16];
    end
  end

  // The tag shown in the last cycle comes back when its grant pin is low and it is nearer than
  // every tag of the choice, or first in turn, so that a candidate that lost is not held back for
  // a cycle. The turn moves only with a grant. A slice's grants can fall in step with a rotation
  // that moves at every pick, and a tag could then lose for as long as the others stream.
  logic r_shown_near0;
  logic r_shown_near1;
  logic r_shown_near2;
  logic b_shown_near0;
  logic b_shown_near1;
  logic b_shown_near2;
  logic r_shown_wins;
  logic b_shown_wins;
  logic r_again;
  logic b_again;

  assign r_shown_near0 = |(r_near0 & r_shown);
  assign r_shown_near1 = |(r_near1 & r_shown);
  assign r_shown_near2 = |(r_near2 & r_shown);
  assign b_shown_near0 = |(b_near0 & b_shown);
  assign b_shown_near1 = |(b_near1 & b_shown);
  assign b_shown_near2 = |(b_near2 & b_shown);

  assign r_shown_wins = (r_shown_near0 && !r_found_near0)
                     || (r_shown_near1 && !r_found_near0 && !r_found_near1)
                     || (r_shown_near2 && !r_found);
  assign b_shown_wins = (b_shown_near0 && !b_found_near0)
                     || (b_shown_near1 && !b_found_near0 && !b_found_near1)
                     || (b_shown_near2 && !b_found);

  assign r_again = (r_shown_wins || r_shown_first) && !rcand_grant && !r_shown_stale;
  assign b_again = (b_shown_wins || b_shown_first) && !bcand_grant && !b_shown_stale;

  // stale copies
  // A tag on show in two cycles running has its second showing loaded before the grant of the
  // first is known. When that grant comes, the copy is marked, so that it is never shown again
  // from the registers that keep what was on show.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_shown_stale <= 1'b0;
      b_shown_stale <= 1'b0;
    end
    else begin
      r_shown_stale <= rcand_grant && rcand_valid && r_cand_tag == r_shown_tag;
      b_shown_stale <= bcand_grant && bcand_valid && b_cand_tag == b_shown_tag;
    end
  end

  // candidate registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rcand_valid <= 1'b0;
      bcand_valid <= 1'b0;
      r_last <= '0;
      b_last_pick <= '0;
      b_hold <= 1'b0;
      r_cand_high <= '0;
      b_cand_high <= '0;
      r_shown_high <= '0;
      b_shown_high <= '0;
    end
    else begin
      rcand_valid <= r_found || r_again;
      bcand_valid <= b_found || b_again;
      if (r_again) begin
        r_cand_high <= r_shown_high;
      end
      else begin
        r_cand_high <= r_pick_high;
      end
      if (b_again) begin
        b_cand_high <= b_shown_high;
      end
      else begin
        b_cand_high <= b_pick_high;
      end

      // turn
      // A grant of a tag that was not first in turn leaves the turn where it is, and the B choice
      // then keeps the first on show in every cycle until it is granted.
      if (rcand_grant && r_shown_first) begin
        r_last <= r_shown_tag;
      end
      if (bcand_grant) begin
        b_hold <= !b_shown_first;
        if (b_shown_first) begin
          b_last_pick <= b_shown_tag;
        end
      end
      r_shown_high <= r_cand_high;
      b_shown_high <= b_cand_high;
    end
  end

  always_ff @(posedge clk) begin
    if (r_again) begin
      rcand_id <= r_shown_id;
      rcand_seq <= r_shown_seq;
      rcand_unordered <= r_shown_unordered;
      r_cand_tag <= r_shown_tag;
      r_cand_status <= r_shown_status;
      r_cand_low <= r_shown_low;
    end
    else begin
      rcand_id <= r_pick_id;
      rcand_seq <= r_pick_seq;
      rcand_unordered <= r_pick_fetch;
      r_cand_tag <= r_pick_tag;
      r_cand_status <= r_pick_status;
      r_cand_low <= r_pick_low;
    end
    if (b_again) begin
      bcand_id <= b_shown_id;
      bcand_seq <= b_shown_seq;
      bcand_resp <= b_shown_resp;
      b_cand_tag <= b_shown_tag;
      b_cand_merge <= b_shown_merge;
      b_cand_low <= b_shown_low;
    end
    else begin
      bcand_id <= b_pick_id;
      bcand_seq <= b_pick_seq;
      bcand_resp <= b_pick_status;
      b_cand_tag <= b_pick_tag;
      b_cand_merge <= b_pick_merge;
      b_cand_low <= b_pick_low;
    end
  end

  // what was on show when the grant was sampled
  always_ff @(posedge clk) begin
    r_shown_low <= r_cand_low;
    b_shown_low <= b_cand_low;
    r_shown_tag <= r_cand_tag;
    r_shown_id <= rcand_id;
    r_shown_seq <= rcand_seq;
    r_shown_status <= r_cand_status;
    r_shown_unordered <= rcand_unordered;
    b_shown_tag <= b_cand_tag;
    b_shown_id <= bcand_id;
    b_shown_seq <= bcand_seq;
    b_shown_resp <= bcand_resp;
    b_shown_merge <= b_cand_merge;
  end

  // A candidate on show carries what its tag holds in that cycle. The checks wait for the first
  // reset, because registers start from any state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  r_present: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    rcand_valid |-> r_ready[r_cand_tag] && rcand_id == tag_id[r_cand_tag] && rcand_seq == tag_seq[r_cand_tag]);
  b_present: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    bcand_valid |-> b_ready[b_cand_tag] && bcand_id == tag_id[b_cand_tag] && bcand_seq == tag_seq[b_cand_tag]
                    && b_cand_merge == tag_merge[b_cand_tag]);

  // R grant starts the ROB read; the tag is freed when its line has left the ROB
  assign read_start = rcand_grant;
  assign read_tag = r_shown_tag;
  assign read_id = r_shown_id;
  assign read_status = r_shown_status;

  assign b_free = bcand_grant && b_last;
  assign b_free_tag = b_shown_tag;

endmodule

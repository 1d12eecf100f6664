// Live counts, fences and the parking queue of one direction (reads or writes).
// The request at the AXI input goes to steering when its ID has no fence in the
// way and is under the live limit, or else into the parking queue, which holds
// the waiting requests of one ID in order. Counts rise with the request in the
// steering register and fall with the return arbiter's advances, which are
// registered here first. The per-ID flags are registered, so the request now in
// the steering register is forwarded.
module rmu_fence_tracker
  import rmu_pkg::*;
#(
  parameter int PAYLOAD_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // request at the AXI input
  input  logic                     in_valid,
  input  logic [ID_WIDTH-1:0]      in_id,
  input  logic                     in_fenced,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,
  output logic                     in_take,

  // candidate for steering
  output logic                     candidate_valid,
  output logic [ID_WIDTH-1:0]      candidate_id,
  output logic                     candidate_fenced,
  output logic [SEQ_WIDTH-1:0]     candidate_seq,
  output logic [PAYLOAD_WIDTH-1:0] candidate_payload,
  input  logic                     candidate_take,

  // request in the steering register
  input  logic                     issue_valid,
  input  logic [ID_WIDTH-1:0]      issue_id,
  input  logic                     issue_fenced,
  input  logic [SEQ_WIDTH-1:0]     issue_seq,

  // advance of the next-return number
  input  logic                     advance_valid,
  input  logic [ID_WIDTH-1:0]      advance_id,

  output logic [15:0]              live_total
);

  localparam int PARK_DEPTH = 4;

  // The advance comes from the return arbiter at the middle of the south strip,
  // a whole cycle of wire away, so a count falls one cycle after the grant. A
  // request then stays live for one cycle more, which only delays a fence or the
  // live limit.
  logic                advance_seen;
  logic [ID_WIDTH-1:0] advance_seen_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_seen <= 1'b0;
    end else begin
      advance_seen <= advance_valid;
    end
  end

  always_ff @(posedge clk) begin
    advance_seen_id <= advance_id;
  end

  logic [LIVE_WIDTH-1:0] live_count [ID_COUNT];
  logic [SEQ_WIDTH-1:0]  next_seq [ID_COUNT];
  logic [ID_COUNT-1:0]   live_zero;
  logic [ID_COUNT-1:0]   live_full;
  logic [ID_COUNT-1:0]   live_almost;
  logic [ID_COUNT-1:0]   fence_pending;

  // per-ID counts, flags and numbers
  // The flags are taken from compares on the present count, picked by the
  // step, so that they do not wait for the adder.
  for (genvar i = 0; i < ID_COUNT; i++) begin : g_id
    logic                  increment;
    logic                  decrement;
    logic                  hold;
    logic [LIVE_WIDTH-1:0] count_next;
    logic                  zero_next;
    logic                  full_next;
    logic                  almost_next;

    assign increment = issue_valid && issue_id == ID_WIDTH'(i);
    assign decrement = advance_seen && advance_seen_id == ID_WIDTH'(i);

    always_comb begin
      count_next = live_count[i];
      if (increment && !decrement) begin
        count_next = live_count[i] + 1'b1;
      end else if (decrement && !increment) begin
        count_next = live_count[i] - 1'b1;
      end
    end

    assign hold = increment == decrement;
    assign zero_next = hold ? live_zero[i] : decrement && live_count[i] == LIVE_WIDTH'(1);
    assign full_next = hold ? live_full[i] : increment ? live_almost[i] : 1'b0;
    assign almost_next = hold ? live_almost[i] : increment ? live_count[i] == LIVE_WIDTH'(LIVE_LIMIT - 2)
                                                           : live_full[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live_count[i] <= '0;
        live_zero[i] <= 1'b1;
        live_full[i] <= 1'b0;
        live_almost[i] <= 1'b0;
        fence_pending[i] <= 1'b0;
        next_seq[i] <= '0;
      end else begin
        live_count[i] <= count_next;
        live_zero[i] <= zero_next;
        live_full[i] <= full_next;
        live_almost[i] <= almost_next;
        fence_pending[i] <= (fence_pending[i] || (increment && issue_fenced)) && !zero_next;
        if (increment) begin
          next_seq[i] <= issue_seq + 1'b1;
        end
      end
    end
  end

  // total for the register block, a cycle behind the counts
  logic total_up;
  logic total_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_up <= 1'b0;
      total_down <= 1'b0;
      live_total <= '0;
    end else begin
      total_up <= issue_valid;
      total_down <= advance_seen;
      live_total <= live_total + 16'(total_up) - 16'(total_down);
    end
  end

  // parking queue
  logic [PAYLOAD_WIDTH-1:0] park_payload [PARK_DEPTH];
  logic [PARK_DEPTH-1:0]    park_fenced;
  logic [ID_WIDTH-1:0]      park_id;
  logic [1:0]               park_head;
  logic [1:0]               park_tail;
  logic [2:0]               park_count;
  logic                     park_push;
  logic                     park_pop;
  logic                     park_nonempty;

  // state seen by the parked head and by the input, with the steering register forwarded
  logic                 park_same;
  logic                 park_zero;
  logic                 park_full;
  logic                 park_pending;
  logic [SEQ_WIDTH-1:0] park_seq;
  logic                 in_same;
  logic                 in_zero;
  logic                 in_full;
  logic                 in_pending;
  logic [SEQ_WIDTH-1:0] in_seq;
  logic [SEQ_WIDTH-1:0] issue_seq_next;

  assign issue_seq_next = issue_seq + 1'b1;

  assign park_same = issue_valid && issue_id == park_id;
  assign park_zero = live_zero[park_id] && !park_same;
  assign park_full = live_full[park_id] || (live_almost[park_id] && park_same);
  assign park_pending = fence_pending[park_id] || (park_same && issue_fenced);
  assign park_seq = park_same ? issue_seq_next : next_seq[park_id];

  assign in_same = issue_valid && issue_id == in_id;
  assign in_zero = live_zero[in_id] && !in_same;
  assign in_full = live_full[in_id] || (live_almost[in_id] && in_same);
  assign in_pending = fence_pending[in_id] || (in_same && issue_fenced);
  assign in_seq = in_same ? issue_seq_next : next_seq[in_id];

  // decisions
  logic park_ready;
  logic in_blocked;
  logic in_ready;

  assign park_nonempty = park_count != 3'd0;
  assign park_ready = park_nonempty && !park_pending && !park_full && (!park_fenced[park_head] || park_zero);
  assign in_blocked = (park_nonempty && park_id == in_id) || in_pending || (in_fenced && !in_zero);
  assign in_ready = in_valid && !in_blocked && !in_full;
  assign park_push = in_valid && in_blocked && park_count != 3'(PARK_DEPTH) && (!park_nonempty || park_id == in_id);
  assign park_pop = candidate_take && park_ready;
  assign in_take = park_push || (candidate_take && !park_ready);

  assign candidate_valid = park_ready || in_ready;
  assign candidate_id = park_ready ? park_id : in_id;
  assign candidate_fenced = park_ready ? park_fenced[park_head] : in_fenced;
  assign candidate_seq = park_ready ? park_seq : in_seq;
  assign candidate_payload = park_ready ? park_payload[park_head] : in_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_count <= '0;
      park_head <= '0;
      park_tail <= '0;
    end else begin
      park_count <= park_count + 3'(park_push) - 3'(park_pop);
      if (park_push) begin
        park_tail <= park_tail + 1'b1;
      end
      if (park_pop) begin
        park_head <= park_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_push) begin
      park_payload[park_tail] <= in_payload;
      park_fenced[park_tail] <= in_fenced;
      park_id <= in_id;
    end
  end

endmodule

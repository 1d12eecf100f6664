// Response distributor: an eight-word receive buffer at the east edge that hands
// each link response to the slice named by its tag. Every cycle it sends the
// oldest buffered word whose slice holds a response credit, so a busy slice does
// not hold up the others. The choice for the next cycle is registered, with the
// arriving word included, and the buffer slots drive the south-strip broadcast
// through a one-hot multiplexer.
module rmu_response_distributor
  import rmu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ports_opening,
  input  logic                       credit_starting,

  // link response channel
  input  logic                       lrsp_valid,
  input  logic [LINK_WORD_WIDTH-1:0] lrsp_data,
  output logic                       lrsp_credit,

  // broadcast to the slices
  output logic [SLICES-1:0]          rsp_valid,
  output logic [TAG_WIDTH-1:0]       rsp_tag,
  output logic [1:0]                 rsp_status,
  output logic [DATA_WIDTH-1:0]      rsp_data,
  input  logic [SLICES-1:0]          rsp_credit,

  // status for the register block
  output logic [3:0]                 status_buffered,
  output logic                       status_received
);

  localparam int SLOTS = RSP_BUFFER_DEPTH;
  localparam int SLICE_CREDITS = 4;

  // slots
  logic [SLOTS-1:0]       slot_valid;
  logic [SLICE_WIDTH-1:0] slot_slice [SLOTS];
  logic [TAG_WIDTH-1:0]   slot_tag [SLOTS];
  logic [1:0]             slot_status [SLOTS];
  logic [DATA_WIDTH-1:0]  slot_data [SLOTS];
  logic [SLOTS-1:0]       older [SLOTS];

  // arriving word, written into the lowest free slot
  logic                   arrive;
  logic [SLOTS-1:0]       free_slot;
  logic [SLICE_WIDTH-1:0] arrive_slice;
  logic [1:0]             arrive_status;

  // The reset controller sits at the far corner of the die, so its start-up
  // flags come a cycle early and are registered here.
  logic ports_open;
  logic credit_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_open <= 1'b0;
      credit_start <= 1'b0;
    end else begin
      ports_open <= ports_opening;
      credit_start <= credit_starting;
    end
  end

  assign arrive = lrsp_valid && ports_open;
  assign free_slot = ~slot_valid & (slot_valid + 1'b1);
  assign arrive_slice = lrsp_data[LINK_TAG_WIDTH-1:TAG_WIDTH];

  // status 01 is taken as OKAY
  assign arrive_status = {lrsp_data[HDR_STATUS_LSB+1], lrsp_data[HDR_STATUS_LSB+1] & lrsp_data[HDR_STATUS_LSB]};

  // slice credits, with the word now on the broadcast already spent
  logic [2:0]        slice_credit [SLICES];
  logic [SLICES-1:0] credit_pulse;
  logic [SLICES-1:0] credit_next;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign credit_next[s] = slice_credit[s] > 3'd1 || (slice_credit[s] == 3'd1 && !rsp_valid[s]) || credit_pulse[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_credit[s] <= 3'(SLICE_CREDITS);
        credit_pulse[s] <= 1'b0;
      end else begin
        slice_credit[s] <= slice_credit[s] - 3'(rsp_valid[s]) + 3'(credit_pulse[s]);
        credit_pulse[s] <= rsp_credit[s];
      end
    end
  end

  // choice for the next cycle
  // The arriving word goes straight on only when no buffered word can. Its
  // slice is decoded rather than used as a select, because the tag arrives
  // late in the cycle.
  logic [SLOTS-1:0]  send;
  logic [SLOTS-1:0]  remaining;
  logic [SLOTS-1:0]  eligible;
  logic [SLOTS-1:0]  oldest;
  logic [SLOTS-1:0]  send_next;
  logic [SLICES-1:0] buffered_next;
  logic [SLICES-1:0] arrive_next;
  logic [SLICES-1:0] rsp_valid_next;
  logic              arrive_eligible;

  assign remaining = slot_valid & ~send;

  for (genvar k = 0; k < SLOTS; k++) begin : g_choice
    assign eligible[k] = remaining[k] && credit_next[slot_slice[k]];
    assign oldest[k] = eligible[k] && (eligible & older[k]) == '0;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_arrive
    assign arrive_next[s] = arrive && arrive_slice == SLICE_WIDTH'(s) && credit_next[s] && eligible == '0;
  end

  assign arrive_eligible = arrive_next != '0;
  assign send_next = oldest | (arrive_eligible ? free_slot : '0);

  always_comb begin
    buffered_next = '0;
    for (int k = 0; k < SLOTS; k++) begin
      buffered_next = buffered_next | (oldest[k] ? SLICES'(1) << slot_slice[k] : '0);
    end
  end

  assign rsp_valid_next = buffered_next | arrive_next;

  // slot state and age
  // older[k][j] is set when slot j holds a word that arrived before slot k's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      send <= '0;
      rsp_valid <= '0;
    end else begin
      slot_valid <= remaining | (arrive ? free_slot : '0);
      send <= send_next;
      rsp_valid <= rsp_valid_next;
    end
  end

  // The free slot takes the response port in every cycle, and becomes valid
  // only with an arriving word. Its enables so come from the slot flags alone,
  // and lrsp_valid reaches only the valid bits and the choice. The age bits of
  // a free slot are not read, so they too are written in every cycle.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    always_ff @(posedge clk) begin
      if (free_slot[k]) begin
        slot_slice[k] <= arrive_slice;
        slot_tag[k] <= lrsp_data[TAG_WIDTH-1:0];
        slot_status[k] <= arrive_status;
        slot_data[k] <= lrsp_data[HEADER_WIDTH +: DATA_WIDTH];
      end
    end

    always_ff @(posedge clk) begin
      if (free_slot[k]) begin
        older[k] <= remaining;
      end else begin
        older[k] <= older[k] & ~free_slot;
      end
    end
  end

  // broadcast
  // The choice drives 512 data multiplexers at the start of a path that crosses
  // the die, so each quarter of the data lanes has its own copy of it. The
  // slices read the data only with rsp_valid, so the copies need no reset.
  localparam int LANE_GROUPS = 4;
  localparam int LANE_WIDTH = DATA_WIDTH / LANE_GROUPS;

  logic [SLOTS-1:0] send_lanes [LANE_GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < LANE_GROUPS; g++) begin
      send_lanes[g] <= send_next;
    end
  end

  always_comb begin
    rsp_tag = '0;
    rsp_status = '0;
    rsp_data = '0;
    for (int k = 0; k < SLOTS; k++) begin
      rsp_tag = rsp_tag | (send[k] ? slot_tag[k] : '0);
      rsp_status = rsp_status | (send[k] ? slot_status[k] : '0);
      for (int g = 0; g < LANE_GROUPS; g++) begin
        rsp_data[g*LANE_WIDTH +: LANE_WIDTH] = rsp_data[g*LANE_WIDTH +: LANE_WIDTH]
                                             | (send_lanes[g][k] ? slot_data[k][g*LANE_WIDTH +: LANE_WIDTH] : '0);
      end
    end
  end

  // link credits: eight after start-up, then one per word passed on
  logic [3:0] credit_owed;
  logic       give_credit;

  assign give_credit = credit_start && credit_owed != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 4'(SLOTS);
      lrsp_credit <= 1'b0;
    end else begin
      credit_owed <= credit_owed - 4'(give_credit) + 4'(send != '0);
      lrsp_credit <= give_credit;
    end
  end

  // status
  // The register block reads the buffered count and the arrivals from the far
  // corner of the die, so both pass two registers on the way: one here, and
  // the status registers, which the floorplan places at the middle of the
  // south strip.
  logic [3:0] buffered_count;
  logic [3:0] buffered;
  logic       received;

  always_comb begin
    buffered_count = '0;
    for (int k = 0; k < SLOTS; k++) begin
      buffered_count = buffered_count + 4'(slot_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    buffered <= buffered_count;
    status_buffered <= buffered;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= 1'b0;
      status_received <= 1'b0;
    end else begin
      received <= arrive;
      status_received <= received;
    end
  end

endmodule

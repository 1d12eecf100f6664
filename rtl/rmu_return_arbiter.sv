// Return arbiter: keeps the exact next-return number of every ID and direction
// and grants one R line and one B response a cycle to a candidate that carries
// that number. The grants are registered here, in the strip, and each slice acts
// on them without a pin register of its own. Each grant is also registered as an
// advance, which is broadcast, forwarded into the next compare, and steps the
// table a cycle later. The B of an atomic that returns data waits here in a
// register of its ID, from the arrival of its response until its grant.
module rmu_return_arbiter
  import rmu_pkg::*;
#(
  parameter int READ_ROOM = 6,
  parameter int WRITE_ROOM = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // R candidates
  input  logic [SLICES-1:0]    rcand_valid,
  input  logic [ID_WIDTH-1:0]  rcand_id [SLICES],
  input  logic [SEQ_WIDTH-1:0] rcand_seq [SLICES],
  input  logic [SLICES-1:0]    rcand_unordered,
  output logic [SLICES-1:0]    rcand_grant,

  // B candidates
  input  logic [SLICES-1:0]    bcand_valid,
  input  logic [ID_WIDTH-1:0]  bcand_id [SLICES],
  input  logic [SEQ_WIDTH-1:0] bcand_seq [SLICES],
  input  logic [1:0]           bcand_resp [SLICES],
  output logic [SLICES-1:0]    bcand_grant,

  // B of an atomic with data, from the slices
  input  logic [SLICES-1:0]    atomic_b_valid,
  input  logic [ID_WIDTH-1:0]  atomic_b_id [SLICES],
  input  logic [1:0]           atomic_b_resp [SLICES],

  // error responder
  input  logic                 error_read_valid,
  input  logic [ID_WIDTH-1:0]  error_read_id,
  input  logic [SEQ_WIDTH-1:0] error_read_seq,
  input  logic                 error_read_last,
  output logic                 error_read_grant,
  input  logic                 error_write_valid,
  input  logic [ID_WIDTH-1:0]  error_write_id,
  input  logic [SEQ_WIDTH-1:0] error_write_seq,
  output logic                 error_write_grant,

  // room in the output queues
  input  logic                 read_dequeue,
  input  logic                 write_dequeue,

  // advances
  output logic                 advance_read_valid,
  output logic [ID_WIDTH-1:0]  advance_read_id,
  output logic                 advance_write_valid,
  output logic [ID_WIDTH-1:0]  advance_write_id,

  // B response
  output logic                 response_valid,
  output logic [ID_WIDTH-1:0]  response_id,
  output logic [1:0]           response_resp
);

  localparam int SOURCES = SLICES + 1;
  localparam int ERROR = SLICES;

  logic [SEQ_WIDTH-1:0] next_read [ID_COUNT];
  logic [SEQ_WIDTH-1:0] next_write [ID_COUNT];

  // all sources in one list, the error responder last
  logic [ID_WIDTH-1:0]  read_id [SOURCES];
  logic [SEQ_WIDTH-1:0] read_seq [SOURCES];
  logic [ID_WIDTH-1:0]  write_id [SOURCES];
  logic [SEQ_WIDTH-1:0] write_seq [SOURCES];
  logic [1:0]           write_resp [SOURCES];

  for (genvar s = 0; s < SLICES; s++) begin : g_source
    assign read_id[s] = rcand_id[s];
    assign read_seq[s] = rcand_seq[s];
    assign write_id[s] = bcand_id[s];
    assign write_seq[s] = bcand_seq[s];
    assign write_resp[s] = bcand_resp[s];
  end

  assign read_id[ERROR] = error_read_id;
  assign read_seq[ERROR] = error_read_seq;
  assign write_seq[ERROR] = error_write_seq;

  // number compare
  // A slice candidate carries a number from one behind the exact next number
  // (a candidate granted in the previous cycle) to two ahead (the local copy
  // lags by up to two advances). Those four distances differ in the two low
  // bits, so these decide. The low bits of every ID, with the advance in flight
  // added, come from registers alone, so a late candidate only selects them by
  // its ID and compares. The error responder's head can be any distance ahead
  // and is compared in full.
  localparam int NEAR_WIDTH = 2;

  logic [ID_COUNT-1:0]   read_stepping;
  logic [ID_COUNT-1:0]   write_stepping;
  logic [NEAR_WIDTH-1:0] read_near [ID_COUNT];
  logic [NEAR_WIDTH-1:0] write_near [ID_COUNT];

  for (genvar i = 0; i < ID_COUNT; i++) begin : g_near
    assign read_stepping[i] = advance_read_valid && advance_read_id == ID_WIDTH'(i);
    assign write_stepping[i] = advance_write_valid && advance_write_id == ID_WIDTH'(i);
    assign read_near[i] = next_read[i][NEAR_WIDTH-1:0] + NEAR_WIDTH'(read_stepping[i]);
    assign write_near[i] = next_write[i][NEAR_WIDTH-1:0] + NEAR_WIDTH'(write_stepping[i]);
  end

  logic [SOURCES-1:0]   read_match;
  logic [SOURCES-1:0]   write_match;
  logic [SEQ_WIDTH-1:0] read_expected [SLICES];
  logic [SEQ_WIDTH-1:0] write_expected [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_expected
    assign read_expected[s] = next_read[read_id[s]] + SEQ_WIDTH'(read_stepping[read_id[s]]);
    assign write_expected[s] = next_write[write_id[s]] + SEQ_WIDTH'(write_stepping[write_id[s]]);
  end

  // The window checks wait for the first reset, because registers start from any state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_match
    assign read_match[s] = read_seq[s][NEAR_WIDTH-1:0] == read_near[read_id[s]];
    assign write_match[s] = write_seq[s][NEAR_WIDTH-1:0] == write_near[write_id[s]];

    read_window: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      rcand_valid[s] && !rcand_unordered[s] |-> SEQ_WIDTH'(read_seq[s] - read_expected[s] + 1'b1) <= 3);
    write_window: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      bcand_valid[s] |-> SEQ_WIDTH'(write_seq[s] - write_expected[s] + 1'b1) <= 3);
  end

  // The head's number less one is formed beside the table lookup, so that no
  // adder follows the lookup when an advance of its ID is in flight.
  logic [SEQ_WIDTH-1:0] read_error_before;
  logic [SEQ_WIDTH-1:0] write_error_before;

  assign read_error_before = read_seq[ERROR] - 1'b1;
  assign write_error_before = write_seq[ERROR] - 1'b1;
  assign read_match[ERROR] = (read_stepping[read_id[ERROR]] ? read_error_before : read_seq[ERROR])
                             == next_read[read_id[ERROR]];
  assign write_match[ERROR] = (write_stepping[error_write_id] ? write_error_before : write_seq[ERROR])
                              == next_write[error_write_id];

  // R grant
  // A slice's R is never granted two cycles running, because the slice has not
  // seen the first grant when it reloads its candidate. An error burst, once
  // started, keeps R to itself until its last beat.
  logic               burst_lock;
  logic [2:0]         read_room;
  logic [SOURCES-1:0] read_request;
  logic [SOURCES-1:0] read_grant;

  assign read_request[SLICES-1:0] = rcand_valid & (rcand_unordered | read_match[SLICES-1:0]) & ~rcand_grant
                                  & {SLICES{!burst_lock}};
  assign read_request[ERROR] = error_read_valid && read_match[ERROR];

  rmu_round_robin #(.WIDTH(SOURCES)) u_read_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_request),
    .enable  (read_room != 3'd0),
    .grant   (read_grant)
  );

  assign error_read_grant = read_grant[ERROR];

  // atomic B registers
  // An atomic is fenced, so when its response arrives no other write of its ID
  // is live and its number is the ID's next write number. The register keeps no
  // number and its B may be granted at once. AXI5 allows one atomic per ID, and
  // the fence holds a second one until this B is granted.
  logic                atomic_bus_valid;
  logic [ID_WIDTH-1:0] atomic_bus_id;
  logic [1:0]          atomic_bus_resp;
  logic [ID_COUNT-1:0] atomic_pending;
  logic [1:0]          atomic_resp [ID_COUNT];
  logic [ID_COUNT-1:0] atomic_pick;
  logic [ID_WIDTH-1:0] atomic_pick_id;
  logic [1:0]          atomic_pick_resp;
  logic                atomic_granted;

  // The slices' pins are ORed here and registered. At most one slice sends in a
  // cycle, because the distributor sends one response a cycle, and the others
  // drive zero.
  logic [ID_WIDTH-1:0] atomic_any_id;
  logic [1:0]          atomic_any_resp;

  always_comb begin
    atomic_any_id = '0;
    atomic_any_resp = '0;
    for (int s = 0; s < SLICES; s++) begin
      atomic_any_id = atomic_any_id | atomic_b_id[s];
      atomic_any_resp = atomic_any_resp | atomic_b_resp[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atomic_bus_valid <= 1'b0;
    end else begin
      atomic_bus_valid <= atomic_b_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    atomic_bus_id <= atomic_any_id;
    atomic_bus_resp <= atomic_any_resp;
  end

  // lowest ID first
  always_comb begin
    atomic_pick = '0;
    atomic_pick_id = '0;
    atomic_pick_resp = '0;
    for (int i = ID_COUNT - 1; i >= 0; i--) begin
      if (atomic_pending[i]) begin
        atomic_pick = '0;
        atomic_pick[i] = 1'b1;
        atomic_pick_id = ID_WIDTH'(i);
        atomic_pick_resp = atomic_resp[i];
      end
    end
  end

  for (genvar i = 0; i < ID_COUNT; i++) begin : g_atomic
    logic arriving;

    assign arriving = atomic_bus_valid && atomic_bus_id == ID_WIDTH'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        atomic_pending[i] <= 1'b0;
      end else begin
        atomic_pending[i] <= arriving || (atomic_pending[i] && !(atomic_granted && atomic_pick[i]));
      end
    end

    always_ff @(posedge clk) begin
      if (arriving) begin
        atomic_resp[i] <= atomic_bus_resp;
      end
    end
  end

  // a second atomic B of one ID never arrives while the first waits
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && atomic_bus_valid) begin
      assert (!atomic_pending[atomic_bus_id]);
    end
  end

  // The error responder's B and the atomic B registers share the last source of
  // the pick and take turns when both wait. Both are ready from registers early
  // in the cycle, so the slices' late candidates meet a pick of nine sources,
  // not ten.
  logic error_b_ready;
  logic atomic_b_ready;
  logic atomic_turn;
  logic atomic_chosen;

  assign error_b_ready = error_write_valid && write_match[ERROR];
  assign atomic_b_ready = atomic_pending != '0;
  assign atomic_chosen = atomic_b_ready && (!error_b_ready || atomic_turn);
  assign write_id[ERROR] = atomic_chosen ? atomic_pick_id : error_write_id;
  assign write_resp[ERROR] = atomic_chosen ? atomic_pick_resp : RESP_SLVERR;

  // B grant
  logic [1:0]         write_room;
  logic [SOURCES-1:0] write_request;
  logic [SOURCES-1:0] write_grant;

  assign write_request[SLICES-1:0] = bcand_valid & write_match[SLICES-1:0];
  assign write_request[ERROR] = error_b_ready || atomic_b_ready;

  rmu_round_robin #(.WIDTH(SOURCES)) u_write_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (write_request),
    .enable  (write_room != 2'd0),
    .grant   (write_grant)
  );

  assign error_write_grant = write_grant[ERROR] && !atomic_chosen;
  assign atomic_granted = write_grant[ERROR] && atomic_chosen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atomic_turn <= 1'b0;
    end else if (write_grant[ERROR] && error_b_ready && atomic_b_ready) begin
      atomic_turn <= !atomic_turn;
    end
  end

  // granted fields
  // A granted number always equals the table's, so the advance carries the ID
  // alone and the table steps by one.
  logic [ID_WIDTH-1:0] read_granted_id;
  logic                read_advances;
  logic [ID_WIDTH-1:0] write_granted_id;
  logic [1:0]          write_granted_resp;

  always_comb begin
    read_granted_id = '0;
    write_granted_id = '0;
    write_granted_resp = '0;
    for (int s = 0; s < SOURCES; s++) begin
      read_granted_id = read_granted_id | (read_grant[s] ? read_id[s] : '0);
      write_granted_id = write_granted_id | (write_grant[s] ? write_id[s] : '0);
      write_granted_resp = write_granted_resp | (write_grant[s] ? write_resp[s] : '0);
    end
  end

  // A grant is given whenever a source requests and the output queue has room,
  // so the room counts take that from the requests, ahead of the pick.
  logic read_granting;
  logic write_granting;

  assign read_granting = read_request != '0 && read_room != 3'd0;
  assign write_granting = write_request != '0 && write_room != 2'd0;

  // room after this cycle, formed for both outcomes ahead of the grant
  logic [2:0] read_room_kept;
  logic [2:0] read_room_granted;
  logic [1:0] write_room_kept;
  logic [1:0] write_room_granted;

  assign read_room_kept = read_room + 3'(read_dequeue);
  assign read_room_granted = read_room - 3'(!read_dequeue);
  assign write_room_kept = write_room + 2'(write_dequeue);
  assign write_room_granted = write_room - 2'(!write_dequeue);

  // an atomic's R does not advance the read number, nor does an error beat before the last
  assign read_advances = (read_grant[SLICES-1:0] & ~rcand_unordered) != '0 || (read_grant[ERROR] && error_read_last);

  // advance registers and tables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcand_grant <= '0;
      bcand_grant <= '0;
      advance_read_valid <= 1'b0;
      advance_write_valid <= 1'b0;
      response_valid <= 1'b0;
      burst_lock <= 1'b0;
      read_room <= 3'(READ_ROOM);
      write_room <= 2'(WRITE_ROOM);
    end else begin
      rcand_grant <= read_grant[SLICES-1:0];
      bcand_grant <= write_grant[SLICES-1:0];
      advance_read_valid <= read_advances;
      advance_write_valid <= write_granting;
      response_valid <= write_granting;
      if (read_grant[ERROR]) begin
        burst_lock <= !error_read_last;
      end
      read_room <= read_granting ? read_room_granted : read_room_kept;
      write_room <= write_granting ? write_room_granted : write_room_kept;
    end
  end

  always_ff @(posedge clk) begin
    advance_read_id <= read_granted_id;
    advance_write_id <= write_granted_id;
    response_id <= write_granted_id;
    response_resp <= write_granted_resp;
  end

  for (genvar i = 0; i < ID_COUNT; i++) begin : g_id
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_read[i] <= '0;
        next_write[i] <= '0;
      end else begin
        if (read_stepping[i]) begin
          next_read[i] <= next_read[i] + 1'b1;
        end
        if (write_stepping[i]) begin
          next_write[i] <= next_write[i] + 1'b1;
        end
      end
    end
  end

endmodule

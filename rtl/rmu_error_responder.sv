// Error responder: answers unsupported requests with SLVERR, without the link.
// Reads and writes wait in small queues whose heads are candidates at the
// return arbiter, like a slice's. A read burst gives ARLEN+1 beats, and each
// beat reaches the R bus through a delay equal to a slice's grant-to-data time.
module rmu_error_responder
  import rmu_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // requests from steering
  input  logic                 read_push,
  input  logic                 write_push,
  input  logic [ID_WIDTH-1:0]  push_id,
  input  logic [SEQ_WIDTH-1:0] push_seq,
  input  logic [7:0]           push_length,

  // candidates and grants
  output logic                 read_candidate_valid,
  output logic [ID_WIDTH-1:0]  read_candidate_id,
  output logic [SEQ_WIDTH-1:0] read_candidate_seq,
  output logic                 read_candidate_last,
  input  logic                 read_grant,
  output logic                 write_candidate_valid,
  output logic [ID_WIDTH-1:0]  write_candidate_id,
  output logic [SEQ_WIDTH-1:0] write_candidate_seq,
  input  logic                 write_grant,

  // R beats, in step with the slices' R bus
  output logic                 beat_valid,
  output logic [ID_WIDTH-1:0]  beat_id,
  output logic                 beat_last,

  // answered requests
  output logic                 read_answered,
  output logic                 write_answered
);

  localparam int BEAT_DELAY = 4;

  // read queue
  logic [ID_WIDTH-1:0]  read_id [DEPTH];
  logic [SEQ_WIDTH-1:0] read_seq [DEPTH];
  logic [7:0]           read_length [DEPTH];
  logic                 read_head;
  logic                 read_tail;
  logic [1:0]           read_count;
  logic [7:0]           beat_count;
  logic                 read_pop;

  assign read_candidate_valid = read_count != 2'd0;
  assign read_candidate_id = read_id[read_head];
  assign read_candidate_seq = read_seq[read_head];
  assign read_candidate_last = beat_count == read_length[read_head];
  assign read_pop = read_grant && read_candidate_last;

  // counts after this cycle for both outcomes, since the grants come late
  logic [1:0] read_count_kept;
  logic [1:0] read_count_popped;

  assign read_count_kept = read_count + 2'(read_push);
  assign read_count_popped = read_count - 2'(!read_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      read_head <= 1'b0;
      read_tail <= 1'b0;
      beat_count <= '0;
    end else begin
      read_count <= read_pop ? read_count_popped : read_count_kept;
      if (read_push) begin
        read_tail <= !read_tail;
      end
      if (read_pop) begin
        read_head <= !read_head;
        beat_count <= '0;
      end else if (read_grant) begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_push) begin
      read_id[read_tail] <= push_id;
      read_seq[read_tail] <= push_seq;
      read_length[read_tail] <= push_length;
    end
  end

  // write queue
  logic [ID_WIDTH-1:0]  write_id [DEPTH];
  logic [SEQ_WIDTH-1:0] write_seq [DEPTH];
  logic                 write_head;
  logic                 write_tail;
  logic [1:0]           write_count;

  assign write_candidate_valid = write_count != 2'd0;
  assign write_candidate_id = write_id[write_head];
  assign write_candidate_seq = write_seq[write_head];

  logic [1:0] write_count_kept;
  logic [1:0] write_count_popped;

  assign write_count_kept = write_count + 2'(write_push);
  assign write_count_popped = write_count - 2'(!write_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      write_head <= 1'b0;
      write_tail <= 1'b0;
    end else begin
      write_count <= write_grant ? write_count_popped : write_count_kept;
      if (write_push) begin
        write_tail <= !write_tail;
      end
      if (write_grant) begin
        write_head <= !write_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_push) begin
      write_id[write_tail] <= push_id;
      write_seq[write_tail] <= push_seq;
    end
  end

  // beat delay, driving zero between beats for the R bus OR
  logic [BEAT_DELAY-1:0] delay_valid;
  logic [BEAT_DELAY-1:0] delay_last;
  logic [ID_WIDTH-1:0]   delay_id [BEAT_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[BEAT_DELAY-2:0], read_grant};
    end
  end

  always_ff @(posedge clk) begin
    delay_last <= {delay_last[BEAT_DELAY-2:0], read_candidate_last};
    delay_id[0] <= read_candidate_id;
    for (int stage = 1; stage < BEAT_DELAY; stage++) begin
      delay_id[stage] <= delay_id[stage-1];
    end
  end

  assign beat_valid = delay_valid[BEAT_DELAY-1];
  assign beat_id = beat_valid ? delay_id[BEAT_DELAY-1] : '0;
  assign beat_last = beat_valid && delay_last[BEAT_DELAY-1];

  // answered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_answered <= 1'b0;
      write_answered <= 1'b0;
    end else begin
      read_answered <= read_pop;
      write_answered <= write_grant;
    end
  end

endmodule

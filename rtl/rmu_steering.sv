// Steering: takes one request a cycle from the read and write candidates, in
// turns when both can go, and registers it toward the slice of its line or the
// error responder. The slice request-queue credits are counted here. They follow
// the steering register, so its request is forwarded into the next decision.
module rmu_steering
  import rmu_pkg::*;
#(
  parameter int ERROR_DEPTH = 2,
  parameter int READ_PAYLOAD_WIDTH = 1 + 8 + 3 + LINE_OFFSET_WIDTH + LINE_WIDTH,
  parameter int WRITE_PAYLOAD_WIDTH = 1 + 2 + 1 + 1 + 6 + LINE_WIDTH + STRB_WIDTH + DATA_WIDTH
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [WINDOW_WIDTH-1:0]        ctl_window,

  // read candidate
  input  logic                           read_valid,
  input  logic [ID_WIDTH-1:0]            read_id,
  input  logic                           read_fenced,
  input  logic [SEQ_WIDTH-1:0]           read_seq,
  input  logic [READ_PAYLOAD_WIDTH-1:0]  read_payload,
  output logic                           read_take,

  // write candidate
  input  logic                           write_valid,
  input  logic [ID_WIDTH-1:0]            write_id,
  input  logic                           write_fenced,
  input  logic [SEQ_WIDTH-1:0]           write_seq,
  input  logic [WRITE_PAYLOAD_WIDTH-1:0] write_payload,
  output logic                           write_take,

  // room at the error responder and in the slice request queues
  input  logic                           error_read_credit,
  input  logic                           error_write_credit,
  input  logic [SLICES-1:0]              slice_read_credit,
  input  logic [SLICES-1:0]              slice_write_credit,
  input  logic [SLICES-1:0]              slice_atomic_credit,

  // steering register
  output logic [SLICES-1:0]              req_valid,
  output logic [1:0]                     req_kind,
  output logic                           req_mergeable,
  output logic [LINE_WIDTH-1:0]          req_line,
  output logic [ID_WIDTH-1:0]            req_id,
  output logic [SEQ_WIDTH-1:0]           req_seq,
  output logic [5:0]                     req_atomic,
  output logic                           req_compare_upper,
  output logic [DATA_WIDTH-1:0]          req_data,
  output logic [STRB_WIDTH-1:0]          req_mask,
  output logic                           req_fenced,

  // error responder register
  output logic                           error_read_push,
  output logic                           error_write_push,
  output logic [ID_WIDTH-1:0]            error_id,
  output logic [SEQ_WIDTH-1:0]           error_seq,
  output logic [7:0]                     error_length,

  // taken requests, for the fence trackers
  output logic                           issue_read,
  output logic                           issue_write
);

  localparam int QUEUE_CREDITS = 4;

  // candidate fields
  logic                         read_error;
  logic [7:0]                   read_length;
  logic [2:0]                   read_size;
  logic [LINE_OFFSET_WIDTH-1:0] read_offset;
  logic [LINE_WIDTH-1:0]        read_line;
  logic                         write_error;
  logic [1:0]                   write_kind;
  logic                         write_mergeable;
  logic                         write_compare_upper;
  logic [5:0]                   write_atomic;
  logic [LINE_WIDTH-1:0]        write_line;
  logic [STRB_WIDTH-1:0]        write_strobe;
  logic [DATA_WIDTH-1:0]        write_data;

  assign {read_error, read_length, read_size, read_offset, read_line} = read_payload;
  assign {write_error, write_kind, write_mergeable, write_compare_upper, write_atomic, write_line,
          write_strobe, write_data} = write_payload;

  // an atomic that returns data goes to the slice's atomic register
  logic write_fetch;
  logic req_fetch;

  assign write_fetch = write_kind == KIND_ATOMIC && write_atomic[5];
  assign req_fetch = req_kind == KIND_ATOMIC && req_atomic[5];

  // slice credits
  logic [2:0]        read_credit [SLICES];
  logic [2:0]        write_credit [SLICES];
  logic [SLICES-1:0] read_credit_pulse;
  logic [SLICES-1:0] write_credit_pulse;
  logic [SLICES-1:0] read_free;
  logic [SLICES-1:0] write_free;
  logic [SLICES-1:0] atomic_credit;
  logic [SLICES-1:0] atomic_credit_pulse;
  logic [SLICES-1:0] atomic_free;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic issued_read;
    logic issued_write;
    logic issued_atomic;

    assign issued_read = req_valid[s] && req_kind == KIND_READ;
    assign issued_write = req_valid[s] && req_kind != KIND_READ && !req_fetch;
    assign issued_atomic = req_valid[s] && req_fetch;
    assign read_free[s] = read_credit[s] > 3'd1 || (read_credit[s] == 3'd1 && !issued_read);
    assign write_free[s] = write_credit[s] > 3'd1 || (write_credit[s] == 3'd1 && !issued_write);
    assign atomic_free[s] = atomic_credit[s] && !issued_atomic;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_credit[s] <= 3'(QUEUE_CREDITS);
        write_credit[s] <= 3'(QUEUE_CREDITS);
        atomic_credit[s] <= 1'b1;
        read_credit_pulse[s] <= 1'b0;
        write_credit_pulse[s] <= 1'b0;
        atomic_credit_pulse[s] <= 1'b0;
      end else begin
        read_credit[s] <= read_credit[s] - 3'(issued_read) + 3'(read_credit_pulse[s]);
        write_credit[s] <= write_credit[s] - 3'(issued_write) + 3'(write_credit_pulse[s]);
        atomic_credit[s] <= atomic_free[s] || atomic_credit_pulse[s];
        read_credit_pulse[s] <= slice_read_credit[s];
        write_credit_pulse[s] <= slice_write_credit[s];
        atomic_credit_pulse[s] <= slice_atomic_credit[s];
      end
    end
  end

  // error responder credits
  // The error responder sits beside the return arbiter, far from here, so its
  // queue room is counted here like a slice's, from the pulses of its answers.
  logic [1:0] error_read_credits;
  logic [1:0] error_write_credits;
  logic       error_read_pulse;
  logic       error_write_pulse;
  logic       error_read_room;
  logic       error_write_room;

  assign error_read_room = error_read_credits > 2'd1 || (error_read_credits == 2'd1 && !error_read_push);
  assign error_write_room = error_write_credits > 2'd1 || (error_write_credits == 2'd1 && !error_write_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_read_credits <= 2'(ERROR_DEPTH);
      error_write_credits <= 2'(ERROR_DEPTH);
      error_read_pulse <= 1'b0;
      error_write_pulse <= 1'b0;
    end else begin
      error_read_credits <= error_read_credits - 2'(error_read_push) + 2'(error_read_pulse);
      error_write_credits <= error_write_credits - 2'(error_write_push) + 2'(error_write_pulse);
      error_read_pulse <= error_read_credit;
      error_write_pulse <= error_write_credit;
    end
  end

  // pick
  logic read_go;
  logic write_go;
  logic write_turn;

  assign read_go = read_valid && (read_error ? error_read_room : read_free[read_line[SLICE_WIDTH-1:0]]);
  assign write_go = write_valid && (write_error ? error_write_room
                                  : write_fetch ? atomic_free[write_line[SLICE_WIDTH-1:0]]
                                  : write_free[write_line[SLICE_WIDTH-1:0]]);
  assign read_take = read_go && (!write_go || !write_turn);
  assign write_take = write_go && (!read_go || write_turn);

  // requested bytes of a read: from the address to the end of its ARSIZE container
  logic [LINE_OFFSET_WIDTH-1:0] read_last_byte;
  logic [STRB_WIDTH-1:0]        read_mask;
  logic [LINE_OFFSET_WIDTH-1:0] container;

  assign container = ~({LINE_OFFSET_WIDTH{1'b1}} << read_size);
  assign read_last_byte = read_offset | container;

  assign read_mask = ({STRB_WIDTH{1'b1}} << read_offset) & ~({STRB_WIDTH{1'b1}} << read_last_byte << 1);

  // write data on strobed lanes only
  logic [DATA_WIDTH-1:0] write_data_masked;

  for (genvar b = 0; b < STRB_WIDTH; b++) begin : g_write_lane
    assign write_data_masked[8*b +: 8] = write_data[8*b +: 8] & {8{write_strobe[b]}};
  end

  // steering register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      error_read_push <= 1'b0;
      error_write_push <= 1'b0;
      issue_read <= 1'b0;
      issue_write <= 1'b0;
      write_turn <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        req_valid[s] <= (read_take && !read_error && read_line[SLICE_WIDTH-1:0] == SLICE_WIDTH'(s))
                     || (write_take && !write_error && write_line[SLICE_WIDTH-1:0] == SLICE_WIDTH'(s));
      end
      error_read_push <= read_take && read_error;
      error_write_push <= write_take && write_error;
      issue_read <= read_take;
      issue_write <= write_take;
      if (read_go && write_go) begin
        write_turn <= !write_turn;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      req_kind <= KIND_READ;
      req_mergeable <= 1'b0;
      req_line <= read_line;
      req_id <= read_id;
      req_seq <= read_seq;
      req_atomic <= '0;
      req_compare_upper <= 1'b0;
      req_mask <= read_mask;
      req_fenced <= read_fenced;
    end else if (write_take) begin
      req_kind <= write_kind;
      req_mergeable <= write_mergeable && ctl_window != '0;
      req_line <= write_line;
      req_id <= write_id;
      req_seq <= write_seq;
      req_atomic <= write_atomic;
      req_compare_upper <= write_compare_upper;
      req_mask <= write_strobe;
      req_fenced <= write_fenced;
    end
  end

  // The error responder sits beside the return arbiter, across the die from
  // the slices' request pins, so its fields have registers of their own.
  always_ff @(posedge clk) begin
    if (read_take && read_error) begin
      error_id <= read_id;
      error_seq <= read_seq;
      error_length <= read_length;
    end else if (write_take && write_error) begin
      error_id <= write_id;
      error_seq <= write_seq;
    end
  end

  // Write data follows the write candidate, not the take, which comes too
  // late for the enables of 512 bits. The slices read it only with a write.
  always_ff @(posedge clk) begin
    if (write_valid) begin
      req_data <= write_data_masked;
    end
  end

endmodule

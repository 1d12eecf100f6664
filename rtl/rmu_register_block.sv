// Register block: the cfg_clk request/acknowledge port, its crossing into clk,
// and the registers and counters, which live in clk. A transfer is a four-phase
// handshake. The cfg_clk side holds the address and data steady and raises a
// request level, the clk side carries out the access once and raises an
// acknowledge level with the read data held, and both fall before the next.
module rmu_register_block
  import rmu_pkg::*;
(
  // register port
  input  logic                         cfg_clk,
  input  logic                         cfg_reset_n,
  input  logic                         core_reset_cfg_n,
  input  logic                         reg_req,
  input  logic                         reg_we,
  input  logic [15:2]                  reg_addr,
  input  logic [WINDOW_WIDTH-1:0]      reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,

  // clk side
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         request_sent,
  input  logic                         response_received,
  input  logic                         error_read_answered,
  input  logic                         error_write_answered,
  input  logic [LREQ_CREDIT_WIDTH-1:0] link_credits,
  input  logic [3:0]                   responses_buffered,
  input  logic [15:0]                  live_reads,
  input  logic [15:0]                  live_writes,
  output logic [WINDOW_WIDTH-1:0]      ctl_window
);

  localparam logic [31:0] ID_VALUE = 32'h524D_5501;

  localparam logic [13:0] ADDRESS_ID = 14'h0;
  localparam logic [13:0] ADDRESS_CONTROL = 14'h1;
  localparam logic [13:0] ADDRESS_LINK_STATUS = 14'h2;
  localparam logic [13:0] ADDRESS_REQUEST_COUNT = 14'h3;
  localparam logic [13:0] ADDRESS_RESPONSE_COUNT = 14'h4;
  localparam logic [13:0] ADDRESS_ERROR_COUNT = 14'h5;
  localparam logic [13:0] ADDRESS_LIVE_COUNT = 14'h6;

  // cfg_clk side
  // While the clk domain is in reset (rst_n seen through core_reset_cfg_n) the
  // handshake is held idle, and a request that is still up starts again after.
  // The done flag survives that, so a transfer already acknowledged is not redone.
  logic        request;
  logic        release_wait;
  logic        transfer_done;
  logic        ack_seen;
  logic        start;
  logic        acknowledge;
  logic        hold_we;
  logic [13:0] hold_address;
  logic [WINDOW_WIDTH-1:0] hold_wdata;
  logic        clk_ack;
  logic [31:0] clk_rdata;

  rmu_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (clk_ack),
    .q   (ack_seen)
  );

  assign start = !request && !release_wait && reg_req && !transfer_done && !ack_seen;
  assign acknowledge = request && ack_seen && core_reset_cfg_n;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n || !core_reset_cfg_n) begin
      request <= 1'b0;
      release_wait <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge) begin
      request <= 1'b0;
      release_wait <= 1'b1;
    end else if (!ack_seen) begin
      release_wait <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      reg_ack <= 1'b0;
      transfer_done <= 1'b0;
    end else begin
      reg_ack <= acknowledge;
      transfer_done <= reg_req && (transfer_done || acknowledge);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (start) begin
      hold_we <= reg_we;
      hold_address <= reg_addr[15:2];
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (acknowledge) begin
      reg_rdata <= clk_rdata;
    end
  end

  // clk side
  // The held address and data are stable from two cycles before request_seen
  // rises until the acknowledge falls, so they are read here without synchronizers.
  logic request_seen;
  logic access;

  rmu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // No access while the clk side is in reset. The request of a transfer acknowledged just before
  // rst_n fell can still be seen here, and a second read would change the held data while the
  // register port may still be taking it.
  assign access = request_seen && !clk_ack && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_ack <= 1'b0;
    end else begin
      clk_ack <= request_seen;
    end
  end

  // counters
  // The events come from across the die and are registered here first. Each
  // counter steps its upper half in the same cycle as the lower half wraps, with
  // the wrap found by compares on the lower half's register, so the carry does
  // not run through all 32 bits.
  logic        request_event;
  logic        response_event;
  logic [1:0]  error_step;
  logic [31:0] request_count;
  logic [31:0] response_count;
  logic [31:0] error_count;
  logic        request_wrap;
  logic        response_wrap;
  logic        error_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_event <= 1'b0;
      response_event <= 1'b0;
      error_step <= '0;
    end else begin
      request_event <= request_sent;
      response_event <= response_received;
      error_step <= 2'(error_read_answered) + 2'(error_write_answered);
    end
  end

  assign request_wrap = request_event && request_count[15:0] == 16'hFFFF;
  assign response_wrap = response_event && response_count[15:0] == 16'hFFFF;
  assign error_wrap = (error_step[1] && error_count[15:1] == 15'h7FFF)
                   || (error_step[0] && error_count[15:0] == 16'hFFFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
      response_count <= '0;
      error_count <= '0;
    end else begin
      request_count[15:0] <= request_count[15:0] + 16'(request_event);
      request_count[31:16] <= request_count[31:16] + 16'(request_wrap);
      response_count[15:0] <= response_count[15:0] + 16'(response_event);
      response_count[31:16] <= response_count[31:16] + 16'(response_wrap);
      error_count[15:0] <= error_count[15:0] + 16'(error_step);
      error_count[31:16] <= error_count[31:16] + 16'(error_wrap);
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_window <= WINDOW_WIDTH'(WINDOW_RESET);
    end else if (access && hold_we && hold_address == ADDRESS_CONTROL) begin
      ctl_window <= hold_wdata;
    end
  end

  // status, registered here like the events
  logic [LREQ_CREDIT_WIDTH-1:0] credits_seen;
  logic [3:0]                   buffered_seen;
  logic [15:0]                  live_reads_seen;
  logic [15:0]                  live_writes_seen;

  always_ff @(posedge clk) begin
    credits_seen <= link_credits;
    buffered_seen <= responses_buffered;
    live_reads_seen <= live_reads;
    live_writes_seen <= live_writes;
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (hold_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = 32'(ctl_window);
      ADDRESS_LINK_STATUS: read_value = {12'd0, buffered_seen, 8'd0, credits_seen};
      ADDRESS_REQUEST_COUNT: read_value = request_count;
      ADDRESS_RESPONSE_COUNT: read_value = response_count;
      ADDRESS_ERROR_COUNT: read_value = error_count;
      ADDRESS_LIVE_COUNT: read_value = {live_writes_seen, live_reads_seen};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !hold_we) begin
      clk_rdata <= read_value;
    end
  end

endmodule

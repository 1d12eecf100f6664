module rmu
  import rmu_pkg::*;
(
  // clocks, resets and test
  input  logic                          clk,
  input  logic                          cfg_clk,
  input  logic                          rst_n,
  input  logic                          cfg_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  // AXI write address
  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [ID_WIDTH-1:0]           axi_awid,
  input  logic [ADDR_WIDTH-1:0]         axi_awaddr,
  input  logic [7:0]                    axi_awlen,
  input  logic [2:0]                    axi_awsize,
  input  logic [1:0]                    axi_awburst,
  input  logic [3:0]                    axi_awcache,
  input  logic [5:0]                    axi_awatomic,

  // AXI write data
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [DATA_WIDTH-1:0]         axi_wdata,
  input  logic [STRB_WIDTH-1:0]         axi_wstrb,
  input  logic                          axi_wlast,

  // AXI write response
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [ID_WIDTH-1:0]           axi_bid,
  output logic [1:0]                    axi_bresp,

  // AXI read address
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  input  logic [ID_WIDTH-1:0]           axi_arid,
  input  logic [ADDR_WIDTH-1:0]         axi_araddr,
  input  logic [7:0]                    axi_arlen,
  input  logic [2:0]                    axi_arsize,
  input  logic [1:0]                    axi_arburst,
  input  logic [3:0]                    axi_arcache,

  // AXI read data
  output logic                          axi_rvalid,
  input  logic                          axi_rready,
  output logic [ID_WIDTH-1:0]           axi_rid,
  output logic [DATA_WIDTH-1:0]         axi_rdata,
  output logic [1:0]                    axi_rresp,
  output logic                          axi_rlast,

  // link request channel
  output logic                          lreq_valid,
  output logic [LINK_WORD_WIDTH-1:0]    lreq_data,
  input  logic                          lreq_credit,

  // link response channel
  input  logic                          lrsp_valid,
  input  logic [LINK_WORD_WIDTH-1:0]    lrsp_data,
  output logic                          lrsp_credit,

  // register port
  input  logic                          reg_req,
  input  logic                          reg_we,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata
);

  localparam int READ_PAYLOAD_WIDTH = 1 + 8 + 3 + LINE_OFFSET_WIDTH + LINE_WIDTH;
  localparam int WRITE_PAYLOAD_WIDTH = 1 + 2 + 1 + 1 + 6 + LINE_WIDTH + STRB_WIDTH + DATA_WIDTH;
  localparam int R_WIDTH = 1 + ID_WIDTH + 2 + DATA_WIDTH;
  localparam int B_WIDTH = ID_WIDTH + 2;

  // The R queue covers the six-cycle loop from a return grant through the R
  // register and the dequeue back to the next grant, and the B queue its
  // three-cycle loop, so that both run at one answer a cycle.
  localparam int R_DEPTH = 6;
  localparam int B_DEPTH = 3;

  // error responder queue depth of each direction
  localparam int ERROR_DEPTH = 2;

  // resets
  logic port_reset_n;
  logic core_reset_n;
  logic slice_reset_n;
  logic cfg_reset_n;
  logic core_reset_cfg_n;
  logic ports_open;
  logic ports_opening;
  logic credit_starting;

  rmu_reset_control u_reset (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .test_mode        (test_mode),
    .port_reset_n     (port_reset_n),
    .core_reset_n     (core_reset_n),
    .slice_reset_n    (slice_reset_n),
    .cfg_reset_n      (cfg_reset_n),
    .core_reset_cfg_n (core_reset_cfg_n),
    .ports_open       (ports_open),
    .ports_opening    (ports_opening),
    .credit_starting  (credit_starting)
  );

  // ingress
  logic                           in_read_valid;
  logic [ID_WIDTH-1:0]            in_read_id;
  logic                           in_read_fenced;
  logic [READ_PAYLOAD_WIDTH-1:0]  in_read_payload;
  logic                           in_read_take;
  logic                           in_write_valid;
  logic [ID_WIDTH-1:0]            in_write_id;
  logic                           in_write_fenced;
  logic [WRITE_PAYLOAD_WIDTH-1:0] in_write_payload;
  logic                           in_write_take;

  rmu_ingress u_ingress (
    .clk              (clk),
    .rst_n            (port_reset_n),
    .ports_open       (ports_open),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awline       (axi_awaddr[ADDR_WIDTH-1:LINE_OFFSET_WIDTH]),
    .axi_awlen        (axi_awlen),
    .axi_awburst      (axi_awburst),
    .axi_awmodifiable (axi_awcache[1]),
    .axi_awatomic     (axi_awatomic),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst[1]),
    .axi_armodifiable (axi_arcache[1]),
    .read_valid       (in_read_valid),
    .read_id          (in_read_id),
    .read_fenced      (in_read_fenced),
    .read_payload     (in_read_payload),
    .read_take        (in_read_take),
    .write_valid      (in_write_valid),
    .write_id         (in_write_id),
    .write_fenced     (in_write_fenced),
    .write_payload    (in_write_payload),
    .write_take       (in_write_take)
  );

  // fence tracker, one per direction
  logic                           read_candidate_valid;
  logic [ID_WIDTH-1:0]            read_candidate_id;
  logic                           read_candidate_fenced;
  logic [SEQ_WIDTH-1:0]           read_candidate_seq;
  logic [READ_PAYLOAD_WIDTH-1:0]  read_candidate_payload;
  logic                           read_candidate_take;
  logic                           write_candidate_valid;
  logic [ID_WIDTH-1:0]            write_candidate_id;
  logic                           write_candidate_fenced;
  logic [SEQ_WIDTH-1:0]           write_candidate_seq;
  logic [WRITE_PAYLOAD_WIDTH-1:0] write_candidate_payload;
  logic                           write_candidate_take;
  logic                           issue_read;
  logic                           issue_write;
  logic                           issue_fenced;
  logic                           advance_read_valid;
  logic [ID_WIDTH-1:0]            advance_read_id;
  logic                           advance_write_valid;
  logic [ID_WIDTH-1:0]            advance_write_id;
  logic [15:0]                    live_reads;
  logic [15:0]                    live_writes;

  // steering register, shared by all slices
  logic [SLICES-1:0]              req_valid;
  logic [1:0]                     req_kind;
  logic                           req_mergeable;
  logic [LINE_WIDTH-1:0]          req_line;
  logic [ID_WIDTH-1:0]            req_id;
  logic [SEQ_WIDTH-1:0]           req_seq;
  logic [5:0]                     req_atomic;
  logic                           req_compare_upper;
  logic [DATA_WIDTH-1:0]          req_data;
  logic [STRB_WIDTH-1:0]          req_mask;

  rmu_fence_tracker #(.PAYLOAD_WIDTH(READ_PAYLOAD_WIDTH)) u_read_fence (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .in_valid          (in_read_valid),
    .in_id             (in_read_id),
    .in_fenced         (in_read_fenced),
    .in_payload        (in_read_payload),
    .in_take           (in_read_take),
    .candidate_valid   (read_candidate_valid),
    .candidate_id      (read_candidate_id),
    .candidate_fenced  (read_candidate_fenced),
    .candidate_seq     (read_candidate_seq),
    .candidate_payload (read_candidate_payload),
    .candidate_take    (read_candidate_take),
    .issue_valid       (issue_read),
    .issue_id          (req_id),
    .issue_fenced      (issue_fenced),
    .issue_seq         (req_seq),
    .advance_valid     (advance_read_valid),
    .advance_id        (advance_read_id),
    .live_total        (live_reads)
  );

  rmu_fence_tracker #(.PAYLOAD_WIDTH(WRITE_PAYLOAD_WIDTH)) u_write_fence (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .in_valid          (in_write_valid),
    .in_id             (in_write_id),
    .in_fenced         (in_write_fenced),
    .in_payload        (in_write_payload),
    .in_take           (in_write_take),
    .candidate_valid   (write_candidate_valid),
    .candidate_id      (write_candidate_id),
    .candidate_fenced  (write_candidate_fenced),
    .candidate_seq     (write_candidate_seq),
    .candidate_payload (write_candidate_payload),
    .candidate_take    (write_candidate_take),
    .issue_valid       (issue_write),
    .issue_id          (req_id),
    .issue_fenced      (issue_fenced),
    .issue_seq         (req_seq),
    .advance_valid     (advance_write_valid),
    .advance_id        (advance_write_id),
    .live_total        (live_writes)
  );

  // steering
  logic [WINDOW_WIDTH-1:0] ctl_window;
  logic                    error_read_push;
  logic                    error_write_push;
  logic [SLICES-1:0]       req_read_credit;
  logic [SLICES-1:0]       req_write_credit;
  logic [SLICES-1:0]       req_atomic_credit;

  logic error_read_answered;
  logic error_write_answered;
  logic [ID_WIDTH-1:0]  error_push_id;
  logic [SEQ_WIDTH-1:0] error_push_seq;
  logic [7:0]           error_push_length;

  rmu_steering #(.ERROR_DEPTH(ERROR_DEPTH)) u_steering (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .ctl_window         (ctl_window),
    .read_valid         (read_candidate_valid),
    .read_id            (read_candidate_id),
    .read_fenced        (read_candidate_fenced),
    .read_seq           (read_candidate_seq),
    .read_payload       (read_candidate_payload),
    .read_take          (read_candidate_take),
    .write_valid        (write_candidate_valid),
    .write_id           (write_candidate_id),
    .write_fenced       (write_candidate_fenced),
    .write_seq          (write_candidate_seq),
    .write_payload      (write_candidate_payload),
    .write_take         (write_candidate_take),
    .error_read_credit  (error_read_answered),
    .error_write_credit (error_write_answered),
    .slice_read_credit  (req_read_credit),
    .slice_write_credit (req_write_credit),
    .slice_atomic_credit (req_atomic_credit),
    .req_valid          (req_valid),
    .req_kind           (req_kind),
    .req_mergeable      (req_mergeable),
    .req_line           (req_line),
    .req_id             (req_id),
    .req_seq            (req_seq),
    .req_atomic         (req_atomic),
    .req_compare_upper  (req_compare_upper),
    .req_data           (req_data),
    .req_mask           (req_mask),
    .req_fenced         (issue_fenced),
    .error_read_push    (error_read_push),
    .error_write_push   (error_write_push),
    .error_id           (error_push_id),
    .error_seq          (error_push_seq),
    .error_length       (error_push_length),
    .issue_read         (issue_read),
    .issue_write        (issue_write)
  );

  // error responder
  logic                 error_read_valid;
  logic [ID_WIDTH-1:0]  error_read_id;
  logic [SEQ_WIDTH-1:0] error_read_seq;
  logic                 error_read_last;
  logic                 error_read_grant;
  logic                 error_write_valid;
  logic [ID_WIDTH-1:0]  error_write_id;
  logic [SEQ_WIDTH-1:0] error_write_seq;
  logic                 error_write_grant;
  logic                 error_beat_valid;
  logic [ID_WIDTH-1:0]  error_beat_id;
  logic                 error_beat_last;

  rmu_error_responder #(.DEPTH(ERROR_DEPTH)) u_error (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .read_push             (error_read_push),
    .write_push            (error_write_push),
    .push_id               (error_push_id),
    .push_seq              (error_push_seq),
    .push_length           (error_push_length),
    .read_candidate_valid  (error_read_valid),
    .read_candidate_id     (error_read_id),
    .read_candidate_seq    (error_read_seq),
    .read_candidate_last   (error_read_last),
    .read_grant            (error_read_grant),
    .write_candidate_valid (error_write_valid),
    .write_candidate_id    (error_write_id),
    .write_candidate_seq   (error_write_seq),
    .write_grant           (error_write_grant),
    .beat_valid            (error_beat_valid),
    .beat_id               (error_beat_id),
    .beat_last             (error_beat_last),
    .read_answered         (error_read_answered),
    .write_answered        (error_write_answered)
  );

  // north strip: egress arbiter and link request register
  logic [SLICES-1:0]            egr_request;
  logic [SLICES-1:0]            egr_grant;
  logic [SLICES-1:0]            egr_valid;
  logic [LINK_WORD_WIDTH-1:0]   egr_data [SLICES];
  logic                         link_credit;
  logic [LREQ_CREDIT_WIDTH-1:0] link_credits;

  rmu_egress_arbiter u_egress (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .egr_request (egr_request),
    .egr_grant   (egr_grant),
    .link_credit (link_credit),
    .credits     (link_credits)
  );

  rmu_link_request u_link_request (
    .clk         (clk),
    .rst_n       (port_reset_n),
    .ports_open  (ports_open),
    .egr_valid   (egr_valid),
    .egr_data    (egr_data),
    .lreq_valid  (lreq_valid),
    .lreq_data   (lreq_data),
    .lreq_credit (lreq_credit),
    .link_credit (link_credit)
  );

  // south strip: response distributor
  logic [SLICES-1:0]     rsp_valid;
  logic [TAG_WIDTH-1:0]  rsp_tag;
  logic [1:0]            rsp_status;
  logic [DATA_WIDTH-1:0] rsp_data;
  logic [SLICES-1:0]     rsp_credit;
  logic [3:0]            responses_buffered;
  logic                  response_received;

  rmu_response_distributor u_distributor (
    .clk             (clk),
    .rst_n           (port_reset_n),
    .ports_opening   (ports_opening),
    .credit_starting (credit_starting),
    .lrsp_valid      (lrsp_valid),
    .lrsp_data       (lrsp_data),
    .lrsp_credit     (lrsp_credit),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_status      (rsp_status),
    .rsp_data        (rsp_data),
    .rsp_credit      (rsp_credit),
    .status_buffered (responses_buffered),
    .status_received (response_received)
  );

  // south strip: return arbiter
  logic [SLICES-1:0]     rcand_valid;
  logic [ID_WIDTH-1:0]   rcand_id [SLICES];
  logic [SEQ_WIDTH-1:0]  rcand_seq [SLICES];
  logic [SLICES-1:0]     rcand_unordered;
  logic [SLICES-1:0]     rcand_grant;
  logic [SLICES-1:0]     bcand_valid;
  logic [ID_WIDTH-1:0]   bcand_id [SLICES];
  logic [SEQ_WIDTH-1:0]  bcand_seq [SLICES];
  logic [1:0]            bcand_resp [SLICES];
  logic [SLICES-1:0]     bcand_grant;
  logic [SLICES-1:0]     atomic_b_valid;
  logic [ID_WIDTH-1:0]   atomic_b_id [SLICES];
  logic [1:0]            atomic_b_resp [SLICES];
  logic                  read_dequeue;
  logic                  write_dequeue;
  logic                  response_valid;
  logic [ID_WIDTH-1:0]   response_id;
  logic [1:0]            response_resp;

  rmu_return_arbiter #(
    .READ_ROOM  (R_DEPTH),
    .WRITE_ROOM (B_DEPTH)
  ) u_return (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .rcand_valid         (rcand_valid),
    .rcand_id            (rcand_id),
    .rcand_seq           (rcand_seq),
    .rcand_unordered     (rcand_unordered),
    .rcand_grant         (rcand_grant),
    .bcand_valid         (bcand_valid),
    .bcand_id            (bcand_id),
    .bcand_seq           (bcand_seq),
    .bcand_resp          (bcand_resp),
    .bcand_grant         (bcand_grant),
    .atomic_b_valid      (atomic_b_valid),
    .atomic_b_id         (atomic_b_id),
    .atomic_b_resp       (atomic_b_resp),
    .error_read_valid    (error_read_valid),
    .error_read_id       (error_read_id),
    .error_read_seq      (error_read_seq),
    .error_read_last     (error_read_last),
    .error_read_grant    (error_read_grant),
    .error_write_valid   (error_write_valid),
    .error_write_id      (error_write_id),
    .error_write_seq     (error_write_seq),
    .error_write_grant   (error_write_grant),
    .read_dequeue        (read_dequeue),
    .write_dequeue       (write_dequeue),
    .advance_read_valid  (advance_read_valid),
    .advance_read_id     (advance_read_id),
    .advance_write_valid (advance_write_valid),
    .advance_write_id    (advance_write_id),
    .response_valid      (response_valid),
    .response_id         (response_id),
    .response_resp       (response_resp)
  );

  // R bus: the slices and the error responder drive zero unless sending
  logic [SLICES-1:0]     rdat_valid;
  logic [ID_WIDTH-1:0]   rdat_id [SLICES];
  logic [1:0]            rdat_resp [SLICES];
  logic [DATA_WIDTH-1:0] rdat_data [SLICES];
  logic                  line_valid;
  logic [R_WIDTH-1:0]    line;

  always_comb begin
    line = {error_beat_last, error_beat_id, error_beat_valid ? RESP_SLVERR : 2'b00, {DATA_WIDTH{1'b0}}};
    for (int s = 0; s < SLICES; s++) begin
      line = line | {rdat_valid[s], rdat_id[s], rdat_resp[s], rdat_data[s]};
    end
  end

  assign line_valid = rdat_valid != '0 || error_beat_valid;

  // R and B outputs
  rmu_output_queue #(
    .WIDTH (R_WIDTH),
    .DEPTH (R_DEPTH)
  ) u_read_output (
    .clk       (clk),
    .rst_n     (port_reset_n),
    .in_valid  (line_valid),
    .in_data   (line),
    .out_valid (axi_rvalid),
    .out_data  ({axi_rlast, axi_rid, axi_rresp, axi_rdata}),
    .out_ready (axi_rready),
    .dequeue   (read_dequeue)
  );

  rmu_output_queue #(
    .WIDTH (B_WIDTH),
    .DEPTH (B_DEPTH)
  ) u_write_output (
    .clk       (clk),
    .rst_n     (port_reset_n),
    .in_valid  (response_valid),
    .in_data   ({response_id, response_resp}),
    .out_valid (axi_bvalid),
    .out_data  ({axi_bid, axi_bresp}),
    .out_ready (axi_bready),
    .dequeue   (write_dequeue)
  );

  // register block
  rmu_register_block u_registers (
    .cfg_clk              (cfg_clk),
    .cfg_reset_n          (cfg_reset_n),
    .core_reset_cfg_n     (core_reset_cfg_n),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr[15:2]),
    .reg_wdata            (reg_wdata[WINDOW_WIDTH-1:0]),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .request_sent         (lreq_valid),
    .response_received    (response_received),
    .error_read_answered  (error_read_answered),
    .error_write_answered (error_write_answered),
    .link_credits         (link_credits),
    .responses_buffered   (responses_buffered),
    .live_reads           (live_reads),
    .live_writes          (live_writes),
    .ctl_window           (ctl_window)
  );

  // top scan chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

  // slices

  rmu_slice u_slice0 (
    .clk                 (clk),
    .rst_n               (slice_reset_n),
    .ctl_slice_id        (SLICE_WIDTH'(0)),
    .ctl_window          (ctl_window),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req_valid           (req_valid[0]),
    .req_kind            (req_kind),
    .req_mergeable       (req_mergeable),
    .req_line            (req_line),
    .req_id              (req_id),
    .req_seq             (req_seq),
    .req_atomic          (req_atomic),
    .req_compare_upper   (req_compare_upper),
    .req_data            (req_data),
    .req_mask            (req_mask),
    .req_read_credit     (req_read_credit[0]),
    .req_write_credit    (req_write_credit[0]),
    .req_atomic_credit   (req_atomic_credit[0]),
    .egr_request         (egr_request[0]),
    .egr_grant           (egr_grant[0]),
    .egr_valid           (egr_valid[0]),
    .egr_data            (egr_data[0]),
    .rsp_valid           (rsp_valid[0]),
    .rsp_tag             (rsp_tag),
    .rsp_status          (rsp_status),
    .rsp_data            (rsp_data),
    .rsp_credit          (rsp_credit[0]),
    .rcand_valid         (rcand_valid[0]),
    .rcand_id            (rcand_id[0]),
    .rcand_seq           (rcand_seq[0]),
    .rcand_unordered     (rcand_unordered[0]),
    .rcand_grant         (rcand_grant[0]),
    .bcand_valid         (bcand_valid[0]),
    .bcand_id            (bcand_id[0]),
    .bcand_seq           (bcand_seq[0]),
    .bcand_resp          (bcand_resp[0]),
    .bcand_grant         (bcand_grant[0]),
    .atomic_b_valid      (atomic_b_valid[0]),
    .atomic_b_id         (atomic_b_id[0]),
    .atomic_b_resp       (atomic_b_resp[0]),
    .advance_read_valid  (advance_read_valid),
    .advance_read_id     (advance_read_id),
    .advance_write_valid (advance_write_valid),
    .advance_write_id    (advance_write_id),
    .rdat_valid          (rdat_valid[0]),
    .rdat_id             (rdat_id[0]),
    .rdat_resp           (rdat_resp[0]),
    .rdat_data           (rdat_data[0])
  );

  rmu_slice u_slice1 (
    .clk                 (clk),
    .rst_n               (slice_reset_n),
    .ctl_slice_id        (SLICE_WIDTH'(1)),
    .ctl_window          (ctl_window),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req_valid           (req_valid[1]),
    .req_kind            (req_kind),
    .req_mergeable       (req_mergeable),
    .req_line            (req_line),
    .req_id              (req_id),
    .req_seq             (req_seq),
    .req_atomic          (req_atomic),
    .req_compare_upper   (req_compare_upper),
    .req_data            (req_data),
    .req_mask            (req_mask),
    .req_read_credit     (req_read_credit[1]),
    .req_write_credit    (req_write_credit[1]),
    .req_atomic_credit   (req_atomic_credit[1]),
    .egr_request         (egr_request[1]),
    .egr_grant           (egr_grant[1]),
    .egr_valid           (egr_valid[1]),
    .egr_data            (egr_data[1]),
    .rsp_valid           (rsp_valid[1]),
    .rsp_tag             (rsp_tag),
    .rsp_status          (rsp_status),
    .rsp_data            (rsp_data),
    .rsp_credit          (rsp_credit[1]),
    .rcand_valid         (rcand_valid[1]),
    .rcand_id            (rcand_id[1]),
    .rcand_seq           (rcand_seq[1]),
    .rcand_unordered     (rcand_unordered[1]),
    .rcand_grant         (rcand_grant[1]),
    .bcand_valid         (bcand_valid[1]),
    .bcand_id            (bcand_id[1]),
    .bcand_seq           (bcand_seq[1]),
    .bcand_resp          (bcand_resp[1]),
    .bcand_grant         (bcand_grant[1]),
    .atomic_b_valid      (atomic_b_valid[1]),
    .atomic_b_id         (atomic_b_id[1]),
    .atomic_b_resp       (atomic_b_resp[1]),
    .advance_read_valid  (advance_read_valid),
    .advance_read_id     (advance_read_id),
    .advance_write_valid (advance_write_valid),
    .advance_write_id    (advance_write_id),
    .rdat_valid          (rdat_valid[1]),
    .rdat_id             (rdat_id[1]),
    .rdat_resp           (rdat_resp[1]),
    .rdat_data           (rdat_data[1])
  );

  rmu_slice u_slice2 (
    .clk                 (clk),
    .rst_n               (slice_reset_n),
    .ctl_slice_id        (SLICE_WIDTH'(2)),
    .ctl_window          (ctl_window),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req_valid           (req_valid[2]),
    .req_kind            (req_kind),
    .req_mergeable       (req_mergeable),
    .req_line            (req_line),
    .req_id              (req_id),
    .req_seq             (req_seq),
    .req_atomic          (req_atomic),
    .req_compare_upper   (req_compare_upper),
    .req_data            (req_data),
    .req_mask            (req_mask),
    .req_read_credit     (req_read_credit[2]),
    .req_write_credit    (req_write_credit[2]),
    .req_atomic_credit   (req_atomic_credit[2]),
    .egr_request         (egr_request[2]),
    .egr_grant           (egr_grant[2]),
    .egr_valid           (egr_valid[2]),
    .egr_data            (egr_data[2]),
    .rsp_valid           (rsp_valid[2]),
    .rsp_tag             (rsp_tag),
    .rsp_status          (rsp_status),
    .rsp_data            (rsp_data),
    .rsp_credit          (rsp_credit[2]),
    .rcand_valid         (rcand_valid[2]),
    .rcand_id            (rcand_id[2]),
    .rcand_seq           (rcand_seq[2]),
    .rcand_unordered     (rcand_unordered[2]),
    .rcand_grant         (rcand_grant[2]),
    .bcand_valid         (bcand_valid[2]),
    .bcand_id            (bcand_id[2]),
    .bcand_seq           (bcand_seq[2]),
    .bcand_resp          (bcand_resp[2]),
    .bcand_grant         (bcand_grant[2]),
    .atomic_b_valid      (atomic_b_valid[2]),
    .atomic_b_id         (atomic_b_id[2]),
    .atomic_b_resp       (atomic_b_resp[2]),
    .advance_read_valid  (advance_read_valid),
    .advance_read_id     (advance_read_id),
    .advance_write_valid (advance_write_valid),
    .advance_write_id    (advance_write_id),
    .rdat_valid          (rdat_valid[2]),
    .rdat_id             (rdat_id[2]),
    .rdat_resp           (rdat_resp[2]),
    .rdat_data           (rdat_data[2])
  );

  rmu_slice u_slice3 (
    .clk                 (clk),
    .rst_n               (slice_reset_n),
    .ctl_slice_id        (SLICE_WIDTH'(3)),
    .ctl_window          (ctl_window),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req_valid           (req_valid[3]),
    .req_kind            (req_kind),
    .req_mergeable       (req_mergeable),
    .req_line            (req_line),
    .req_id              (req_id),
    .req_seq             (req_seq),
    .req_atomic          (req_atomic),
    .req_compare_upper   (req_compare_upper),
    .req_data            (req_data),
    .req_mask            (req_mask),
    .req_read_credit     (req_read_credit[3]),
    .req_write_credit    (req_write_credit[3]),
    .req_atomic_credit   (req_atomic_credit[3]),
    .egr_request         (egr_request[3]),
    .egr_grant           (egr_grant[3]),
    .egr_valid           (egr_valid[3]),
    .egr_data            (egr_data[3]),
    .rsp_valid           (rsp_valid[3]),
    .rsp_tag             (rsp_tag),
    .rsp_status          (rsp_status),
    .rsp_data            (rsp_data),
    .rsp_credit          (rsp_credit[3]),
    .rcand_valid         (rcand_valid[3]),
    .rcand_id            (rcand_id[3]),
    .rcand_seq           (rcand_seq[3]),
    .rcand_unordered     (rcand_unordered[3]),
    .rcand_grant         (rcand_grant[3]),
    .bcand_valid         (bcand_valid[3]),
    .bcand_id            (bcand_id[3]),
    .bcand_seq           (bcand_seq[3]),
    .bcand_resp          (bcand_resp[3]),
    .bcand_grant         (bcand_grant[3]),
    .atomic_b_valid      (atomic_b_valid[3]),
    .atomic_b_id         (atomic_b_id[3]),
    .atomic_b_resp       (atomic_b_resp[3]),
    .advance_read_valid  (advance_read_valid),
    .advance_read_id     (advance_read_id),
    .advance_write_valid (advance_write_valid),
    .advance_write_id    (advance_write_id),
    .rdat_valid          (rdat_valid[3]),
    .rdat_id             (rdat_id[3]),
    .rdat_resp           (rdat_resp[3]),
    .rdat_data           (rdat_data[3])
  );

  rmu_slice u_slice4 (
    .clk                 (clk),
    .rst_n               (slice_reset_n),
    .ctl_slice_id        (SLICE_WIDTH'(4)),
    .ctl_window          (ctl_window),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req_valid           (req_valid[4]),
    .req_kind            (req_kind),
    .req_mergeable       (req_mergeable),
    .req_line            (req_line),
    .req_id              (req_id),
    .req_seq             (req_seq),
    .req_atomic          (req_atomic),
    .req_compare_upper   (req_compare_upper),
    .req_data            (req_data),
    .req_mask            (req_mask),
    .req_read_credit     (req_read_credit[4]),
    .req_write_credit    (req_write_credit[4]),
    .req_atomic_credit   (req_atomic_credit[4]),
    .egr_request         (egr_request[4]),
    .egr_grant           (egr_grant[4]),
    .egr_valid           (egr_valid[4]),
    .egr_data            (egr_data[4]),
    .rsp_valid           (rsp_valid[4]),
    .rsp_tag             (rsp_tag),
    .rsp_status          (rsp_status),
    .rsp_data            (rsp_data),
    .rsp_credit          (rsp_credit[4]),
    .rcand_valid         (rcand_valid[4]),
    .rcand_id            (rcand_id[4]),
    .rcand_seq           (rcand_seq[4]),
    .rcand_unordered     (rcand_unordered[4]),
    .rcand_grant         (rcand_grant[4]),
    .bcand_valid         (bcand_valid[4]),
    .bcand_id            (bcand_id[4]),
    .bcand_seq           (bcand_seq[4]),
    .bcand_resp          (bcand_resp[4]),
    .bcand_grant         (bcand_grant[4]),
    .atomic_b_valid      (atomic_b_valid[4]),
    .atomic_b_id         (atomic_b_id[4]),
    .atomic_b_resp       (atomic_b_resp[4]),
    .advance_read_valid  (advance_read_valid),
    .advance_read_id     (advance_read_id),
    .advance_write_valid (advance_write_valid),
    .advance_write_id    (advance_write_id),
    .rdat_valid          (rdat_valid[4]),
    .rdat_id             (rdat_id[4]),
    .rdat_resp           (rdat_resp[4]),
    .rdat_data           (rdat_data[4])
  );

  rmu_slice u_slice5 (
    .clk                 (clk),
    .rst_n               (slice_reset_n),
    .ctl_slice_id        (SLICE_WIDTH'(5)),
    .ctl_window          (ctl_window),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req_valid           (req_valid[5]),
    .req_kind            (req_kind),
    .req_mergeable       (req_mergeable),
    .req_line            (req_line),
    .req_id              (req_id),
    .req_seq             (req_seq),
    .req_atomic          (req_atomic),
    .req_compare_upper   (req_compare_upper),
    .req_data            (req_data),
    .req_mask            (req_mask),
    .req_read_credit     (req_read_credit[5]),
    .req_write_credit    (req_write_credit[5]),
    .req_atomic_credit   (req_atomic_credit[5]),
    .egr_request         (egr_request[5]),
    .egr_grant           (egr_grant[5]),
    .egr_valid           (egr_valid[5]),
    .egr_data            (egr_data[5]),
    .rsp_valid           (rsp_valid[5]),
    .rsp_tag             (rsp_tag),
    .rsp_status          (rsp_status),
    .rsp_data            (rsp_data),
    .rsp_credit          (rsp_credit[5]),
    .rcand_valid         (rcand_valid[5]),
    .rcand_id            (rcand_id[5]),
    .rcand_seq           (rcand_seq[5]),
    .rcand_unordered     (rcand_unordered[5]),
    .rcand_grant         (rcand_grant[5]),
    .bcand_valid         (bcand_valid[5]),
    .bcand_id            (bcand_id[5]),
    .bcand_seq           (bcand_seq[5]),
    .bcand_resp          (bcand_resp[5]),
    .bcand_grant         (bcand_grant[5]),
    .atomic_b_valid      (atomic_b_valid[5]),
    .atomic_b_id         (atomic_b_id[5]),
    .atomic_b_resp       (atomic_b_resp[5]),
    .advance_read_valid  (advance_read_valid),
    .advance_read_id     (advance_read_id),
    .advance_write_valid (advance_write_valid),
    .advance_write_id    (advance_write_id),
    .rdat_valid          (rdat_valid[5]),
    .rdat_id             (rdat_id[5]),
    .rdat_resp           (rdat_resp[5]),
    .rdat_data           (rdat_data[5])
  );

  rmu_slice u_slice6 (
    .clk                 (clk),
    .rst_n               (slice_reset_n),
    .ctl_slice_id        (SLICE_WIDTH'(6)),
    .ctl_window          (ctl_window),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req_valid           (req_valid[6]),
    .req_kind            (req_kind),
    .req_mergeable       (req_mergeable),
    .req_line            (req_line),
    .req_id              (req_id),
    .req_seq             (req_seq),
    .req_atomic          (req_atomic),
    .req_compare_upper   (req_compare_upper),
    .req_data            (req_data),
    .req_mask            (req_mask),
    .req_read_credit     (req_read_credit[6]),
    .req_write_credit    (req_write_credit[6]),
    .req_atomic_credit   (req_atomic_credit[6]),
    .egr_request         (egr_request[6]),
    .egr_grant           (egr_grant[6]),
    .egr_valid           (egr_valid[6]),
    .egr_data            (egr_data[6]),
    .rsp_valid           (rsp_valid[6]),
    .rsp_tag             (rsp_tag),
    .rsp_status          (rsp_status),
    .rsp_data            (rsp_data),
    .rsp_credit          (rsp_credit[6]),
    .rcand_valid         (rcand_valid[6]),
    .rcand_id            (rcand_id[6]),
    .rcand_seq           (rcand_seq[6]),
    .rcand_unordered     (rcand_unordered[6]),
    .rcand_grant         (rcand_grant[6]),
    .bcand_valid         (bcand_valid[6]),
    .bcand_id            (bcand_id[6]),
    .bcand_seq           (bcand_seq[6]),
    .bcand_resp          (bcand_resp[6]),
    .bcand_grant         (bcand_grant[6]),
    .atomic_b_valid      (atomic_b_valid[6]),
    .atomic_b_id         (atomic_b_id[6]),
    .atomic_b_resp       (atomic_b_resp[6]),
    .advance_read_valid  (advance_read_valid),
    .advance_read_id     (advance_read_id),
    .advance_write_valid (advance_write_valid),
    .advance_write_id    (advance_write_id),
    .rdat_valid          (rdat_valid[6]),
    .rdat_id             (rdat_id[6]),
    .rdat_resp           (rdat_resp[6]),
    .rdat_data           (rdat_data[6])
  );

  rmu_slice u_slice7 (
    .clk                 (clk),
    .rst_n               (slice_reset_n),
    .ctl_slice_id        (SLICE_WIDTH'(7)),
    .ctl_window          (ctl_window),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .req_valid           (req_valid[7]),
    .req_kind            (req_kind),
    .req_mergeable       (req_mergeable),
    .req_line            (req_line),
    .req_id              (req_id),
    .req_seq             (req_seq),
    .req_atomic          (req_atomic),
    .req_compare_upper   (req_compare_upper),
    .req_data            (req_data),
    .req_mask            (req_mask),
    .req_read_credit     (req_read_credit[7]),
    .req_write_credit    (req_write_credit[7]),
    .req_atomic_credit   (req_atomic_credit[7]),
    .egr_request         (egr_request[7]),
    .egr_grant           (egr_grant[7]),
    .egr_valid           (egr_valid[7]),
    .egr_data            (egr_data[7]),
    .rsp_valid           (rsp_valid[7]),
    .rsp_tag             (rsp_tag),
    .rsp_status          (rsp_status),
    .rsp_data            (rsp_data),
    .rsp_credit          (rsp_credit[7]),
    .rcand_valid         (rcand_valid[7]),
    .rcand_id            (rcand_id[7]),
    .rcand_seq           (rcand_seq[7]),
    .rcand_unordered     (rcand_unordered[7]),
    .rcand_grant         (rcand_grant[7]),
    .bcand_valid         (bcand_valid[7]),
    .bcand_id            (bcand_id[7]),
    .bcand_seq           (bcand_seq[7]),
    .bcand_resp          (bcand_resp[7]),
    .bcand_grant         (bcand_grant[7]),
    .atomic_b_valid      (atomic_b_valid[7]),
    .atomic_b_id         (atomic_b_id[7]),
    .atomic_b_resp       (atomic_b_resp[7]),
    .advance_read_valid  (advance_read_valid),
    .advance_read_id     (advance_read_id),
    .advance_write_valid (advance_write_valid),
    .advance_write_id    (advance_write_id),
    .rdat_valid          (rdat_valid[7]),
    .rdat_id             (rdat_id[7]),
    .rdat_resp           (rdat_resp[7]),
    .rdat_data           (rdat_data[7])
  );

endmodule

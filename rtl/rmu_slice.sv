module rmu_slice
  import rmu_pkg::*;
(
  // clock, reset and test
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [SLICE_WIDTH-1:0]        ctl_slice_id,
  input  logic [WINDOW_WIDTH-1:0]       ctl_window,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out,

  // request from steering (north)
  input  logic                          req_valid,
  input  logic [1:0]                    req_kind,
  input  logic                          req_mergeable,
  input  logic [LINE_WIDTH-1:0]         req_line,
  input  logic [ID_WIDTH-1:0]           req_id,
  input  logic [SEQ_WIDTH-1:0]          req_seq,
  input  logic [5:0]                    req_atomic,
  input  logic                          req_compare_upper,
  input  logic [DATA_WIDTH-1:0]         req_data,
  input  logic [STRB_WIDTH-1:0]         req_mask,
  output logic                          req_read_credit,
  output logic                          req_write_credit,

  // link egress (north)
  output logic                          egr_request,
  input  logic                          egr_grant,
  output logic                          egr_valid,
  output logic [LINK_WORD_WIDTH-1:0]    egr_data,

  // responses from the distributor (south)
  input  logic                          rsp_valid,
  input  logic [TAG_WIDTH-1:0]          rsp_tag,
  input  logic [1:0]                    rsp_status,
  input  logic [DATA_WIDTH-1:0]         rsp_data,
  output logic                          rsp_credit,

  // return candidates and grants (south)
  output logic                          rcand_valid,
  output logic [ID_WIDTH-1:0]           rcand_id,
  output logic [SEQ_WIDTH-1:0]          rcand_seq,
  output logic                          rcand_unordered,
  input  logic                          rcand_grant,
  output logic                          bcand_valid,
  output logic [ID_WIDTH-1:0]           bcand_id,
  output logic [SEQ_WIDTH-1:0]          bcand_seq,
  output logic [1:0]                    bcand_resp,
  input  logic                          bcand_grant,

  // next-return advances, broadcast to every slice (south)
  input  logic                          advance_read_valid,
  input  logic [ID_WIDTH-1:0]           advance_read_id,
  input  logic                          advance_write_valid,
  input  logic [ID_WIDTH-1:0]           advance_write_id,

  // read data onto the R bus (south)
  output logic                          rdat_valid,
  output logic [ID_WIDTH-1:0]           rdat_id,
  output logic [1:0]                    rdat_resp,
  output logic [DATA_WIDTH-1:0]         rdat_data
);

endmodule

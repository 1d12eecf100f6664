# rmu_slice pin order, west to east on each edge
# Requests come along the north strip from the west and link words leave eastward, so the request pins take
# the west half of the north edge and the egress pins the east half. On the south edge the R bus runs west
# and the responses arrive from the east.

set pin_order {
  north {0.0 0.44} {
    req_valid req_kind req_mergeable req_line req_id req_seq req_atomic req_compare_upper
    req_read_credit req_write_credit req_atomic_credit req_mask req_data
  }
  north {0.44 0.495} {
    rst_n ctl_slice_id ctl_window scan_en test_mode scan_in scan_out
  }
  north {0.505 1.0} {
    egr_request egr_grant egr_valid egr_data
  }
  south {0.0 0.47} {
    rdat_valid rdat_id rdat_resp rdat_data
  }
  south {0.47 0.53} {
    rcand_valid rcand_id rcand_seq rcand_unordered rcand_grant
    bcand_valid bcand_id bcand_seq bcand_resp bcand_grant
    atomic_b_valid atomic_b_id atomic_b_resp
    advance_read_valid advance_read_id advance_write_valid advance_write_id
  }
  south {0.53 1.0} {
    rsp_credit rsp_valid rsp_tag rsp_status rsp_data
  }
}

# the clock pin sits at the middle of the north edge
set clock_pin {clk north 0.5}

# rmu pin order on each edge: west to east on the north edge, south to north on the west and east edges
# The R and B channels leave the south strip at the west edge and the requests enter the north strip
# there; on the east edge the responses go into the south strip and the link requests leave the north
# strip.

set pin_order {
  west {0.02 0.48} {
    axi_rvalid axi_rready axi_rid axi_rresp axi_rlast axi_rdata
    axi_bvalid axi_bready axi_bid axi_bresp
  }
  west {0.52 0.98} {
    axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arcache
    axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awcache axi_awatomic
    axi_wvalid axi_wready axi_wlast axi_wstrb axi_wdata
  }
  east {0.02 0.48} {
    lrsp_valid lrsp_credit lrsp_data
  }
  east {0.52 0.98} {
    lreq_valid lreq_credit lreq_data
  }
  north {0.19 0.28} {
    reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata
  }
  north {0.28 0.31} {
    cfg_clk cfg_rst_n rst_n test_mode scan_en
  }
  north {0.33 0.49} {
    scan_in
  }
  north {0.51 0.7} {
    scan_out
  }
}

# the clock pin sits at the middle of the north edge
set clock_pin {clk north 0.5}

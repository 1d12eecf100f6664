// Four-state check that no control output of rmu is unknown once its resets have acted
module rmu_xcheck_tb;
  import rmu_pkg::*;

  // clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.5 clk = !clk;
  always #5 cfg_clk = !cfg_clk;

  // ports: every valid, ready, credit and request idle, every data input unknown
  logic                       rst_n = 1'b0;
  logic                       cfg_rst_n = 1'b0;
  logic                       scan_en = 1'b0;
  logic                       test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]     scan_in = 'x;
  logic [SCAN_CHAINS-1:0]     scan_out;
  logic                       axi_awvalid = 1'b0;
  logic                       axi_awready;
  logic [ID_WIDTH-1:0]        axi_awid = 'x;
  logic [ADDR_WIDTH-1:0]      axi_awaddr = 'x;
  logic [7:0]                 axi_awlen = 'x;
  logic [2:0]                 axi_awsize = 'x;
  logic [1:0]                 axi_awburst = 'x;
  logic [3:0]                 axi_awcache = 'x;
  logic [5:0]                 axi_awatomic = 'x;
  logic                       axi_wvalid = 1'b0;
  logic                       axi_wready;
  logic [DATA_WIDTH-1:0]      axi_wdata = 'x;
  logic [STRB_WIDTH-1:0]      axi_wstrb = 'x;
  logic                       axi_wlast = 'x;
  logic                       axi_bvalid;
  logic                       axi_bready = 1'b0;
  logic [ID_WIDTH-1:0]        axi_bid;
  logic [1:0]                 axi_bresp;
  logic                       axi_arvalid = 1'b0;
  logic                       axi_arready;
  logic [ID_WIDTH-1:0]        axi_arid = 'x;
  logic [ADDR_WIDTH-1:0]      axi_araddr = 'x;
  logic [7:0]                 axi_arlen = 'x;
  logic [2:0]                 axi_arsize = 'x;
  logic [1:0]                 axi_arburst = 'x;
  logic [3:0]                 axi_arcache = 'x;
  logic                       axi_rvalid;
  logic                       axi_rready = 1'b0;
  logic [ID_WIDTH-1:0]        axi_rid;
  logic [DATA_WIDTH-1:0]      axi_rdata;
  logic [1:0]                 axi_rresp;
  logic                       axi_rlast;
  logic                       lreq_valid;
  logic [LINK_WORD_WIDTH-1:0] lreq_data;
  logic                       lreq_credit = 1'b0;
  logic                       lrsp_valid = 1'b0;
  logic [LINK_WORD_WIDTH-1:0] lrsp_data = 'x;
  logic                       lrsp_credit;
  logic                       reg_req = 1'b0;
  logic                       reg_we = 'x;
  logic [15:0]                reg_addr = 'x;
  logic [31:0]                reg_wdata = 'x;
  logic                       reg_ack;
  logic [31:0]                reg_rdata;

  rmu dut (.*);

  // control outputs
  logic [7:0] control;

  assign control = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, lreq_valid, lrsp_credit,
                    reg_ack};

  // Both resets are held for the specification's 40 ns, then the block runs idle for 200 cycles,
  // past the first response credits. Every control output is checked in every cycle after release.
  int checked = 0;

  initial begin
    #40;
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (200) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        $error("XCHECK FAIL: control outputs %b unknown at %0t", control, $time);
        $finish;
      end
      checked++;
    end
    $display("XCHECK PASS: %0d cycles with every control output known", checked);
    $finish;
  end

endmodule

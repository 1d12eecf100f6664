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

endmodule

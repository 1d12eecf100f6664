// Register port requester on cfg_clk, with the handshake checks
module rmu_tb_reg
  import rmu_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int cycle = 0;
  int errors = 0;
  int timeout = 400;

  // transfer in hand
  bit pending = 1'b0;
  bit busy = 1'b0;
  bit finished = 1'b0;
  bit acknowledged = 1'b0;
  bit reset_hit = 1'b0;
  bit pending_write = 1'b0;
  logic [15:0] pending_addr = '0;
  logic [31:0] pending_data = '0;
  logic [31:0] read_data = '0;
  int started = 0;
  int ack_cycle = 0;
  realtime request_time = 0;
  realtime ack_time = 0;

  // reset seen at the previous edge
  bit clk_reset_before = 1'b1;
  bit port_reset_before = 1'b1;

  function automatic void error(string message);
    errors++;
    $display("ERROR cfg %0d register port: %s", cycle, message);
  endfunction

  // One transfer. acked is 0 when cfg_rst_n abandoned it; held is 1 when rst_n was low at some
  // edge before the one that saw reg_ack, so the transfer had to be carried out after that reset.
  function automatic void start(bit write, logic [15:0] addr, logic [31:0] data);
    pending_write = write;
    pending_addr = addr;
    pending_data = data;
    finished = 1'b0;
    pending = 1'b1;
  endfunction

  task automatic wait_done();
    while (!finished) @(posedge cfg_clk);
  endtask

  task automatic transfer(input bit write, input logic [15:0] addr, input logic [31:0] data,
                          output bit acked, output bit held, output logic [31:0] rdata);
    while (pending || busy) @(posedge cfg_clk);
    start(write, addr, data);
    wait_done();
    acked = acknowledged;
    held = reset_hit;
    rdata = read_data;
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata);
    bit acked;
    bit held;
    transfer(1'b0, addr, '0, acked, held, rdata);
    if (!acked) error($sformatf("read of %04h abandoned", addr));
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    bit acked;
    bit held;
    logic [31:0] unused;
    transfer(1'b1, addr, data, acked, held, unused);
    if (!acked) error($sformatf("write of %04h abandoned", addr));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    read(addr, value);
    if ((value & mask) !== (expected & mask))
      error($sformatf("register %04h read %08h, expected %08h under mask %08h", addr, value, expected, mask));
  endtask

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_req <= 1'b0;
      if (busy) begin
        busy = 1'b0;
        acknowledged = 1'b0;
        finished = 1'b1;
      end
      port_reset_before = 1'b1;
    end else begin
      cycle <= cycle + 1;

      // acknowledge checks
      if (reg_ack === 1'b1) begin
        if (port_reset_before) error("reg_ack while the register port was in reset");
        if (clk_reset_before) error("reg_ack while the clk side was in reset");
        if (!busy) error("reg_ack without a request");
      end else if (reg_ack !== 1'b0 && !port_reset_before) begin
        error("reg_ack unknown");
      end

      if (busy && reg_ack === 1'b1) begin
        read_data = reg_rdata;
        if (!pending_write && ^reg_rdata === 1'bx) error("reg_rdata unknown at reg_ack");
        acknowledged = 1'b1;
        ack_cycle = cycle;
        ack_time = $realtime;
        busy = 1'b0;
        finished = 1'b1;
        reg_req <= 1'b0;
      end else if (busy) begin
        if (!rst_n) reset_hit = 1'b1;
        if (cycle - started > timeout) begin
          error($sformatf("no reg_ack %0d cycles after the request to %04h", timeout, pending_addr));
          busy = 1'b0;
          acknowledged = 1'b0;
          finished = 1'b1;
          reg_req <= 1'b0;
        end
      end else if (pending && !reg_req) begin
        // The request goes out at the first edge after any reset, and never in the cycle right after an ack.
        reg_req <= 1'b1;
        reg_we <= pending_write;
        reg_addr <= pending_addr;
        reg_wdata <= pending_data;
        pending = 1'b0;
        busy = 1'b1;
        reset_hit = !rst_n;
        started = cycle;
        request_time = $realtime;
      end

      port_reset_before = 1'b0;
    end
    clk_reset_before = !rst_n;
  end

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

endmodule

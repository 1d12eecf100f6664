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
  bit held = 1'b0;
  bit pending_write = 1'b0;
  logic [15:0] pending_addr = '0;
  logic [31:0] pending_data = '0;
  logic [31:0] read_data = '0;
  int started = 0;
  int ack_cycle = 0;
  realtime request_time = 0;
  realtime ack_time = 0;

  // reset edges in a row
  // Each count is the number of cfg_clk edges in a row, up to the present one, at which that reset
  // was low. The counts before are those of the previous edge.
  bit port_reset = 1'b0;
  bit port_was_up = 1'b0;
  int clk_reset_count = 0;
  int port_reset_count = 0;
  int clk_reset_count_before = 0;
  int port_reset_count_before = 0;
  bit requested_before_reset = 1'b0;

  function automatic void error(string message);
    errors++;
    $display("ERROR cfg %0d register port: %s", cycle, message);
  endfunction

  // One transfer. acked is 0 when cfg_rst_n abandoned it. held is 1 when rst_n was low at an edge of
  // the transfer and reg_ack came after that reset, so the transfer was carried out after it. A
  // reg_ack at the first or second edge with rst_n low completes a transfer that the port had
  // acknowledged before the reset, so held is 0 and the reset then undoes a write.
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
                          output bit acked, output bit was_held, output logic [31:0] rdata);
    while (pending || busy) @(posedge cfg_clk);
    start(write, addr, data);
    wait_done();
    acked = acknowledged;
    was_held = held;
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

  // acknowledge checks
  // At the first edge with rst_n low the port can still register an acknowledge that came from the
  // clk side before the reset, so reg_ack may be high at the second edge. That transfer's request
  // must then have been out at the last edge with rst_n high.
  function automatic void check_ack();
    if (clk_reset_count == 2) begin
      if (!requested_before_reset) error("reg_ack at the second edge with rst_n low, for a request made after it fell");
    end else if (clk_reset_count_before > 0) begin
      error("reg_ack while the clk side was in reset");
    end
    if (!busy) error("reg_ack without a request");
  endfunction

  function automatic void complete();
    read_data = reg_rdata;
    if (!pending_write && ^reg_rdata === 1'bx) error("reg_rdata unknown at reg_ack");
    held = held && clk_reset_count == 0;
    acknowledged = 1'b1;
    ack_cycle = cycle;
    ack_time = $realtime;
    busy = 1'b0;
    finished = 1'b1;
    reg_req <= 1'b0;
  endfunction

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n && !port_reset) begin
      // cfg_rst_n falls between edges
      port_reset = 1'b1;
      reg_req <= 1'b0;
    end else begin
      clk_reset_count = rst_n ? 0 : clk_reset_count_before + 1;
      port_reset_count = cfg_rst_n ? 0 : port_reset_count_before + 1;

      if (!cfg_rst_n) begin
        // A transfer acknowledged before cfg_rst_n can end at its first edge, and is abandoned otherwise.
        // The first reset starts from an arbitrary state, so reg_ack is not checked at its first edge.
        if (reg_ack === 1'b1 && port_reset_count > 1) begin
          error("reg_ack while the register port was in reset");
        end else if (reg_ack === 1'b1 && port_was_up) begin
          check_ack();
          if (busy) complete();
        end else if (reg_ack !== 1'b0 && port_reset_count > 1) begin
          error("reg_ack unknown in reset");
        end
        if (busy) begin
          busy = 1'b0;
          acknowledged = 1'b0;
          finished = 1'b1;
        end
      end else begin
        cycle <= cycle + 1;
        port_reset = 1'b0;
        port_was_up = 1'b1;

        if (reg_ack === 1'b1) begin
          if (port_reset_count_before > 0) error("reg_ack while the register port was in reset");
          check_ack();
        end else if (reg_ack !== 1'b0 && port_reset_count_before == 0) begin
          error("reg_ack unknown");
        end

        if (busy && reg_ack === 1'b1) begin
          complete();
        end else if (busy) begin
          if (!rst_n) held = 1'b1;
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
          held = !rst_n;
          started = cycle;
          request_time = $realtime;
        end
      end

      // transfer in hand with its request out
      if (rst_n) requested_before_reset = busy && started != cycle;
      clk_reset_count_before = clk_reset_count;
      port_reset_count_before = port_reset_count;
    end
  end

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

endmodule

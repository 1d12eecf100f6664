// Top-level testbench of rmu; +test=NAME selects the run
module rmu_tb;
  import rmu_tb_pkg::*;

  // clocks and resets
  real period_ns = 1.0;
  real cfg_period_ns = 10.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic controller_rst_n = 1'b1;

  // test and scan pins
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // AXI
  logic axi_awvalid;
  logic axi_awready;
  logic [4:0] axi_awid;
  logic [47:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [5:0] axi_awatomic;
  logic axi_wvalid;
  logic axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [4:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [4:0] axi_arid;
  logic [47:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic axi_rvalid;
  logic axi_rready;
  logic [4:0] axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  // link
  logic lreq_valid;
  logic [639:0] lreq_data;
  logic lreq_credit;
  logic lrsp_valid;
  logic [639:0] lrsp_data;
  logic lrsp_credit;

  // register port
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  rmu dut (.*);

  rmu_tb_axi u_axi (.*);

  rmu_tb_link u_link (.*);

  rmu_tb_reg u_reg (.*);

  rmu_tb_scoreboard u_sb (.*);

  always #(period_ns * 0.5 * 1ns) clk = ~clk;

  initial begin
    #(3.3ns);
    forever #(cfg_period_ns * 0.5 * 1ns) cfg_clk = ~cfg_clk;
  end

  // run state
  string test_name = "workload";
  int cycle = 0;
  int max_cycles = 40000;
  int errors = 0;
  int write_serial = 0;
  int line_count[8];
  bit traffic_on = 1'b0;
  bit done = 1'b0;

  // Loops over slices and IDs run to these variables rather than to constants. The simulator
  // unrolls short constant loops with every request call in them, which made the bench's C++
  // about four times larger and its compile many times slower.
  int slice_count = 8;
  int id_count = 32;

  // answers at the AXI port per ID, for directed checks
  int r_seen[32];
  int b_seen[32];
  logic [511:0] r_last[32];

  always @(posedge clk) begin
    if (rst_n && axi_rvalid === 1'b1 && axi_rready) begin
      r_seen[axi_rid]++;
      r_last[axi_rid] = axi_rdata;
    end
    if (rst_n && axi_bvalid === 1'b1 && axi_bready) b_seen[axi_bid]++;
  end

  // link request words seen by each clk edge, for register reads in mid-traffic
  realtime count_times[$];
  int count_values[$];
  bit count_log = 1'b0;

  always @(negedge clk) begin
    if (count_log) begin
      count_times.push_back($realtime);
      count_values.push_back(u_sb.requests);
    end
  end

  function automatic int requests_at(realtime moment);
    int value;
    value = 0;
    foreach (count_times[index]) begin
      if (count_times[index] <= moment) value = count_values[index];
    end
    return value;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == max_cycles && !done) begin
      error($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      finish();
    end
  end

  function automatic void error(string message);
    errors++;
    $display("ERROR %0d %s: %s", cycle, test_name, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) error(message);
  endfunction

  // helpers for requests

  // Lines never repeat within a run unless a test asks for it; the slice is line bits 2:0.
  function automatic logic [47:0] fresh_line(int slice);
    logic [41:0] line;
    line = {7'h2a, 32'(line_count[slice]), 3'(slice)};
    line_count[slice]++;
    return {line, 6'h00};
  endfunction

  function automatic axi_addr_t request(logic [4:0] id, logic [47:0] addr, logic [2:0] size = 3'd6,
                                        logic [3:0] cache = CACHE_MODIFIABLE, logic [7:0] len = 8'd0,
                                        logic [1:0] burst = BURST_INCR, logic [5:0] atomic = ATOMIC_NONE);
    axi_addr_t value;
    value.id = id;
    value.addr = addr;
    value.len = len;
    value.size = size;
    value.burst = burst;
    value.cache = cache;
    value.atomic = atomic;
    return value;
  endfunction

  function automatic void read(logic [4:0] id, logic [47:0] addr, logic [2:0] size = 3'd6,
                               logic [3:0] cache = CACHE_MODIFIABLE, logic [7:0] len = 8'd0,
                               logic [1:0] burst = BURST_INCR);
    u_axi.push_read(request(id, addr, size, cache, len, burst));
  endfunction

  function automatic void write(logic [4:0] id, logic [47:0] addr, logic [63:0] strb = '1,
                                logic [3:0] cache = CACHE_MODIFIABLE, logic [7:0] len = 8'd0,
                                logic [1:0] burst = BURST_INCR, logic [5:0] atomic = ATOMIC_NONE);
    axi_beat_t beat;
    beat.data = write_pattern(write_serial++);
    beat.strb = strb;
    beat.last = 1'b1;
    u_axi.push_write(request(id, addr, 3'd6, cache, len, burst, atomic), beat);
  endfunction

  function automatic void write_data(logic [4:0] id, logic [47:0] addr, logic [511:0] data, logic [63:0] strb,
                                     logic [1:0] burst = BURST_INCR, logic [5:0] atomic = ATOMIC_NONE);
    axi_beat_t beat;
    beat.data = data;
    beat.strb = strb;
    beat.last = 1'b1;
    write_serial++;
    u_axi.push_write(request(id, addr, 3'd6, CACHE_MODIFIABLE, 8'd0, burst, atomic), beat);
  endfunction

  function automatic logic [63:0] random_strobes();
    logic [63:0] strb;
    strb = {$urandom(), $urandom()};
    if (strb == '1 || strb == '0) strb = 64'h00ff_0000_0000_ff00;
    return strb;
  endfunction

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit, string what);
    int start;
    start = cycle;
    while (!(u_axi.empty() && u_sb.idle() && u_link.quiet())) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%s: not idle after %0d cycles (queues %0d/%0d, link outstanding %0d, held %0d)",
                        what, limit, u_axi.read_queue.size(), u_axi.write_queue.size(),
                        u_link.outstanding, u_link.held_count()));
        return;
      end
    end
  endtask

  task automatic wait_id_idle(logic [4:0] id, int limit);
    int start;
    start = cycle;
    while (!u_sb.id_idle(id) || u_axi.queued(id)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("ID %0d not idle after %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_requests(int count, int limit, string what);
    int start;
    start = cycle;
    while (u_sb.requests < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%s: %0d link requests after %0d cycles, expected %0d", what, u_sb.requests, limit, count));
        return;
      end
    end
  endtask

  // Wait until no AXI address handshake happened for a while.
  task automatic wait_stalled(int quiet_cycles, int limit);
    int last_count;
    int last_change;
    int start;
    start = cycle;
    last_count = -1;
    last_change = cycle;
    while (cycle - last_change < quiet_cycles) begin
      @(posedge clk);
      if (u_axi.reads_sent + u_axi.writes_sent != last_count) begin
        last_count = u_axi.reads_sent + u_axi.writes_sent;
        last_change = cycle;
      end
      if (cycle - start > limit) begin
        error("AXI handshakes did not stop");
        return;
      end
    end
  endtask

  // resets

  // Reset edges are placed 0.4 clk periods after a clk edge and at least 2 ns after a cfg_clk
  // edge, so that no sampling edge of either domain races them.
  task automatic reset_point();
    @(posedge cfg_clk);
    #(2ns);
    @(posedge clk);
    #(period_ns * 0.4 * 1ns);
  endtask

  task automatic clk_reset(real length_ns, int controller_offset);
    rst_n = 1'b0;
    controller_rst_n = 1'b0;
    #(length_ns * 1ns);
    if (controller_offset >= 0) begin
      rst_n = 1'b1;
      repeat (controller_offset) @(posedge clk);
      #(period_ns * 0.4 * 1ns);
      controller_rst_n = 1'b1;
    end else begin
      controller_rst_n = 1'b1;
      repeat (-controller_offset) @(posedge clk);
      #(period_ns * 0.4 * 1ns);
      rst_n = 1'b1;
    end
  endtask

  task automatic both_resets(real length_ns);
    rst_n = 1'b0;
    controller_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
    controller_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(real length_ns);
    cfg_rst_n = 1'b0;
    #(length_ns * 1ns);
    cfg_rst_n = 1'b1;
  endtask

  // Link credits start 32 cycles after release and after the last stale response; wait until
  // the controller has granted all of them.
  task automatic wait_link_ready();
    int start;
    start = cycle;
    while (u_link.in_reset || u_link.stale > 0 || !rst_n
           || u_link.cycle - u_link.release_cycle < CREDIT_DELAY_MIN + u_link.request_credits + 8) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        error("link credits not granted after reset");
        return;
      end
    end
    wait_cycles(4);
  endtask

  // background traffic

  // Random reads and writes over IDs low to high, about one request a cycle, until stopped.
  task automatic background_traffic(int id_low, int id_high, int partial_pct, bit reads_only = 1'b0,
                                    bit writes_only = 1'b0);
    logic [4:0] id;
    int slice;
    slice = 0;
    while (traffic_on) begin
      @(posedge clk);
      if (!rst_n) continue;
      if (u_axi.read_queue.size() < 2 && !writes_only) begin
        id = 5'($urandom_range(id_high, id_low));
        read(id, fresh_line(slice) | 48'($urandom_range(63, 0)), 3'($urandom_range(6, 0)));
        slice = (slice + 1) % 8;
      end
      if (u_axi.write_queue.size() < 2 && !reads_only) begin
        id = 5'($urandom_range(id_high, id_low));
        if (int'($urandom_range(99, 0)) < partial_pct) write(id, fresh_line(slice), random_strobes());
        else write(id, fresh_line(slice));
        slice = (slice + 1) % 8;
      end
    end
  endtask

  // Workload stream. IDs 0 to 30 carry reads, full and partial writes and merged pairs, spread
  // evenly over the slices; ID 31 carries the atomics, one at a time, as AXI requires.
  task automatic workload_stream(int window_start, int window_end, int single_id);
    logic [4:0] id;
    logic [47:0] addr;
    int read_slice;
    int write_slice;
    int draw;
    read_slice = 0;
    write_slice = 4;
    while (traffic_on) begin
      @(posedge clk);
      if (cycle == window_start) begin
        u_sb.window = 1'b1;
        u_sb.window_start = cycle;
      end
      if (cycle == window_end) u_sb.window = 1'b0;
      while (u_axi.read_queue.size() < 4) begin
        id = (single_id >= 0) ? 5'(single_id) : 5'($urandom_range(30, 0));
        draw = int'($urandom_range(99, 0));
        addr = fresh_line(read_slice);
        if (single_id < 0 && draw < 10) read(id, addr | 48'($urandom_range(63, 0)), 3'($urandom_range(5, 0)));
        else read(id, addr);
        read_slice = (read_slice + 1) % 8;
      end
      while (u_axi.write_queue.size() < 4) begin
        id = (single_id >= 0) ? 5'(single_id) : 5'($urandom_range(30, 0));
        draw = int'($urandom_range(99, 0));
        addr = fresh_line(write_slice);
        // Merged pairs are kept to one write in a hundred, so that the link rate measures the block
        // and not the share of merged writes.
        if (single_id >= 0 || draw < 95) begin
          write(id, addr);
        end else if (draw < 99) begin
          write(id, addr, random_strobes());
        end else begin
          write(id, addr, 64'h0000_0000_ffff_ffff);
          write(id, addr, 64'h0000_ffff_0000_0000);
        end
        write_slice = (write_slice + 1) % 8;
      end
    end
  endtask

  task automatic atomic_stream(logic [4:0] id);
    logic [47:0] addr;
    int kind;
    kind = 0;
    while (traffic_on) begin
      wait_id_idle(id, 20000);
      if (!traffic_on) break;
      addr = fresh_line(kind % 8) | 48'h8;
      case (kind % 4)
        0: write(id, addr, 64'h0000_0000_0000_ff00, CACHE_MODIFIABLE, 8'd0, BURST_INCR, ATOMIC_STORE_ADD);
        1: write(id, addr, 64'h0000_0000_0000_ff00, CACHE_MODIFIABLE, 8'd0, BURST_INCR, ATOMIC_LOAD_ADD);
        2: write(id, addr, 64'h0000_0000_0000_ff00, CACHE_MODIFIABLE, 8'd0, BURST_INCR, ATOMIC_SWAP);
        default: write(id, addr & ~48'hf, 64'h0000_0000_0000_ffff, CACHE_MODIFIABLE, 8'd0, BURST_INCR, ATOMIC_COMPARE);
      endcase
      kind++;
      wait_cycles(20);
    end
  endtask

  // A mean round trip of 1,000 cycles keeps 1,000 tags on the link at one request a cycle; the
  // block's own pipeline and the reorder wait take the rest of its 1,024.
  task automatic print_rates(string prefix, bit check_rates);
    real req_rate;
    real rsp_rate;
    if (u_sb.window_cycles == 0) begin
      error("empty measured window");
      return;
    end
    req_rate = 100.0 * u_sb.window_requests / u_sb.window_cycles;
    rsp_rate = 100.0 * u_sb.window_answers / u_sb.window_cycles;
    $display("FIGURE %sreq_rate_pct %.2f", prefix, req_rate);
    $display("FIGURE %srsp_rate_pct %.2f", prefix, rsp_rate);
    $display("FIGURE %saccept_rate_pct %.2f", prefix, 100.0 * u_sb.window_accepted / u_sb.window_cycles);
    $display("FIGURE %stags_peak %0d", prefix, u_sb.window_peak);
    $display("FIGURE %slink_outstanding_peak %0d", prefix, u_sb.window_link_peak);
    $display("FIGURE %swindow_cycles %0d", prefix, u_sb.window_cycles);
    if (check_rates) begin
      check(req_rate >= 98.0, $sformatf("%sreq_rate_pct %.2f below 98", prefix, req_rate));
      check(rsp_rate >= 98.0, $sformatf("%srsp_rate_pct %.2f below 98", prefix, rsp_rate));
      check(u_sb.window_peak >= 1000, $sformatf("%stags_peak %0d below 1,000", prefix, u_sb.window_peak));
    end
  endtask

  // 1. workload
  task automatic test_workload();
    int window_start;
    int window_end;
    max_cycles = 12000;
    u_link.latency_min = 984;
    u_link.latency_max = 1016;
    window_start = cycle + 1500;
    window_end = window_start + 2000;
    traffic_on = 1'b1;
    fork
      workload_stream(window_start, window_end, -1);
      atomic_stream(5'd31);
    join_none
    wait (cycle >= window_end);
    traffic_on = 1'b0;
    print_rates("", 1'b0);
    $display("FIGURE window_start_ns %.1f", window_start * period_ns);
    $display("FIGURE window_end_ns %.1f", window_end * period_ns);
    wait_idle(4000, "workload drain");
    check(u_sb.window_requests > 0, "no link requests in the measured window");
  endtask

  // 2. one ID alone
  task automatic test_single_id();
    int window_start;
    int window_end;
    max_cycles = 12000;
    u_link.latency_min = 984;
    u_link.latency_max = 1016;
    window_start = cycle + 1500;
    window_end = window_start + 2000;
    traffic_on = 1'b1;
    fork
      workload_stream(window_start, window_end, 7);
    join_none
    wait (cycle >= window_end);
    traffic_on = 1'b0;
    print_rates("single_id_", 1'b1);
    wait_idle(4000, "single ID drain");
  endtask

  // 3. live limit of one ID and direction
  task automatic test_live_limit();
    logic [31:0] live_count;
    logic [47:0] addr;
    max_cycles = 30000;

    // reads up to the limit, all responses held
    u_link.hold = 1'b1;
    for (int index = 0; index < LIVE_LIMIT + 300; index++) read(5'd3, fresh_line(index % 8));
    wait_stalled(200, 4000);
    $display("FIGURE live_limit_reads_accepted %0d", u_axi.reads_sent);
    check(u_axi.reads_sent == LIVE_LIMIT + INPUT_HELD, $sformatf("%0d reads of one ID accepted with no answer, expected %0d",
                                                   u_axi.reads_sent, LIVE_LIMIT + INPUT_HELD));
    u_reg.read(REG_LIVE_COUNT, live_count);
    check(live_count == 32'(LIVE_LIMIT), $sformatf("LIVE_COUNT %08h with 1,024 reads live", live_count));
    u_link.hold = 1'b0;
    u_link.latency_min = 100;
    u_link.latency_max = 900;
    u_link.release_all(1, 900);
    wait_idle(6000, "held reads");

    // merged byte writes up to the limit
    u_reg.write(REG_CONTROL, 32'd255);
    u_link.hold = 1'b1;
    for (int index = 0; index < LIVE_LIMIT + 300; index++) begin
      if (index % 32 == 0) addr = fresh_line(index / 32 % 8);
      write(5'd3, addr, 64'h1 << (index % 64));
    end
    wait_stalled(300, 4000);
    $display("FIGURE live_limit_writes_accepted %0d", u_axi.writes_sent);
    check(u_axi.writes_sent == LIVE_LIMIT + INPUT_HELD, $sformatf("%0d writes of one ID accepted with no answer, expected %0d",
                                                    u_axi.writes_sent, LIVE_LIMIT + INPUT_HELD));
    u_reg.read(REG_LIVE_COUNT, live_count);
    check(live_count == {16'(LIVE_LIMIT), 16'h0}, $sformatf("LIVE_COUNT %08h with 1,024 writes live", live_count));
    u_link.hold = 1'b0;
    u_link.release_all(1, 900);
    wait_idle(6000, "held writes");

    check(u_sb.lreq_latency_max > 0, "no requests measured");
  endtask

  // 4. latency without contention and tag reissue
  task automatic test_latency();
    int freed_tag;
    int write_tag;
    int earlier;
    max_cycles = 12000;
    u_sb.check_latency = 1'b1;
    u_link.latency_min = 30;
    u_link.latency_max = 30;
    for (int slice = 0; slice < slice_count; slice++) begin
      read(5'(slice), fresh_line(slice));
      wait_idle(300, "single read");
      read(5'(slice), fresh_line(slice) | 48'h10, 3'd2);
      wait_idle(300, "narrow read");
      write(5'(slice + 8), fresh_line(slice));
      wait_idle(300, "full-line write");
    end
    $display("FIGURE request_latency_cycles %0d", u_sb.lreq_latency_max);
    $display("FIGURE response_latency_cycles %0d", u_sb.rsp_latency_max);
    u_sb.check_latency = 1'b0;

    // fill slice 2: one write, then 127 reads, all held
    u_link.hold = 1'b1;
    earlier = u_sb.requests;
    write(5'd1, fresh_line(2));
    wait_requests(earlier + 1, 200, "tag fill write");
    write_tag = int'(u_sb.last_request_tag);
    for (int index = 0; index < 127; index++) read(5'd2, fresh_line(2));
    wait_requests(earlier + 128, 1000, "tag fill reads");
    wait_cycles(20);

    // a burst of more reads than the slice's read queue holds, which must wait and none be lost
    for (int index = 0; index < 6; index++) read(5'd3, fresh_line(2));
    wait_cycles(60);
    check(u_sb.requests == earlier + 128, "a request left slice 2 with all 128 tags taken");

    // answer the oldest read of ID 2, whose line leaves the ROB at once
    freed_tag = u_sb.oldest_read_tag(5'd2);
    check(u_link.release_tag(10'(freed_tag)), "no held read to release");
    wait_requests(earlier + 129, 200, "reissue");
    check(int'(u_sb.last_request_tag) == freed_tag,
          $sformatf("waiting read left with tag %03h, freed tag was %03h", u_sb.last_request_tag, freed_tag));
    $display("FIGURE reissue_after_rvalid_cycles %0d", u_sb.last_request_cycle - u_sb.last_r_valid_cycle);
    check(u_sb.last_request_cycle - u_sb.last_r_valid_cycle <= 3,
          $sformatf("freed tag reissued %0d cycles after axi_rvalid of its line",
                    u_sb.last_request_cycle - u_sb.last_r_valid_cycle));
    u_link.hold = 1'b0;
    u_link.release_all(1, 50);
    wait_idle(2000, "tag fill drain");

    // With the link returning no credits, reads, or writes, to one slice fill its request queue
    // and then wait; none may be lost or doubled. Reads to the next slice first take every link
    // credit. Two requests come alone, so that one already waits in the queue when a burst of
    // eight follows.
    for (int round = 0; round < 2 * slice_count; round++) begin
      u_link.forward_pct = 0;
      earlier = u_sb.requests;
      for (int index = 0; index < u_link.request_credits; index++) read(5'd4, fresh_line((round / 2 + 1) % 8));
      wait_requests(earlier + u_link.request_credits, 500, "reads taking the link credits");
      for (int index = 0; index < 10; index++) begin
        if (round % 2 == 0) read(5'd5, fresh_line(round / 2));
        else write(5'd6, fresh_line(round / 2));
        if (index < 2) wait_cycles(20);
      end
      wait_cycles(40);
      u_link.forward_pct = 100;
      wait_idle(1000, "burst to a slice without link credits");
    end
  endtask

  // 5. merging
  task automatic expect_words(logic [47:0] addr, int words, string what);
    logic [41:0] line;
    line = addr[47:6];
    check(u_sb.words_by_line.exists(line) && u_sb.words_by_line[line] == words,
          $sformatf("%s: %0d link words, expected %0d", what,
                    u_sb.words_by_line.exists(line) ? u_sb.words_by_line[line] : 0, words));
  endtask

  task automatic test_merging();
    logic [47:0] addr;
    logic [47:0] lines[$];
    logic [41:0] line;
    int start;
    int answered;
    max_cycles = 30000;
    u_link.latency_min = 20;
    u_link.latency_max = 40;
    u_reg.write(REG_CONTROL, 32'd255);

    // 20 byte writes to one flag
    addr = fresh_line(0);
    for (int index = 0; index < 20; index++) write(5'd4, addr, 64'h1 << 9);
    wait_idle(2000, "20 merged writes");
    expect_words(addr, 1, "20 byte writes to one byte");

    // 64 byte writes to one line close at the merge limit
    addr = fresh_line(1);
    for (int index = 0; index < 64; index++) write(5'd4, addr, 64'h1 << index);
    wait_idle(2000, "64 merged writes");
    expect_words(addr, 2, "64 byte writes to one line");
    line = addr[47:6];
    if (u_sb.group_sizes[line].size() == 2)
      check(u_sb.group_sizes[line][0] == MERGE_LIMIT && u_sb.group_sizes[line][1] == MERGE_LIMIT,
            $sformatf("64 byte writes merged as %0d and %0d", u_sb.group_sizes[line][0], u_sb.group_sizes[line][1]));

    // window expiry at 16 cycles
    u_reg.write(REG_CONTROL, 32'd16);
    addr = fresh_line(2);
    write(5'd5, addr, 64'h1);
    wait_cycles(6);
    write(5'd5, addr, 64'h2);
    wait_idle(500, "writes inside the window");
    expect_words(addr, 1, "two writes 6 cycles apart with a 16-cycle window");
    addr = fresh_line(2);
    write(5'd5, addr, 64'h1);
    wait_cycles(30);
    write(5'd5, addr, 64'h2);
    wait_idle(500, "writes outside the window");
    expect_words(addr, 2, "two writes 30 cycles apart with a 16-cycle window");

    // a full mask closes the entry at once
    u_reg.write(REG_CONTROL, 32'd255);
    addr = fresh_line(3);
    write(5'd6, addr, 64'h0000_0000_ffff_ffff);
    write(5'd6, addr, 64'hffff_ffff_0000_0000);
    start = cycle;
    wait_requests(u_sb.requests + 1, 100, "full merged line");
    check(cycle - start < 60, "entry with a full mask not sent at once");
    write(5'd6, addr, 64'h1);
    wait_idle(1000, "full line");
    expect_words(addr, 2, "full line by merging, then one more write");

    // One more open line than there are entries sends the oldest, in every slice. Further new lines
    // then send the next oldest in turn, so that each entry is once the oldest.
    lines.delete();
    for (int index = 0; index < 2 * rmu_pkg::COMBINE_ENTRIES + 1; index++) begin
      for (int slice = 0; slice < slice_count; slice++) begin
        lines.push_back(fresh_line(slice));
        if (index < rmu_pkg::COMBINE_ENTRIES) write(5'(8 + index), lines[$], 64'h10);
      end
    end
    wait_cycles(20);
    for (int index = rmu_pkg::COMBINE_ENTRIES; index < 2 * rmu_pkg::COMBINE_ENTRIES + 1; index++) begin
      for (int slice = 0; slice < slice_count; slice++) write(5'(8 + index), lines[8 * index + slice], 64'h10);
      wait_cycles(40);
      for (int slice = 0; slice < slice_count; slice++) begin
        line = lines[8 * (index - rmu_pkg::COMBINE_ENTRIES) + slice][47:6];
        check(u_sb.words_by_line.exists(line),
              $sformatf("oldest entry of slice %0d not sent for new line %0d", slice, index));
        for (int younger = index - rmu_pkg::COMBINE_ENTRIES + 1; younger <= index; younger++) begin
          line = lines[8 * younger + slice][47:6];
          check(!u_sb.words_by_line.exists(line),
                $sformatf("entry of line %0d in slice %0d sent early for new line %0d", younger, slice, index));
        end
      end
    end
    wait_idle(1500, "entries by window");

    // another ID's partial write to an open line
    addr = fresh_line(4);
    write(5'd13, addr, 64'h1);
    write(5'd14, addr, 64'h2);
    write(5'd13, addr, 64'h4);
    wait_idle(1500, "two IDs on one line");
    expect_words(addr, 3, "partial writes of two IDs to one line");

    // in every slice, three byte writes a few cycles apart merge into one word, and two byte
    // writes of one ID with a full-line write between them do not merge
    u_reg.write(REG_CONTROL, 32'd64);
    lines.delete();
    for (int slice = 0; slice < slice_count; slice++) begin
      lines.push_back(fresh_line(slice));
      write(5'(16 + slice), lines[slice], 64'h1);
    end
    for (int round = 1; round < 3; round++) begin
      wait_cycles(5);
      for (int slice = 0; slice < slice_count; slice++) write(5'(16 + slice), lines[slice], 64'h1 << round);
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      addr = fresh_line(slice);
      lines.push_back(addr);
      write(5'(24 + slice), addr, 64'h1);
      write(5'(24 + slice), fresh_line(slice));
      write(5'(24 + slice), addr, 64'h2);
    end
    wait_idle(1500, "merging in every slice");

    // the same with another line's entry open first, so that the second entry is tested
    for (int slice = 0; slice < slice_count; slice++) begin
      addr = fresh_line(slice);
      lines.push_back(addr);
      write(5'(16 + slice), addr, 64'h1);
      addr = fresh_line(slice);
      lines.push_back(addr);
      write(5'(24 + slice), addr, 64'h1);
      write(5'(24 + slice), fresh_line(slice));
      write(5'(24 + slice), addr, 64'h2);
    end
    wait_idle(1500, "merging in the second entry of every slice");

    // and with nothing open, so that the first entry meets a number between the writes
    for (int slice = 0; slice < slice_count; slice++) begin
      addr = fresh_line(slice);
      lines.push_back(addr);
      write(5'(24 + slice), addr, 64'h1);
      write(5'(24 + slice), fresh_line(slice));
      write(5'(24 + slice), addr, 64'h2);
    end
    wait_idle(1500, "a number between the writes in the first entry");
    for (int slice = 0; slice < slice_count; slice++) begin
      expect_words(lines[slice], 1, $sformatf("three spaced byte writes in slice %0d", slice));
      expect_words(lines[8 + slice], 2, $sformatf("byte writes with a number between them in slice %0d", slice));
      expect_words(lines[16 + 2 * slice], 1, $sformatf("open entry beside the second in slice %0d", slice));
      expect_words(lines[17 + 2 * slice], 2, $sformatf("second entry, a number between the writes, slice %0d", slice));
      expect_words(lines[32 + slice], 2, $sformatf("first entry, a number between the writes, slice %0d", slice));
    end
    u_reg.write(REG_CONTROL, 32'd255);

    // an atomic and a fenced write to a line with an open entry
    addr = fresh_line(6);
    write(5'd16, addr, 64'h100);
    write(5'd17, addr | 48'h8, 64'h0000_0000_0000_ff00, CACHE_MODIFIABLE, 8'd0, BURST_INCR, ATOMIC_SWAP);
    wait_idle(1500, "atomic to an open line");
    expect_words(addr, 2, "entry then atomic");
    addr = fresh_line(6);
    write(5'd16, addr, 64'h100);
    write(5'd16, addr, 64'h200, CACHE_DEVICE);
    wait_idle(1500, "fenced write to an open line");
    expect_words(addr, 2, "entry then fenced write");

    // a partial write, then 128 full-line writes to the same slice with a long window
    u_link.latency_min = 200;
    u_link.latency_max = 260;
    addr = fresh_line(5);
    write(5'd15, addr, 64'h0f);
    for (int index = 0; index < 128; index++) write(5'd15, fresh_line(5));
    wait_idle(3000, "partial write then 128 full-line writes");
    expect_words(addr, 1, "entry ahead of 128 full-line writes");

    // One ID's write responses in groups of three words, each group after a pause: two single
    // writes and three merged writes, or the merged ones first. The merged tag's Bs are then
    // granted both right after other grants of the ID and with no other advance on its way. Reads
    // of another ID hold the lower tags in the second round, so that merged writes reach the upper
    // tags too.
    u_link.latency_min = 20;
    u_link.latency_max = 40;
    for (int round = 0; round < 2; round++) begin
      u_link.hold = 1'b1;
      start = u_sb.requests;
      if (round == 1) begin
        for (int index = 0; index < 64 * slice_count; index++) read(5'd2, fresh_line(index % 8));
        wait_requests(start + 64 * slice_count, 2000, "reads below the merged writes");
      end
      start = u_sb.requests;
      merged_groups(5'd1, 64 * slice_count);
      wait_requests(start + 64 * slice_count, 3000, "merged writes");
      if (round == 1) begin
        answered = u_sb.r_beats;
        start = cycle;
        u_link.release_first(64 * slice_count);
        while (u_sb.r_beats < answered + 64 * slice_count && cycle - start < 3000) @(posedge clk);
        wait_cycles(20);
      end
      while (u_link.held_count() > 0) begin
        u_link.release_first(3);
        wait_cycles(16);
      end
      u_link.hold = 1'b0;
      wait_idle(3000, "merged writes drain");
    end

    // merged writes with B taken in every cycle, in one slice and in mixed traffic
    merged_writes_b_every_cycle(1, 60);
    merged_writes_mixed(4000);
  endtask

  task automatic merged_groups(logic [4:0] id, int words);
    logic [47:0] addr;
    for (int index = 0; index < words; index++) begin
      addr = fresh_line(index % 8);
      if (index % 6 == 2 || index % 6 == 3) begin
        write(id, addr, 64'h0000_0000_0000_ffff);
        write(id, addr, 64'h0000_ffff_ffff_0000);
        write(id, addr, 64'hffff_0000_0000_0000);
      end else begin
        write(id, addr);
      end
    end
  endtask

  // Writes of one ID to one line, back to back, with disjoint strobes: each byte goes to one of
  // the writes or to none, and each write has at least one.
  function automatic void partial_run(logic [4:0] id, logic [47:0] addr, int count);
    logic [63:0] strb[$];
    int owner;
    for (int index = 0; index < count; index++) strb.push_back('0);
    for (int lane = 0; lane < 64; lane++) begin
      owner = (lane < count) ? lane : int'($urandom_range(count, 0));
      if (owner < count) strb[owner][lane] = 1'b1;
    end
    for (int index = 0; index < count; index++) write(id, addr, strb[index]);
  endfunction

  // IDs whose writes still wait for a B after a drain that did not finish
  function automatic void report_waiting_writes(string what);
    for (int id = 0; id < id_count; id++) begin
      if (u_sb.unanswered(1, 5'(id)) > 0)
        error($sformatf("%s: ID %0d has %0d writes without a B", what, id, u_sb.unanswered(1, 5'(id))));
    end
  endfunction

  // Merged writes in one slice with B taken in every cycle. In each round three to six of IDs 0 to
  // 7 write two or three parts of a line of their own, so that each ID's run goes out as one link
  // word. The link answers 4 to 24 cycles later in random order, so the slice holds several merged
  // tags at once, each with more than one B to show, and an ID often has two of them. The link's
  // status differs from line to line, so a B given for the wrong write shows in BRESP.
  task automatic merged_writes_b_every_cycle(int slice, int rounds);
    logic [4:0] ids[$];
    logic [4:0] id;
    bit taken;
    int count;
    u_reg.write(REG_CONTROL, 32'd64);
    u_link.latency_min = 4;
    u_link.latency_max = 24;
    u_link.random_status = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      ids.delete();
      count = int'($urandom_range(6, 3));
      while (ids.size() < count) begin
        id = 5'($urandom_range(7, 0));
        taken = 1'b0;
        foreach (ids[index]) taken |= ids[index] == id;
        if (!taken) ids.push_back(id);
      end
      foreach (ids[index]) partial_run(ids[index], fresh_line(slice), int'($urandom_range(3, 2)));
      while (!u_axi.empty()) @(posedge clk);
      wait_cycles(int'($urandom_range(20, 0)));
    end

    // The last entries close by the window, 73 cycles after their first write.
    wait_idle(1000, "merged writes with B in every cycle");
    if (!u_sb.idle()) report_waiting_writes("merged writes with B in every cycle");
    u_link.random_status = 1'b0;
  endtask

  // Reads, full-line writes, single partial writes and runs of two to five partial writes that
  // merge, on IDs 0 to 7 over every slice, until stopped
  task automatic merging_traffic();
    logic [4:0] id;
    int slice;
    int draw;
    slice = 0;
    while (traffic_on) begin
      @(posedge clk);
      if (u_axi.read_queue.size() < 2) begin
        read(5'($urandom_range(7, 0)), fresh_line(slice));
        slice = (slice + 1) % 8;
      end
      if (u_axi.write_queue.size() < 2) begin
        id = 5'($urandom_range(7, 0));
        draw = int'($urandom_range(99, 0));
        if (draw < 40) write(id, fresh_line(slice));
        else if (draw < 50) write(id, fresh_line(slice), random_strobes());
        else partial_run(id, fresh_line(slice), int'($urandom_range(5, 2)));
        slice = (slice + 1) % 8;
      end
    end
  endtask

  // The same with other traffic beside the merged writes
  task automatic merged_writes_mixed(int cycles);
    u_reg.write(REG_CONTROL, 32'd64);
    u_link.latency_min = 4;
    u_link.latency_max = 60;
    u_link.random_status = 1'b1;
    traffic_on = 1'b1;
    fork
      merging_traffic();
    join_none
    wait_cycles(cycles);
    traffic_on = 1'b0;
    wait_idle(1000, "mixed traffic with merged writes");
    if (!u_sb.idle()) report_waiting_writes("mixed traffic with merged writes");
    u_link.random_status = 1'b0;
  endtask

  // 6. atomics and fences
  task automatic run_atomic(logic [4:0] id, logic [47:0] addr, logic [511:0] data, logic [63:0] strb,
                            logic [1:0] burst, logic [5:0] atomic, logic [511:0] expected, string what);
    logic [511:0] memory;
    write_data(id, addr, data, strb, burst, atomic);
    wait_id_idle(id, 2000);
    memory = u_link.read_line(addr[47:6]);
    check(memory == expected, $sformatf("%s: remote line after the atomic differs", what));
  endtask

  task automatic stream_with_probe(logic [4:0] probe_id, bit use_reads, int probe_kind, string what);
    int others_before;
    int probe_start;
    int probe_cycles;
    int accepted;
    logic [47:0] addr;
    // a stream of other IDs' requests on the same channel
    for (int index = 0; index < 600; index++) begin
      if (use_reads) read(5'(index % 8), fresh_line(index % 8));
      else write(5'(index % 8), fresh_line(index % 8));
      if (index == 100) begin
        if (probe_kind == 0) begin
          // an atomic on an idle ID
          write(probe_id, fresh_line(3) | 48'h8, 64'h0000_0000_0000_ff00, CACHE_MODIFIABLE, 8'd0, BURST_INCR,
                ATOMIC_LOAD_ADD);
        end else begin
          // a fenced request behind 20 live ones of its ID, and 3 more behind it
          for (int count = 0; count < 24; count++) begin
            addr = fresh_line(count % 8);
            if (use_reads) read(probe_id, addr, 3'd6, count == 20 ? CACHE_DEVICE : CACHE_MODIFIABLE);
            else write(probe_id, addr, '1, count == 20 ? CACHE_DEVICE : CACHE_MODIFIABLE);
          end
        end
      end
    end
    others_before = u_axi.reads_sent + u_axi.writes_sent;
    probe_start = cycle;
    wait_cycles(400);
    accepted = u_axi.reads_sent + u_axi.writes_sent - others_before;
    probe_cycles = cycle - probe_start;
    $display("FIGURE %s_accepted_pct %.1f", what, 100.0 * accepted / probe_cycles);
    check(accepted * 2 > probe_cycles, $sformatf("%s: only %0d requests accepted in %0d cycles", what, accepted, probe_cycles));
    wait_idle(5000, what);
  endtask

  // Reads of IDs 0 to 7 to one slice, keeping up to four queued at the AXI port
  task automatic slice_reads(int slice);
    while (traffic_on) begin
      @(posedge clk);
      if (!rst_n) continue;
      while (u_axi.read_queue.size() < 4) read(5'($urandom_range(7, 0)), fresh_line(slice));
    end
  endtask

  // Atomics that return data, to slice 5 on IDs 16 to 23, while reads of other IDs stream into the
  // same slice. The slice then has a read and an atomic to issue in one cycle, and takes turns. For
  // the last three rounds the link takes only about every other word, so that the slice's read queue
  // stays full and every atomic meets a waiting read. Each atomic must give exactly one R, with the
  // line as it was before the atomic on its strobed lanes, and exactly one B.
  task automatic atomics_beside_reads();
    logic [47:0] addr[8];
    logic [63:0] strb[8];
    logic [4:0] id;
    int r_start[8];
    int b_start[8];
    int errors_before;
    int issued;
    u_link.latency_min = 20;
    u_link.latency_max = 40;
    for (int index = 0; index < 8; index++) begin
      r_start[index] = r_seen[16 + index];
      b_start[index] = b_seen[16 + index];
    end
    traffic_on = 1'b1;
    fork
      slice_reads(5);
    join_none
    wait_cycles(50);
    issued = 0;
    errors_before = errors;
    for (int round = 0; round < 6 && errors == errors_before; round++) begin
      if (round == 3) u_link.forward_pct = 50;
      for (int index = 0; index < 8; index++) begin
        id = 5'(16 + index);
        addr[index] = fresh_line(5);
        if (round % 3 == 2) begin
          strb[index] = 64'hffff << 32;
          write(id, addr[index] | 48'h20, strb[index], CACHE_MODIFIABLE, 8'd0, BURST_INCR, ATOMIC_COMPARE);
        end else begin
          strb[index] = 64'hff00;
          write(id, addr[index] | 48'h8, strb[index], CACHE_MODIFIABLE, 8'd0, BURST_INCR,
                round % 3 == 0 ? ATOMIC_LOAD_ADD : ATOMIC_SWAP);
        end
        issued++;
      end
      for (int index = 0; index < 8; index++) wait_id_idle(5'(16 + index), 2000);
      wait_cycles(2);
      for (int index = 0; index < 8; index++) begin
        id = 5'(16 + index);
        check(r_seen[id] - r_start[index] == round + 1 && b_seen[id] - b_start[index] == round + 1,
              $sformatf("atomic beside reads, ID %0d round %0d: %0d R and %0d B, expected %0d of each",
                        id, round, r_seen[id] - r_start[index], b_seen[id] - b_start[index], round + 1));
        check(r_last[id] == (line_init(addr[index][47:6]) & byte_mask(strb[index])),
              $sformatf("atomic beside reads, ID %0d round %0d: R data is not the line before the atomic",
                        id, round));
      end
    end
    traffic_on = 1'b0;
    u_link.forward_pct = 100;
    wait_idle(3000, "atomics beside reads");

    // no answer twice, once everything has drained
    for (int index = 0; index < 8; index++) begin
      id = 5'(16 + index);
      check(r_seen[id] - r_start[index] == 6 && b_seen[id] - b_start[index] == 6,
            $sformatf("atomics beside reads: ID %0d has %0d R and %0d B after draining, expected 6 of each",
                      id, r_seen[id] - r_start[index], b_seen[id] - b_start[index]));
    end
    $display("atomics beside reads: %0d atomics to slice 5", issued);
  endtask

  // Full-line writes of IDs 0 to 7 to one slice, keeping up to two queued at the AXI port
  task automatic slice_writes(int slice);
    while (traffic_on) begin
      @(posedge clk);
      if (!rst_n) continue;
      while (u_axi.write_queue.size() < 2) write(5'($urandom_range(7, 0)), fresh_line(slice));
    end
  endtask

  // AtomicSwaps to slice 6 while other IDs' writes stream into it, each between two full-line
  // writes of another ID to its line. The atomic then often arrives in the cycle in which the write
  // queue moves, and must still issue after the write ahead of it and before the one behind it.
  // With the link taking about every other word in the second round, the write queue stays full.
  // The swap's R must hold the first write's data, and the line must end with the second's.
  task automatic atomics_beside_writes();
    logic [47:0] addr[8];
    logic [511:0] data[8];
    logic [4:0] id;
    int r_start[8];
    int b_start[8];
    int errors_before;
    u_link.latency_min = 20;
    u_link.latency_max = 40;
    for (int index = 0; index < 8; index++) begin
      r_start[index] = r_seen[16 + index];
      b_start[index] = b_seen[16 + index];
    end
    traffic_on = 1'b1;
    fork
      slice_writes(6);
    join_none
    wait_cycles(50);
    errors_before = errors;
    for (int round = 0; round < 2 && errors == errors_before; round++) begin
      if (round == 1) u_link.forward_pct = 50;
      for (int index = 0; index < 8; index++) begin
        addr[index] = fresh_line(6);
        data[index] = write_pattern(4000 + 8 * round + index);
        write_data(5'(8 + index), addr[index], data[index], '1);
        write_data(5'(16 + index), addr[index] | 48'h8, write_pattern(4100 + 8 * round + index), 64'hff00,
                   BURST_INCR, ATOMIC_SWAP);
        write_data(5'(8 + index), addr[index], write_pattern(4200 + 8 * round + index), '1);
        wait_cycles(int'($urandom_range(12, 4)));
      end
      for (int index = 0; index < 8; index++) wait_id_idle(5'(16 + index), 2000);
      wait_cycles(2);
      for (int index = 0; index < 8; index++) begin
        id = 5'(16 + index);
        check(r_seen[id] - r_start[index] == round + 1 && b_seen[id] - b_start[index] == round + 1,
              $sformatf("atomic beside writes, ID %0d round %0d: %0d R and %0d B, expected %0d of each",
                        id, round, r_seen[id] - r_start[index], b_seen[id] - b_start[index], round + 1));
        check(r_last[id] == (data[index] & byte_mask(64'hff00)),
              $sformatf("atomic beside writes, ID %0d round %0d: R data is not the write ahead of it", id, round));
      end
      for (int index = 0; index < 8; index++) wait_id_idle(5'(8 + index), 2000);
      for (int index = 0; index < 8; index++) begin
        check(u_link.read_line(addr[index][47:6]) == write_pattern(4200 + 8 * round + index),
              $sformatf("atomic beside writes, round %0d: line %0d does not end with the write behind the atomic",
                        round, index));
      end
    end
    traffic_on = 1'b0;
    u_link.forward_pct = 100;
    wait_idle(3000, "atomics beside writes");
  endtask

  // An AtomicSwap to a line while writes of other IDs to that line wait in its slice's write
  // queue. The link takes no words, so the first write holds the slice's word register and the
  // others queue behind it, with a write to another line among them. The last write has the next
  // number of the partial write ahead of the atomic, so it could merge with it if it overtook the
  // atomic. The link must see the line's words in AW order, and the swap must return the line as
  // the three writes ahead of it left it.
  task automatic atomic_behind_line_writes();
    logic [47:0] addr;
    logic [47:0] other;
    logic [511:0] data[5];
    logic [63:0] strb[5];
    logic [4:0] ids[5];
    logic [511:0] line;
    logic [511:0] returned;
    logic [1:0] expected_opcodes[$];
    logic [1:0] seen_opcodes[$];
    int r_before;
    int b_before[32];
    int earlier;
    u_link.latency_min = 20;
    u_link.latency_max = 40;

    // reads to slice 2 take every link credit
    u_link.forward_pct = 0;
    earlier = u_sb.requests;
    for (int index = 0; index < u_link.request_credits + 4; index++) read(5'd1, fresh_line(2));
    wait_requests(earlier + u_link.request_credits, 500, "reads taking the link credits");
    wait_cycles(20);
    check(u_sb.requests == earlier + u_link.request_credits, "the link did not stop taking words");

    // W0 full, W1 full, a write to another line, W2 partial, the swap, W3 partial after W2
    addr = fresh_line(6);
    other = fresh_line(6);
    line = u_link.read_line(addr[47:6]);
    ids = '{5'd10, 5'd11, 5'd12, 5'd13, 5'd12};
    strb = '{64'hffff_ffff_ffff_ffff, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_ffff,
             64'h0000_0000_0000_ff00, 64'h0000_0000_0000_00ff};
    for (int index = 0; index < 5; index++) data[index] = write_pattern(3000 + index);
    for (int index = 0; index < 32; index++) b_before[index] = b_seen[index];
    r_before = r_seen[13];
    write_data(ids[0], addr, data[0], strb[0]);
    write_data(ids[1], addr, data[1], strb[1]);
    write_data(5'd11, other, write_pattern(3005), '1);
    write_data(ids[2], addr, data[2], strb[2]);
    write_data(ids[3], addr | 48'h8, data[3], strb[3], BURST_INCR, ATOMIC_SWAP);
    write_data(ids[4], addr, data[4], strb[4]);
    while (!u_axi.empty()) @(posedge clk);
    wait_cycles(40);
    check(u_sb.requests == earlier + u_link.request_credits, "a word left while the link took none");

    // the link takes words again
    u_link.forward_pct = 100;
    wait_idle(2000, "atomic behind writes to its line");
    wait_cycles(2);

    // order on the link
    expected_opcodes = '{LINK_WRITE, LINK_WRITE, LINK_WRITE, LINK_ATOMIC, LINK_WRITE};
    if (u_sb.opcodes_by_line.exists(addr[47:6])) seen_opcodes = u_sb.opcodes_by_line[addr[47:6]];
    check(seen_opcodes == expected_opcodes,
          $sformatf("atomic behind writes: the line's link words were %p, expected %p",
                    seen_opcodes, expected_opcodes));

    // the swap's R holds W2's bytes on lanes 8 to 15
    for (int index = 0; index < 3; index++) line = (line & ~byte_mask(strb[index])) | (data[index] & byte_mask(strb[index]));
    returned = line & byte_mask(strb[3]);
    check(r_seen[13] == r_before + 1 && r_last[13] == returned,
          "atomic behind writes: the swap's R is missing or does not hold the line as the writes ahead left it");
    line = (line & ~byte_mask(strb[3])) | (data[3] & byte_mask(strb[3]));
    line = (line & ~byte_mask(strb[4])) | (data[4] & byte_mask(strb[4]));
    check(u_link.read_line(addr[47:6]) == line, "atomic behind writes: remote line differs after the writes");

    // one B each
    check(b_seen[10] == b_before[10] + 1 && b_seen[11] == b_before[11] + 2 && b_seen[12] == b_before[12] + 2
          && b_seen[13] == b_before[13] + 1,
          $sformatf("atomic behind writes: B counts %0d %0d %0d %0d, expected 1 2 2 1",
                    b_seen[10] - b_before[10], b_seen[11] - b_before[11], b_seen[12] - b_before[12],
                    b_seen[13] - b_before[13]));
  endtask

  task automatic test_atomics();
    int start;
    int answered;
    logic [47:0] addr;
    logic [511:0] line;
    logic [511:0] data;
    logic [511:0] expected;
    logic [4:0] id;
    max_cycles = 40000;
    u_link.latency_min = 100;
    u_link.latency_max = 200;
    id = 5'd9;

    // each kind after different counts of reads and writes on the ID
    for (int kind = 0; kind < 6; kind++) begin
      for (int index = 0; index < kind + 1; index++) read(id, fresh_line(index % 8));
      for (int index = 0; index < 2 * kind + 3; index++) write(id, fresh_line(index % 8));
      wait_id_idle(id, 3000);
      addr = fresh_line(kind);
      line = u_link.read_line(addr[47:6]);
      data = write_pattern(1000 + kind);
      case (kind)
        0: begin
          expected = put_operand(line, 8, 8, 1'b0, get_operand(line, 8, 8, 1'b0) + get_operand(data, 8, 8, 1'b0));
          run_atomic(id, addr | 48'h8, data, 64'hff00, BURST_INCR, ATOMIC_STORE_ADD, expected, "AtomicStore");
        end
        1: begin
          expected = put_operand(line, 4, 4, 1'b0, get_operand(line, 4, 4, 1'b0) + get_operand(data, 4, 4, 1'b0));
          run_atomic(id, addr | 48'h4, data, 64'hf0, BURST_INCR, ATOMIC_LOAD_ADD, expected, "AtomicLoad");
        end
        2: begin
          expected = (line & ~byte_mask(64'hff << 16)) | (data & byte_mask(64'hff << 16));
          run_atomic(id, addr | 48'h10, data, 64'hff << 16, BURST_INCR, ATOMIC_SWAP, expected, "AtomicSwap");
        end
        3: begin
          // lower half: compare value at bytes 32 to 39, swap value at 40 to 47
          data = line;
          data[40*8 +: 64] = 64'h1122334455667788;
          expected = line;
          expected[32*8 +: 64] = 64'h1122334455667788;
          run_atomic(id, addr | 48'h20, data, 64'hffff << 32, BURST_INCR, ATOMIC_COMPARE, expected,
                     "AtomicCompare at the lower half");
        end
        4: begin
          // upper half: compare value at bytes 40 to 47, swap value at 32 to 39
          data = line;
          data[32*8 +: 64] = 64'h99aabbccddeeff00;
          expected = line;
          expected[40*8 +: 64] = 64'h99aabbccddeeff00;
          run_atomic(id, addr | 48'h28, data, 64'hffff << 32, BURST_WRAP, ATOMIC_COMPARE, expected,
                     "AtomicCompare at the upper half");
        end
        default: begin
          // compare that fails leaves the line alone
          data = ~line;
          run_atomic(id, addr | 48'h28, data, 64'hffff << 32, BURST_WRAP, ATOMIC_COMPARE, line,
                     "failing AtomicCompare");
        end
      endcase
    end
    for (int index = 0; index < 5; index++) read(id, fresh_line(index % 8));
    for (int index = 0; index < 4; index++) write(id, fresh_line(index % 8));
    wait_idle(3000, "ID 9 after atomics");

    // every ID and direction: two requests, a fenced one and one more behind it, each followed by
    // other IDs' traffic, so that the parked requests issue beside other requests
    u_link.latency_min = 1;
    u_link.latency_max = 8;
    for (int fenced_id = 0; fenced_id < id_count; fenced_id++) begin
      for (int index = 0; index < 4; index++) begin
        read(5'(fenced_id), fresh_line(index), 3'd6, index == 2 ? CACHE_DEVICE : CACHE_MODIFIABLE);
        write(5'(fenced_id), fresh_line(index + 4), '1, index == 2 ? CACHE_DEVICE : CACHE_MODIFIABLE);
      end
      for (int index = 0; index < 2 * id_count; index++) begin
        id = 5'((fenced_id + 1 + index % 31) % 32);
        read(id, fresh_line(index % 8));
        write(id, fresh_line((index + 3) % 8));
      end
    end
    wait_idle(8000, "fences on every ID");
    u_link.latency_min = 20;
    u_link.latency_max = 40;

    // atomics of each kind in every slice, one on each ID
    for (int slice = 0; slice < slice_count; slice++) begin
      write(5'(4 * slice), fresh_line(slice) | 48'h8, 64'hff00, CACHE_MODIFIABLE, 8'd0, BURST_INCR, ATOMIC_LOAD_ADD);
      write(5'(4 * slice + 1), fresh_line(slice) | 48'h8, 64'hff00, CACHE_MODIFIABLE, 8'd0, BURST_INCR, ATOMIC_SWAP);
      write(5'(4 * slice + 2), fresh_line(slice) | 48'h8, 64'hff00, CACHE_MODIFIABLE, 8'd0, BURST_INCR, ATOMIC_STORE_EOR);
      write(5'(4 * slice + 3), fresh_line(slice) | 48'h20, 64'hffff << 32, CACHE_MODIFIABLE, 8'd0, BURST_INCR,
            ATOMIC_COMPARE);
    end
    wait_idle(4000, "atomics in every slice");

    // An AtomicLoad on every tag of every slice. Held reads take all tags that reads may take; then
    // in each round the oldest read of each slice is answered, an AtomicLoad takes the freed tag and
    // completes, and a new held read takes the tag back.
    u_link.latency_min = 1;
    u_link.latency_max = 4;
    u_link.hold = 1'b1;
    for (int index = 0; index < rmu_pkg::SLICE_TAGS - 1; index++) begin
      for (int slice = 0; slice < slice_count; slice++) read(5'(slice), fresh_line(slice));
    end
    wait_requests(u_sb.requests + (rmu_pkg::SLICE_TAGS - 1) * slice_count, 3000, "reads on every tag");
    for (int round = 0; round < rmu_pkg::SLICE_TAGS - 1; round++) begin
      answered = u_sb.r_beats;
      start = cycle;
      for (int slice = 0; slice < slice_count; slice++) begin
        check(u_link.release_tag(10'(u_sb.oldest_read_tag(5'(slice)))), "no held read to answer");
      end
      while (u_sb.r_beats < answered + slice_count && cycle - start < 200) @(posedge clk);
      start = u_sb.requests;
      for (int slice = 0; slice < slice_count; slice++) atomic_load(5'(16 + slice), 3'(slice));
      wait_requests(start + slice_count, 200, "AtomicLoad on a freed tag");
      for (int slice = 0; slice < slice_count; slice++) begin
        check(u_link.release_tag(10'(u_sb.atomic_tag(5'(16 + slice)))), "no held AtomicLoad to answer");
      end
      for (int slice = 0; slice < slice_count; slice++) wait_id_idle(5'(16 + slice), 200);
      start = u_sb.requests;
      for (int slice = 0; slice < slice_count; slice++) read(5'(slice), fresh_line(slice));
      wait_requests(start + slice_count, 200, "read taking the tag back");
    end
    u_link.hold = 1'b0;
    u_link.release_all(1, 20);
    wait_idle(4000, "AtomicLoad on every tag");

    // A fenced read with reads behind it, while other IDs' reads stream with gaps, so that the
    // parked reads leave in cycles in which another read is issued; then the same for writes.
    u_link.latency_min = 100;
    u_link.latency_max = 200;
    u_axi.read_gap_pct = 20;
    u_axi.write_gap_pct = 20;
    for (int direction = 0; direction < 2; direction++) begin
      traffic_on = 1'b1;
      fork
        background_traffic(0, 7, 0, direction == 0, direction == 1);
      join_none
      wait_cycles(100);
      for (int count = 0; count < 24; count++) begin
        if (direction == 0) read(5'd23, fresh_line(count % 8), 3'd6, count == 20 ? CACHE_DEVICE : CACHE_MODIFIABLE);
        else write(5'd24, fresh_line(count % 8), '1, count == 20 ? CACHE_DEVICE : CACHE_MODIFIABLE);
      end
      wait_id_idle(direction == 0 ? 5'd23 : 5'd24, 3000);
      traffic_on = 1'b0;
      wait_idle(3000, "fences in a stream with gaps");
    end
    u_axi.read_gap_pct = 0;
    u_axi.write_gap_pct = 0;

    // atomics and fenced requests beside other IDs' streams
    u_link.latency_min = 250;
    u_link.latency_max = 350;
    stream_with_probe(5'd20, 1'b0, 0, "writes_beside_atomic");
    stream_with_probe(5'd21, 1'b0, 1, "writes_beside_fenced_write");
    stream_with_probe(5'd22, 1'b1, 1, "reads_beside_fenced_read");

    atomics_beside_reads();
    atomics_beside_writes();
    atomic_behind_line_writes();
  endtask

  // counterexamples of the message model

  // Full-line writes to one slice, one at a time, each waiting for its word on the link, until
  // one finds no tag or count writes have gone. The B output is filled first by writes to
  // another slice, so with BREADY low no B of this slice is granted and its tags stay taken.
  task automatic fill_write_tags(logic [2:0] slice, int limit, output int sent, output bit stuck);
    int earlier;
    int start;
    for (int index = 0; index < slice_count; index++) write(5'd1, fresh_line((slice + 2) % 8));
    wait_requests(u_sb.requests + slice_count, 200, "writes to fill the B output");
    wait_cycles(100);
    sent = 0;
    stuck = 1'b0;
    while (sent < limit && !stuck) begin
      earlier = u_sb.requests;
      write(5'(2 + sent % 14), fresh_line(slice));
      start = cycle;
      while (u_sb.requests == earlier && cycle - start < 60) @(posedge clk);
      if (u_sb.requests == earlier) stuck = 1'b1;
      else sent++;
    end
  endtask

  task automatic atomic_load(logic [4:0] id, logic [2:0] slice);
    write(id, fresh_line(slice) | 48'h8, 64'h0000_0000_0000_ff00, CACHE_MODIFIABLE, 8'd0, BURST_INCR,
          ATOMIC_LOAD_ADD);
  endtask

  task automatic wait_answer(bit want_r, int count, int limit, string what);
    int earlier;
    int start;
    earlier = want_r ? u_axi.r_taken : u_axi.b_taken;
    start = cycle;
    while ((want_r ? u_axi.r_taken : u_axi.b_taken) < earlier + count && cycle - start < limit) @(posedge clk);
    if ((want_r ? u_axi.r_taken : u_axi.b_taken) < earlier + count)
      error($sformatf("%s: no %s in %0d cycles", what, want_r ? "R" : "B", limit));
    else
      $display("case passed: %s", what);
  endtask

  // An AtomicLoad to slice 3, then reads of slice 6 whose lines fill the R output while the
  // manager takes no R, then reads on every other tag of slice 3. All responses but the atomic's
  // are released, and the atomic's a little later.
  task automatic hold_atomic_and_reads();
    int atomic_tag;
    u_link.hold = 1'b1;
    atomic_load(5'd20, 3'd3);
    wait_requests(u_sb.requests + 1, 200, "atomic to slice 3");
    atomic_tag = u_sb.atomic_tag(5'd20);
    for (int index = 0; index < slice_count; index++) read(5'd1, fresh_line(6));
    wait_requests(u_sb.requests + slice_count, 200, "reads to slice 6");
    u_link.release_except(10'(atomic_tag));
    wait_cycles(100);
    for (int index = 0; index < 127; index++) read(5'(2 + index % 14), fresh_line(3));
    wait_stalled(100, 1000);
    u_link.release_except(10'(atomic_tag));
    wait_cycles(100);
    check(atomic_tag >= 0 && u_link.release_tag(10'(atomic_tag)), "atomic response not held");
    u_link.hold = 1'b0;
  endtask

  task automatic test_model_counterexamples();
    int sent;
    int written;
    bit stuck;
    u_link.latency_min = 20;
    u_link.latency_max = 40;

    // BREADY held until an R; a plain write waits for the last tag of slice 3, which is kept for
    // reads, and the AtomicLoad whose R the manager waits for is queued behind it
    u_axi.b_waits_for_r = 1'b1;
    fill_write_tags(3'd3, 200, written, stuck);
    check(stuck, "model case 2: every write to slice 3 found a tag");
    atomic_load(5'd20, 3'd3);
    wait_answer(1'b1, 1, 1500, "model case 2, AtomicLoad behind a write that waits for a tag");
    u_axi.b_waits_for_r = 1'b0;
    wait_idle(4000, "model case 2 drain");

    // the same manager, with the AtomicLoad itself at the head of the queue
    u_axi.b_waits_for_r = 1'b1;
    fill_write_tags(3'd3, written, sent, stuck);
    check(!stuck && sent == written, $sformatf("model case 1: %0d of %0d writes left for slice 3", sent, written));
    atomic_load(5'd20, 3'd3);
    wait_answer(1'b1, 1, 1500, "model case 1, AtomicLoad with the last tag kept for reads");
    u_axi.b_waits_for_r = 1'b0;
    wait_idle(4000, "model case 1 drain");

    // RREADY held until a B. The AtomicLoad takes a tag of slice 3, lines of slice 6 fill the R
    // output, reads take every other tag of slice 3, and then a write to slice 3 finds no tag.
    u_axi.r_waits_for_b = 1'b1;
    hold_atomic_and_reads();
    write(5'd21, fresh_line(3));
    wait_answer(1'b0, 1, 1500, "model case 3, R held until a B with the AtomicLoad and reads on every tag");
    u_axi.r_waits_for_b = 1'b0;
    wait_idle(4000, "model case 3 drain");

    // The strict manager takes no R while a write is outstanding, so the same placement holds
    // the R output for it too.
    u_axi.r_strict = 1'b1;
    hold_atomic_and_reads();
    write(5'd21, fresh_line(3));
    wait_answer(1'b0, 2, 1500, "model case 4, strict manager with reads and an AtomicLoad on every tag");
    u_axi.r_strict = 1'b0;
    wait_idle(4000, "model case 4 drain");
  endtask

  // IDs 4s + 1 to 4s + 3 each keep depth reads, or full-line writes, outstanding to slice s, taking
  // turns at the port
  int stream_issued[32];

  function automatic int answers_seen(bit writes, int id);
    return writes ? b_seen[id] : r_seen[id];
  endfunction

  task automatic slice_streams(int depth, bit writes);
    int turn;
    int index;
    int id;
    turn = 0;
    while (traffic_on) begin
      @(posedge clk);
      if ((writes ? u_axi.write_queue.size() : u_axi.read_queue.size()) >= 2) continue;
      for (int step = 0; step < 3 * slice_count; step++) begin
        index = (turn + step) % (3 * slice_count);
        id = 4 * (index % slice_count) + 1 + index / slice_count;
        if (stream_issued[id] - answers_seen(writes, id) < depth) begin
          if (writes) write(5'(id), fresh_line(id / 4));
          else read(5'(id), fresh_line(id / 4));
          stream_issued[id]++;
          turn = index + 1;
          break;
        end
      end
    end
  endtask

  // In every slice, a read or full-line write of ID 4s arrives behind the lines of three streaming
  // IDs, which a low RREADY or BREADY holds, so its tag lies above theirs for as long as they stream.
  // Its answer is then as near its return as the next answer of each streaming ID, and the slice has
  // to let it out among equals while the others keep streaming. A manager that takes answers in every
  // cycle gives each slice its grants at a fixed period, so the case runs at that rate as well as with
  // answers taken in random cycles.
  task automatic late_requests_beside_streams(bit writes, int ready_pct, int rounds);
    string kind;
    string figure;
    int depth;
    int bound;
    int answers_start[8];
    int start;
    int waiting;
    int worst;
    kind = writes ? "write" : "read";
    figure = $sformatf("late_%s_cycles", kind);
    if (ready_pct < 100) figure = $sformatf("%s_ready_%0d", figure, ready_pct);
    u_link.latency_min = 30;
    u_link.latency_max = 40;
    depth = 12;

    // The late answer may wait for the link's 40 cycles, the 10-cycle response path and the 36 requests
    // ahead of it in its slice, at one grant in eight handshakes scaled by the ready percentage. A
    // quarter more covers the spread of random ready cycles (about five standard deviations at 30%) and
    // the phase of the slice's turn, while a starved request waits for as long as the streams run.
    bound = 5 * (u_link.latency_max + RESPONSE_LATENCY_MAX + 3 * depth * slice_count * 100 / ready_pct) / 4;

    worst = 0;
    for (int round = 0; round < rounds; round++) begin
      if (writes) u_axi.bready_hold = 1'b1;
      else u_axi.rready_hold = 1'b1;
      for (int id = 0; id < id_count; id++) stream_issued[id] = answers_seen(writes, id);
      traffic_on = 1'b1;
      fork
        slice_streams(depth, writes);
      join_none
      wait_requests(u_sb.requests + 3 * depth * slice_count, 3000, $sformatf("%s streams up to their depth", kind));

      // The hold ends a few cycles later in each round, so that the rounds meet the slices' grants
      // at different phases.
      wait_cycles(20 + 3 * round);

      // one late request in every slice
      start = u_sb.requests;
      for (int slice = 0; slice < slice_count; slice++) begin
        answers_start[slice] = answers_seen(writes, 4 * slice);
        if (writes) write(5'(4 * slice), fresh_line(slice));
        else read(5'(4 * slice), fresh_line(slice));
      end
      wait_requests(start + slice_count, 300, $sformatf("late %ss", kind));
      if (writes) begin
        u_axi.bready_hold = 1'b0;
        u_axi.bready_pct = ready_pct;
      end else begin
        u_axi.rready_hold = 1'b0;
        u_axi.rready_pct = ready_pct;
      end

      // answers while the streams run
      start = cycle;
      waiting = slice_count;
      while (waiting > 0 && cycle - start < bound) begin
        @(posedge clk);
        waiting = 0;
        for (int slice = 0; slice < slice_count; slice++) begin
          if (answers_seen(writes, 4 * slice) == answers_start[slice]) waiting++;
        end
      end
      if (cycle - start > worst) worst = cycle - start;
      for (int slice = 0; slice < slice_count; slice++) begin
        check(answers_seen(writes, 4 * slice) > answers_start[slice],
              $sformatf("late %s of slice %0d in round %0d not answered in %0d cycles beside three streaming IDs",
                        kind, slice, round, cycle - start));
      end

      traffic_on = 1'b0;
      u_axi.rready_pct = 100;
      u_axi.bready_pct = 100;
      wait_idle(4000, $sformatf("late %ss beside streams", kind));
    end
    $display("FIGURE %s %0d", figure, worst);
  endtask

  // Late reads placed across the tag ring. In every slice, writes held at the link take the tags
  // below a window and stand-in writes take the window itself. The streams then take the tags above
  // it, and the stand-ins are answered so that a run of late reads of ID 4s fills the window. When
  // one late read is granted, the next one becomes next for its ID while a stream line above the
  // window is on show. It must take over before that line is granted, or the turn goes past it and
  // has to come round the whole ring. The windows move with each round, so that over the rounds the
  // late reads meet the turn at most places in the ring.
  localparam int RUN_LENGTH = 28;
  int run_windows[4] = '{1, 28, 55, 82};

  task automatic late_runs_across_ring();
    int depth;
    int held;
    int start;
    int first_bound;
    int step_bound;
    int worst_first;
    int worst_step;
    int waiting;
    int window[8];
    int first_order[8];
    int answers_start[8];
    int answered[8];
    int last_answer[8];
    bit failed[8];
    u_link.latency_min = 30;
    u_link.latency_max = 40;
    depth = 4;

    // The first late read may wait for the link, the response path and the stream lines ahead of it
    // in its slice, with the same margin as late_requests_beside_streams. Each later one has only
    // the read before it ahead, so it leaves at the slice's next grant.
    first_bound = 5 * (u_link.latency_max + RESPONSE_LATENCY_MAX + (3 * depth + 1) * slice_count) / 4;
    step_bound = 5 * slice_count / 4;

    worst_first = 0;
    worst_step = 0;
    for (int round = 0; round < 4; round++) begin
      for (int slice = 0; slice < slice_count; slice++) window[slice] = run_windows[(slice + round) % 4];

      // held writes below the window and stand-ins in it
      u_link.hold = 1'b1;
      held = 0;
      for (int index = 0; index < run_windows[3] + RUN_LENGTH; index++) begin
        for (int slice = 0; slice < slice_count; slice++) begin
          if (index < window[slice]) begin
            write(5'(4 * slice + 1), fresh_line(slice));
            held++;
          end else if (index < window[slice] + RUN_LENGTH) begin
            write(5'(4 * slice), fresh_line(slice));
            held++;
          end
        end
      end
      start = cycle;
      while (u_link.held_count() < held && cycle - start < 3000) @(posedge clk);
      check(u_link.held_count() == held, $sformatf("%0d of %0d writes held at the link", u_link.held_count(), held));
      u_link.hold = 1'b0;

      // streams above the window
      u_axi.rready_hold = 1'b1;
      for (int id = 0; id < id_count; id++) stream_issued[id] = r_seen[id];
      start = u_sb.requests;
      traffic_on = 1'b1;
      fork
        slice_streams(depth, 1'b0);
      join_none
      wait_requests(start + 3 * depth * slice_count, 2000, "streams above the windows");
      wait_stalled(50, 1000);

      // stand-ins answered
      for (int slice = 0; slice < slice_count; slice++) begin
        answers_start[slice] = b_seen[4 * slice];
        for (int tag = window[slice]; tag < window[slice] + RUN_LENGTH; tag++) begin
          check(u_link.release_tag({3'(slice), 7'(tag)}), $sformatf("no held write at tag %0d of slice %0d", tag, slice));
        end
      end
      start = cycle;
      waiting = slice_count;
      while (waiting > 0 && cycle - start < 1000) begin
        @(posedge clk);
        waiting = 0;
        for (int slice = 0; slice < slice_count; slice++) begin
          if (b_seen[4 * slice] < answers_start[slice] + RUN_LENGTH) waiting++;
        end
      end
      check(waiting == 0, "stand-in writes not answered");

      // late reads in the windows
      start = u_sb.requests;
      for (int slice = 0; slice < slice_count; slice++) begin
        first_order[slice] = u_sb.read_order[4 * slice];
        answers_start[slice] = r_seen[4 * slice];
      end
      for (int index = 0; index < RUN_LENGTH; index++) begin
        for (int slice = 0; slice < slice_count; slice++) read(5'(4 * slice), fresh_line(slice));
      end
      wait_requests(start + RUN_LENGTH * slice_count, 1000, "late reads in the windows");
      for (int slice = 0; slice < slice_count; slice++) begin
        for (int index = 0; index < RUN_LENGTH; index++) begin
          check(u_sb.read_tag(5'(4 * slice), first_order[slice] + index) == {3'(slice), 7'(window[slice] + index)},
                $sformatf("late read %0d of slice %0d not at tag %0d", index, slice, window[slice] + index));
        end
      end
      wait_cycles(u_link.latency_max + RESPONSE_LATENCY_MAX + 10 + 3 * round);

      // answers while the streams run
      u_axi.rready_hold = 1'b0;
      for (int slice = 0; slice < slice_count; slice++) begin
        answered[slice] = 0;
        last_answer[slice] = cycle;
        failed[slice] = 1'b0;
      end
      waiting = slice_count;
      while (waiting > 0) begin
        @(posedge clk);
        waiting = 0;
        for (int slice = 0; slice < slice_count; slice++) begin
          if (failed[slice] || answered[slice] == RUN_LENGTH) continue;
          if (r_seen[4 * slice] - answers_start[slice] > answered[slice]) begin
            if (answered[slice] == 0 && cycle - last_answer[slice] > worst_first) worst_first = cycle - last_answer[slice];
            if (answered[slice] > 0 && cycle - last_answer[slice] > worst_step) worst_step = cycle - last_answer[slice];
            answered[slice]++;
            last_answer[slice] = cycle;
          end else if (cycle - last_answer[slice] > (answered[slice] == 0 ? first_bound : step_bound)) begin
            error($sformatf("late read %0d of slice %0d at tag %0d in round %0d not answered %0d cycles after %s",
                            answered[slice], slice, window[slice] + answered[slice], round,
                            cycle - last_answer[slice], answered[slice] == 0 ? "the hold" : "the one before"));
            failed[slice] = 1'b1;
          end
          if (!failed[slice] && answered[slice] < RUN_LENGTH) waiting++;
        end
      end

      traffic_on = 1'b0;
      u_link.release_all(u_link.latency_min, u_link.latency_max);
      wait_idle(4000, "late reads across the ring");
    end
    $display("FIGURE late_run_first_cycles %0d", worst_first);
    $display("FIGURE late_run_step_cycles %0d", worst_step);
  endtask

  // 7. backpressure
  task automatic test_backpressure();
    int first_order[2];
    int b_before;
    int r_before;
    int start;
    max_cycles = 40000;
    u_link.latency_min = 60;
    u_link.latency_max = 200;

    // R held until a B arrives, with reads on every tag. Reads come in pairs to one slice, so that
    // its request queue fills with one request already in the steering register.
    u_axi.rready_hold = 1'b1;
    for (int index = 0; index < 1100; index++) read(5'(index % 16), fresh_line(index / 2 % 8));
    wait_stalled(300, 5000);
    b_before = u_sb.b_responses;
    write(5'd20, fresh_line(3));
    start = cycle;
    while (u_sb.b_responses == b_before && cycle - start < 2000) @(posedge clk);
    check(u_sb.b_responses > b_before, "no B while R was held with every read tag taken");
    u_axi.rready_hold = 1'b0;
    wait_idle(4000, "reads after R hold");

    // B held until an R arrives, with writes on every tag
    u_axi.bready_hold = 1'b1;
    for (int index = 0; index < 1100; index++) write(5'(index % 16), fresh_line(index / 2 % 8));
    wait_stalled(300, 5000);
    r_before = u_sb.r_beats;
    read(5'd20, fresh_line(5));
    start = cycle;
    while (u_sb.r_beats == r_before && cycle - start < 2000) @(posedge clk);
    check(u_sb.r_beats > r_before, "no R while B was held with every write tag taken");
    u_axi.bready_hold = 1'b0;
    wait_idle(4000, "writes after B hold");

    // R held while reads to one slice take its tags and fill its request queue, slice by slice
    for (int slice = 0; slice < slice_count; slice++) begin
      u_axi.rready_hold = 1'b1;
      for (int index = 0; index < 140; index++) read(5'(index % 16), fresh_line(slice));
      wait_stalled(100, 2000);
      u_axi.rready_hold = 1'b0;
      wait_idle(3000, "reads to one slice after R hold");
    end

    // Two IDs each with reads in slices 1 and 0, in opposite orders. The second read of each ID
    // is answered first, so both slices hold a line that is not next when the first lines arrive.
    u_link.hold = 1'b1;
    first_order[0] = u_sb.read_order[0];
    first_order[1] = u_sb.read_order[1];
    read(5'd0, fresh_line(1));
    read(5'd0, fresh_line(0));
    read(5'd1, fresh_line(0));
    read(5'd1, fresh_line(1));
    wait_requests(u_sb.requests + 4, 200, "two-slice setup");
    check(u_link.release_tag(10'(u_sb.read_tag(5'd0, first_order[0] + 1))), "no held read of ID 0");
    check(u_link.release_tag(10'(u_sb.read_tag(5'd1, first_order[1] + 1))), "no held read of ID 1");
    wait_cycles(30);
    u_link.hold = 1'b0;
    u_link.release_all(1, 2);
    wait_idle(300, "second-in-order responses first");

    // a burst of responses to one slice among others
    u_link.hold = 1'b1;
    for (int index = 0; index < 192; index++) read(5'(index % 32), fresh_line(index % 3 == 0 ? 3 : index % 8 == 3 ? 4 : index % 8));
    wait_requests(u_sb.requests + 192, 2000, "burst setup");
    wait_cycles(20);
    start = cycle;
    u_link.hold = 1'b0;
    u_link.release_slice_first(3'd3);
    wait_idle(3000, "burst to one slice");
    $display("FIGURE slice_burst_cycles %0d", cycle - start);

    // the same responses shuffled
    u_link.hold = 1'b1;
    for (int index = 0; index < 192; index++) read(5'(index % 32), fresh_line(index % 3 == 0 ? 3 : index % 8 == 3 ? 4 : index % 8));
    wait_requests(u_sb.requests + 192, 2000, "shuffle setup");
    wait_cycles(20);
    start = cycle;
    u_link.hold = 1'b0;
    u_link.release_shuffled();
    wait_idle(3000, "shuffled responses");
    $display("FIGURE shuffled_burst_cycles %0d", cycle - start);

    // random ready stalls on mixed traffic
    u_axi.rready_pct = 40;
    u_axi.bready_pct = 60;
    u_link.latency_min = 20;
    u_link.latency_max = 300;
    u_link.random_status = 1'b1;
    u_link.forward_pct = 40;
    traffic_on = 1'b1;
    fork
      background_traffic(0, 31, 20);
    join_none
    wait_cycles(1500);
    traffic_on = 1'b0;
    wait_idle(4000, "random stalls");
    u_link.forward_pct = 100;
    u_axi.rready_pct = 100;
    u_axi.bready_pct = 100;
    u_link.random_status = 1'b0;

    // late requests beside streams, answers taken in random cycles and then in every cycle
    late_requests_beside_streams(1'b0, 30, 1);
    late_requests_beside_streams(1'b0, 100, 4);
    late_requests_beside_streams(1'b1, 100, 4);

    // late reads across the tag ring
    late_runs_across_ring();
  endtask

  // 8. the block's own error answers
  task automatic test_errors();
    logic [31:0] count;
    int expected_errors;
    logic [4:0] id;
    max_cycles = 12000;
    u_link.latency_min = 20;
    u_link.latency_max = 120;
    id = 5'd10;
    expected_errors = 0;

    for (int round = 0; round < 3; round++) begin
      read(id, fresh_line(0));
      read(id, fresh_line(1), 3'd6, CACHE_MODIFIABLE, 8'd3);
      read(id, fresh_line(2) | 48'h20, 3'd4, CACHE_MODIFIABLE, 8'd0, BURST_FIXED);
      read(id, fresh_line(3), 3'd6, CACHE_MODIFIABLE, 8'd0, BURST_WRAP);
      read(id, fresh_line(4));
      read(id, fresh_line(5), 3'd6, CACHE_MODIFIABLE, 8'd0, BURST_RESERVED);
      read(id, fresh_line(6), 3'd6, CACHE_MODIFIABLE, 8'd15);
      read(id, fresh_line(7));
      write(id, fresh_line(0));
      write(id, fresh_line(1), '1, CACHE_MODIFIABLE, 8'd2);
      write(id, fresh_line(2), 64'hff, CACHE_MODIFIABLE, 8'd0, BURST_FIXED);
      write(id, fresh_line(3), '1, CACHE_MODIFIABLE, 8'd0, BURST_WRAP);
      write(id, fresh_line(4), 64'hf0f0);
      write(id, fresh_line(5), '1, CACHE_MODIFIABLE, 8'd0, BURST_RESERVED);
      write(id, fresh_line(6));
      expected_errors += 7;
      read(5'd11, fresh_line(1));
      write(5'd11, fresh_line(2));
      wait_cycles(30);
    end
    wait_idle(3000, "errors mixed with traffic");

    // reserved atomic encodings and a WRAP atomic other than a compare, each on an idle ID
    write(5'd12, fresh_line(3) | 48'h8, 64'hff00, CACHE_MODIFIABLE, 8'd0, BURST_INCR, 6'b110010);
    wait_id_idle(5'd12, 1000);
    write(5'd12, fresh_line(3) | 48'h8, 64'hff00, CACHE_MODIFIABLE, 8'd0, BURST_INCR, 6'b111111);
    wait_id_idle(5'd12, 1000);
    write(5'd12, fresh_line(3) | 48'h8, 64'hff00, CACHE_MODIFIABLE, 8'd0, BURST_WRAP, ATOMIC_SWAP);
    wait_id_idle(5'd12, 1000);
    write(5'd12, fresh_line(3) | 48'h8, 64'hff00, CACHE_MODIFIABLE, 8'd1, BURST_INCR, ATOMIC_LOAD_ADD);
    wait_id_idle(5'd12, 1000);
    write(5'd12, fresh_line(3) | 48'h8, 64'hff00, CACHE_MODIFIABLE, 8'd0, BURST_INCR, ATOMIC_LOAD_ADD);
    wait_id_idle(5'd12, 1000);
    expected_errors += 4;
    read(5'd12, fresh_line(4));
    write(5'd12, fresh_line(4));
    wait_idle(2000, "after atomic errors");

    // a request through each slice, then an error answer on the same ID, which the return
    // arbiter compares against the number that the slice's grant advanced
    for (int slice = 0; slice < slice_count; slice++) begin
      read(5'd13, fresh_line(slice));
      read(5'd13, fresh_line(slice), 3'd6, CACHE_MODIFIABLE, 8'd1);
      write(5'd13, fresh_line(slice));
      write(5'd13, fresh_line(slice), '1, CACHE_MODIFIABLE, 8'd1);
      expected_errors += 2;
    end
    wait_idle(3000, "error answers after each slice");

    u_reg.read(REG_ERROR_COUNT, count);
    check(count == 32'(expected_errors), $sformatf("ERROR_COUNT %0d, expected %0d", count, expected_errors));
    check(u_sb.own_errors == expected_errors, $sformatf("bench counted %0d own errors, expected %0d",
                                                       u_sb.own_errors, expected_errors));
  endtask

  // 9. rst_n alone in mid-traffic
  task automatic check_counters_idle(string what);
    logic [31:0] value;
    u_reg.read(REG_LINK_STATUS, value);
    check(value == 32'(u_link.request_credits), $sformatf("%s: LINK_STATUS %08h, expected %0d credits and no words",
                                                          what, value, u_link.request_credits));
    u_reg.read(REG_REQUEST_COUNT, value);
    check(value == 32'(u_sb.requests), $sformatf("%s: REQUEST_COUNT %0d, expected %0d", what, value, u_sb.requests));
    u_reg.read(REG_RESPONSE_COUNT, value);
    check(value == 32'(u_sb.responses), $sformatf("%s: RESPONSE_COUNT %0d, expected %0d", what, value, u_sb.responses));
    u_reg.read(REG_LIVE_COUNT, value);
    check(value == 32'h0, $sformatf("%s: LIVE_COUNT %08h when idle", what, value));
  endtask

  task automatic test_reset_traffic();
    int offsets[3] = '{-16, 0, 16};
    int start;
    int ar_before;
    max_cycles = 30000;
    u_link.latency_min = 500;
    u_link.latency_max = 700;
    u_link.noise = 1'b1;

    // rst_n with an open combine entry in every slice; none may reach the link after it
    u_reg.write(REG_CONTROL, 32'd255);
    for (int slice = 0; slice < slice_count; slice++) write(5'(slice), fresh_line(slice), 64'hf0);
    wait_stalled(20, 500);
    reset_point();
    clk_reset(40.0, 0);
    wait_link_ready();
    for (int slice = 0; slice < slice_count; slice++) read(5'(slice), fresh_line(slice));
    wait_idle(3000, "open entries at reset");
    check(u_sb.requests == 8, $sformatf("%0d link words after a reset with open entries, expected 8 reads", u_sb.requests));

    foreach (offsets[round]) begin
      traffic_on = 1'b1;
      fork
        background_traffic(0, 15, 10, 1'b1);
      join_none
      start = cycle;
      while (u_sb.link_outstanding < 500 && cycle - start < 3000) @(posedge clk);
      check(u_sb.link_outstanding >= 500, "fewer than 500 reads outstanding before reset");
      traffic_on = 1'b0;
      wait_cycles(int'($urandom_range(20, 0)));
      reset_point();
      fork
        clk_reset(40.0 + $urandom_range(20, 0), offsets[round]);
      join_none
      @(negedge rst_n);
      #(1ns);

      // an access in the first cycle after reset
      read(5'd3, fresh_line(1));
      write(5'd4, fresh_line(2));
      @(posedge rst_n);
      ar_before = u_axi.reads_sent;
      wait_cycles(PORT_RESET_TAIL);
      check(u_axi.reads_sent == ar_before, "read accepted within 8 cycles of reset release");
      wait_idle(3000, "first access after reset");
      wait_link_ready();
      check_counters_idle($sformatf("after reset with release offset %0d", offsets[round]));

      // fresh traffic on fresh credits, with the link slow to return them
      u_link.latency_min = 50;
      u_link.latency_max = 300;
      u_link.forward_pct = 50;
      traffic_on = 1'b1;
      fork
        background_traffic(0, 31, 20);
      join_none
      wait_cycles(400);
      traffic_on = 1'b0;
      wait_idle(3000, "traffic after reset");
      u_link.forward_pct = 100;
      u_link.latency_min = 500;
      u_link.latency_max = 700;
    end
    u_link.noise = 1'b0;
    check(u_link.stale_dropped >= 1500, $sformatf("only %0d stale responses dropped", u_link.stale_dropped));
  endtask

  // register transfer hit by a reset after a given number of cfg_clk cycles
  typedef enum int {HIT_CLK, HIT_CFG, HIT_BOTH} hit_t;

  logic [31:0] control_shadow = WINDOW_RESET;

  // A register transfer is hit by a reset some cfg_clk cycles after its request rises. A register
  // read and an AXI read and write are presented in the first cycle after the reset ends.
  task automatic register_hit(hit_t hit, bit write_it, int delay, real length_ns);
    logic [31:0] value;
    logic [31:0] after;
    logic [31:0] expected;
    bit acked;
    bit held;
    bit clk_side;
    bit cfg_side;
    clk_side = hit != HIT_CFG;
    cfg_side = hit != HIT_CLK;

    // a read must tell the value before from the reset value
    if (!write_it && clk_side && control_shadow == WINDOW_RESET) begin
      control_shadow = 32'h40 + 32'(delay);
      u_reg.write(REG_CONTROL, control_shadow);
    end
    value = 32'h80 + 32'(delay);
    u_reg.start(write_it, REG_CONTROL, value);
    while (!u_reg.busy) @(posedge cfg_clk);
    repeat (delay) @(posedge cfg_clk);
    #(2ns);
    @(posedge clk);
    #(period_ns * 0.4 * 1ns);
    fork
      case (hit)
        HIT_CLK: clk_reset(length_ns, 0);
        HIT_CFG: cfg_reset(length_ns);
        default: both_resets(length_ns);
      endcase
    join_none
    #(1ns);
    if (clk_side) begin
      read(5'd30, fresh_line(delay % 8));
      write(5'd30, fresh_line((delay + 1) % 8));
    end
    u_reg.wait_done();
    acked = u_reg.acknowledged;
    held = u_reg.held;
    after = u_reg.read_data;
    wait (rst_n === 1'b1 && cfg_rst_n === 1'b1 && controller_rst_n === 1'b1);
    if (cfg_side) begin
      // abandoned or done before: the register port takes a new request at its first cycle
      u_reg.start(1'b0, REG_ID, '0);
      u_reg.wait_done();
      check(u_reg.acknowledged && u_reg.read_data == ID_VALUE,
            $sformatf("ID read %08h in the first cycle after cfg_rst_n", u_reg.read_data));
    end

    // outcome against the reset table
    case (hit)
      HIT_CFG: begin
        if (write_it) begin
          u_reg.read(REG_CONTROL, after);
          if (acked) check(after == value, $sformatf("write acknowledged before cfg reset: CONTROL %0h", after));
          else check(after == value || after == control_shadow,
                     $sformatf("abandoned write at cycle %0d left CONTROL %0h, not %0h or %0h",
                               delay, after, control_shadow, value));
          control_shadow = after;
        end else if (acked) begin
          check(after == control_shadow, $sformatf("read done before cfg reset returned %0h, expected %0h",
                                                   after, control_shadow));
        end
      end
      HIT_CLK: begin
        check(acked, $sformatf("transfer hit by rst_n at cycle %0d not acknowledged", delay));
        if (write_it) begin
          u_reg.read(REG_CONTROL, after);
          expected = held ? value : WINDOW_RESET;
          check(after == expected, $sformatf("write hit by rst_n at cycle %0d (held %0d): CONTROL %0h, expected %0h",
                                             delay, held, after, expected));
          control_shadow = after;
        end else begin
          expected = held ? WINDOW_RESET : control_shadow;
          check(after == expected, $sformatf("read hit by rst_n at cycle %0d (held %0d): %0h, expected %0h",
                                             delay, held, after, expected));
          control_shadow = WINDOW_RESET;
        end
      end
      default: begin
        // a transfer done before leaves the reset value; an abandoned write may land once
        if (!write_it && acked) check(after == control_shadow,
                                      $sformatf("read done before both resets returned %0h, expected %0h",
                                                after, control_shadow));
        u_reg.read(REG_CONTROL, after);
        if (write_it && !acked) check(after == WINDOW_RESET || after == value,
                                      $sformatf("both resets at cycle %0d left CONTROL %0h", delay, after));
        else check(after == WINDOW_RESET, $sformatf("both resets at cycle %0d left CONTROL %0h", delay, after));
        control_shadow = after;
      end
    endcase
  endtask

  // 10. cfg_rst_n alone, and rst_n in each cycle of a register transfer
  task automatic test_cfg_reset();
    logic [31:0] value;
    max_cycles = 40000;
    cfg_period_ns = 10.07;
    u_link.latency_min = 20;
    u_link.latency_max = 200;

    // cfg_rst_n in mid-transfer with AXI traffic running
    traffic_on = 1'b1;
    fork
      background_traffic(0, 29, 20);
    join_none
    for (int delay = 0; delay < 14; delay++) register_hit(HIT_CFG, delay % 2 == 0, delay, 40.0 + 7 * (delay % 4));
    traffic_on = 1'b0;
    wait_idle(3000, "traffic across cfg resets");
    u_reg.read(REG_REQUEST_COUNT, value);
    check(value == 32'(u_sb.requests), $sformatf("REQUEST_COUNT %0d after cfg resets, expected %0d", value, u_sb.requests));

    // rst_n in each cycle of a register read and write
    for (int delay = 0; delay < 14; delay++) begin
      register_hit(HIT_CLK, 1'b0, delay, 50.0);
      register_hit(HIT_CLK, 1'b1, delay, 50.0);
    end
    wait_idle(2000, "accesses after resets");
  endtask

  // 11. both resets at their minimum length, alone and together, in mid-traffic
  task automatic test_min_resets();
    max_cycles = 40000;
    cfg_period_ns = 9.93;
    u_link.latency_min = 10;
    u_link.latency_max = 80;
    traffic_on = 1'b1;
    fork
      background_traffic(0, 29, 20);
    join_none
    for (int round = 0; round < 42; round++) begin
      wait_cycles(int'($urandom_range(60, 0)));
      register_hit(hit_t'(round % 3), round % 2 == 1, round / 3, 40.0);
    end
    traffic_on = 1'b0;
    wait_idle(3000, "traffic across resets");
  endtask

  // Release times of the resets: cycles from rst_n rising to the first response credit, and ns
  // from each reset rising to the acknowledge of a register read that waited for it.
  task automatic reset_release_times(output int credit_cycles, output real cfg_ack_ns, output real clk_ack_ns);
    realtime rise;

    // rst_n alone
    reset_point();
    clk_reset(40.0, 0);
    wait (u_link.credit_pulses > 0);
    credit_cycles = u_link.first_credit_delay;
    wait_link_ready();

    // cfg_rst_n alone, with a read presented at the first cfg_clk edge after it
    reset_point();
    cfg_reset(40.0);
    rise = $realtime;
    u_reg.start(1'b0, REG_ID, '0);
    u_reg.wait_done();
    cfg_ack_ns = ($realtime - rise) / 1ns;
    check(u_reg.acknowledged && u_reg.read_data == ID_VALUE, "ID read after cfg_rst_n");

    // a read held by rst_n
    reset_point();
    fork
      clk_reset(40.0, 0);
    join_none
    #(1ns);
    u_reg.start(1'b0, REG_ID, '0);
    @(posedge rst_n);
    rise = $realtime;
    u_reg.wait_done();
    clk_ack_ns = ($realtime - rise) / 1ns;
    check(u_reg.acknowledged && u_reg.read_data == ID_VALUE, "ID read held by rst_n");
    wait_link_ready();
  endtask

  // With test_mode high the reset synchronizers are bypassed, so each reset ends at once.
  task automatic test_reset_bypass();
    int credit_cycles[2];
    real cfg_ack_ns[2];
    real clk_ack_ns[2];
    string prefix;
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      prefix = (mode == 1) ? "test_mode" : "functional";
      reset_release_times(credit_cycles[mode], cfg_ack_ns[mode], clk_ack_ns[mode]);
      $display("FIGURE %s_first_credit_cycles %0d", prefix, credit_cycles[mode]);
      $display("FIGURE %s_cfg_reset_ack_ns %.1f", prefix, cfg_ack_ns[mode]);
      $display("FIGURE %s_clk_reset_ack_ns %.1f", prefix, clk_ack_ns[mode]);
    end
    test_mode = 1'b0;

    // each bypass saves at least one cycle of its own clock
    check(credit_cycles[1] < credit_cycles[0], "test_mode: first response credit no earlier after rst_n");
    check(cfg_ack_ns[1] < cfg_ack_ns[0] - 0.5 * cfg_period_ns, "test_mode: register read no earlier after cfg_rst_n");
    check(clk_ack_ns[1] < clk_ack_ns[0] - 0.5 * cfg_period_ns, "test_mode: register read no earlier after rst_n");

    // traffic after the bypass
    for (int index = 0; index < 2 * slice_count; index++) begin
      read(5'(index), fresh_line(index % 8));
      write(5'(index), fresh_line(index % 8));
    end
    wait_idle(1000, "traffic after test_mode");
  endtask

  // 12. registers
  task automatic test_registers();
    logic [31:0] value;
    logic [47:0] addr;
    int requests;
    int earliest;
    int latest;
    max_cycles = 20000;
    u_link.latency_min = 30;
    u_link.latency_max = 90;

    // reset values
    u_reg.expect_read(REG_ID, ID_VALUE, '1);
    u_reg.expect_read(REG_CONTROL, WINDOW_RESET, '1);
    u_reg.expect_read(REG_LINK_STATUS, 32'(u_link.request_credits), '1);
    u_reg.expect_read(REG_REQUEST_COUNT, 0, '1);
    u_reg.expect_read(REG_RESPONSE_COUNT, 0, '1);
    u_reg.expect_read(REG_ERROR_COUNT, 0, '1);
    u_reg.expect_read(REG_LIVE_COUNT, 0, '1);
    u_reg.expect_read(16'h001C, 0, '1);
    u_reg.expect_read(16'h0100, 0, '1);
    u_reg.expect_read(16'hFFFC, 0, '1);
    u_reg.expect_read(16'h0007, WINDOW_RESET, '1);

    // writes to read-only and unmapped addresses, unused bits
    u_reg.write(REG_ID, 32'h0);
    u_reg.write(REG_LINK_STATUS, 32'hffff_ffff);
    u_reg.write(REG_REQUEST_COUNT, 32'h1234);
    u_reg.write(16'h0040, 32'hffff_ffff);
    u_reg.expect_read(REG_ID, ID_VALUE, '1);
    u_reg.expect_read(REG_REQUEST_COUNT, 0, '1);
    u_reg.expect_read(16'h0040, 0, '1);
    u_reg.write(REG_CONTROL, 32'hffff_ff37);
    u_reg.expect_read(REG_CONTROL, 32'h37, '1);

    // counters after traffic with held responses
    u_link.hold = 1'b1;
    for (int index = 0; index < 40; index++) read(5'(index % 4), fresh_line(index % 8));
    for (int index = 0; index < 24; index++) write(5'(4 + index % 4), fresh_line(index % 8));
    read(5'd9, fresh_line(0), 3'd6, CACHE_MODIFIABLE, 8'd1);
    wait_requests(64, 1000, "held traffic");
    wait_cycles(50);
    u_reg.expect_read(REG_LIVE_COUNT, {16'd24, 16'd40}, '1);
    u_reg.expect_read(REG_REQUEST_COUNT, 64, '1);
    u_reg.expect_read(REG_LINK_STATUS, 32'(u_link.request_credits), 32'hff);
    u_link.hold = 1'b0;
    u_link.release_all(1, 60);
    wait_idle(2000, "counters");
    check_counters_idle("registers");
    u_reg.expect_read(REG_ERROR_COUNT, 1, '1);

    // REQUEST_COUNT in mid-traffic. The clk side takes the value after the request has crossed in,
    // and the acknowledge then crosses back through a two-stage synchronizer, so the value read is
    // at least two cfg_clk cycles older than the edge that sees reg_ack.
    count_log = 1'b1;
    traffic_on = 1'b1;
    fork
      background_traffic(0, 31, 0, 1'b1);
    join_none
    wait_cycles(100);
    for (int index = 0; index < 4; index++) begin
      u_reg.read(REG_REQUEST_COUNT, value);
      earliest = requests_at(u_reg.request_time);
      latest = requests_at(u_reg.ack_time - 2 * cfg_period_ns * 1ns);
      check(int'(value) >= earliest && int'(value) <= latest,
            $sformatf("REQUEST_COUNT %0d read in mid-traffic, expected %0d to %0d", value, earliest, latest));
    end
    traffic_on = 1'b0;
    count_log = 1'b0;
    wait_idle(2000, "register reads in mid-traffic");

    // CONTROL.window 0 turns merging off
    u_reg.write(REG_CONTROL, 32'd0);
    u_sb.merge_off = 1'b1;
    addr = fresh_line(2);
    write(5'd5, addr, 64'h1);
    write(5'd5, addr, 64'h2);
    wait_idle(500, "window 0");
    expect_words(addr, 2, "two byte writes with the window at 0");
    u_sb.merge_off = 1'b0;

    // a long window merges, a short one does not
    u_reg.write(REG_CONTROL, 32'd200);
    addr = fresh_line(3);
    write(5'd5, addr, 64'h1);
    wait_cycles(150);
    write(5'd5, addr, 64'h2);
    wait_idle(800, "window 200");
    expect_words(addr, 1, "writes 150 cycles apart with a 200-cycle window");
    u_reg.write(REG_CONTROL, 32'd4);
    addr = fresh_line(3);
    write(5'd5, addr, 64'h1);
    wait_cycles(12);
    write(5'd5, addr, 64'h2);
    wait_idle(800, "window 4");
    expect_words(addr, 2, "writes 12 cycles apart with a 4-cycle window");

    // an open entry keeps the window it opened with
    u_reg.write(REG_CONTROL, 32'd250);
    addr = fresh_line(4);
    write(5'd6, addr, 64'h1);
    u_reg.write(REG_CONTROL, 32'd2);
    write(5'd6, addr, 64'h2);
    wait_idle(800, "window change while open");
    expect_words(addr, 1, "entry opened with a 250-cycle window after CONTROL changed to 2");
    u_reg.expect_read(REG_CONTROL, 32'd2, '1);
    requests = u_sb.requests;
    u_reg.expect_read(REG_REQUEST_COUNT, requests, '1);

    test_reset_bypass();
  endtask

  // end of run
  task automatic finish();
    int total;
    if (done) return;
    done = 1'b1;
    total = errors + u_sb.errors + u_link.errors + u_reg.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("summary: %0d bench, %0d scoreboard, %0d link, %0d register errors",
             errors, u_sb.errors, u_link.errors, u_reg.errors);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  initial begin
    for (int slice = 0; slice < 8; slice++) line_count[slice] = 0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("cfg_period_ns=%f", cfg_period_ns)) begin
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    u_sb.trace = $test$plusargs("trace");

    // Both resets fall just after time 0, so that their asynchronous assertion acts before the
    // first clock edge, and last their minimum length in the reset test.
    #(0.2ns);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    controller_rst_n = 1'b0;
    #((test_name == "min_resets" ? 40.0 : 100.0) * 1ns);
    @(posedge clk);
    #(period_ns * 0.4 * 1ns);
    rst_n = 1'b1;
    controller_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_link_ready();

    case (test_name)
      "workload": test_workload();
      "single_id": test_single_id();
      "live_limit": test_live_limit();
      "latency": test_latency();
      "merging": test_merging();
      "atomics": test_atomics();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "reset_traffic": test_reset_traffic();
      "cfg_reset": test_cfg_reset();
      "min_resets": test_min_resets();
      "registers": test_registers();
      "model_cases": test_model_counterexamples();
      "late_reads_full_rate": late_requests_beside_streams(1'b0, 100, 4);
      "late_writes_full_rate": late_requests_beside_streams(1'b1, 100, 4);
      "late_runs_across_ring": late_runs_across_ring();
      "merged_writes_b_every_cycle": begin
        max_cycles = 10000;
        merged_writes_b_every_cycle(1, 60);
      end
      "merged_writes_mixed": begin
        max_cycles = 10000;
        merged_writes_mixed(4000);
      end
      default: error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish();
  end

endmodule

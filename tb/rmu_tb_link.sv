// Link controller and remote socket on the far side of the link channels
module rmu_tb_link
  import rmu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         controller_rst_n,
  input  logic         lreq_valid,
  input  logic [639:0] lreq_data,
  output logic         lreq_credit,
  output logic         lrsp_valid,
  output logic [639:0] lrsp_data,
  input  logic         lrsp_credit
);

  // settings
  int request_credits = 32;
  int latency_min = 40;
  int latency_max = 60;
  bit hold = 1'b0;
  bit random_status = 1'b0;
  bit noise = 1'b0;
  int forward_pct = 100;

  // controller state
  int cycle = 0;
  int errors = 0;
  int epoch = 0;
  bit in_reset = 1'b1;
  int release_cycle = 0;
  int credits_out = 0;
  int credits_owed = 32;
  int rsp_credits = 0;
  int stale = 0;
  int outstanding = 0;
  logic [639:0] inbound[$];
  bit tag_busy[1024];

  // block's credit start
  bit block_in_reset = 1'b1;
  int block_rise = 0;
  int credit_pulses = 0;
  int last_credit_cycle = 0;
  int first_credit_delay = 0;

  // remote socket
  logic [511:0] memory[logic [41:0]];
  link_rsp_t held[$];
  link_rsp_t scheduled[int][$];
  link_rsp_t ready[$];
  link_rsp_t due[$];

  // counters for tests
  int requests_seen = 0;
  int responses_sent = 0;
  int stale_dropped = 0;

  function automatic void error(string message);
    errors++;
    $display("ERROR %0d link: %s", cycle, message);
  endfunction

  function automatic logic [511:0] read_line(logic [41:0] line);
    if (memory.exists(line)) return memory[line];
    return line_init(line);
  endfunction

  function automatic void write_line(logic [41:0] line, logic [511:0] data);
    memory[line] = data;
  endfunction

  function automatic logic [1:0] status_of(logic [41:0] line, logic [1:0] opcode);
    logic [31:0] draw;
    if (!random_status) return RESP_OKAY;
    draw = mix32(line[31:0] ^ {30'h0, opcode} ^ 32'h51ed270b);
    case (draw[3:0])
      4'd0, 4'd1: return RESP_SLVERR;
      4'd2: return RESP_DECERR;
      4'd3: return 2'b01;
      default: return RESP_OKAY;
    endcase
  endfunction

  function automatic void schedule(link_rsp_t response, int delay);
    response.ready = cycle + ((delay < 1) ? 1 : delay);
    scheduled[response.ready].push_back(response);
  endfunction

  function automatic int draw_latency(int low, int high);
    return (high > low) ? int'($urandom_range(high, low)) : low;
  endfunction

  // The remote applies each request when it arrives and answers it later.
  function automatic void remote_accept(logic [639:0] word, int word_epoch);
    logic [63:0] header;
    logic [511:0] payload;
    logic [63:0] mask;
    logic [41:0] line;
    logic [1:0] opcode;
    logic [511:0] old_line;
    logic [511:0] new_line;
    link_rsp_t response;

    header = word[63:0];
    payload = word[575:64];
    mask = word[639:576];
    line = header[51:10];
    opcode = header[53:52];
    old_line = read_line(line);
    response.tag = header[9:0];
    response.epoch = word_epoch;
    response.status = status_of(line, opcode);
    response.payload = '0;
    response.ready = 0;

    case (opcode)
      LINK_READ: response.payload = old_line;
      LINK_WRITE: begin
        new_line = (old_line & ~byte_mask(mask)) | (payload & byte_mask(mask));
        write_line(line, new_line);
      end
      default: begin
        new_line = atomic_result(header[59:54], header[60], old_line, payload, mask);
        write_line(line, new_line);
        response.payload = old_line;
      end
    endcase

    if (hold && word_epoch == epoch) held.push_back(response);
    else schedule(response, draw_latency(latency_min, latency_max));
  endfunction

  // held responses
  function automatic void release_all(int low, int high);
    while (held.size() > 0) begin
      schedule(held[0], draw_latency(low, high));
      void'(held.pop_front());
    end
  endfunction

  function automatic bit release_tag(logic [9:0] tag);
    foreach (held[index]) begin
      if (held[index].tag == tag) begin
        ready.push_back(held[index]);
        held.delete(index);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void release_except(logic [9:0] tag);
    link_rsp_t kept[$];
    foreach (held[index]) begin
      if (held[index].tag == tag) kept.push_back(held[index]);
      else ready.push_back(held[index]);
    end
    held = kept;
  endfunction

  function automatic void release_slice_first(logic [2:0] slice);
    link_rsp_t others[$];
    foreach (held[index]) begin
      if (held[index].tag[9:7] == slice) ready.push_back(held[index]);
      else others.push_back(held[index]);
    end
    foreach (others[index]) ready.push_back(others[index]);
    held.delete();
  endfunction

  function automatic void release_first(int count);
    for (int index = 0; index < count && held.size() > 0; index++) begin
      ready.push_back(held[0]);
      void'(held.pop_front());
    end
  endfunction

  function automatic void release_shuffled();
    held.shuffle();
    foreach (held[index]) ready.push_back(held[index]);
    held.delete();
  endfunction

  function automatic int held_count();
    return held.size();
  endfunction

  function automatic bit quiet();
    return outstanding == 0 && stale == 0 && inbound.size() == 0;
  endfunction

  // request channel checks
  function automatic void take_request(logic [639:0] word);
    logic [63:0] header;
    header = word[63:0];
    requests_seen++;
    if (credits_out <= 0) error("request word sent without a credit");
    else credits_out--;
    if (header[53:52] == 2'd3) error($sformatf("request opcode 3, header %h", header));
    if (header[9:7] != header[12:10]) error($sformatf("tag slice %0d but line slice %0d", header[9:7], header[12:10]));
    if (tag_busy[header[9:0]]) error($sformatf("tag %03h reused while outstanding", header[9:0]));
    tag_busy[header[9:0]] = 1'b1;
    outstanding++;
    inbound.push_back(word);
  endfunction

  // block's response credits
  function automatic void take_credit();
    if (in_reset) begin
      error("lrsp_credit pulse while the link controller is in reset");
      return;
    end
    rsp_credits++;
    credit_pulses++;
    if (credit_pulses == 1) begin
      first_credit_delay = cycle - block_rise;
      if (cycle - block_rise < CREDIT_DELAY_MIN || cycle - block_rise > CREDIT_DELAY_MAX + 1)
        error($sformatf("first lrsp_credit %0d cycles after rst_n rose, outside %0d to %0d",
                        cycle - block_rise, CREDIT_DELAY_MIN, CREDIT_DELAY_MAX));
    end else if (credit_pulses <= RSP_CREDITS && cycle != last_credit_cycle + 1) begin
      error($sformatf("initial lrsp_credit pulse %0d not in the cycle after the previous one", credit_pulses));
    end
    last_credit_cycle = cycle;
    if (rsp_credits > RSP_CREDITS) error($sformatf("block granted %0d response credits, above %0d", rsp_credits, RSP_CREDITS));
  endfunction

  // reset of the controller's channel state; the remote keeps running
  function automatic void enter_reset();
    epoch++;
    stale += outstanding;
    outstanding = 0;
    while (inbound.size() > 0) begin
      remote_accept(inbound[0], epoch - 1);
      void'(inbound.pop_front());
    end
    foreach (held[index]) schedule(held[index], draw_latency(latency_min, latency_max));
    held.delete();
    for (int tag = 0; tag < 1024; tag++) tag_busy[tag] = 1'b0;
    credits_out = 0;
    credits_owed = request_credits;
    rsp_credits = 0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // block reset seen by the credit checks
    if (!rst_n) begin
      block_in_reset = 1'b1;
      credit_pulses = 0;
    end else if (block_in_reset) begin
      block_in_reset = 1'b0;
      block_rise = cycle;
    end

    // remote answers becoming due
    if (scheduled.exists(cycle)) begin
      due = scheduled[cycle];
      foreach (due[index]) ready.push_back(due[index]);
      scheduled.delete(cycle);
    end
    while (ready.size() > 0 && ready[0].epoch != epoch) begin
      stale--;
      stale_dropped++;
      void'(ready.pop_front());
    end

    if (!controller_rst_n) begin
      if (!in_reset) enter_reset();
      in_reset = 1'b1;
      release_cycle = cycle;
      // Noise only while the block's own rst_n is low, where the block must ignore these inputs.
      lreq_credit <= (noise && !rst_n) ? 1'($urandom_range(1, 0)) : 1'b0;
      lrsp_valid <= (noise && !rst_n) ? 1'($urandom_range(1, 0)) : 1'b0;
      lrsp_data <= (noise && !rst_n) ? {20{$urandom()}} : '0;
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_cycle = cycle;
      end

      if (lreq_valid === 1'b1) take_request(lreq_data);
      else if (lreq_valid !== 1'b0 && !block_in_reset) error("lreq_valid unknown");
      if (lrsp_credit === 1'b1) take_credit();

      // forward one word a cycle to the remote and return its credit; a busy link forwards fewer
      if (inbound.size() > 0 && int'($urandom_range(99, 0)) < forward_pct) begin
        remote_accept(inbound[0], epoch);
        void'(inbound.pop_front());
        credits_owed++;
      end

      // Credits start 32 cycles after release, and only once every pre-reset response is discarded.
      if (credits_owed > 0 && cycle - release_cycle >= CREDIT_DELAY_MIN && stale == 0) begin
        lreq_credit <= 1'b1;
        credits_owed--;
        credits_out++;
      end else begin
        lreq_credit <= 1'b0;
      end

      if (rsp_credits > 0 && ready.size() > 0) begin
        lrsp_valid <= 1'b1;
        lrsp_data <= {64'h0, ready[0].payload, 52'h0, ready[0].status, ready[0].tag};
        tag_busy[ready[0].tag] = 1'b0;
        rsp_credits--;
        outstanding--;
        responses_sent++;
        void'(ready.pop_front());
      end else begin
        lrsp_valid <= 1'b0;
        lrsp_data <= '0;
      end
    end
  end

  initial begin
    lreq_credit = 1'b0;
    lrsp_valid = 1'b0;
    lrsp_data = '0;
    for (int tag = 0; tag < 1024; tag++) tag_busy[tag] = 1'b0;
  end

endmodule

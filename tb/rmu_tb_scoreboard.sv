// Reference model and scoreboard of every port of the block
module rmu_tb_scoreboard
  import rmu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [4:0]   axi_awid,
  input  logic [47:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [1:0]   axi_awburst,
  input  logic [3:0]   axi_awcache,
  input  logic [5:0]   axi_awatomic,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [511:0] axi_wdata,
  input  logic [63:0]  axi_wstrb,
  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [4:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [4:0]   axi_arid,
  input  logic [47:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         lreq_valid,
  input  logic [639:0] lreq_data,
  input  logic         lrsp_valid,
  input  logic [639:0] lrsp_data,
  input  logic         lrsp_credit
);

  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int ATOMIC = 2;

  typedef struct {
    int kind;
    bit failed;
    logic [4:0] id;
    int order;
    logic [41:0] line;
    logic [63:0] mask;
    logic [511:0] data;
    logic [5:0] atomic;
    logic compare_upper;
    bit mergeable;
    bit fenced;
    bit returns_data;
    int beats;
    int beat;
    bit has_data;
    bit sent;
    bit responded;
    bit r_done;
    bit b_done;
    logic [1:0] status;
    logic [511:0] payload;
    logic [9:0] tag;
    int word;
    int accepted;
    int sent_at;
    int responded_at;
  } txn_t;

  // settings from the test
  bit merge_off = 1'b0;
  bit check_latency = 1'b0;
  int max_errors = 20;
  bit trace = 1'b0;

  // state
  int cycle = 0;
  int errors = 0;
  bit port_reset = 1'b1;
  bit low_before = 1'b0;
  int since_rise = 0;
  int next_serial = 0;

  txn_t txns[int];
  int read_queue[32][$];
  int write_queue[32][$];
  int atomic_queue[32][$];
  int read_order[32];
  int write_order[32];
  int reads_by_line[logic [41:0]][$];
  int writes_by_line[logic [41:0]][$];
  int address_wait[$];
  axi_beat_t data_wait[$];
  int tag_group[int][$];

  // live and fence bookkeeping, per direction and ID
  int live[2][32];
  int low_water[2][32];
  bit done_order[2][32][int];
  int fence_queue[2][32][$];

  // output stability
  bit r_stalled = 1'b0;
  bit b_stalled = 1'b0;
  logic [4:0] r_id_held;
  logic [511:0] r_data_held;
  logic [1:0] r_resp_held;
  logic r_last_held;
  logic [4:0] b_id_held;
  logic [1:0] b_resp_held;
  int r_first_valid = -1;

  // counters since the last reset
  int requests = 0;
  int responses = 0;
  int r_beats = 0;
  int b_responses = 0;
  int own_errors = 0;
  int link_outstanding = 0;
  int tags_in_use = 0;
  int next_word = 0;
  int word_members[int];
  int lreq_latency_max = 0;
  int rsp_latency_max = 0;

  // measured window
  bit window = 1'b0;
  int window_start = 0;
  int window_cycles = 0;
  int window_requests = 0;
  int window_answers = 0;
  int window_accepted = 0;
  int window_peak = 0;
  int window_link_peak = 0;

  // per line log for directed checks
  int words_by_line[logic [41:0]];
  int group_sizes[logic [41:0]][$];
  int word_cycle_by_line[logic [41:0]][$];
  logic [1:0] opcodes_by_line[logic [41:0]][$];

  // last events for directed checks
  logic [9:0] last_request_tag = '0;
  int last_request_cycle = 0;
  logic [41:0] last_request_line = '0;
  logic [9:0] last_response_tag = '0;
  int last_response_cycle = 0;
  int last_r_valid_cycle = 0;
  int last_b_cycle = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= max_errors) $display("ERROR %0d scoreboard: %s", cycle, message);
  endfunction

  // A reset of the clk domain ends every transaction of the fabric port and the link channels.
  function automatic void flush();
    txns.delete();
    for (int id = 0; id < 32; id++) begin
      read_queue[id].delete();
      write_queue[id].delete();
      atomic_queue[id].delete();
      read_order[id] = 0;
      write_order[id] = 0;
      for (int dir = 0; dir < 2; dir++) begin
        live[dir][id] = 0;
        low_water[dir][id] = 0;
        done_order[dir][id].delete();
        fence_queue[dir][id].delete();
      end
    end
    reads_by_line.delete();
    writes_by_line.delete();
    address_wait.delete();
    data_wait.delete();
    tag_group.delete();
    requests = 0;
    responses = 0;
    own_errors = 0;
    link_outstanding = 0;
    tags_in_use = 0;
    word_members.delete();
    r_stalled = 1'b0;
    b_stalled = 1'b0;
    r_first_valid = -1;
    merge_off = 1'b0;
  endfunction

  function automatic bit idle();
    for (int id = 0; id < 32; id++) begin
      if (read_queue[id].size() > 0 || write_queue[id].size() > 0 || atomic_queue[id].size() > 0) return 1'b0;
    end
    return address_wait.size() == 0 && data_wait.size() == 0 && tag_group.size() == 0
           && reads_by_line.size() == 0 && writes_by_line.size() == 0;
  endfunction

  function automatic bit id_idle(logic [4:0] id);
    return read_queue[id].size() == 0 && write_queue[id].size() == 0 && atomic_queue[id].size() == 0;
  endfunction

  function automatic int unanswered(int dir, logic [4:0] id);
    return (dir == 0) ? read_queue[id].size() : write_queue[id].size();
  endfunction

  // tag of the oldest read of an ID that is on the link without a response
  function automatic int oldest_read_tag(logic [4:0] id);
    int best_order;
    int tag;
    best_order = -1;
    tag = -1;
    foreach (txns[serial]) begin
      if (txns[serial].kind == READ && txns[serial].id == id && txns[serial].sent && !txns[serial].responded
          && (best_order < 0 || txns[serial].order < best_order)) begin
        best_order = txns[serial].order;
        tag = int'(txns[serial].tag);
      end
    end
    return tag;
  endfunction

  function automatic int read_tag(logic [4:0] id, int order);
    foreach (txns[serial]) begin
      if (txns[serial].kind == READ && txns[serial].id == id && txns[serial].order == order && txns[serial].sent)
        return int'(txns[serial].tag);
    end
    return -1;
  endfunction

  // tag of the atomic of an ID that is on the link, or -1
  function automatic int atomic_tag(logic [4:0] id);
    foreach (txns[serial]) begin
      if (txns[serial].kind == ATOMIC && txns[serial].id == id && txns[serial].sent) return int'(txns[serial].tag);
    end
    return -1;
  endfunction

  function automatic void mark_done(int dir, logic [4:0] id, int order);
    done_order[dir][id][order] = 1'b1;
    while (done_order[dir][id].exists(low_water[dir][id])) begin
      done_order[dir][id].delete(low_water[dir][id]);
      low_water[dir][id]++;
    end
  endfunction

  // A tag counts as in use from its link request word until the last AXI answer that it carries.
  function automatic void retire(int serial);
    txn_t t;
    t = txns[serial];
    if (t.kind == READ && !t.r_done) return;
    if (t.kind != READ && !t.b_done) return;
    if (t.returns_data && !t.r_done) return;
    if (t.sent && word_members.exists(t.word)) begin
      word_members[t.word]--;
      if (word_members[t.word] == 0) begin
        word_members.delete(t.word);
        tags_in_use--;
      end
    end
    txns.delete(serial);
  endfunction

  function automatic void count_live(int dir, logic [4:0] id);
    string direction;
    live[dir][id]++;
    direction = "read";
    if (dir == 1) direction = "write";
    // the input register may hold INPUT_HELD accepted requests past the limit, unnumbered
    if (live[dir][id] > LIVE_LIMIT + INPUT_HELD)
      error($sformatf("ID %0d %s has %0d requests without a link response, above the live limit",
                      id, direction, live[dir][id]));
  endfunction

  // AXI acceptance
  function automatic void accept_read();
    txn_t t;
    int serial;
    serial = next_serial++;
    t = '{default: '0};
    t.kind = READ;
    t.id = axi_arid;
    t.line = axi_araddr[47:6];
    t.failed = axi_arlen != 0 || axi_arburst == BURST_WRAP || axi_arburst == BURST_RESERVED;
    t.beats = t.failed ? int'(axi_arlen) + 1 : 1;
    t.mask = read_lanes(axi_araddr[5:0], axi_arsize);
    t.fenced = !axi_arcache[1];
    t.order = read_order[t.id]++;
    t.has_data = 1'b1;
    t.accepted = cycle;
    txns[serial] = t;
    read_queue[t.id].push_back(serial);
    if (atomic_queue[t.id].size() > 0) error($sformatf("bench issued a read on ID %0d while its atomic is outstanding", t.id));
    if (t.failed) begin
      own_errors++;
      mark_done(0, t.id, t.order);
    end else begin
      reads_by_line[t.line].push_back(serial);
      count_live(0, t.id);
      if (t.fenced) fence_queue[0][t.id].push_back(serial);
    end
  endfunction

  function automatic void accept_write_address();
    txn_t t;
    int serial;
    bit reserved_atomic;
    serial = next_serial++;
    t = '{default: '0};
    t.kind = (axi_awatomic == ATOMIC_NONE) ? WRITE : ATOMIC;
    t.id = axi_awid;
    t.line = axi_awaddr[47:6];
    t.atomic = axi_awatomic;
    reserved_atomic = axi_awatomic[5:4] == 2'b11 && axi_awatomic[3:1] != 3'b000;
    t.failed = axi_awlen != 0 || axi_awburst == BURST_RESERVED || reserved_atomic
               || (axi_awburst == BURST_WRAP && axi_awatomic != ATOMIC_COMPARE);
    t.beats = int'(axi_awlen) + 1;
    t.compare_upper = axi_awatomic == ATOMIC_COMPARE && axi_awburst == BURST_WRAP;
    t.fenced = t.kind == ATOMIC || !axi_awcache[1];
    t.mergeable = t.kind == WRITE && axi_awcache[1] && !merge_off;
    t.returns_data = t.kind == ATOMIC && axi_awatomic[5:4] != 2'b01 && !t.failed;
    t.order = write_order[t.id]++;
    t.accepted = cycle;
    txns[serial] = t;
    write_queue[t.id].push_back(serial);
    if (t.kind == ATOMIC && !t.failed) begin
      if (read_queue[t.id].size() > 0 || write_queue[t.id].size() > 1)
        error($sformatf("bench issued an atomic on ID %0d with other transactions outstanding", t.id));
      if (t.returns_data) atomic_queue[t.id].push_back(serial);
    end
    if (t.failed) begin
      own_errors++;
      mark_done(1, t.id, t.order);
    end else begin
      writes_by_line[t.line].push_back(serial);
      if (t.fenced) fence_queue[1][t.id].push_back(serial);
    end
    address_wait.push_back(serial);
  endfunction

  // W beats pair with write addresses in AW order, one beat each, or AWLEN + 1 for a burst.
  function automatic void pair_data();
    int serial;
    while (address_wait.size() > 0 && data_wait.size() >= txns[address_wait[0]].beats) begin
      serial = address_wait.pop_front();
      txns[serial].mask = data_wait[0].strb;
      txns[serial].data = data_wait[0].data & byte_mask(data_wait[0].strb);
      if (data_wait[0].strb == '1) txns[serial].mergeable = 1'b0;
      for (int beat = 0; beat < txns[serial].beats; beat++) void'(data_wait.pop_front());
      txns[serial].has_data = 1'b1;
      if (txns[serial].accepted < cycle) txns[serial].accepted = cycle;
      if (!txns[serial].failed) count_live(1, txns[serial].id);
    end
  endfunction

  // fence rules at the link, per direction and ID
  function automatic void check_fences(int serial, int dir);
    txn_t t;
    int fence;
    t = txns[serial];
    if (t.fenced && low_water[dir][t.id] != t.order)
      error($sformatf("fenced request of ID %0d (direction %0d) sent while an older one had no response",
                      t.id, dir));
    if (fence_queue[dir][t.id].size() > 0) begin
      fence = fence_queue[dir][t.id][0];
      if (fence != serial && txns[fence].order < t.order)
        error($sformatf("request of ID %0d sent before the fenced request ahead of it was answered", t.id));
    end
  endfunction

  function automatic void sent(int serial, logic [9:0] tag, int dir);
    check_fences(serial, dir);
    txns[serial].word = next_word;
    word_members[next_word] = word_members.exists(next_word) ? word_members[next_word] + 1 : 1;
    txns[serial].sent = 1'b1;
    txns[serial].tag = tag;
    txns[serial].sent_at = cycle;
    tag_group[int'(tag)].push_back(serial);
    if (cycle - txns[serial].accepted > lreq_latency_max) lreq_latency_max = cycle - txns[serial].accepted;
    if (check_latency && (txns[serial].kind == READ || (txns[serial].kind == WRITE && txns[serial].mask == '1))
        && cycle - txns[serial].accepted > REQUEST_LATENCY_MAX)
      error($sformatf("request reached lreq_valid %0d cycles after its AXI handshake",
                      cycle - txns[serial].accepted));
  endfunction

  // merged write: the first run of same-ID writes with consecutive numbers that gives the word
  function automatic int merge_group(logic [41:0] line, logic [63:0] mask, logic [511:0] payload);
    int head;
    logic [63:0] union_mask;
    logic [511:0] merged;
    txn_t t;
    head = writes_by_line[line][0];
    union_mask = '0;
    merged = '0;
    for (int index = 0; index < writes_by_line[line].size() && index < MERGE_LIMIT; index++) begin
      t = txns[writes_by_line[line][index]];
      if (t.kind != WRITE || !t.has_data) break;
      if (index > 0) begin
        if (!t.mergeable || !txns[head].mergeable || t.id != txns[head].id
            || t.order != txns[head].order + index) break;
      end
      union_mask |= t.mask;
      merged = (merged & ~byte_mask(t.mask)) | t.data;
      if (union_mask == mask && merged == payload) return index + 1;
    end
    return 0;
  endfunction

  function automatic void link_request(logic [639:0] word);
    logic [63:0] header;
    logic [511:0] payload;
    logic [63:0] mask;
    logic [41:0] line;
    logic [9:0] tag;
    int serial;
    int found;
    int group;
    txn_t t;

    header = word[63:0];
    payload = word[575:64];
    mask = word[639:576];
    line = header[51:10];
    tag = header[9:0];
    next_word++;
    requests++;
    link_outstanding++;
    tags_in_use++;
    last_request_tag = tag;
    last_request_cycle = cycle;
    last_request_line = line;
    if (window) begin
      window_requests++;
      if (link_outstanding > window_link_peak) window_link_peak = link_outstanding;
      if (tags_in_use > window_peak) window_peak = tags_in_use;
    end
    if (header[63:61] != 3'b000) error($sformatf("reserved header bits set: %h", header));
    if (tag_group.exists(int'(tag))) error($sformatf("tag %03h sent while outstanding", tag));
    if (^word === 1'bx) error("request word has unknown bits");

    case (header[53:52])
      LINK_READ: begin
        found = -1;
        if (reads_by_line.exists(line)) begin
          for (int index = 0; index < reads_by_line[line].size(); index++) begin
            if (txns[reads_by_line[line][index]].mask == mask) begin
              found = index;
              break;
            end
          end
        end
        if (found < 0) begin
          error($sformatf("read of line %h mask %h matches no accepted read", line, mask));
          return;
        end
        serial = reads_by_line[line][found];
        reads_by_line[line].delete(found);
        if (reads_by_line[line].size() == 0) reads_by_line.delete(line);
        if (payload != '0) error($sformatf("read of line %h carries a payload", line));
        if (header[60:54] != '0) error($sformatf("read of line %h has atomic fields %h", line, header[60:54]));
        sent(serial, tag, 0);
      end

      LINK_WRITE: begin
        if (!writes_by_line.exists(line)) begin
          error($sformatf("write of line %h matches no accepted write", line));
          return;
        end
        if (header[60:54] != '0) error($sformatf("write of line %h has atomic fields %h", line, header[60:54]));
        if ((payload & ~byte_mask(mask)) != '0) error($sformatf("write of line %h has data outside its mask", line));
        group = merge_group(line, mask, payload);
        if (group == 0) begin
          t = txns[writes_by_line[line][0]];
          error($sformatf("write word of line %h (mask %h) is not the next write-channel request to it (ID %0d, number %0d, %s, mask %h)",
                          line, mask, t.id, t.order, t.kind == ATOMIC ? "atomic" : "write", t.mask));
          group = 1;
        end
        words_by_line[line] = words_by_line.exists(line) ? words_by_line[line] + 1 : 1;
        group_sizes[line].push_back(group);
        word_cycle_by_line[line].push_back(cycle);
        opcodes_by_line[line].push_back(LINK_WRITE);
        for (int index = 0; index < group; index++) begin
          serial = writes_by_line[line].pop_front();
          sent(serial, tag, 1);
        end
        if (writes_by_line[line].size() == 0) writes_by_line.delete(line);
      end

      LINK_ATOMIC: begin
        if (!writes_by_line.exists(line)) begin
          error($sformatf("atomic of line %h matches no accepted atomic", line));
          return;
        end
        serial = writes_by_line[line][0];
        t = txns[serial];
        if (t.kind != ATOMIC || !t.has_data) begin
          error($sformatf("atomic word of line %h is not the next write-channel request to it", line));
          return;
        end
        if (header[59:54] != t.atomic) error($sformatf("atomic operation %b, expected %b", header[59:54], t.atomic));
        if (header[60] != t.compare_upper) error($sformatf("compare-upper bit %b, expected %b", header[60], t.compare_upper));
        if (mask != t.mask) error($sformatf("atomic mask %h, expected %h", mask, t.mask));
        if (payload != t.data) error("atomic payload differs from its write data");
        words_by_line[line] = words_by_line.exists(line) ? words_by_line[line] + 1 : 1;
        group_sizes[line].push_back(1);
        word_cycle_by_line[line].push_back(cycle);
        opcodes_by_line[line].push_back(LINK_ATOMIC);
        void'(writes_by_line[line].pop_front());
        if (writes_by_line[line].size() == 0) writes_by_line.delete(line);
        sent(serial, tag, 1);
      end

      default: error($sformatf("request word with opcode 3: %h", header));
    endcase
  endfunction

  function automatic void link_response(logic [639:0] word);
    logic [9:0] tag;
    int serial;
    int dir;
    int group[$];
    int fences[$];
    tag = word[9:0];
    responses++;
    link_outstanding--;
    last_response_tag = tag;
    last_response_cycle = cycle;
    if (!tag_group.exists(int'(tag))) begin
      error($sformatf("response with tag %03h, which has no request outstanding", tag));
      return;
    end
    group = tag_group[int'(tag)];
    foreach (group[index]) begin
      serial = group[index];
      dir = (txns[serial].kind == READ) ? 0 : 1;
      txns[serial].responded = 1'b1;
      txns[serial].status = word[11:10];
      txns[serial].payload = word[575:64];
      txns[serial].responded_at = cycle;
      live[dir][txns[serial].id]--;
      mark_done(dir, txns[serial].id, txns[serial].order);
      if (txns[serial].fenced) begin
        fences = fence_queue[dir][txns[serial].id];
        foreach (fences[position]) begin
          if (fences[position] == serial) begin
            fence_queue[dir][txns[serial].id].delete(position);
            break;
          end
        end
      end
    end
    tag_group.delete(int'(tag));
  endfunction

  // answers at the AXI port
  function automatic void check_r();
    int serial;
    txn_t t;
    logic [511:0] expected;
    string what;
    r_beats++;
    if (window) window_answers++;
    if (atomic_queue[axi_rid].size() > 0) begin
      serial = atomic_queue[axi_rid].pop_front();
      what = "atomic";
    end else if (read_queue[axi_rid].size() > 0) begin
      serial = read_queue[axi_rid][0];
      what = "read";
    end else begin
      error($sformatf("R beat on ID %0d with nothing outstanding", axi_rid));
      return;
    end
    t = txns[serial];

    if (t.failed) begin
      if (axi_rresp !== RESP_SLVERR) error($sformatf("R of unsupported read on ID %0d: RRESP %b", t.id, axi_rresp));
      if (axi_rdata !== '0) error($sformatf("R of unsupported read on ID %0d carries data", t.id));
      if (axi_rlast !== (t.beat == t.beats - 1)) error($sformatf("R of unsupported read on ID %0d: RLAST %b at beat %0d of %0d", t.id, axi_rlast, t.beat, t.beats));
      txns[serial].beat++;
      if (txns[serial].beat == t.beats) begin
        void'(read_queue[axi_rid].pop_front());
        txns[serial].r_done = 1'b1;
        retire(serial);
      end
      return;
    end

    if (!t.responded) begin
      error($sformatf("R on ID %0d before the link response of its %s (number %0d)", t.id, what, t.order));
    end else begin
      expected = t.payload & byte_mask(t.mask);
      if (axi_rdata !== expected)
        error($sformatf("R data on ID %0d, %s number %0d of line %h: lanes differ (mask %h)",
                        t.id, what, t.order, t.line, t.mask));
      if (axi_rresp !== axi_status(t.status))
        error($sformatf("RRESP %b on ID %0d, expected %b", axi_rresp, t.id, axi_status(t.status)));
      if (check_latency && r_first_valid - t.responded_at > RESPONSE_LATENCY_MAX)
        error($sformatf("axi_rvalid %0d cycles after the link response", r_first_valid - t.responded_at));
      if (r_first_valid - t.responded_at > rsp_latency_max) rsp_latency_max = r_first_valid - t.responded_at;
    end
    if (axi_rlast !== 1'b1) error($sformatf("R on ID %0d without RLAST", t.id));
    if (t.kind == READ) void'(read_queue[axi_rid].pop_front());
    txns[serial].r_done = 1'b1;
    retire(serial);
  endfunction

  function automatic void check_b();
    int serial;
    txn_t t;
    b_responses++;
    if (window) window_answers++;
    if (write_queue[axi_bid].size() == 0) begin
      error($sformatf("B on ID %0d with nothing outstanding", axi_bid));
      return;
    end
    serial = write_queue[axi_bid].pop_front();
    t = txns[serial];
    if (t.failed) begin
      if (axi_bresp !== RESP_SLVERR) error($sformatf("B of unsupported write on ID %0d: BRESP %b", t.id, axi_bresp));
    end else if (!t.responded) begin
      error($sformatf("B on ID %0d before the link response of its write number %0d", t.id, t.order));
    end else if (axi_bresp !== axi_status(t.status)) begin
      error($sformatf("BRESP %b on ID %0d number %0d, expected %b", axi_bresp, t.id, t.order, axi_status(t.status)));
    end
    txns[serial].b_done = 1'b1;
    retire(serial);
  endfunction

  // port events, one line each, for debugging with +trace
  function automatic void trace_ports();
    if (axi_arvalid && axi_arready) $display("%0d AR id %0d addr %h len %0d", cycle, axi_arid, axi_araddr, axi_arlen);
    if (axi_awvalid && axi_awready) $display("%0d AW id %0d addr %h len %0d atomic %b", cycle, axi_awid, axi_awaddr, axi_awlen, axi_awatomic);
    if (axi_wvalid && axi_wready) $display("%0d W strb %h", cycle, axi_wstrb);
    if (lreq_valid) $display("%0d LREQ header %h mask %h", cycle, lreq_data[63:0], lreq_data[639:576]);
    if (lrsp_valid) $display("%0d LRSP header %h", cycle, lrsp_data[63:0]);
    if (lrsp_credit) $display("%0d LRSP_CREDIT", cycle);
    if (axi_rvalid && axi_rready) $display("%0d R id %0d resp %b last %b data %h", cycle, axi_rid, axi_rresp, axi_rlast, axi_rdata);
    if (axi_bvalid && axi_bready) $display("%0d B id %0d resp %b", cycle, axi_bid, axi_bresp);
  endfunction

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // Nothing may be accepted or sent while the clk domain is in reset and for 8 cycles after.
  function automatic void check_quiet();
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
      error($sformatf("AXI ready high in reset (aw %b w %b ar %b)", axi_awready, axi_wready, axi_arready));
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      error($sformatf("AXI response valid in reset (b %b r %b)", axi_bvalid, axi_rvalid));
    if (lreq_valid !== 1'b0 || lrsp_credit !== 1'b0)
      error($sformatf("link output in reset (lreq_valid %b lrsp_credit %b)", lreq_valid, lrsp_credit));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      // The edge that first sees rst_n low may still show the state before it.
      if (low_before) check_quiet();
      else flush();
      low_before = 1'b1;
      port_reset = 1'b1;
      since_rise = 0;
    end else if (port_reset) begin
      low_before = 1'b0;
      // The 8-cycle tail is a functional-mode figure. With test_mode high the synchronizers are
      // bypassed and the ports open earlier, so only the low phase is checked.
      if (!test_mode) check_quiet();
      since_rise++;
      if (since_rise == PORT_RESET_TAIL) port_reset = 1'b0;
    end else begin
      if (!known(axi_awready) || !known(axi_wready) || !known(axi_arready) || !known(axi_bvalid)
          || !known(axi_rvalid) || !known(lreq_valid) || !known(lrsp_credit))
        error("control output unknown after reset");

      // output stability while stalled
      if (r_stalled && (axi_rvalid !== 1'b1 || axi_rid !== r_id_held || axi_rdata !== r_data_held
                        || axi_rresp !== r_resp_held || axi_rlast !== r_last_held))
        error("R changed or dropped while axi_rready was low");
      if (b_stalled && (axi_bvalid !== 1'b1 || axi_bid !== b_id_held || axi_bresp !== b_resp_held))
        error("B changed or dropped while axi_bready was low");

      if (trace) trace_ports();
      if (axi_arvalid && axi_arready === 1'b1) accept_read();
      if (axi_awvalid && axi_awready === 1'b1) accept_write_address();
      if (window && ((axi_arvalid && axi_arready === 1'b1) || (axi_awvalid && axi_awready === 1'b1))) window_accepted++;
      if (axi_wvalid && axi_wready === 1'b1) data_wait.push_back('{data: axi_wdata, strb: axi_wstrb, last: 1'b0});
      pair_data();
      if (lreq_valid === 1'b1) link_request(lreq_data);
      if (lrsp_valid === 1'b1) link_response(lrsp_data);

      if (axi_rvalid === 1'b1 && r_first_valid < 0) r_first_valid = cycle;
      if (axi_rvalid === 1'b1 && axi_rready) begin
        last_r_valid_cycle = r_first_valid;
        check_r();
        r_first_valid = -1;
      end
      if (axi_bvalid === 1'b1 && axi_bready) begin
        check_b();
        last_b_cycle = cycle;
      end

      r_stalled = axi_rvalid === 1'b1 && !axi_rready;
      r_id_held = axi_rid;
      r_data_held = axi_rdata;
      r_resp_held = axi_rresp;
      r_last_held = axi_rlast;
      b_stalled = axi_bvalid === 1'b1 && !axi_bready;
      b_id_held = axi_bid;
      b_resp_held = axi_bresp;

      if (window) window_cycles++;
    end
  end

  initial begin
    for (int id = 0; id < 32; id++) begin
      read_order[id] = 0;
      write_order[id] = 0;
      for (int dir = 0; dir < 2; dir++) begin
        live[dir][id] = 0;
        low_water[dir][id] = 0;
      end
    end
  end

endmodule

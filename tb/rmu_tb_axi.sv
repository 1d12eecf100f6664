// AXI manager for the fabric side: address and data queues, random gaps and ready stalls
module rmu_tb_axi
  import rmu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [4:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [5:0]   axi_awatomic,

  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,

  input  logic         axi_bvalid,
  output logic         axi_bready,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [4:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,

  input  logic         axi_rvalid,
  output logic         axi_rready
);

  // settings
  int read_gap_pct = 0;
  int write_gap_pct = 0;
  int data_gap_pct = 0;
  int rready_pct = 100;
  int bready_pct = 100;
  bit rready_hold = 1'b0;
  bit bready_hold = 1'b0;

  // managers that wait for the other channel
  bit r_waits_for_b = 1'b0;
  bit b_waits_for_r = 1'b0;
  bit r_strict = 1'b0;

  // queues
  axi_addr_t read_queue[$];
  axi_addr_t write_queue[$];
  axi_beat_t data_queue[$];

  bit in_reset = 1'b1;
  int reads_sent = 0;
  int writes_sent = 0;
  int beats_sent = 0;
  int r_taken = 0;
  int b_taken = 0;

  function automatic void push_read(axi_addr_t request);
    read_queue.push_back(request);
  endfunction

  function automatic void push_write(axi_addr_t request, axi_beat_t beat);
    axi_beat_t copy;
    write_queue.push_back(request);
    copy = beat;
    for (int index = 0; index <= int'(request.len); index++) begin
      copy.last = (index == int'(request.len));
      data_queue.push_back(copy);
    end
  endfunction

  function automatic bit empty();
    return read_queue.size() == 0 && write_queue.size() == 0 && data_queue.size() == 0
           && !axi_arvalid && !axi_awvalid && !axi_wvalid;
  endfunction

  function automatic bit queued(logic [4:0] id);
    foreach (read_queue[index]) if (read_queue[index].id == id) return 1'b1;
    foreach (write_queue[index]) if (write_queue[index].id == id) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  // The fabric's port is reset by rst_n too: valids drop at once and queued requests are lost.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
      if (!in_reset) begin
        read_queue.delete();
        write_queue.delete();
        data_queue.delete();
      end
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;

      // read address
      if (axi_arvalid && axi_arready) begin
        void'(read_queue.pop_front());
        reads_sent++;
      end
      if (!axi_arvalid || axi_arready) begin
        if (read_queue.size() > 0 && !chance(read_gap_pct)) begin
          axi_arvalid <= 1'b1;
          axi_arid <= read_queue[0].id;
          axi_araddr <= read_queue[0].addr;
          axi_arlen <= read_queue[0].len;
          axi_arsize <= read_queue[0].size;
          axi_arburst <= read_queue[0].burst;
          axi_arcache <= read_queue[0].cache;
        end else begin
          axi_arvalid <= 1'b0;
        end
      end

      // write address
      if (axi_awvalid && axi_awready) begin
        void'(write_queue.pop_front());
        writes_sent++;
      end
      if (!axi_awvalid || axi_awready) begin
        if (write_queue.size() > 0 && !chance(write_gap_pct)) begin
          axi_awvalid <= 1'b1;
          axi_awid <= write_queue[0].id;
          axi_awaddr <= write_queue[0].addr;
          axi_awlen <= write_queue[0].len;
          axi_awsize <= write_queue[0].size;
          axi_awburst <= write_queue[0].burst;
          axi_awcache <= write_queue[0].cache;
          axi_awatomic <= write_queue[0].atomic;
        end else begin
          axi_awvalid <= 1'b0;
        end
      end

      // write data, free to run ahead of its address
      if (axi_wvalid && axi_wready) begin
        void'(data_queue.pop_front());
        beats_sent++;
      end
      if (!axi_wvalid || axi_wready) begin
        if (data_queue.size() > 0 && !chance(data_gap_pct)) begin
          axi_wvalid <= 1'b1;
          axi_wdata <= data_queue[0].data;
          axi_wstrb <= data_queue[0].strb;
          axi_wlast <= data_queue[0].last;
        end else begin
          axi_wvalid <= 1'b0;
        end
      end

      // response ready
      // A manager that waits for a B holds RREADY low until one comes, and the reverse. The strict
      // manager takes no R while any write of its own, atomics included, has no B yet.
      if (axi_rvalid && axi_rready) begin
        r_taken++;
        b_waits_for_r = 1'b0;
      end
      if (axi_bvalid && axi_bready) begin
        b_taken++;
        r_waits_for_b = 1'b0;
      end
      axi_rready <= !rready_hold && !r_waits_for_b && !(r_strict && writes_sent != b_taken) && chance(rready_pct);
      axi_bready <= !bready_hold && !b_waits_for_r && chance(bready_pct);
    end
  end

  initial begin
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_rready = 1'b0;
    axi_bready = 1'b0;
    axi_arid = '0;
    axi_araddr = '0;
    axi_arlen = '0;
    axi_arsize = '0;
    axi_arburst = '0;
    axi_arcache = '0;
    axi_awid = '0;
    axi_awaddr = '0;
    axi_awlen = '0;
    axi_awsize = '0;
    axi_awburst = '0;
    axi_awcache = '0;
    axi_awatomic = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wlast = 1'b0;
  end

endmodule

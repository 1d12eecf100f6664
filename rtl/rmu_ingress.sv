// AXI input registers, AW/W pairing and the request checks
module rmu_ingress
  import rmu_pkg::*;
#(
  parameter int READ_PAYLOAD_WIDTH = 1 + 8 + 3 + LINE_OFFSET_WIDTH + LINE_WIDTH,
  parameter int WRITE_PAYLOAD_WIDTH = 1 + 2 + 1 + 1 + 6 + LINE_WIDTH + STRB_WIDTH + DATA_WIDTH
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           ports_open,

  // AXI write address
  input  logic                           axi_awvalid,
  output logic                           axi_awready,
  input  logic [ID_WIDTH-1:0]            axi_awid,
  input  logic [LINE_WIDTH-1:0]          axi_awline,
  input  logic [7:0]                     axi_awlen,
  input  logic [1:0]                     axi_awburst,
  input  logic                           axi_awmodifiable,
  input  logic [5:0]                     axi_awatomic,

  // AXI write data
  input  logic                           axi_wvalid,
  output logic                           axi_wready,
  input  logic [DATA_WIDTH-1:0]          axi_wdata,
  input  logic [STRB_WIDTH-1:0]          axi_wstrb,

  // AXI read address
  input  logic                           axi_arvalid,
  output logic                           axi_arready,
  input  logic [ID_WIDTH-1:0]            axi_arid,
  input  logic [ADDR_WIDTH-1:0]          axi_araddr,
  input  logic [7:0]                     axi_arlen,
  input  logic [2:0]                     axi_arsize,
  input  logic [1:1]                     axi_arburst,
  input  logic                           axi_armodifiable,

  // read at the head
  output logic                           read_valid,
  output logic [ID_WIDTH-1:0]            read_id,
  output logic                           read_fenced,
  output logic [READ_PAYLOAD_WIDTH-1:0]  read_payload,
  input  logic                           read_take,

  // write at the head
  output logic                           write_valid,
  output logic [ID_WIDTH-1:0]            write_id,
  output logic                           write_fenced,
  output logic [WRITE_PAYLOAD_WIDTH-1:0] write_payload,
  input  logic                           write_take
);

  localparam int AW_WIDTH = ID_WIDTH + LINE_WIDTH + 8 + 2 + 1 + 6;
  localparam int W_WIDTH = STRB_WIDTH + DATA_WIDTH;
  localparam int AR_WIDTH = ID_WIDTH + ADDR_WIDTH + 8 + 3 + 1 + 1;

  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;
  localparam logic [5:0] ATOMIC_SWAP = 6'b110000;
  localparam logic [5:0] ATOMIC_COMPARE = 6'b110001;

  logic                    aw_valid;
  logic [AW_WIDTH-1:0]     aw_record;
  logic                    w_valid;
  logic                    w_take;
  logic [W_WIDTH-1:0]      w_record;
  logic                    ar_valid;
  logic [AR_WIDTH-1:0]     ar_record;

  logic [LINE_WIDTH-1:0]   aw_line;
  logic [7:0]              aw_length;
  logic [1:0]              aw_burst;
  logic                    aw_modifiable;
  logic [5:0]              aw_atomic;
  logic [STRB_WIDTH-1:0]   w_strobe;
  logic [DATA_WIDTH-1:0]   w_data;
  logic [ADDR_WIDTH-1:0]   ar_address;
  logic [7:0]              ar_length;
  logic [2:0]              ar_size;
  logic                    ar_wrap_or_reserved;
  logic                    ar_modifiable;

  // input registers
  logic [ID_WIDTH-1:0]     aw_head_id;
  logic [ID_WIDTH-1:0]     ar_head_id;

  rmu_input_register #(.WIDTH(AW_WIDTH), .KEY_WIDTH(ID_WIDTH)) u_aw (
    .clk       (clk),
    .rst_n     (rst_n),
    .open      (ports_open),
    .in_valid  (axi_awvalid),
    .in_ready  (axi_awready),
    .in_data   ({axi_awid, axi_awline, axi_awlen, axi_awburst, axi_awmodifiable, axi_awatomic}),
    .out_valid (aw_valid),
    .out_data  (aw_record),
    .out_key   (aw_head_id),
    .out_take  (write_take)
  );

  rmu_input_register #(.WIDTH(W_WIDTH)) u_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .open      (ports_open),
    .in_valid  (axi_wvalid),
    .in_ready  (axi_wready),
    .in_data   ({axi_wstrb, axi_wdata}),
    .out_valid (w_valid),
    .out_data  (w_record),
    .out_key   (),
    .out_take  (w_take)
  );

  rmu_input_register #(.WIDTH(AR_WIDTH), .KEY_WIDTH(ID_WIDTH)) u_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .open      (ports_open),
    .in_valid  (axi_arvalid),
    .in_ready  (axi_arready),
    .in_data   ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_armodifiable}),
    .out_valid (ar_valid),
    .out_data  (ar_record),
    .out_key   (ar_head_id),
    .out_take  (read_take)
  );

  assign {aw_line, aw_length, aw_burst, aw_modifiable, aw_atomic} = aw_record[AW_WIDTH-ID_WIDTH-1:0];
  assign {w_strobe, w_data} = w_record;
  assign {ar_address, ar_length, ar_size, ar_wrap_or_reserved, ar_modifiable} = ar_record[AR_WIDTH-ID_WIDTH-1:0];

  // W beats of a burst
  // A write with AWLEN > 0 is answered with SLVERR, but its AWLEN+1 beats are
  // still taken off W first, counted here and ignoring WLAST.
  logic [7:0] beat_count;
  logic       last_beat;
  logic       drain;

  assign last_beat = beat_count == aw_length;
  assign drain = aw_valid && w_valid && !last_beat;
  assign w_take = write_take || drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (write_take) begin
      beat_count <= '0;
    end else if (drain) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  // write checks
  logic atomic;
  logic atomic_compare;
  logic atomic_known;
  logic write_burst_ok;
  logic write_error;
  logic [1:0] write_kind;
  logic write_mergeable;
  logic write_compare_upper;

  assign atomic = aw_atomic != 6'd0;
  assign atomic_compare = aw_atomic == ATOMIC_COMPARE;
  assign atomic_known = aw_atomic[5:4] != 2'b11 || aw_atomic == ATOMIC_SWAP || atomic_compare;
  assign write_burst_ok = atomic ? (aw_burst == BURST_INCR || (atomic_compare && aw_burst == BURST_WRAP))
                                 : !aw_burst[1];
  assign write_error = aw_length != 8'd0 || !write_burst_ok || !atomic_known;
  assign write_kind = atomic ? KIND_ATOMIC : KIND_WRITE;
  assign write_mergeable = !atomic && aw_modifiable && !(&w_strobe);
  assign write_compare_upper = atomic_compare && aw_burst == BURST_WRAP;

  assign write_valid = aw_valid && w_valid && last_beat;
  assign write_id = aw_head_id;
  assign write_fenced = atomic || !aw_modifiable;
  assign write_payload = {write_error, write_kind, write_mergeable, write_compare_upper, aw_atomic, aw_line,
                          w_strobe, w_data};

  // read checks
  logic read_error;

  assign read_error = ar_length != 8'd0 || ar_wrap_or_reserved;

  assign read_valid = ar_valid;
  assign read_id = ar_head_id;
  assign read_fenced = !ar_modifiable;
  assign read_payload = {read_error, ar_length, ar_size, ar_address[LINE_OFFSET_WIDTH-1:0],
                         ar_address[ADDR_WIDTH-1:LINE_OFFSET_WIDTH]};

endmodule

// Types, encodings and data helpers shared by the testbench
package rmu_tb_pkg;

  // AXI encodings
  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;
  localparam logic [1:0] BURST_RESERVED = 2'b11;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [3:0] CACHE_MODIFIABLE = 4'b0011;
  localparam logic [3:0] CACHE_DEVICE = 4'b0000;

  localparam logic [5:0] ATOMIC_NONE = 6'b000000;
  localparam logic [5:0] ATOMIC_STORE_ADD = 6'b010000;
  localparam logic [5:0] ATOMIC_STORE_EOR = 6'b010010;
  localparam logic [5:0] ATOMIC_LOAD_ADD = 6'b100000;
  localparam logic [5:0] ATOMIC_LOAD_UMAX = 6'b100110;
  localparam logic [5:0] ATOMIC_LOAD_SET = 6'b100011;
  localparam logic [5:0] ATOMIC_SWAP = 6'b110000;
  localparam logic [5:0] ATOMIC_COMPARE = 6'b110001;

  // link word fields
  localparam logic [1:0] LINK_READ = 2'd0;
  localparam logic [1:0] LINK_WRITE = 2'd1;
  localparam logic [1:0] LINK_ATOMIC = 2'd2;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_LINK_STATUS = 16'h0008;
  localparam logic [15:0] REG_REQUEST_COUNT = 16'h000C;
  localparam logic [15:0] REG_RESPONSE_COUNT = 16'h0010;
  localparam logic [15:0] REG_ERROR_COUNT = 16'h0014;
  localparam logic [15:0] REG_LIVE_COUNT = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h524D5501;
  localparam int WINDOW_RESET = 16;

  // limits of the interface specification
  localparam int LIVE_LIMIT = 1024;
  localparam int INPUT_HELD = 2;
  localparam int MERGE_LIMIT = 32;
  localparam int RSP_CREDITS = 8;
  localparam int CREDIT_DELAY_MIN = 32;
  localparam int CREDIT_DELAY_MAX = 48;
  localparam int PORT_RESET_TAIL = 8;
  localparam int REQUEST_LATENCY_MAX = 8;
  localparam int RESPONSE_LATENCY_MAX = 10;

  // request to the AXI manager
  typedef struct {
    logic [4:0] id;
    logic [47:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [3:0] cache;
    logic [5:0] atomic;
  } axi_addr_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0] strb;
    logic last;
  } axi_beat_t;

  // response waiting at the link model
  typedef struct {
    int ready;
    int epoch;
    logic [9:0] tag;
    logic [1:0] status;
    logic [511:0] payload;
  } link_rsp_t;

  function automatic logic [63:0] read_lanes(logic [5:0] offset, logic [2:0] size);
    logic [5:0] last;
    logic [63:0] mask;
    last = offset | 6'((1 << size) - 1);
    mask = '0;
    for (int lane = 0; lane < 64; lane++) begin
      if (lane >= offset && lane <= last) mask[lane] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [511:0] byte_mask(logic [63:0] mask);
    logic [511:0] bits;
    for (int lane = 0; lane < 64; lane++) bits[lane*8 +: 8] = {8{mask[lane]}};
    return bits;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Remote memory starts from a pattern of the line address, so no image is stored until a write.
  function automatic logic [511:0] line_init(logic [41:0] line);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[word*32 +: 32] = mix32(line[31:0] ^ {line[41:32], 22'h0} ^ (32'h9e3779b9 * (word + 1)));
    end
    return data;
  endfunction

  // Every lane of a write takes a value that differs from the same lane of the 255 writes
  // around it, so the bench can tell how many writes a merged link word holds.
  function automatic logic [511:0] write_pattern(int serial);
    logic [511:0] data;
    logic [7:0] salt;
    salt = 8'(mix32(32'(serial >> 8)));
    for (int lane = 0; lane < 64; lane++) begin
      data[lane*8 +: 8] = 8'(serial + lane * 73) ^ salt;
    end
    return data;
  endfunction

  function automatic logic [1:0] axi_status(logic [1:0] link_status);
    return (link_status == 2'b01) ? RESP_OKAY : link_status;
  endfunction

  function automatic int count_ones(logic [63:0] mask);
    int total = 0;
    for (int lane = 0; lane < 64; lane++) total += int'(mask[lane]);
    return total;
  endfunction

  function automatic int lowest_lane(logic [63:0] mask);
    for (int lane = 0; lane < 64; lane++) begin
      if (mask[lane]) return lane;
    end
    return 0;
  endfunction

  function automatic logic [63:0] get_operand(logic [511:0] line, int first, int size, bit big_endian);
    logic [63:0] value = '0;
    for (int index = 0; index < size; index++) begin
      if (big_endian) value[(size - 1 - index)*8 +: 8] = line[(first + index)*8 +: 8];
      else value[index*8 +: 8] = line[(first + index)*8 +: 8];
    end
    return value;
  endfunction

  function automatic logic [511:0] put_operand(logic [511:0] line, int first, int size, bit big_endian,
                                               logic [63:0] value);
    logic [511:0] result = line;
    for (int index = 0; index < size; index++) begin
      if (big_endian) result[(first + index)*8 +: 8] = value[(size - 1 - index)*8 +: 8];
      else result[(first + index)*8 +: 8] = value[index*8 +: 8];
    end
    return result;
  endfunction

  // The remote socket's side of an atomic: the line after the operation. The old line is returned
  // as the payload.
  function automatic logic [511:0] atomic_result(logic [5:0] atomic, logic compare_upper,
                                                 logic [511:0] old_line, logic [511:0] data,
                                                 logic [63:0] strb);
    int first;
    int size;
    int half;
    logic [511:0] result;
    logic [63:0] old_value;
    logic [63:0] operand;
    logic [63:0] new_value;
    logic [63:0] sign;
    bit big_endian;
    int location;
    int swap_from;
    bit equal;

    first = lowest_lane(strb);
    size = count_ones(strb);
    result = old_line;
    big_endian = atomic[3];

    if (atomic == ATOMIC_SWAP) begin
      for (int lane = 0; lane < 64; lane++) begin
        if (strb[lane]) result[lane*8 +: 8] = data[lane*8 +: 8];
      end
    end else if (atomic == ATOMIC_COMPARE) begin
      half = size / 2;
      location = compare_upper ? first + half : first;
      swap_from = compare_upper ? first : first + half;
      equal = 1'b1;
      for (int index = 0; index < half; index++) begin
        if (old_line[(location + index)*8 +: 8] != data[(location + index)*8 +: 8]) equal = 1'b0;
      end
      if (equal) begin
        for (int index = 0; index < half; index++) begin
          result[(location + index)*8 +: 8] = data[(swap_from + index)*8 +: 8];
        end
      end
    end else begin
      if (size > 8) size = 8;
      old_value = get_operand(old_line, first, size, big_endian);
      operand = get_operand(data, first, size, big_endian);
      sign = 64'h1 << (size * 8 - 1);
      case (atomic[2:0])
        3'd0: new_value = old_value + operand;
        3'd1: new_value = old_value & ~operand;
        3'd2: new_value = old_value ^ operand;
        3'd3: new_value = old_value | operand;
        3'd4: new_value = ((old_value ^ sign) > (operand ^ sign)) ? old_value : operand;
        3'd5: new_value = ((old_value ^ sign) < (operand ^ sign)) ? old_value : operand;
        3'd6: new_value = (old_value > operand) ? old_value : operand;
        default: new_value = (old_value < operand) ? old_value : operand;
      endcase
      result = put_operand(old_line, first, size, big_endian, new_value);
    end
    return result;
  endfunction

endpackage

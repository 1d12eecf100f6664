// Outstanding-request table: request fields and byte mask per tag
module rmu_slice_ort
  import rmu_pkg::*;
(
  input  logic                          clk,

  // row written at issue
  input  logic                          write_valid,
  input  logic [TAG_WIDTH-1:0]          write_tag,
  input  logic [LINE_WIDTH-1:0]         write_line,
  input  logic [1:0]                    write_class,
  input  logic [ID_WIDTH-1:0]           write_id,
  input  logic [SEQ_WIDTH-1:0]          write_seq,
  input  logic [MERGE_COUNT_WIDTH-1:0]  write_merge,
  input  logic [MASK_WIDTH-1:0]         write_mask,

  // fields read when the response arrives
  input  logic                          info_read,
  input  logic [TAG_WIDTH-1:0]          info_tag,
  output logic [SEQ_WIDTH-1:0]          info_seq,
  output logic [MERGE_COUNT_WIDTH-1:0]  info_merge,

  // mask read with the R line
  input  logic                          mask_read,
  input  logic [TAG_WIDTH-1:0]          mask_tag,
  output logic [MASK_WIDTH-1:0]         mask_data
);

  logic [63:0] info_row;

  // Row {line, class, id, seq, merge}. The return path reads back only seq and merge. The class
  // and ID, which it needs earlier, are kept in flops by the return state from issue.
  rmu_ram_1r1w_128x64 u_info (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_tag),
    .write_data    ({write_line, write_class, write_id, write_seq, write_merge}),
    .read_enable   (info_read),
    .read_address  (info_tag),
    .read_data     (info_row)
  );

  rmu_ram_1r1w_128x64 u_mask (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_tag),
    .write_data    (write_mask),
    .read_enable   (mask_read),
    .read_address  (mask_tag),
    .read_data     (mask_data)
  );

  assign info_merge = info_row[MERGE_COUNT_WIDTH-1:0];
  assign info_seq = info_row[MERGE_COUNT_WIDTH +: SEQ_WIDTH];

endmodule

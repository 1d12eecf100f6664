// Tag allocator: lowest free tag first, one tag kept back for each direction
module rmu_slice_tags
  import rmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // allocation of the offered tag
  input  logic                  allocate,
  input  logic                  allocate_write,
  output logic [TAG_WIDTH-1:0]  tag,
  output logic                  read_allowed,
  output logic                  write_allowed,
  output logic                  atomic_allowed,

  // frees: a read or an atomic with data whose line left the ROB, a write or AtomicStore at its last B
  input  logic                  read_free,
  input  logic [TAG_WIDTH-1:0]  read_free_tag,
  input  logic                  write_free,
  input  logic [TAG_WIDTH-1:0]  write_free_tag
);

  logic [SLICE_TAGS-1:0] free;
  logic                  write_freed;
  logic [TAG_WIDTH-1:0]  write_freed_tag;
  logic [SLICE_TAGS-1:0] freed;
  logic [SLICE_TAGS-1:0] offered;
  logic [SLICE_TAGS-1:0] keep_all;
  logic [SLICE_TAGS-1:0] keep_rest;
  logic [SLICE_TAGS-1:0] first_all;
  logic [SLICE_TAGS-1:0] first_rest;
  logic [SLICE_TAGS-1:0] free_next;
  logic [SLICE_TAGS-1:0] first_next;
  logic                  any_free;
  logic                  two_free;
  logic [7:0]            read_held;
  logic [7:0]            write_held;
  logic                  read_holds;
  logic                  write_holds;

  // A write is freed by the B grant pin, which comes late in the cycle, so the free is registered
  // before it meets the choice of the next tag. Its tag is offered one cycle later than a read's.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_freed <= 1'b0;
    end
    else begin
      write_freed <= write_free;
    end
  end

  always_ff @(posedge clk) begin
    write_freed_tag <= write_free_tag;
  end

  for (genvar index = 0; index < SLICE_TAGS; index++) begin : g_tag
    assign freed[index] = (read_free && read_free_tag == TAG_WIDTH'(index))
                       || (write_freed && write_freed_tag == TAG_WIDTH'(index));
    assign offered[index] = (tag == TAG_WIDTH'(index));
  end

  // The next offer is found both with and without this cycle's allocation, so that the late
  // allocate only picks between them.
  assign keep_all = free | freed;
  assign keep_rest = (free & ~offered) | freed;

  rmu_slice_first #(.WIDTH(SLICE_TAGS)) u_first_all (
    .request (keep_all),
    .first   (first_all)
  );

  rmu_slice_first #(.WIDTH(SLICE_TAGS)) u_first_rest (
    .request (keep_rest),
    .first   (first_rest)
  );

  assign free_next = allocate ? keep_rest : keep_all;
  assign first_next = allocate ? first_rest : first_all;

  logic [TAG_WIDTH-1:0] tag_next;

  always_comb begin
    tag_next = '0;
    for (int index = 0; index < SLICE_TAGS; index++) begin
      tag_next = tag_next | (TAG_WIDTH'(index) & {TAG_WIDTH{first_next[index]}});
    end
  end

  // held counts per direction
  logic [7:0] read_held_next;
  logic [7:0] write_held_next;

  assign read_held_next = read_held + 8'(allocate && !allocate_write) - 8'(read_free);
  assign write_held_next = write_held + 8'(allocate && allocate_write) - 8'(write_freed);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free <= '1;
      tag <= '0;
      any_free <= 1'b1;
      two_free <= 1'b1;
      read_held <= '0;
      write_held <= '0;
      read_holds <= 1'b0;
      write_holds <= 1'b0;
    end
    else begin
      free <= free_next;
      tag <= tag_next;
      any_free <= |free_next;
      two_free <= |(free_next & ~first_next);
      read_held <= read_held_next;
      write_held <= write_held_next;
      read_holds <= (read_held_next != 8'd0);
      write_holds <= (write_held_next != 8'd0);
    end
  end

  // A read may take the last free tag only while a write holds one, and the reverse. An atomic with
  // data counts as a read and may take any tag, because its B does not stay in the tag.
  assign read_allowed = any_free && (two_free || write_holds);
  assign write_allowed = any_free && (two_free || read_holds);
  assign atomic_allowed = any_free;

endmodule

// Candidate choice among the tags: nearest class first, rotating among equals after the last pick
module rmu_slice_select
  import rmu_pkg::*;
(
  input  logic [SLICE_TAGS-1:0] near0,
  input  logic [SLICE_TAGS-1:0] near1,
  input  logic [SLICE_TAGS-1:0] near2,
  input  logic [SLICE_TAGS-1:0] exclude,
  input  logic [TAG_WIDTH-1:0]  last,
  output logic [SLICE_TAGS-1:0] pick,
  output logic                  found,
  output logic                  found_near0,
  output logic                  found_near1
);

  logic [SLICE_TAGS-1:0] chosen;
  logic [SLICE_TAGS-1:0] upper;
  logic [SLICE_TAGS-1:0] from_start;
  logic [SLICE_TAGS-1:0] first_from_start;
  logic [SLICE_TAGS-1:0] first_overall;

  logic [SLICE_TAGS-1:0] class0;
  logic [SLICE_TAGS-1:0] class1;
  logic [SLICE_TAGS-1:0] class2;

  // nearest class with a tag left after the exclusions
  assign class0 = near0 & ~exclude;
  assign class1 = near1 & ~exclude;
  assign class2 = near2 & ~exclude;

  assign found_near0 = |class0;
  assign found_near1 = |class1;

  always_comb begin
    if (found_near0) begin
      chosen = class0;
    end
    else if (found_near1) begin
      chosen = class1;
    end
    else begin
      chosen = class2;
    end
  end

  // tags after the last pick
  assign upper[0] = 1'b0;
  for (genvar tag = 1; tag < SLICE_TAGS; tag++) begin : g_upper
    assign upper[tag] = (TAG_WIDTH'(tag) > last);
  end

  assign from_start = chosen & upper;

  rmu_slice_first #(.WIDTH(SLICE_TAGS)) u_first_from_start (
    .request (from_start),
    .first   (first_from_start)
  );

  rmu_slice_first #(.WIDTH(SLICE_TAGS)) u_first_overall (
    .request (chosen),
    .first   (first_overall)
  );

  assign pick = (|from_start) ? first_from_start : first_overall;
  assign found = |chosen;

endmodule

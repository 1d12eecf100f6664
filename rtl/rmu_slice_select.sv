// Candidate choice among the tags: nearest class first, and among equals the first after the last
// granted tag. The tag shown in the last cycle is left out of the choice, because its grant comes too
// late, and shown_first tells whether it comes first in that order among all ready tags.
module rmu_slice_select
  import rmu_pkg::*;
(
  input  logic [SLICE_TAGS-1:0] near0,
  input  logic [SLICE_TAGS-1:0] near1,
  input  logic [SLICE_TAGS-1:0] near2,
  input  logic [SLICE_TAGS-1:0] exclude,
  input  logic [TAG_WIDTH-1:0]  last,
  input  logic [SLICE_TAGS-1:0] shown,
  input  logic [TAG_WIDTH-1:0]  shown_tag,
  output logic [SLICE_TAGS-1:0] pick,
  output logic                  found,
  output logic                  found_near0,
  output logic                  found_near1,
  output logic                  shown_first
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

  // tags after the last grant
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

  // tags between the last grant and the shown tag
  logic [SLICE_TAGS-1:0] below_shown;
  logic [SLICE_TAGS-1:0] between;

  for (genvar tag = 0; tag < SLICE_TAGS; tag++) begin : g_below
    assign below_shown[tag] = (TAG_WIDTH'(tag) < shown_tag);
  end

  assign between = (shown_tag > last) ? (upper & below_shown) : (upper | below_shown);

  // shown tag first in its class, with no nearer class ready
  logic shown_near0;
  logic shown_near1;
  logic shown_near2;

  assign shown_near0 = |(near0 & shown);
  assign shown_near1 = |(near1 & shown);
  assign shown_near2 = |(near2 & shown);

  assign shown_first = (shown_near0 && !(|(near0 & between)))
                    || (shown_near1 && !(|near0) && !(|(near1 & between)))
                    || (shown_near2 && !(|near0) && !(|near1) && !(|(near2 & between)));

endmodule

P1, P2: first placement of both levels
======================================

The first runs took the full RTL through synthesis, floorplan, power grid, scan swap, global placement
with chain stitching and detailed placement, on the outlines first planned: a 70 x 255 um slice and a
680 x 345 um die. Synthesis had no clock gating.

What they showed
----------------

The slice came to 71,595 cells and 15,197 registers against an estimate of 26,000 and 12,000, and sat
at 75% after the scan swap on the planned outline (79% placed). The top came to 54,896 cells. We grew
the slice to 83.7 x 304.02 um, derived in the plan's floorplan section, which moves the die to
788.4 x 394.2 um at 2:1. P1 and P2 are on those outlines.

Synthesis then inferred clock gates from the register enables, which took the slice to 55,509 cells and
the top to 40,057, because each enabled register otherwise carries a hold multiplexer.

Worst paths
-----------

Slice (P1), -349 ps: the return state's candidate registers (``u_return.rcand_*``, ``bcand_*``), reached
from the grant pins through the 128-way candidate choice. Top (P2), -1,564 ps:
``u_steering.issue_read`` to ``u_steering.req_seq``, a loop through the fence tracker whose cells the
placer spread along the whole north strip.

====================  ==========  ==========
Figure                P1 slice    P2 top
====================  ==========  ==========
Cells after synthesis 71,595      54,896
Registers             15,197      15,782
WNS / TNS             -349 ps /   -1,564 ps /
                      -40.3 ns    -1,440 ns
Placed utilization    56.0%       69.7%
====================  ==========  ==========

Not run: clock tree, routing and sign-off. Hold was not repaired; the slice showed -8 ps with ideal clocks.

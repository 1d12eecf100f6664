P10: the top on the routed slice's views, to global routing
===========================================================

The top was built on the routed slice of P9 (``make LEVEL=rmu global_route``, commit 204feb5): its
hand-off LEF and a Liberty view per corner, each written in a session of its own. Placement met the
slow corner (+20.2 ps). The tree builder's own tree wandered round the strip ring (routed latency 430 to
900 ps), so the top got a tree of its own: taps on each side of the ring, an M7 trunk over the slices to
the south strip, and the port tree balanced with the slices' insertion delay from their views. On
placement RC the top's registers see 429 to 480 ps and the slice clk pins 161 to 171 ps at SS, which
puts the slices' registers at about 430 to 475 ps.

The first global route overflowed over 28% of the die: synthesis had built the link word and R OR
trees with two or three wires a bit along the strips (1,885 wires across one cut of the north strip,
against about 2,300 tracks). The floorplan stage now rebuilds both buses as chains, checked equal at
all 3,712 consumer pins. Global routing then still overflows:

======================================  ==============  ==============
Global route                            Setup WNS (SS)  Overflow edges
======================================  ==============  ==============
After the clock tree (allowing it)      -505 ps         17,629
After repair, routed again              stopped         54,784
======================================  ==============  ==============

The gate before detailed routing stopped the run, so the top has no detailed routing, GDS or
sign-off run yet. The worst paths (``u_link_request.middle_word`` to ``lreq_data``, steering to slice 7)
were within 50 ps after the clock tree and lost their margin on detoured wires.

A trial with an 80 um north strip (die 788.4 x 429.3 um) overflowed as much (18,890 edges), so strip
height is not the cause. Of the overflowed gcells, 97% are horizontal and most lie over the middle
slices (x = 400 to 650 um) at mid-height (y = 180 to 240 um), where the top has only M7, which runs
vertically. The nets there are the link word chains and the link request unit's, which leave the north
strip for the link region at the upper east edge. That trial was dropped, and the next run should keep
those nets in the strips (a blockage over the slices for horizontal detours, or the link region moved
up into the north strip).

Also open on the top: on global-route RC the tree gives the top's registers 448 to 580 ps and the
slice pins 220 to 281 ps, which misses the 100 ps skew across levels; leaves under clock gates reach 90
to 103 ps of slew in the tree builder's estimate; the OR-chain rebuild has been compared with the
synthesized netlist only by truth tables at its 3,712 consumer pins, not yet by sign-off's equivalence
check; the merge of the slice's GDS into the top's has not run on the top; and the scan shift
simulation takes no build root, so it has not run on this top.

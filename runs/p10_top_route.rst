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
all 3,712 consumer pins.

The figures first written here for the chains (17,629 overflowed edges, -505 ps) came from a build that
did not hold every change of commit 204feb5. The commit itself, built again from scratch at the start
of run P11 with the same result twice, routes globally with one overflowed edge left, but only by
detours, and misses setup by 825 ps:

======================================  ==============  ==============
Global route                            Setup WNS (SS)  Overflow edges
======================================  ==============  ==============
After the clock tree (allowing it)      -754 ps         --
After repair, routed again              -825 ps         1
======================================  ==============  ==============

The worst paths run from steering to slice 7. Their last wire into the slice's pin went 315 um down a
channel on M3 and back on M7 (85 fF, 1.2 ns of slew), because the north strip was full around the
slice's pins. A count of the global routes across cuts of the north strip found about 2,100 wires in
its east half: the request broadcast (646), the middle word on its way east (668) and the east slices'
OR chain toward the middle register (about 650). Run P11 moves the middle register.

The gate before detailed routing stopped the run, so the top has no detailed routing, GDS or
sign-off run yet.

A trial with an 80 um north strip (die 788.4 x 429.3 um) still ended with 11,826 overflowed edges. Its
hot spots lay at the foot of the strip above slice 4's pins, where the placer had put the broadcast's
repeaters, and over the middle slices, where the router had sent the overflow across the slices on
edges with no horizontal track. The trial was dropped.

Also open on the top: on global-route RC the tree gives the top's registers 448 to 580 ps and the
slice pins 220 to 281 ps, which misses the 100 ps skew across levels; leaves under clock gates reach 90
to 103 ps of slew in the tree builder's estimate; the OR-chain rebuild has been compared with the
synthesized netlist only by truth tables at its 3,712 consumer pins, not yet by sign-off's equivalence
check; and the merge of the slice's GDS into the top's has not run on the top.

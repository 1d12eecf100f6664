P11: the top's first pass to GDS
================================

The top was taken from synthesis to GDS and its views on the slice that sign-off passed whole (run
P11 of the slice below), with timing still far from met, so that every later stage and the whole
sign-off could be tried once on it. The build was
``make BUILD_ROOT=build/p11 LEVEL=rmu THREADS=4 ROUTE_UNMET=1 SLICE_REMAKE=0 handoff`` at commit
ce01f8c; ``ROUTE_UNMET=1`` let detailed routing start from a global route that misses setup.

The slice
---------

The slice was rebuilt at commit 206f85c, whose GDS writer leaves out the dates (two streams of one
layout had differed in 1,028 bytes), and signed off whole from a clean checkout with
``signoff run signoff/rmu_slice.toml -D build=build/p11 --out build/p11/signoff/rmu_slice -j 4
--record``: **SIGNOFF PASS**, 27 checks passed in 58 minutes, with the figures of run P9 unchanged
(setup +10.8 ps at SS, hold +6.7 ps at FF, static drop 0.38%, mutants 26 of 30 and 19 of 20, coverage
100% of lines and 99.4% of branches). ``runs/signoff.csv`` holds them.

Floorplan: the middle register moves east
-----------------------------------------

A count of the global routes of P10 across cuts of the north strip gave about 2,100 wires in its east
half, against about 1,300 in the west half:

======================================  ============
Nets across the cut at x = 460 um       Wires
======================================  ============
Link request unit to itself             668
Request broadcast (steering to slices)  646
OR chain of the east slices             about 650
Other                                   about 150
======================================  ============

The middle register of the link word stood at the middle of the strip, so east of it the strip carried
the middle word on its way to the link request register as well as the OR chain of the east slices
toward the middle. The register now stands in the link region, and the OR bus is one chain per bit
from slice 0 eastward (commit b90996b). Global routing then ended with no overflow:

==================================  ============  ============
Global route, after repair          P10           P11
==================================  ============  ============
Setup WNS at SS                     -825 ps       -392 ps
Setup TNS at SS                     -1,136 ns     -646 ns
Overflowed gcell edges              1             0
==================================  ============  ============

The worst paths are now the plain crossings of the die: slice 0's egress register to the middle
register (700 um, seven OR gates and eight buffers, 1,107 ps of wire and gates) and steering to slice
7 (16 BUFx2 repeaters of about 75 ps each). The repair left the repeaters small, with 120 to 160 ps of
slew on 20 to 28 fF, which is where the next pass must gain.

Trial P12: long nets on the upper layers
----------------------------------------

With every net longer than 30 um held to M4 to M7 (28,697 nets), the first global route gained about
100 ps at no overflow, but after repair the route stood at -494 ps (TNS -751 ns), worse than P11. The
setting was dropped.

Detailed routing, ECO and GDS
-----------------------------

Detailed routing took 43 minutes and stopped at 964 violations, which no longer fell. They cluster at
the foot of the north strip above the slices' egress pins (x = 550 to 561 um), under OR gates of the
chains, where the router reported the tracks taken. A first attempt that also repaired timing on the
routed wires rerouted 16,230 nets after one round and stood at 217,000 violations after six more
minutes, so it was stopped, and the top now repairs only up to global routing while it misses by
hundreds of ps (commit c77b024).

The ECO stage (``flow/rmu_eco.tcl``) renames 4,047 nets that carried the name of an instance (the
chain gates and the clock taps), since sign-off's netlist reader stopped on the first of them; the
routing is unchanged. The slice's GDS then merged into the top's (296 cells), and the views were written
one corner per session.

=================================  ==================================================
Final (flow's report, extracted)   P11
=================================  ==================================================
Setup WNS / TNS at SS              -335 ps / -678 ns
Hold WNS at FF                     -118 ps (643 endpoints, the middle register)
Router violations                  964, and 2 wiring faults
Utilization                        71% of the core, slices included
Yield rules                        padding and free M7 tracks clean; 4 clock trunk nets
                                   off M6 and M7
=================================  ==================================================

.. image:: rmu_routed.png

Own checks on the routed top
----------------------------

``make BUILD_ROOT=build/p11 SLICE_REMAKE=0 TARGETS_OUT=build/p11/targets targets`` ran every check:

==================================  ===========================================================
Check                               Result
==================================  ===========================================================
Slice utilization, pins, SLVT       pass (50.4% start, 53.3% routed, 18.9% SLVT)
Outline and channels                pass (2.000 to 1, channels 8.03 um)
Top SLVT share                      fail: 49.2% of 110,945 cells
Insertion across levels             fail: 817.5 ps at SS, at the middle register
Skew across levels                  fail: 336 ps at SS; slices' registers 521 to 591 ps
Flat setup, func, SS                fail: -335 ps, 19,208 endpoints
Flat hold, func, SS / FF            fail: -29.8 ps (``axi_rdata``) / -118.3 ps (643 endpoints)
Flat setup, shift                   pass at both corners
==================================  ===========================================================

The middle register's clock comes 340 ps after the slices' registers. It shared the north-east tap with
the egress arbiter 300 um away, and on the routed wires that side's tree took 130, 185 and 218 ps on its
first three nets at FF. The hold misses at FF are the same skew seen from the other side.

The scan shift simulation (``make BUILD_ROOT=build/p11 LEVEL=rmu scan-sim scan-sim-fault``) passed on
all 36 chains of the placed top, and failed on chain 33 alone with the planted fault.

Sign-off of the top
-------------------

The whole run (``signoff run signoff/rmu.toml -D build=build/p11 --out build/p11/signoff/rmu -j 8
--record``, from a clean checkout of commit c77b024 with the ECO file of ce01f8c) read the slice's
passing report from the same build:

===========  ======  ===================================================================================
Check        Result  What it found
===========  ======  ===================================================================================
design       pass    14 items
size         pass    cells inside the slices are not counted
structure    fail    159 unread inputs not listed; listed with reasons since, and ``--only structure``
                     then passed on the same build
equiv        pass    the routed netlist, OR chains included, against the RTL (scan_en at 0)
bench        pass    16 items
coverage     pass    3 items
rtl          pass    6 items
gatesim      pass    24 items
placement    pass    4 items
crossings    fail    rst_n reaches 120 registers past the reset synchronizer (see below)
mutants      pass    2 items
grid         pass    7 items
lvs          fail    160 shorts between routed nets
electrical   fail    clock slew up to 0.61 ns (limit 0.32 ns) at the north-east tap's buffers
parasitics   pass    3 items
slack        fail    setup -294 ps at SS (6,381 endpoints); hold -66 ps at TT and -125 ps at FF
corners      pass    11 items
drc          fail    207 markers at the foot of the north strip over slice 5's egress pins
macros       pass    7 items
power        pass    4 items
===========  ======  ===================================================================================

At the time of landing, 2 h 20 min in, the run had not ended: its timing audits ran one at a time on
one thread (about 45 minutes for the shift mode at SS, and the func mode at SS was still running), and
ir, routing, clocks, sdc, constrained, exceptions, levels and record had not reported. Those checks of the top have therefore not been judged on this layout.

The crossing failure is the synthesized reset bypass. ``reset_n = test_mode ? rst_n : stage[1]`` was
mapped to an AOI222 whose third term is the consensus of ``rst_n`` and ``stage[1]``, so ``rst_n`` reaches
the output structurally even with ``test_mode`` held at 0. The same gate is in the synthesized netlist;
the early runs of the top do not include the crossing check, which is why it shows only now.

Trial P13: the link region's own clock tap
------------------------------------------

At commit 31b4a5b the link region (the east end of the north strip and the upper east strip) has a
tap of its own, and the floorplan's chain nets and the clock taps' nets take names apart from their
cells, which makes the ECO's renaming unnecessary. To global routing (``make BUILD_ROOT=build/p13
LEVEL=rmu SLICE_REMAKE=0 global_route``) the middle register is clocked at 421 ps at SS, with the rest
of the tree, and the crossing from slice 0 shows its own miss:

==================================  ============  ============
Global route, after repair          P11           P13
==================================  ============  ============
Setup WNS at SS                     -392 ps       -580 ps
Setup TNS at SS                     -646 ns       -845 ns
Hold WNS at FF                      -18 ps        -7 ps
Overflowed gcell edges              0             0
==================================  ============  ============

The 190 ps that P11 seemed to have were lent by the late clock, against the skew target. P13 stopped at
the gate and was not routed further. The next pass has to shorten the crossings themselves: stronger
repeaters on the two OR buses and the two broadcasts, and a clock for the registers at the ends of the
strips that is balanced within the 100 ps that the specification allows.

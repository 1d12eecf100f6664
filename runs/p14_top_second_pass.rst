P14: the top's second pass: reset bypass, clock groups, repeater lines
=====================================================================

Run P14 rebuilt both levels from a clean build folder (``BUILD_ROOT=build/p14``, ``THREADS=4``). The
slice came out as in P11 (setup +13.6 ps at SS and hold +6.7 ps at FF in the flow's final report). The
top was taken to global routing once on the state of P13 with the reset synchronizer's new bypass
(commit 43d3f49), and its misses were then read path by path with the timer's own breakdown of each
failing register (logic, buffers, wire, and what the best wires would take), before each change below
was tried at global route.

What the global route of P13's state showed
-------------------------------------------

Global route after repair: setup -419 ps at SS (TNS -909 ns), hold +1.7 ps at FF, no overflow. The
misses fall into the crossings of the die and the clock:

==========================================  ======  ==========================================
Failing registers (worst first)             Slack   Where the time goes
==========================================  ======  ==========================================
slice 0 egress to the middle register       -419    7 OR gates and 7 buffers: 913 ps of buffers
                                                    and wire over 695 um (best wires: 225 ps)
reset synchronizer to the distributor       -371    a reset tree over 1,229 um, 24 buffers
steering to slice 7 (request broadcast)     -360    15 BUFx3 about every 45 um, 1,000 ps over
                                                    682 um (best wires: 222 ps)
distributor to slice 0 (response            -316    19 buffers over 790 um
broadcast)
link response inputs to the distributor     -256    9 hold buffers in a row on 93 um
==========================================  ======  ==========================================

The crossings ran at 1,300 to 1,600 ps a mm, against about 330 on the best wires. The link response
inputs carried hold buffers because the south-east tap clocked the distributor's registers up to 60 ps
after the mean arrival that the port budgets count from.

Clock: a tap for each group of registers
----------------------------------------

Arrival at SS by tap, on the placement's estimates of P13's state, and by group on the global route of
the routed pass (commit 0e3556c):

======================  =================================  ============================
Tap                     P13 state: registers, arrival ps   Groups now
======================  =================================  ============================
south-east              2,078: 465 to 594                  347 at 474 to 489 (return
                                                           arbiter side), 1,731 at 502
                                                           to 524 (distributor)
south-west              2,516: 465 to 529                  two groups, 502 to 520 and
                                                           560 to 587
======================  =================================  ============================

Each side's registers stood in groups far apart along its strip, and one tree from a tap between them
clocked the nearer group about 110 ps earlier. With a tap for each group (sinks further apart than
40 um along the strip), and BUFx4 delay buffers ahead of each tap whose mean arrival comes more than
15 ps before the slices' registers (five buffers in this run), the groups lie between 474 and 587 ps
at global route, and the slices' registers near 515 ps (their clk pins at 219 to 236 ps and the
insertion of their view). The spread under one tap is 40 ps or less.

Repeater lines on the strips
----------------------------

``flow/rmu_repeaters.tcl`` (commit c4ce677) puts a BUFx12 every 120 um on each net whose loads lie
150 um or more along one strip from its driver (1,499 nets, 5,640 repeaters), sizes the OR chains'
gates to OR2x6 (8,064 gates), and keeps these cells and their nets from repair.

Trials at global route, after repair (setup at SS, hold at FF):

=====================================================  ==========  ==========  =========
Trial                                                  WNS (ps)    TNS (ns)    Hold (ps)
=====================================================  ==========  ==========  =========
P13 state with the new reset bypass                    -419        -909        +1.7
every net over 60 um held to M4-M7 (17,620 nets)       -575        -1,624      +5.6
repair buffers removed (21,534) and repaired again     -423        --          -49.8
taps by group                                          -511        -673        +0.4
taps by group, balanced                                -522        -799        +5.2
taps by group, repeaters, nets not kept                -360        -555        +5.5
**taps by group, balanced, repeaters kept (routed)**   **-382**    **-686**    **+2.7**
the same, lines on M4-M7                               -419        -1,200      +0.5
the same, lines on M6-M7                               -1,053      -1,188      +5.2
the same, a repeater every 70 um                       -380        -743        +0.5
the same, every 90 um from 100 um                      -413        -637        +5.2
balanced, repeaters, nets not kept                     -434        -772        +0.7
=====================================================  ==========  ==========  =========

Holding the lines to the upper layers made them detour and crowded the strips; the balancing costs
setup where it delays the early taps that launch the crossings (the distributor's and the return
arbiter's), but the skew target needs it. The routed pass takes the balanced clock with kept repeaters.

On the routed line a BUFx12 segment of 120 um carries 43 to 53 fF and reaches the next repeater with
225 to 277 ps of slew: the global routes put most of each segment on M2 to M4. The request broadcast
to slice 7 now takes 4 repeaters and 765 ps of buffers and wire, against 15 buffers and 1,000 ps.

Failing endpoints at the global route of the routed pass, by source and destination:

===================================  ==========  ===========
Crossing                             Endpoints   Worst (ps)
===================================  ==========  ===========
slices to the read output (R chain)  3,061       -268
distributor to slices (responses)    1,560       -382
steering to slices (requests)        1,226       -222
slices to the link request unit      688         -366
slices to the return arbiter         95          -351
reset synchronizer to the ports      69          -330
===================================  ==========  ===========

Detailed routing, ECO and GDS
-----------------------------

``make BUILD_ROOT=build/p14 LEVEL=rmu THREADS=4 SLICE_REMAKE=0 ROUTE_UNMET=1 handoff`` at commit
ce487f9. Detailed routing took 30 minutes and ended with **no violations** (P11: 964 at the foot of
the north strip). The ECO stage then swapped 955 SLVT cells to LVT and inserted 918 hold buffers on the
extracted wires; its incremental routing ended clean too.

=================================  ==============  ==============  ==============
Flow's report, extracted           8_route         ECO, Vt only    ECO with hold
=================================  ==============  ==============  ==============
Setup WNS / TNS at SS              -544 / -713 ns  -533 / -693 ns  -534 / -694 ns
Setup WNS at FF                    -166            -156            -157
Hold WNS at FF                     -48.3           -45.5           -5.5 (2 ends)
Router violations                  0               0               0
=================================  ==============  ==============  ==============

Yield rules on the final database: zero violations (29,652 padded cells, 221 clock trunk nets on M6
and M7, 3,080 free M7 tracks). The timing views were written one corner per session.

Setup misses more than at global route. The worst path is the response broadcast to slice 0: an
OR4x2 in the distributor drives the first 120 um of a kept repeater line (56 fF, 241 ps of slew), and
each routed segment of the line carries 36 to 52 fF, so the four repeaters take 120 to 330 ps each and
the line ends at slice 0's pin with 441 ps of slew. The lines need a repeater beside their driver and
segments on the upper layers. A trial of the first from the same global placement (a BUFx12 beside
each line's driver, 7,140 repeaters in all) reached setup -356 ps and TNS -501 ns at global route,
against -382 ps and -686 ns; it was not routed in this run, and is not committed.

Own checks on the routed top
----------------------------

``make BUILD_ROOT=build/p14 SLICE_REMAKE=0 THREADS=2 TARGETS_OUT=build/p14/targets targets``:

==================================  ===========================================================
Check                               Result
==================================  ===========================================================
Slice utilization, pins, LEF, SLVT  pass (50.4% start, 18.9% SLVT)
Outline and channels                pass (2.000 to 1, channels 8.03 um)
Top SLVT share                      **pass: 22.0%** of 78,474 cells (P11: 49.2% of 110,945)
Insertion across levels             fail at SS: 631.1 ps (``u_error``); 472.8 ps at FF
Skew across levels                  fail: 157.6 ps at SS, 160.7 ps at FF; slices' registers
                                    504 to 535 ps, the top's 473.5 to 631.1 ps
Flat setup, func                    fail: -534.3 ps at SS (10,559 ends), -157.3 ps at FF (107)
Flat hold, func                     +2.6 ps at SS; fail at FF: -6.3 ps (74 ends, ``axi_rready``
                                    to the read output's registers)
Flat shift                          setup passes at both corners; hold fails at FF: -6.3 ps (73)
==================================  ===========================================================

The late registers are the return arbiter's and the error responder's group in the south strip, whose
tap hangs on the south trunk and which the balancing, which only delays early taps, leaves as it is.

The scan shift simulation (``make BUILD_ROOT=build/p14 LEVEL=rmu scan-sim scan-sim-fault``) passed on
all 36 chains of the top, and failed on chain 33 alone with the planted fault.

Sign-off
--------

Both levels were run whole from clean checkouts of commit 9cc438e, which triples every tool's
time-out: an earlier whole run of the slice at 2bdd634, on a machine loaded with the layout trials
above, stopped its func/SS timing audit after the default hour, and sdc, exceptions, clocks and
constrained failed for that alone.

The slice (``signoff run signoff/rmu_slice.toml -D build=build/p14 --out build/p14/signoff/rmu_slice
-j 4 --record``): **SIGNOFF PASS**, 27 checks passed in 2 h 21 min on the loaded machine, with the
figures of ``runs/signoff.csv`` unchanged.

The top (``signoff run signoff/rmu.toml -D build=build/p14 --out build/p14/signoff/rmu -j 8
--record``), as far as it had reported when this was written, 3 h 5 min in:

===========  ======  ===================================================================================
Check        Result  What it found
===========  ======  ===================================================================================
design       pass    14 items
size         pass
structure    pass    the unread inputs listed with reasons since P11
equiv        pass    the routed netlist, repeater lines and OR chains included, against the RTL
bench        pass    16 items
coverage     pass
rtl          pass
gatesim      pass    24 items
crossings    fail    only on its pending row, which nothing fails under any more: the reset bypass
                     now keeps ``rst_n`` behind ``test_mode``; ``--only crossings,lvs`` at commit
                     932d6de, with the rows removed, passed both
placement    pass
mutants      pass
lvs          fail    the same: its pending row with nothing under it (no shorts, P11: 160)
electrical   open    slew over 0.32 ns at 1,564 pins at SS (worst 1.28 ns at a repeater's input), and
                     30 slice output pins over their capacitance limit (38.7 fF against 23.0), all on
                     the kept repeater lines; the clock slew of P11 passes
parasitics   pass
slack        open    setup -478 ps at SS (5,948 of 43,981 endpoints), -251 ps at TT, -111 ps at FF;
                     hold -9.2 ps at FF at 2 endpoints (P11: -294 ps and -125 ps)
corners      pass
drc          open    74 markers of V7.M7.EN.1 at y = 391.85 um along the north edge, 2.56 um apart
                     (the M7 strap pitch), on 632 of 3,160 windows; the M4 to M7 markers of P11 are
                     gone
power        error   the run found no slice report: both levels' runs were started at the same minute,
                     and the slice's run had emptied its folder, where the top's configuration reads
                     that report; the slice's report was written 2 h 27 min later
ir           error   the same
===========  ======  ===================================================================================

The power and ir errors come from starting the two runs together, not from the layout; a run of
``--only power,ir`` at commit 3cc48c4 was started at landing and had not reported. The shift/SS timing
audit had run over an hour on one thread, and grid, macros, routing, clocks, sdc, constrained,
exceptions, levels and record had not reported; these checks of the top have still not been judged on
any of its layouts.

What comes next
---------------

* The repeater lines: a repeater beside each driver (the trial above gained 26 ps of WNS and 185 ns of
  TNS at global route), shorter segments or segments held to M4 and above where the strip has room,
  and repair allowed on the lines' slew.
* The clock: the return arbiter's tap, behind the south trunk, is the latest (insertion 631 ps); it
  needs a feed of its own, or the other taps a common later target within 595 ps.
* The grid's M7 to M8 vias at the north edge (V7.M7.EN.1).

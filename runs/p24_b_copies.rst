P24: stale B copies mended, both levels laid out again
======================================================

The slice's B choice of e66e33c keeps the B on show in the choice after a grant out of turn, so a tag
can be on show in two cycles running, the second time as a copy loaded before the grant of the first.
When that grant came, the copy went on being shown from the registers that keep what was on show, with
its number and merge count from before the grant. Commit cf0f750 marks such a copy for the cycle after
the grant: it is not shown again from those registers, and its tag is chosen afresh. R is treated
alike. Two assertions in the slice's return state (``r_present``, ``b_present``) hold every candidate
on show to what its tag holds in that cycle. The RTL needed new slice views and a new top, and the
layout was changed at the same time for the clock targets that run P23b missed.

The case behind the change
--------------------------

``make merged-writes`` (``merged_writes_b_every_cycle`` and ``merged_writes_mixed``, also at the end of
the ``merging`` run) on the RTL before cf0f750::

    ERROR: rtl/rmu_return_arbiter.sv:135: [ProcAssertFail] concurrent assertion failed
           Time: 400500  Scope: rmu_tb.dut.u_return.g_match[1].write_window
    ERROR 2991 merged_writes_b_every_cycle: ... ID 1 has 1 writes without a B
    ERROR 5238 merged_writes_mixed: ... ID 3 has 38 writes without a B

After it all three runs pass, as do ``late_reads_full_rate``, ``late_writes_full_rate`` and
``backpressure``. With the mark taken out again and the assertions kept, ``b_present`` fails at
384.5 ns in the first run, 16 ns before ``write_window``.

The slice (P24)
---------------

``make BUILD_ROOT=build/p24 LEVEL=rmu_slice THREADS=4 handoff`` at commit dc8c622. The slice's tree is
built from SLVT buffers now (dc8c622): its slow view's ``max_clock_tree_path`` at the lowest slew fell
from 293.2 ps (P23) to 250.9 ps. The final report gives setup +18.3 ps at SS and hold +6.7 ps at FF.

Whole sign-off at 29d72e8 (``--record``, -j 4, 4,675 s)::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 0 (all): rtl/rmu_slice_return.sv:292: u_return.tag_near[19] stuck at 0 ...
            note: survivor 27 (all): rtl/rmu_slice_combine.sv:177: reset_n stuck at 1 ...
            note: survivor 93 (control): rtl/rmu_slice_return.sv:505: u_return.rcand_valid inverted in
                  'rcand_grant && rcand_valid', in the logic of u_return.r_shown_stale
    SIGNOFF PASS rmu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +16.8 ps at SS, hold +7.6 ps, coverage 100% of 522 lines and 179 branches, mutants 28 of 30 and
19 of 20 in control (two more proved equivalent), 43.9 mW, static drop 0.39%, DRC, LVS, equivalence,
gate-level simulation and the crossing and clock audits passing. Survivor 93 takes the R half of the
new mark: a granted R has its ready flag cleared in the cycle of its grant, so the last pick can never
bring its copy back, and the R mark changes nothing that the bench can see. It stands as a survivor.

The top (P24)
-------------

``make BUILD_ROOT=build/p24 LEVEL=rmu THREADS=8 SLICE_REMAKE=0 ROUTE_UNMET=1 handoff`` at dc8c622. Its
trees are built from SLVT buffers too, and the clock stage moves the clock input of each gate whose net
gets a tree of its own up its tap's tree while that brings its registers nearer the tap's mean (55
moves). On P23b the steering's registers behind such a gate came 94 ps after their tap's mean and set
the insertion across the levels. The hold margin went from 8 to 10 ps.

The clock targets were met for the first time: insertion across the levels 510.1 ps at SS (P23b:
656.2) and 355.2 ps at FF, skew 81.3 ps at SS and 59.1 ps at FF (P23b: 180.6 and 121.9), flat hold at
FF +0.7 ps (P23b: -24.8). The ECO needed 276 hold buffers (P23b: 1,769). Setup, though, was worst at a
scan hop: the chains are stitched in bands across the die, so every band in the slices' height hops
from the west to the east strip (61 hops of about 700 um), and repair had left one of them as twenty
small slew buffers, -422.1 ps at SS in func mode, where scan inputs are timed as well. The worst
functional path was the read data OR chain from slice 7 at -213.4 ps, 128 to 145 ps a segment.

P25: chains round the ring, not kept
------------------------------------

Commit fd88132 stitched the chains round the ring of strips, each side as a serpentine of its own, and
took the OR chains' nets up with the repeater lines in the ECO. On that placement the tree builder left
the top's port-level tree with latencies of 296.7 to 920.6 ps (P24: 182.2 to 441.5) and slews of 759 ps
on the port's own net, and the taps came 650 to 960 ps after the port against the slices' 553 ps. The
balancing that follows could not mend that, and global routing gave -631.7 ps at SS with hold misses
of 334 ps at FF. The run was stopped in detailed routing. Two trials that were not committed, a tree
over the taps without skew on purpose and a root buffer at the clk pin, gave the same tree at the clock
stage (193.2 to 836.8 ps with the root buffer). The bands came back in 7ee065a.

P24b: scan hops and OR chains in the ECO
----------------------------------------

The same stage files as P24 up to detailed routing (the global route's report is identical), and the
ECO of ebfa2e1: a scan input that misses setup, with its source more than 180 um away, loses the
buffers between them and gets line repeaters every 90 um or less on M4 to M7, and the OR chains' nets
are taken up with the repeater lines. Three hops were rebuilt (751 to 755 um, 8 buffers each in place
of 12 to 16), 1,252 and then 484 line and chain nets were routed anew, and 281 hold buffers went in.
The ECO stopped twice on the way: once on a destroyed instance that its walk still held (69b8afa), and
once on a kept repeater that a long-segment buffer had to precede (ebfa2e1).

The final report gives setup -226.7 ps at SS (TNS -422.5 ns), all on the response broadcast from the
distributor's send lanes into slice 0, whose eight line segments take 89 to 110 ps each; then the read
fence's park registers into the steering (-194.6 ps). There are 0 routing violations and zero
yield-rule violations.

Own checks on P24b (``make BUILD_ROOT=build/p24 SLICE_REMAKE=0 THREADS=4 TARGETS_OUT=build/p24/targets_p24b
targets``): insertion 510.0 ps at SS and 355.2 ps at FF, skew 80.9 ps at SS and 59.1 ps at FF, flat
setup -226.7 ps at SS (6,046 endpoints), flat hold +1.4 ps at FF, and -1.3 ps at SS at three endpoints
(``axi_arcache[1]`` and two more AXI inputs into the ingress slots), SLVT 27.1% at the top and 21.3% in
the slice, channels, outline, pins and abstract as written.

=============================  ==========  ==========  ==========
Figure (SS unless noted)       P22b        P23b        P24b
=============================  ==========  ==========  ==========
Flow setup WNS                 -161.8 ps   -196.1 ps   -226.7 ps
Insertion across levels        593.0 ps    656.2 ps    510.0 ps
Skew across levels             142.4 ps    180.6 ps    80.9 ps
Skew at FF                     115.4 ps    121.9 ps    59.1 ps
Flat hold at FF                -16.7 ps    -24.8 ps    +1.4 ps
Flat hold at SS                -0.5 ps     -2.4 ps     -1.3 ps
Hold buffers in the ECO        924         1,769       281
=============================  ==========  ==========  ==========

Setup is the figure that did not come back. The broadcast into slice 0 crosses the die from the
distributor in the east, and on P24b its segments run partly on M4; the slice's input arcs moved by the
40 ps that its own tree got faster, and the top's taps, balanced to the slices' registers, moved with
them, so that change is not the cause. Each new placement of the top has given this path between -190
and -227 ps, and P22b's -137 ps at sign-off came with P19b's placement.

make signoff on P24b
--------------------

``make BUILD_ROOT=build/p24 SIGNOFF_JOBS=6 THREADS=8 ROUTE_UNMET=1 signoff``, started at ebfa2e1 on the
build above. The hand-off steps found both levels up to date (the slice's global route ran again under
the new setting and wrote the same database, so nothing after it ran). The slice's sign-off gave
SIGNOFF PASS again (52 minutes, record 50 of 50). The top's sign-off, which read the pending list of
f6f1d2a::

    PASS  equiv        6 of 6 items passed, 399 s
    PASS  bench        16 of 16 items passed, 974 s
    PASS  gatesim      24 of 24 items passed, 1208 s
    PASS  mutants      2 of 2 items passed, 1486 s
    PASS  crossings    8 of 8 items passed, 1903 s
    PASS  ir           2 of 2 items passed, 4156 s
    OPEN  electrical   7 of 13 items passed, 4848 s
            fail slew/func/SS: 6 pins over; worst repeater_10233/A 0.3631 ns (at most 0.32), repeater_10147/A 0.3495 ns
    OPEN  slack        38 of 42 items passed, 4856 s
            fail setup/func/SS: -0.23668 ns (at least 0), u_distributor.send_lanes[3][2]$_DFF_P_/QN to
            u_slice0/rsp_data[466]; 5418 of 43986 endpoints miss, by 308.9 ns in all
            fail setup/func/TT: -0.058401 ns, 77 endpoints
            fail hold/func/FF: -0.015974 ns (at least 0), u_slice0/rdat_data[302] to
            u_read_output.skid_data[4][302]$_DFFE_PP_/D; 1596 of 43949 endpoints miss, by 9.353 ns in all
            (the same hold miss in the shift mode)
    PASS  lvs          7 of 7 items passed, 5161 s
    PASS  drc          3 of 3 items passed, 8148 s
            note: the deck ran on 664 of the die's 3318 windows; --seed draws others
            note: 477379 markers lie in 15 rules that stock blocks break too, and are not judged

with ``lock``, ``design``, ``size``, ``structure``, ``rtl``, ``coverage``, ``placement``, ``power``,
``grid``, ``macros`` and ``corners`` passing too. Static drop is 1.34% on VDD and 1.31% on VSS.

Hold at FF is the new miss. The ECO repaired hold at FF with 10 ps of margin against the slices' fast
views and ended at +8.3 ps, and flat timing, with the slices' netlists and parasitics, reads +1.4 ps;
sign-off reads the same slice outputs 16 ps short. On P23b the same three readings were +7.5, -24.8
(at other endpoints) and -0.5 ps. Sign-off reads the slices' outputs earlier than the flow does by
more than the margin now that their tree is in SLVT; the next ECO needs its hold repair judged as
sign-off judges these outputs. The six slew pins are line and chain nets that the second line pass and
the hold buffers' routes moved after the slew repair.

Own checks in the same run: the scan shift simulations of both levels pass, and each fails on its
planted broken chain alone; the four-state reset check and the reset-path check pass and find their
planted faults; the target checks fail on flat timing (setup -226.7 ps at SS, hold -1.3 ps at SS) and
pass the rest, and their planted faults are found. The models step failed because ``rumur`` was not
installed on this machine; installed afterwards, ``make BUILD_ROOT=build/p24 model model-faults
model-cases`` passed on the same build (the three models in 21 to 42 s each, the faults found, the
counterexample run passing).

The rest of the top's run, after the first landing of these results::

    PASS  exceptions   3 of 3 items passed, 8661 s
    FAIL  clocks       14 of 16 items passed, 8662 s
            fail slew/func/TT: 64.45 ps (at most 60), u_read_fence.park_payload[2][0]$_DFFE_PP_/CLK; 7 of 16664 pins over
            (the same in the shift mode)
    PASS  constrained  19 of 19 items passed, 8662 s
    PASS  sdc          21 of 21 items passed, 8663 s
    PASS  routing      6 of 6 items passed, 9337 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       38 of 46 items passed, 0 s
            fail listed: 5 figures are not in runs/signoff.csv (--record writes them): bench_late_read_cycles, ...
            fail power_mw: 426.51, recorded as 76.076 (within 1.52)
            fail die_area_um2: 3.2654e+05, recorded as 3.1079e+05 (within 6.22e+03)
    SIGNOFF FAIL rmu (not signed off): 26 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults
    signoff: failed: own-checks rmu-signoff

Port skew passes at every corner (45.0 ps at SS against 50 ps; P18: 91.6 ps). The clock slew at TT
misses at seven of the read fence's park registers. The record fails because the top's figures in
``runs/signoff.csv`` come from an older layout and lack the late-answer figures: a whole top run with
``--record`` writes them. ``make signoff`` took 3 h 40 min.

Not run
-------

* No ECO was tried on P24b for setup or hold; the next steps below come from the paths and the wires
  read here.

Next
----

* Setup: the broadcast into slice 0 runs 150 to 165 um of wire for each 92 um segment, about 55 um of
  it on M4 and 25 to 45 um in M5 jogs between repeaters at different heights in the strip. Repeaters
  of one line placed at one height along the strip would leave each segment a straight run on M4 or
  M6; this is a change for the placement stages, to be judged at global route.
* Hold at FF: the ECO's hold repair must read the slices' outputs as sign-off does (sign-off reads them
  16 ps shorter than the ECO), or keep that much more margin at those endpoints alone.
* Slew: a slew check after the ECO's last routing, with buffers on the nets that it finds, and the
  read fence's gated clock nets, whose registers see 64 ps of clock slew at TT, given a tree.
* A whole top sign-off run with ``--record``, so that the top's figures are recorded for this layout.

P22: both levels rebuilt from an empty folder
=============================================

The machine stopped during run P21e, and every build folder was lost with it. Run P22 rebuilt both
levels from the committed files into an empty build folder, at commit ee89d8d (the flow of P21e; the
later commit 310c659 changes only the Makefile's bench target and the README), with ``THREADS=4``::

    make BUILD_ROOT=build/p15 LEVEL=rmu_slice THREADS=4 handoff
    make BUILD_ROOT=build/p15 LEVEL=rmu THREADS=4 SLICE_REMAKE=0 ROUTE_UNMET=1 handoff

Wall times from the build's ``logs/runtimes.txt``: the slice from synthesis to its three timing views in
under four minutes; the top's synthesis 18 s, placement and clock tree 4.4 minutes, global route 113 s,
detailed route 1,681 s, ECO 2,689 s, final stage, GDS and views 2.7 minutes.

What came out as before
-----------------------

* The slice: 57,027 cells at synthesis, and the final report's setup +13.6 ps at SS and hold +6.7 ps at
  FF, as in P14 and P11.
* The top's clock stage wrote a ``6_cts.odb`` with the SHA-256 of P19b's (a77f3c25...), so the top's
  routed database is P19b's, and its ECO is P21e's: 296 line nets routed anew on M4 to M7, setup -157.8
  ps at SS before the Vt swap and -162.9 ps after it, 12 slew repair cells, 924 hold buffers (hold at
  FF +7.0 ps in the ECO's own timing), 0 routing violations.

The slice's whole sign-off
--------------------------

``signoff run signoff/rmu_slice.toml -D build=build/p15 --out build/p15/signoff/rmu_slice -j 4 --record``
on the rebuilt slice (4,113 s)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 0 (all): rtl/rmu_slice_return.sv:289: u_return.tag_near[19] stuck at 0 ...
            note: survivor 8 (all): rtl/rmu_slice_select.sv:49: u_return.u_r_select.last[6] stuck at 0 ...
            note: survivor 27 (all): rtl/rmu_slice_combine.sv:177: reset_n stuck at 1 ...
            note: survivor 111 (control): rtl/rmu_slice_egress.sv:169: u_egress.issue_valid inverted
    SIGNOFF PASS rmu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The draw caught 27 of 30 and 19 of 20 in control (two more proved equivalent). Survivors 0, 8 and 27
are the kinds named after run P9 (the return state's distance counter, the candidate rotation's pointer
compare, the combine buffer's reset); 111, in the draw of 20 in control, inverts ``issue_valid`` in one
term of the egress (line 169), which was not looked into. They stand as weaknesses of the bench.
The figures went to ``runs/signoff.csv`` (one new figure, ``bench_late_read_cycles``, 319 cycles).

The top as rebuilt (P22)
------------------------

The final report gives setup -191.7 ps at SS (TNS -166.0 ns), 0 routing violations, zero yield-rule
violations and no slew or capacitance miss in the flow's own limits report. The worst path is the
request broadcast into slice 7 (``u_steering.req_data[65]`` over eight BUFx16f repeaters): the segment
from ``repeater_1646`` to ``repeater_1647`` took 160 ps. Its wires were compared with those of the routed
database before the ECO: ``repeater_1646_y`` had grown from 133.5 to 146.1 um (M2 46.8 um, M3 20.5 um,
M6 14.0 um against 5.2), while the line's other segments kept their wires. The ECO's line selection
had not taken the line up (setup WNS -162.9 ps after the Vt swap), so the segment was moved by the
routes of the hold buffers that followed, which the ECO does not judge again. The final report's hold (-15.5 ps at SS,
-41.9 ps at FF) is the known reading of the final stage, which reads its constraints before the
extracted parasitics (see :doc:`p19_top_line_lengths`); the ECO's own timing gives +7.0 ps at FF.

Own checks on P22 (``make BUILD_ROOT=build/p15 SLICE_REMAKE=0 THREADS=2 TARGETS_OUT=build/p15/targets
targets``): insertion across the levels 592.9 ps at SS (passes), skew 142.3 ps at SS and 115.4 ps at FF
(misses 100 ps), flat func setup -191.7 ps at SS (2,812 endpoints), flat hold -0.5 ps at SS (1
endpoint) and -16.7 ps at FF (651), SLVT 28.4% at the top and 18.9% in the slice.

Its sign-off (``--only parasitics,corners,slack,electrical,levels,placement,routing,ir,power,grid,macros``,
-j 8) was stopped after 4,044 s, once P22b had been built, to give that run the machine::

    PASS  placement    4 of 4 items passed, 419 s
    OPEN  electrical   7 of 13 items passed, 2963 s
            fail slew/func/SS: 1 pins over; worst repeater_10067/A 0.3308 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst repeater_10067/A 0.328 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst repeater_10067/A 0.3282 ns (at most 0.32)
            (the same three in the shift mode)
    PASS  parasitics   3 of 3 items passed, 2972 s
    OPEN  slack        41 of 42 items passed, 2974 s
            fail setup/func/SS: -0.18505 ns (at least 0), u_reset.u_clk_reset.stage[1]$_DFF_PN0_/QN to
            u_distributor.status_received$_SDFF_PP0_/D; 2182 of 43981 endpoints miss, by 85.34 ns in all
    PASS  corners      11 of 11 items passed, 2974 s
    PASS  power        4 of 4 items passed, 3796 s
    PASS  grid         7 of 7 items passed, 4044 s

``levels``, ``routing``, ``ir`` and ``macros`` did not report on P22.

P22b: the line nets judged again after the hold buffers
-------------------------------------------------------

Commit 1ddad92 makes the line selection a procedure and runs it a second time once the first round of
hold buffers is routed and extracted, before the second round of hold repair. On P22's routed database
(the same stage files, the ECO and later stages redone) the second pass took 16 more line nets up to M4
to M7, and the ECO ended at setup -161.8 ps at SS (TNS -134.8 ns in the ECO's timing, -165.7 ns in the
final report), hold +7.0 ps at FF, 0 routing violations, zero yield-rule violations, and no slew or
capacitance miss in the flow's limits report. The ECO took 3,865 s. The worst path of the final report
is now the reset synchronizer's path to the distributor's status register (-161.8 ps), then slice 0's
candidates into the return arbiter (-160.1 ps).

Own checks on P22b (the same command): insertion across the levels 593.0 ps at SS (passes), skew 142.4
ps at SS and 115.4 ps at FF (misses), flat func setup -161.6 ps at SS (2,811 endpoints; into slice 0
-147.3 ps from the distributor's lanes, into slice 7 -142.2 ps from the steering's line field), flat
hold -0.5 ps at SS (1 endpoint: ``scan_in[32]`` into the register block's request synchronizer) and
-16.7 ps at FF (656, the link response inputs into the distributor's slots), setup at FF and in the
shift mode passes, SLVT 28.4% at the top and 18.9% in the slice, channels 8.028 um, die 1.904:1.

P22b's sign-off
---------------

``signoff run signoff/rmu.toml -D build=build/p15 --out build/p15/signoff/rmu --only
parasitics,corners,slack,electrical,levels,placement,routing,ir,power,grid,macros -j 8`` at commit
1ddad92, and beside it ``--only clocks,sdc,constrained,exceptions,crossings -j 4`` with an output folder
of its own::

    PASS  placement    4 of 4 items passed, 464 s
    PASS  grid         7 of 7 items passed, 2618 s
    PASS  power        4 of 4 items passed, 3580 s
    OPEN  electrical   7 of 13 items passed, 3944 s
            fail slew/func/SS: 1 pins over; worst repeater_10067/A 0.3309 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst repeater_10067/A 0.328 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst repeater_10067/A 0.3283 ns (at most 0.32)
            (the same three in the shift mode)
    PASS  parasitics   3 of 3 items passed, 3952 s
    OPEN  slack        41 of 42 items passed, 3957 s
            fail setup/func/SS: -0.18509 ns (at least 0), u_reset.u_clk_reset.stage[1]$_DFF_PN0_/QN to
            u_distributor.status_received$_SDFF_PP0_/D; 2188 of 43981 endpoints miss, by 85.41 ns in all
    PASS  corners      11 of 11 items passed, 3957 s
    PASS  macros       7 of 7 items passed, 3959 s
    PASS  ir           2 of 2 items passed, 5131 s
    PASS  routing      6 of 6 items passed, 6646 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PARTIAL rmu (not signed off): 9 passed; open: slack, electrical; ...

    PASS  crossings    8 of 8 items passed, 1368 s

The second run reported ``crossings`` only: its ``clocks``, ``sdc``, ``constrained`` and ``exceptions``
audits, which took about four hours on P18, had not reported after more than two hours and were
stopped before landing.

Static drop 1.41% on VDD (at ``clkbuf_2_1__f_clk``) and 1.30% on VSS against the top's 2.5%, with ideal
supplies at the 37 M9 pin shapes; power 429 mW; 0 shorts, opens or rule violations in the routing
check over 95,606 signal nets; ``levels`` reads the slice's whole run above as PASS.

Sign-off's worst paths at SS: the reset path at -185.1 ps, slice 0's candidates into the return
arbiter at -154.6 ps, the response broadcast into slice 0 at -137.3 ps. Against P19b's sign-off
(-179 ps, 2,187 endpoints, 86.1 ns, slew over the limit at 7 pins up to 0.371 ns), the request
broadcast into slice 7 gains more than 44 ps (from -176 ps to no worse than -131.7 ps, the fifth path
of the report), the response broadcast into slice 0 gains 21 ps, slice 0's candidates into the return
arbiter stay at -155 ps, and the slew misses fall to one pin. The reset path, which no ECO pass
touches, reads 6 ps worse and stays the worst. It reads 23 ps worse here than in the flow's final
report (-161.8 ps). It starts at the reset synchronizer behind the north-west tap's three delay
buffers (launch at 528 ps), runs 1.02 ns through repair buffers east along the north strip and down
the east strip to an AND gate in the south-east, and returns west over four repeaters to the status
register.

Not run
-------

* The clock, SDC, constraint and exception audits on P22b (stopped, see above).
* The top's whole sign-off on P22 or P22b (about five hours, two of them DRC): DRC, LVS, the bench,
  coverage, the mutant draw, gate-level simulation, equivalence and the RTL check did not run on these
  databases. CI ran lock, design, bench, coverage and the top's mutant draw at commits 310c659 and
  1ddad92 (27 of 30 and 20 of 20 both times, 11 of 11 CI steps passing). DRC and LVS of the top last passed in the whole run on P19b, whose routing P22b keeps.
* Scan shift simulation of the rebuilt levels, and the four-state reset check beyond CI's run.
* The ECO on P22 was not tried with the second line pass alone moved later; P22b is the only variant.

Next
----

* The reset path: place the AND gate that joins the synchronized reset beside the distributor's status
  register, or give the status register a reset from a register near it, in the placement stages.
* Slice 0's candidates into the return arbiter (-155 ps at sign-off) and the response broadcast into
  slice 0 keep their wires: they need a line reroute on these paths at a lower slack mark, judged at
  global route, or the arbiter's registers nearer the west end.
* Skew across the levels (142.4 ps): the north-west tap launches the reset path late and clocks the
  steering 34 ps after the slices' registers, behind delay buffers that its own setup misses keep.

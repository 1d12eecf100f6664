P23: both levels laid out again on the mended RTL
=================================================

Three RTL changes after freeze, each with a bench case or an own check as its reason, needed new slice
views and a new top: the slice's R and B choice now takes the first ready tag in turn after the last
grant, and the turn moves only with a grant (e66e33c); ``rst_n`` reaches the register port's
``cfg_clk`` logic through one more register after its synchronizer (4856bca); and the register
block's ``clk`` side makes no access while it is in reset (5ecbecf). Both levels were built from
synthesis into an empty build folder with ``THREADS=4``::

    make BUILD_ROOT=build/p23 LEVEL=rmu_slice THREADS=4 handoff
    make BUILD_ROOT=build/p23 LEVEL=rmu THREADS=4 SLICE_REMAKE=0 ROUTE_UNMET=1 handoff

The cases behind the changes
----------------------------

* Late reads and late writes beside three streaming IDs (``make late-reads``, ``make late-writes``, and
  the end of the ``backpressure`` run): before the change 15 of 32 late reads and 8 of 32 late writes
  waited past the bound (the requests ahead of them in their slice, one grant in eight handshakes,
  the link's 40 cycles and the 10-cycle response path, and a quarter more), since a slice's grants fell
  in step with a rotation that moved at every pick. After it the late answers come within 302 cycles
  (reads) and 307 (writes) at full rate, against a bound of 422.
* ``make reset-paths`` on the RTL before 4856bca::

      FAIL u_registers.reg_ack core_reset_cfg_n
      FAIL u_registers.reg_rdata[31:0] core_reset_cfg_n
      FAIL u_registers.transfer_done core_reset_cfg_n

  and after it ``0 of 137682 register and macro input bits ... PASS``. No other register takes an
  asynchronously asserted reset as data: the 17 ``clk``-domain registers that see ``port_reset_n``
  have it in their own reset.
* The ``cfg_reset`` run, once its checks followed the new reset table, on 4856bca alone: ``read hit by
  rst_n at cycle 3 (held 0): 10, expected 82``. The ``clk`` side read the register again after its
  acknowledge was reset, from registers already in reset, while the port could still take the data.

The slice
---------

58,508 cells at synthesis (57,027 before, the two masks of the turn check in each choice), and the
final report's setup +10.0 ps at SS and hold +6.1 ps at FF, zero yield-rule violations, no limit
miss. Its whole sign-off at 3a66ecf (``--record``, 4,013 s with -j 4) gave SIGNOFF PASS: setup +10.6
ps at SS, hold +5.6 ps at FF, static drop 0.39%, coverage 100% of 511 lines and 175 branches, mutants
27 of 30 and 20 of 20 in control (two more proved equivalent), power 44.0 mW. The draw's survivors:

* 0, ``tag_near[19]`` stuck at 0 in one tag's distance step, and 27, the combine buffer's ``busy``
  without its reset, both of the kinds named after run P9;
* 6, ``below_shown[78]`` of the R choice stuck at 0. The bench never had a ready line at tag 78 with
  the turn below it and a higher tag on show. Commit f2a679d adds a case to the ``backpressure`` run
  that lands 28 late reads in a window of the tag ring at four places, and it fails with that fault
  put by hand into slice 0 or slice 7.

The whole sign-off again at f2a679d, with that case in the bench (``--record``, 4,349 s for the mutant
draw, -j 4), gave SIGNOFF PASS with the same timing and layout figures, mutants 28 of 30 (survivors 0
and 27 as above) and 20 of 20 in control, coverage 100% of 511 lines and 175 branches. Its figures are
in ``runs/signoff.csv``.

SLVT is 22.6% of the slice's cells (18.9% in P22).

The top (P23)
-------------

=================================  ===========================  ==========================
Stage (flow reports, SS)           P23                          P19b (the base of P22b)
=================================  ===========================  ==========================
Clock tree                         -60.9 ps                     --
Global route                       -210.6 ps / -211.5 ns        -218.3 ps / -156.4 ns
Detailed route                     -281.3 ps / -235.6 ns        -217.3 ps / -172.0 ns
=================================  ===========================  ==========================

Global routing ended with no overflow. The ECO stopped twice before it ran through, and each stop led
to a change of the ECO script:

* ODB-0372 when the north-west tap gave up two of its delay buffers: the first buffer's input was the
  second's still protected output (5ed9eb9).
* The final yield report found one trunk net off M6 and M7 (``clock_repeater_1_y``, 3 um of M2 at
  ``clock_repeater_2``'s input). The line nets taken up to M4 to M7 stood over that input, and the
  trunk's route came down 3 um away. Judged again at the end, routed anew with the 150 signal nets
  within a micron of that piece, it came back onto its layers (e44e905).

The ECO then took out five delay buffers at three taps, took 1,056 and then 165 line nets up to M4 to
M7, turned 1,401 cells to LVT, and put in 1,757 hold buffers (hold at FF +7.5 ps in its own timing),
with 0 routing violations and zero yield-rule violations. The final report gives setup -190.4 ps at SS
(TNS -248.1 ns), all on the response broadcast from the distributor's lanes into slice 0, and one
slew miss of 597 ps at ``u_read_output.out_data[409]$_DFFE_PP_/SI``: a line's last segment ran 376 um
from its repeater to that scan input, and slew repair adds no buffer on a routed net.

Own checks on P23 (``make BUILD_ROOT=build/p23 SLICE_REMAKE=0 THREADS=2 TARGETS_OUT=build/p23/targets
targets``): insertion 656.1 ps at SS at the steering's registers (misses 595 ps), skew 180.7 ps at SS
and 122.2 ps at FF, flat func setup -190.4 ps at SS (4,489 endpoints), hold -1.9 ps at SS (6
endpoints) and -25.1 ps at FF (2,004), SLVT 32.6% at the top, channels 8.028 um, die 1.904:1, slice
utilization 51.1% at global placement, pins and abstract as written.

P23b: buffers on a long segment
-------------------------------

Commit e44e905 adds to the ECO's slew step a pass for loads that repair leaves over ``slew_release``
(300 ps): each gets buffers like its driver at even steps of at most 100 um on the straight way from
the driver. On P23's routed database (the same stage files up to routing, the ECO and later stages
redone) it put three BUFx16f on ``repeater_10358_y`` (376 um). The rest of the ECO ran as on P23, with
179 line nets in its second pass and 1,769 hold buffers, and the final report gives setup -196.1 ps at
SS (TNS -247.0 ns), all on the response broadcast into slice 0, 0 routing violations, zero yield-rule
violations and an empty limits report. The 6 ps against P23 come with the reroutes.

Own checks on P23b (the same command in a build folder of its own): insertion across the levels 656.2
ps at SS (misses 595 ps) and 431.8 ps at FF, skew 180.6 ps at SS (between the return arbiter's
registers and the steering's) and 121.9 ps at FF (misses 100 ps), flat func setup -196.1 ps at SS
(4,429 endpoints, all from the distributor's send lanes into slice 0 among the worst), hold -2.4 ps at
SS (9 endpoints, link response inputs into the distributor's slots) and -24.8 ps at FF (1,960: the
link response inputs into the slots, ``axi_rready`` into the R output's read pointer, and the register
port's held fields), setup at FF and in the shift mode passing, SLVT 32.6% at the top (86,397
standard cells) and 22.6% in the slice. The slice alone gives 302.3 ps of insertion and 24.9 ps of
skew at SS (P22's slice: 275 and 15 ps); the top balances its taps to the slices' registers, and its
north-west tap, which clocks the steering, stays 52 ps late because its own registers miss setup.

Compared with P22b, every top figure is worse: setup by 34 ps, insertion by 63 ps (now a miss),
skew by 38 ps, flat hold at FF by 8 ps. The top was placed anew on a netlist with one more register
and on slice views whose clock arrives 27 ps later, and none of P19b's to P22b's layout came over.

P23b's sign-off
---------------

``signoff run signoff/rmu.toml -D build=build/p23 --out build/p23/signoff/rmu --only
parasitics,corners,slack,electrical,levels,placement,routing,ir,power,grid,macros -j 6`` at commit
e44e905, in a build folder of its own::

    PASS  placement    4 of 4 items passed, 414 s
    PASS  grid         7 of 7 items passed, 1987 s
    PASS  macros       7 of 7 items passed, 2386 s
    FAIL  electrical   13 of 14 items passed, 2992 s
            fail pending/*: nothing fails under the pending row rmu:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 2999 s
    OPEN  slack        39 of 42 items passed, 3000 s
            fail setup/func/SS: -0.19314 ns (at least 0), u_distributor.send_lanes[3][5]$_DFF_P_/QN to
            u_slice0/rsp_data[477]; 3709 of 43986 endpoints miss, by 182.8 ns in all
            fail hold/func/FF: -0.000534 ns (at least 0), u_slice1/rdat_data[12] to
            u_read_output.skid_data[2][12]$_DFFE_PP_/D; 3 of 43949 endpoints miss, by 0.00069 ns in all
            (the same hold miss in the shift mode)
    PASS  corners      11 of 11 items passed, 3000 s
    PASS  power        4 of 4 items passed, 3456 s
    PASS  ir           2 of 2 items passed, 4301 s
    PASS  routing      6 of 6 items passed, 5014 s
    PASS  levels       1 of 1 items passed, 0 s

Every slew, capacitance and fanout item passes (worst slew 0.299 ns at SS), so the pending row for
electrical was removed. Static drop 1.35% on VDD and 1.32% on VSS against the top's 2.5%, power 427 mW,
0 shorts, opens or rule violations over 98,126 signal nets. Sign-off's worst paths at SS are the
broadcast from the distributor's send lanes into slice 0 (-193.1 to -177.5 ps), then the reset
synchronizer's path to the distributor's status register at -176.9 ps.

DRC and LVS (``--only drc,lvs``) ran on P23 beside its ECO work: LVS passed (7 of 7 items, 1,239 s),
and the run was stopped in DRC to give P23b's runs the machine. On P23b the same run was killed by the
kernel for memory while three other sign-off runs and CI shared the machine, before it had reported.
Run again alone with -j 12::

    PASS  lvs          7 of 7 items passed, 1001 s
    PASS  drc          3 of 3 items passed, 2413 s
            note: the deck ran on 664 of the die's 3318 windows; --seed draws others
            note: 444914 markers lie in 13 rules that stock blocks break too, and are not judged

Not run
-------

* The top's clock, SDC, constraint and exception audits (last on P18), and its gate-level simulation,
  equivalence, RTL and crossings checks (last on P19b). CI ran the top's bench, coverage and mutant
  draw at 3a66ecf and f2a679d (28 of 30 and 20 of 20 both times, 13 of 13 CI steps passing).
* ``make signoff`` as a whole, and the scan shift simulation of either level on P23.

Next
----

* The response broadcast into slice 0 and the reset path: line reroutes judged at global route, or the
  distributor's send registers and the reset's AND gate placed nearer their loads.
* Insertion and skew across the levels: the top's taps follow the slices' registers, whose insertion
  rose by 27 ps, and the north-west tap stays late while its registers miss setup.
* Flat hold at FF (-24.8 ps): the ECO repairs hold against the slice's timing model, and flat timing
  reads the link response and register-port inputs 30 ps worse.

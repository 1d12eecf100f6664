P15: the top's third pass: stronger repeater lines, late clock taps, grid ends
============================================================================

Run P15 took the top again from its power grid to GDS (``BUILD_ROOT=build/p15``, ``THREADS=4``) on
the slice views of P14, which did not change. It follows the three misses that P14's sign-off left
open besides setup.

What changed
------------

The repeater lines of P14 started at their driver. A slice output or an OR4x2 drove the first 120 um
segment alone, so 30 slice outputs broke their capacitance limit and the segments reached slews up to
1.28 ns. A line now starts with a repeater beside its driver, and a driver in another strip than its
loads gets one more where the line meets the loads' strip. The repeaters are SLVT BUFx16f every 90 um,
and no load hangs more than a pitch behind its repeater (commits 7d1c5d5 and ffe23b3).

The clock script only delayed early taps, and the return arbiter's group came last (631 ps at SS).
A tap that comes more than 15 ps after the slices' registers now moves one buffer up the tree a round.
Far taps can then hang on a long net, so the ECO stage feeds a tap more than 150 um from its driver
through tap buffers, and routes and extracts them before its hold repair.

pdngen ended each M7 strap on the edge of the last M8 strap that it joins, so V7.M7.EN.1 failed at the
north edge. Those ends now go on by 50 nm.

Trials at global route
----------------------

All from the global placement of P14, with repair, at SS (hold at FF):

==========================================================  ========  ========  =========
Repeater lines                                              WNS (ps)  TNS (ns)  Hold (ps)
==========================================================  ========  ========  =========
BUFx12 LVT every 120 um, head repeater                      -315      -581      +4.7
the same, head's input net left to repair                   -331      -466      +5.7
the same, SLVT                                              -307      -345      +5.2
BUFx12 LVT, late taps moved up                              -298      -424      +5.7
BUFx12 SLVT every 90 um, late taps moved up                 -202      -300      -9.9
BUFx16f SLVT every 120 um, late taps moved up               -192      -204      +5.9
BUFx12 SLVT every 120 um, crossing repeater, short tails    -268      -336      +5.1
BUFx12 SLVT every 90 um, crossing repeater, short tails     -257      -259      +3.5
==========================================================  ========  ========  =========

The SLVT trials' worst ends include scan paths into the link request unit, which the flow times at the
functional period and sign-off's shift mode at 10 ns. The crossing repeater and the short tails took the
global route's slew misses from 388 to 17 (worst 0.41 ns). The run combines BUFx16f, 90 um, the crossing
repeater and the short tails.

Routing, ECO and GDS
--------------------

``make BUILD_ROOT=build/p15 LEVEL=rmu THREADS=4 SLICE_REMAKE=0 ROUTE_UNMET=1 handoff`` at the state of
commit 2bba99f. Global route after repair reached -276 ps and -212 ns, its worst end the reset
synchronizer's path across the die to the distributor. Detailed routing ended with no violations, and
the ECO stage fed three taps through five tap buffers, swapped 996 cells to LVT and added 1,696 hold
buffers, with clean incremental routing.

=================================  ==============  ==============  ==============
Flow's report, extracted           P14 final       P15 8_route     P15 final
=================================  ==============  ==============  ==============
Setup WNS / TNS at SS              -534 / -694 ns  -304 / -357 ns  -271 / -338 ns
Setup WNS at FF                    -157            -51             -6.7
Hold WNS at SS / FF                -- / -5.5       -2.5 / -59.6    +19.8 / -20.9
Slew misses at SS (worst)          1,564 (1.28 ns) 26 (0.58 ns)    24 (0.44 ns)
Capacitance misses                 30              0               0
Router violations                  0               0               0
=================================  ==============  ==============  ==============

The 8_route column has the two far south taps on 360 um of wire (0.58 and 0.53 ns of slew), which the
ECO's tap buffers mend. The final report reads the SPEF for each corner. Its hold misses at FF are the
read output's ports (``axi_rdata``, 24 ends), whose registers are clocked 88 ps before the register
that the port budget refers to; the ECO's repair, in one session with both corners, saw +4.4 ps there.
Yield rules on the final database: zero violations (29,100 padded cells, 215 trunk nets on M6 and M7,
3,080 reserved M7 tracks). SLVT share 29.0% of 84,322 standard cells (``make targets``).

The trial with a bound on the tap moves (40 ps late, driver within 150 um) built another tree, and its
detailed route did not converge: 351 violations at slice 0's egress pins near (112, 349) um, where
repair buffers crowd the slice's pins, and 118 after the ECO's routing. That bound was taken back.
The run was rebuilt from its clock tree stage in a clean folder after that trial; its routed report is
the same as the first build's, byte for byte.

Own checks
----------

``make BUILD_ROOT=build/p15 SLICE_REMAKE=0 THREADS=2 TARGETS_OUT=build/p15/targets targets``:

==================================  ===========================================================
Check                               Result
==================================  ===========================================================
Top SLVT share                      pass: 29.0% of 84,322 cells
Insertion across levels             fail at SS: 642.1 ps (read output's skid registers); 449.5 ps
                                    at FF
Skew across levels                  fail: 152.7 ps at SS, 121.8 ps at FF; slices' registers 526 to
                                    570 ps, the top's 489.5 to 642.1 ps at SS
Flat setup, func                    fail: -270.6 ps at SS (4,165 ends), -6.7 ps at FF (7 ends)
Flat hold, func                     pass: +19.8 ps at SS, +4.4 ps at FF (P14: -6.3 ps at FF)
Flat shift                          pass: setup +420.8 / +703.6 ps, hold +19.8 / +4.4 ps
Outline, channels, slice checks     pass, unchanged (2.000 to 1, channels 8.03 um)
==================================  ===========================================================

The read output stands at the west end of the south strip, under the south-west tap, which the clock
stage moved onto the trunk end's net 368 um away and the ECO feeds through two tap buffers. At
placement that group came at 542 ps against the slices' 489 ps, and the tap move made it no earlier.
The earliest registers are the return arbiter's, under the south-east-0 tap with a delay buffer.

Sign-off
--------

``signoff run signoff/rmu.toml -j 8 --record`` on this build, from a clean checkout of 2bba99f, after
the slice's report was in place. It had not finished when this was written. Reported after two hours:

============  ======  ===============================================================================
Check         Result  Lines of the report
============  ======  ===============================================================================
drc           pass    3 of 3 items (P14: 74 markers of V7.M7.EN.1 at the north edge)
lvs           pass    7 of 7 items
power, grid   pass    4 of 4 and 7 of 7 items (P14: power could not run)
electrical    open    ``slew/func/SS: 14 pins over; worst load_slew145913/A 0.4002 ns``, 6 pins at TT
                      and FF (``repeater_10135/A 0.3916 ns``); capacitance passes (P14: 1,564 pins to
                      1.28 ns, and 30 slice outputs over capacitance)
slack         open    ``setup/func/SS: -0.24832 ns ... send_lanes[2][3] to u_slice0/rsp_data[374];
                      4653 of 43981 endpoints miss``; TT -81.8 ps (178 ends); FF setup passes;
                      ``hold/func/FF: -0.000722 ns ... u_slice7/egr_data[108] to
                      u_link_request.middle_word[108]``, 7 ends (P14: setup -478 ps, hold -9.2 ps)
============  ======  ===============================================================================

lock, design, size, structure, equiv, bench, coverage, rtl, gatesim, mutants, placement, parasitics
and corners passed as well; antenna, frozen and rebuilt do not apply. crossings, macros, routing, ir,
clocks, sdc, constrained, exceptions, levels and record had not reported.

What is left: the setup misses are crossings of the die in one cycle (the response broadcast, the
slices' egress and R chains, the reset synchronizer's path to the distributor), the slew misses sit on
a repair buffer by slice 0's egress pins and on a few kept repeater inputs, and the clock's late group
is the one whose tap the clock stage moved far from its group.

P21: long nets routed anew in the ECO, and the whole sign-off of P19b
=====================================================================

Run P21 reran the top's ECO and later stages on P19b's routed database (``8_route.odb`` of P19b,
``BUILD_ROOT=build/p15`` in cache folders of their own, ``THREADS=4``, the slice views of P15
unchanged). The stages before the ECO were not redone: their inputs are unchanged, and the clock stage,
rerun once after its procedures moved into ``flow/rmu_clock_groups.tcl``, wrote a ``6_cts.odb`` with the
same SHA-256 as P19b's. Five ECO variants were run, P21a to P21e. P21e is the flow of commit ee89d8d; the machine stopped
during its final stage, its build folder was lost with every other one, and the layout that stands is
its rebuild from an empty folder, run P22 (:doc:`p22_clean_rebuild`).

Cause
-----

On P19b's routed top, 6,270 of the 10,830 repeater line nets carried more than 5 um of wire on M1 to M3,
54 um on average, and each 90 um segment took 100 to 135 ps at SS. The lines' own nets are the ones that
the setup misses run through (request broadcast into slice 7, response broadcast into slice 0, slice
0's candidates into the return arbiter). Among the line nets with that much low wire, 648 had a driver
with less than -150 ps of setup slack, 1,282 less than -125 ps and 4,359 less than 0.

The clock stage had balanced the taps on placement estimates. On the extracted wires the north-west side
came 26 to 34 ps after the slices' registers, and several small taps 20 to 50 ps after them, each still
behind delay buffers of its own.

Changes
-------

* The ECO balances the taps again on the extracted wires. A tap whose registers come more than 15 ps
  after the slices' takes out the delay buffers nearest it that bring it nearest the slices', but no
  more delay than its registers' worst setup slack. On P19b three small taps (49 registers in all) lost
  one buffer each; the north-west, link, west and south-west taps have failing paths into their
  registers and kept theirs.
* Each repeater line net whose driver has less than -150 ps of setup slack, or whose load sees more than
  300 ps of slew, and that has more than 5 um of wire on M1 to M3, loses its wires and is routed anew
  with its layers held to M4 to M7. On P21c and P21e that took 300 nets, with an overflow of 1,555 in the
  incremental global route and 56,648 violations at the first detailed pass, which the router cleared.
* Slew repair keeps 5% of the limit in hand and leaves the hold buffers out.

Trials not kept
---------------

* P21a: the tap balancing alone. Setup -217.2 ps in the final report, as P19b.
* P21b: every line net on a failing path with more than 5 um of low wire (4,370 nets) routed anew. The
  incremental global route overflowed by 91,432 tracks and the first detailed pass left 312,877
  violations (``DRT-9910``: the layout does not close). Stopped.
* P21c: the kept selection, with the slew repair free to use the hold buffers. Setup -161.9 ps, but 12
  slew misses in the final report, seven of them on HB1xp67 cells that the repair had put on nets of
  about 70 um in the steering's corner (330 to 368 ps once routed).
* P21d: the selection widened to any net whose pins span 40 um or more, for the reset synchronizer's
  path to the distributor (20 repair buffers in a row along the north and east strips). It took one net
  more than P21c, since that path's nets already run on M6 and M7, and was stopped.

P21e, as far as it ran
----------------------

P21e ran the flow of commit ee89d8d on P19b's ``8_route.odb``. Up to the Vt swap it matched P21c: setup
-157.8 ps at SS after the rerouted nets and -162.9 ps after the swap. Slew repair, now kept off the hold
buffers, added 12 cells, and hold repair 924 buffers (hold at FF +7.0 ps). The machine stopped while the
ECO's last detailed route or the final stage ran; nothing of P21e's final report was read.

P21c's final database, read with the project's own checks before it was dropped: insertion across the
levels 592.9 ps at SS (passes), skew 142.3 ps at SS and 115.4 ps at FF (misses 100 ps), flat func setup
-161.7 ps at SS (2,823 endpoints; worst the reset synchronizer's path to the distributor's status
register, then slice 0's candidates into the return arbiter at -158.7 ps and the request lanes into
slice 0 at -151.6 ps), flat hold -0.5 ps at SS (1 endpoint) and -16.9 ps at FF (664), SLVT 28.4%.

The reset path
--------------

The reset synchronizer's path to the distributor's status register is now the worst at SS. Its nets
already run on M6 and M7: the path leaves the synchronizer in the north-west corner, runs east along
the north strip and down the east strip to an AND gate in the south-east, and returns west over four
repeaters to the status register in the return region, about 1,200 um in one cycle. No reroute in the
ECO can mend it; it needs the status register's reset from a register nearer it, or the gate placed
beside the register, which is a change for the placement stages.

Whole sign-off of P19b, as far as it ran
-----------------------------------------

``signoff run signoff/rmu.toml -D build=build/p15 --record`` at commit 58c21a8 on P19b's database (the
whole run, every check) was cut off by the same stop. Its log had reached these results:

* PASS: lock, design, size, structure, equiv, rtl, bench (16 runs), coverage, gatesim (24 runs),
  mutants (the survivors are named in the README: two now caught, one equivalent, one not caught),
  lvs (3,364 s), drc (8,182 s), grid, power, macros, placement, parasitics, corners.
* OPEN: electrical (7 of 13 items) and slack (41 of 42 items; setup at SS).
* Not reported, since the run stopped first: crossings, ir, clocks, sdc, constrained, exceptions,
  routing, goals, levels.

No record row was written, since the run did not end.

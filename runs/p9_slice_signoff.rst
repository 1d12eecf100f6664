P9: slice grid over the register files, the atomic RTL, and the slice's whole sign-off
=====================================================================================

Two changes reached the slice after run P8. The register files got M5 straps of their own, and the
RTL gained the atomic register, its credit and the atomic B pins (about 2,900 more cells). The slice
was built from synthesis to its views with ``make LEVEL=rmu_slice THREADS=4 handoff`` at commit b205907
and signed off whole with ``signoff run signoff/rmu_slice.toml -j 4 --record`` on that checkout.

Static drop
-----------

In run P8 the east register file (``u_ort.u_mask``) dropped 0.531% against the slice's 0.5%. Its
supply pins are 45 M4 bars 8.3 um long, and only two core M5 straps crossed them, so the current
travelled up to 4 um along thin M4. The ORT macros now have a macro grid of their own with M5 straps
every 2.16 um (four a macro, the core straps cut out over them) and vias to M6. On the old RTL
(commit 9df3f3d) the drop fell to 0.45% on VDD and 0.38% on VSS; on the final database it is 0.38%.

=======================  ==========  ==========
Figure                   P8          P9
=======================  ==========  ==========
Static drop, worst net   0.531%      0.38%
Setup WNS, SS            +12.4 ps    +10.8 ps
Hold WNS, FF             +7.3 ps     +6.7 ps
Synthesized cells        54,091      57,021
Standard-cell area       13,127 um2  13,468 um2
Utilization (routed)     52%         53.3%
Router markers           0           0
=======================  ==========  ==========

The timing figures of P9 are sign-off's (5% derate, extracted parasitics); the layout flow's own
final report gave +13.6 ps and +6.7 ps.

Faults found on the way
-----------------------

- The clock tree stage stopped: with the new netlist the leaf driver nearest a register file was a
  clock gate, which has no input A to hang the macro's clock buffer on. Only leaf buffers are taken now.
- Global routing then stopped at its own gate with 1.6 ps of hold at the fast corner on
  ``u_ort.u_mask.u_macro/wdata_in[49]``. Repair had met it on the incremental routes, and routing from
  scratch moved the wires. A second hold round after the final global route mends it (+7.1 ps).
- The final global route reported an overflow of 2 tracks on 2 gcell edges, which the gate let
  through. Detailed routing ended with no marker.

Sign-off
--------

A whole run on the old RTL and the new grid (commit 9df3f3d) passed every check in 49 minutes, the
mutants with them, and failed only ``record``, for which ``runs/signoff.csv`` had no row yet. On the
final checkout every check passed except ``mutants``, in 62 minutes::

    PASS  equiv        6 of 6 items passed, 319 s
    PASS  slack        36 of 36 items passed, 1397 s
    PASS  bench        15 of 15 items passed, 1631 s
    PASS  coverage     3 of 3 items passed, 1786 s
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed, 3290 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL rmu_slice (not signed off): 26 passed; failed: mutants

Coverage is 100% of lines and 99.4% of branches. Clock skew is 15 ps and latency 275 ps, IR drop 0.38%,
power 44.3 mW. The survivors are in the return state's distance counters (0, 29, 106), the candidate
selection's pointer compare (8), the tag class compare of an atomic with data (13), the combine
buffer's reset and oldest-entry choice (27, 95) and the egress's atomic issue rule (7, new logic). They
are bench weaknesses, and the slice's draw stays open until the bench catches them. The record check
wrote 43 figures to ``runs/signoff.csv``.

Second whole run
----------------

With the sharper bench (commit a1abbe5) the slice was signed off whole again on the same layout, in
56 minutes. Every check passed, the mutant draw with 26 of 30 (86.7%) and 19 of 20 in control, and
coverage with 100% of lines and 99.4% of branches. The run still reported one failure::

    FAIL  mutants      2 of 3 items passed, 2879 s
            fail pending/*: nothing fails under the pending row rmu_slice:mutants: remove the row
    SIGNOFF FAIL rmu_slice (not signed off): 26 passed; failed: mutants

The pending list was read when the run started, and still held the row for the draw that now passes.
The row was removed in the next commit; a whole run on that commit has not been made, so the slice is
not yet signed off.

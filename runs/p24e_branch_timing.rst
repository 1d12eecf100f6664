P24c to P24e: the top's ECO times the long tree branches as sign-off does
=========================================================================

Runs P24c, P24d and P24e are the top's ECO stage run again on P24b's routed database (its floorplan,
placement, tree and routing unchanged), each with ``make BUILD_ROOT=build/p24 LEVEL=rmu THREADS=8
SLICE_REMAKE=0 ROUTE_UNMET=1 handoff``. The slice is P24, unchanged, signed off in ``make signoff`` at
ebfa2e1 (see :doc:`p24_b_copies`).

Why sign-off missed hold where the flow met it
----------------------------------------------

On P24b sign-off missed hold at FF by 16.0 ps at 1,596 endpoints, the slices' read data outputs into
the R output's skid registers, where the ECO's own repair had left +8.3 ps. Read on P24b's routed
database in one session with the flow's libraries and constraints:

* The flow's extraction (``extract_parasitics``, either handed to the timer at once or by SPEF read per
  corner) gives +2.0 ps of hold at FF and -226.7 ps of setup at SS. Setting the cut layers' resistance
  in ohms beforehand changes nothing: the platform's RC settings already do so.
* Sign-off's own parasitics of that layout (its ``parasitics`` step), read into the same session, give
  -15.8 ps at the endpoint that sign-off reports at -16.0 ps, and setup -236.7 ps, as sign-off does.
* The difference lies in the capture clock, 342.6 ps in the flow against 375.6 ps, and there in one
  stage: the wire from the south trunk's end to the buffer of its west branch takes 59.9 ps in the
  flow's parasitics and 86.2 ps in sign-off's. The wire to the east branch's leaf buffer takes 56.7 and
  86.2 ps. Both run about 290 um to their buffer, beside a second load. Every other tree net agrees
  within 8 ps, the 359 um trunk to the south end, which has one load, within 0.6 ps.
* Sign-off's extraction writes that branch as a few resistors, one of them 3,172 ohm, where the flow's
  writes it in pieces of about 50 ohm. A larger resistor limit in the flow's extraction
  (``-max_res``) left the stage at 82.4 ps. Sign-off's layout database has an older schema than the
  flow's tools read, so its extraction is another program's.

P24c: repeaters on the long branches
------------------------------------

The ECO fed every tree buffer more than 200 um from its driver through buffers every 100 um (two on
each of the two nets). The branches came out 23 ps later at FF in the flow (three stages of 29.5, 41.3
and 35.5 ps where one of 83.5 ps stood), the ECO found 2,185 hold misses and put in 1,067 buffers, and
the second pass of line reroutes rerouted 735 nets with an overflow of 16,366 on the way. The final
report gave setup -263.8 ps at SS (P24b: -226.7 ps), on the response broadcast into slice 0 with
segments of 103 to 118 ps. The last slew pass put buffers at four loads 1 to 6 um from one driver whose
net had 545 ps, and their inputs had the same. Dropped.

P24d: the long branches derated in the ECO
------------------------------------------

Commit 2a01f28. The ECO times each trunk net with more than one load, one of them more than 200 um from
its driver, with a late wire derate of 1.5 (the two nets above). On P24b's final database that derate
gave the worse stage 112.4 ps, as sign-off did, and 16.5 ns of hold misses at FF against sign-off's
16.6 ns. The constraints that sign-off reads are unchanged. The same commit routes the gate nets whose
registers see more than 45 ps of clock slew at SS on M4 to M7, and runs repair and buffers loads over
300 ps once more after the last routes.

The ECO found 2,680 hold misses and put in 1,339 buffers; hold at FF in its derated view +9.0 ps. The
second pass of line reroutes took 701 nets (overflow 14,557 on the way). The final report (no derate)
gives setup -254.8 ps at SS, hold +1.4 ps at FF and -2.2 ps at SS, no pin over a limit, 0 routing
violations. Read on the final database, the worst slews at SS were 299.8 ps at 16 chain and repeater
inputs, and the read fence's park registers behind ``u_read_fence._1145_`` saw 71.9 ps of clock slew at
SS: taken up to M4 to M7 that net came out 71 um long against 63 um before, with more vias. Not signed
off.

Sign-off of P24d
----------------

``signoff run signoff/rmu.toml -D build=build/p24 --out build/p24/signoff/rmu -j 8 --record`` at
93d7a6a (the ECO of 2a01f28), 10,047 s, beside the own checks on the same build::

    OPEN  slack        37 of 42 items passed
            fail setup/func/SS: -0.26727 ns, u_distributor.send_lanes[1][1]$_DFF_P_/QN to
                 u_slice0/rsp_data[245]; 5806 of 43986 endpoints miss, by 346.5 ns in all
            fail setup/func/TT: -0.097251 ns ... 95 of 43986 endpoints miss, by 1.496 ns in all
            fail setup/func/FF: -0.002016 ns ... 1 of 43986 endpoints miss
            fail hold/func/FF: -0.007991 ns, u_slice1/req_atomic_credit to
                 u_steering.atomic_credit_pulse[1]$_SDFF_PP0_/D; 11 of 43949 endpoints miss
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 5 pins over; worst repeater_10233/A 0.3624 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed   (clock slew at TT 56.567 ps, port skew 44.6 ps at SS)
    SIGNOFF OPEN rmu (not signed off): 27 passed; open: slack, electrical

The hold miss of P24b at the R output's skid registers is gone; the 11 endpoints left sit under the
north-west tap, whose branches the two extractions read within the derate's threshold. The slew misses
are the same line segments as on P24b, which the flow reads under 285 ps. Power 426.8 mW, static drop
1.34% on VDD, DRC (664 windows), LVS and the routing check pass. Own checks on this build: insertion
510.1 ps and skew 81.1 ps at SS, 355.4 and 59.2 ps at FF; flat setup -254.7 ps at SS (6,208
endpoints) and flat hold -1.4 ps at SS at three AXI inputs; scan shift of both levels, four-state,
reset-path and model checks and their planted faults pass.

P24e: a tree buffer for the slow gate nets, a tighter last slew pass (dropped)
------------------------------------------------------------------------------

On top of P24d, the ECO gave each gate net whose registers saw more than 55 ps of clock slew at SS a
clock buffer among its registers instead of new layers (three of the read fence's nets; at 45 ps, a
first try stopped after the clock edits, the rule also took three of the distributor's nets, which
sign-off had passed), and the last slew pass kept 12% of the limit in hand (repair with
``-slew_margin 12``, then buffers at loads over 280 ps). The ECO put in 1,353 hold buffers; the last
pass added 39 cells by repair and 15 buffers, one of which legalisation moved 98.6 um, and its
incremental global route of 1,270 nets overflowed by 5,437 tracks. The last detailed route stopped
with 3,974 violations (3,847 in the final check) and 14 wiring faults; the final report gave setup
-263.7 ps at SS. The run was stopped before its views and was not signed off; the ECO script went back
to P24d's (2a01f28), and P24d's databases and views were put back in the build from a copy, with their
stamps, so that make finds them up to date.

Next
----

* Hold without crowding the south strip: the slices' read data into the R output's skid registers needs
  about 20 ps more at FF than the flow's parasitics show. In the top that took 1,339 hold buffers in the
  strip that the response broadcast crosses, and setup there fell from -226.7 ps (P24b) to -254.8 ps
  in the flow. The margin kept inside the slice (a minimum delay on its read data outputs, which its own
  flow then meets), or the R output's gates clocked from higher up their tap's tree, would leave the
  strip as it was on P24b.
* The two long branches under the south trunk's end: a shape on which both extractions agree, built at
  the clock stage (a shorter reach for the tree builder, or the branch point nearer each branch), judged
  on sign-off's parasitics.
* Slew: the last slew pass needs room for sign-off's reading of long wires, by buffers that move no
  other cell; a repair that resizes cells on the routed top (P24e) left the route open.
* Setup: the lines' repeaters at one height along the strip, as listed after P24.

P16 and P17: slew and line trials on the top, and the whole sign-off of P15
===========================================================================

Two trials followed run P15, each aimed at the lines of repeaters along the strips. Neither gained, so
neither was committed, and P15 stays the top's best routed database. The whole sign-off of P15 was
run again to its end in the meantime, since the first run had not finished when P15 landed.

Sign-off of P15 to its end
--------------------------

The second whole run of 2bba99f on the P15 build took 2 h 47 min to the DRC check and 4 h 28 min to
the clock and constraint audits (-j 8). Of the checks that had not reported in the first run,
placement, grid, macros, crossings, power, ir, parasitics, constrained, sdc, exceptions, routing and
goals pass. clocks fails on port skew and clock slew, and levels fails because the slice report placed
beside the build was not taken as a judgement of the slice GDS that the top read; both had not been
seen before and now stand in the pending list. The verdict is SIGNOFF FAIL, with 25 checks passed. The
timing and slew results agree with the first run to the last digit.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 4878 s
   PASS  ir           2 of 2 items passed, 8299 s
   PASS  drc          3 of 3 items passed, 10024 s
   FAIL  clocks       fail port_skew/func/SS/clk: 0.093592 ns (at most 0.05), u_return.read_room[0]
                      at 0.4609, mean 0.5545; 6 of 6875 port registers over
                      fail slew/func/TT: 95.734 ps (at most 60), u_steering.req_id[0]; 60 pins over
   PASS  constrained  19 of 19 items passed, 16094 s
   PASS  sdc          21 of 21 items passed, 16098 s
   OPEN  electrical   fail slew/func/SS: 14 pins over; worst load_slew145913/A 0.4002 ns (at most 0.32),
                      repeater_10135/A 0.3949 ns
   OPEN  slack        fail setup/func/SS: -0.24832 ns, u_distributor.send_lanes[2][3]$_DFF_P_/QN to
                      u_slice0/rsp_data[374]; 4653 of 43981 endpoints miss
                      fail setup/func/TT: -0.081757 ns, 178 endpoints
                      fail hold/func/FF: -0.000722 ns, u_slice7/egr_data[108] to
                      u_link_request.middle_word[108]$_DFFE_PP_/D; 7 endpoints

P16: splitting long line segments in the ECO
--------------------------------------------

On the routed, extracted P15 top the worst slews sat at line repeaters whose input comes down a
channel between slices 0 and 1, 320 to 330 um in one segment (repeater_10135/A 0.395 ns in sign-off),
and at small drivers by slice 0's egress pins, where the router led nets 2.5 times their span (108 um
of wire for 42 um). The trial ECO fed each long segment through kept BUFx16f repeaters at even steps,
repaired slew on the nets that are not kept, and raised the ECO's hold margin from 5 to 12 ps for the
0.7 ps hold miss at FF.

* With every segment over 150 um or whose input slew was over 256 ps split (146 segments, 176
  repeaters), the ECO's router went down from 19,148 violations to about 23 and then stayed between 23
  and 342 for five iterations. The run was stopped.
* With segments over 200 um or over 304 ps (45 repeaters), slew repair resized 14 cells and added 16
  buffers, and hold repair put in 2,625 buffers (P15: 1,696). The repeaters meant for the middle of the
  channels found no free site there and were legalized into the west strip at x = 26 um, so the split
  segments became 256 to 330 um of wire on each side and their inputs saw up to 786 ps of slew. The
  ECO left 9 router violations at slice 0's north-east corner and in the link region.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - P15
     - P16
   * - Setup WNS at SS (ps)
     - -270.6
     - -276.1
   * - Hold WNS at FF (ps)
     - -20.9
     - -25.1
   * - Worst slew (ps)
     - 437
     - 786
   * - Router violations after the ECO
     - 0
     - 9

A repeater cannot stand in a channel, so a line that crosses the slices' row must do it in one
segment. What is left is to send such lines round the slices or over them on M7 at lower resistance,
which is a change to the repeater plan at placement, not an ECO.

P17: line nets kept to M4 to M7
-------------------------------

In the routed P15 top each 90 um line segment carried 127 to 167 um of wire spread over all seven
layers and took 90 to 145 ps at SS. P17 rebuilt the top from its floorplan with the 10,725 line nets
kept to M4 to M7 by the router's per-net layer range (set in the tool hook, see tools/), off the M2
and M3 wires whose resistance is two to three times that of M4 to M7.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - P15
     - P17
   * - Setup WNS / TNS at SS
     - -278.5 ps / -261.3 ns
     - -335.7 ps / -348.6 ns
   * - Hold WNS at SS
     - +14.1 ps
     - +10.6 ps
   * - Tightest area (south strip, x = 405 um)
     - 123%
     - 125%

In the north strip the line stages fell to 70 to 78 ps. In the south strip they stayed at 105 to 143
ps, with 41 to 49 fF on each segment against 32 to 38 fF in P15, because the lines there now wind
round each other on the fewer layers. A cut across either strip of P15's global route meets 1,170 to
1,500 nets, 600 to 710 of them line nets, and the horizontal guides use 64 to 71% of M4 and M6 and
about half of M2. The strips have no room to take all lines onto the upper layers, and the worst path
became the reset synchronizer's path to the distributor (-335.7 ps), through 19 buffers that repair
placed ahead of a line of four repeaters. The trial was not routed further.

What follows
------------

The setup misses come from the width of the strips rather than from the cells on the paths. The
outline is frozen, so the next pass looks at which buses share the south strip and at routing the
lines that cross the slices' row over them on M7.

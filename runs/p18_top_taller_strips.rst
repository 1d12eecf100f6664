P18: taller strips on the top, gated clock trees, trunk rerouting in the ECO
==========================================================================

Run P18 took the top from its floorplan to GDS and views again (``BUILD_ROOT=build/p15`` in a cache
folder of its own, ``THREADS=4``, the slice views of P15 unchanged), at commits f2459b4 and bb02d5f.
Its setup miss at SS fell from 270.6 to 245.2 ps and its total from 338 to 207 ns, and the fast-corner
misses of flat timing are gone. It is the top's best routed database, and the hand-off views come from
it.

Cause
-----

P15's misses are crossings of the die in one cycle, and each 90 um segment of a repeater line had 127
to 167 um of wire over every layer, M2 included. The strips were 44.8 um high, and a cut across a strip
met 1,170 to 1,500 nets with 64 to 71% of its M4 and M6 tracks taken. Keeping the lines to M4 to M7
(P17) only moved the crowding. The die's outline leaves room: "about 2:1" is held to 2.0 within 5%, so
the die can be 414 um high at 788.4 um.

Changes
-------

* Die 788.4 x 414.18 um (1.90 to 1), slices at y = 55.104 um, strips of 54.8 um north and south. The
  slice outline is unchanged.
* Gated nets whose registers spread over more than 60 um get a tree of their own (41 nets). P15's
  sign-off found 96 ps of clock slew at TT behind four of the steering's gates, against 60 ps.
* Hold margin 8 ps (5 before), for P15's 0.7 ps hold miss at FF.
* The ECO destroys and reroutes each clock trunk net that the router left with a piece over a micron
  off M6 and M7.

A variant with the P17 layer range on the lines as well (P18b, same floorplan) read -372.0 ps and
-391.7 ns at global route, and was stopped there.

Global placement put one scan hop across the die, from the link request register in the north-east
corner to the B output register on the west edge (SI pin, -307 ps at placement). It is a func-mode
path only in the flow's SDC, which leaves ``scan_en`` free; sign-off holds ``scan_en`` low in that
mode. By global routing it was no longer among the flow's worst paths, and flat timing in the shift mode
passes.

First ECO, not kept
-------------------

The first ECO also delayed the clocks of port registers that came more than 40 ps before their mean
(673 registers, 240 BUFx4 delay buffers), against P15's port skew of 93.6 ps. Every such buffer makes a
short net from a clock gate or a buffer to another buffer, which counts as a clock trunk, and the router
kept 24 of those on M2 to M4: the yield rules failed with 24 violations, and hold repair needed 4,488
buffers. The delays were taken out of the ECO, and port skew stays open.

The routed database before the ECO also failed the yield rules, with 25 violations: M2 pieces of 10 to
46 um on eight trunk nets in the north strip (``clknet_leaf_0_clk``, ``clknet_2_1_0_clk`` and others).
The router treats the trunks' layer range as a preference. The ECO now reroutes such nets, and its
second run left none.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow reports, SS unless named)
     - P15
     - P18
   * - Setup at global route (WNS / TNS)
     - -278.5 ps / -261.3 ns
     - -193.0 ps / -166.0 ns
   * - Setup after detailed route
     - -303.7 ps / -356.6 ns
     - -283.1 ps / -242.2 ns
   * - Setup, final (WNS / TNS)
     - -270.6 ps / -337.7 ns
     - -245.2 ps / -207.0 ns
   * - Setup at FF, final
     - -6.7 ps
     - +35.8 ps
   * - Hold at FF, final
     - -20.9 ps (output ports)
     - +7.7 ps
   * - Router violations / yield-rule violations
     - 0 / 0
     - 0 / 0
   * - ECO: cells to LVT, hold buffers
     - 996, 1,696
     - 1,987, 1,975
   * - Standard-cell area / utilization
     - 219,065 um2 / 71%
     - 219,084 um2 / 67%
   * - SLVT share (``make vt-share``)
     - 29.0%
     - 30.3%
   * - Die aspect (``make outline``)
     - 2.000 to 1
     - 1.904 to 1
   * - Flat timing, func SS setup (``make flat-timing``)
     - -270.6 ps, 4,165 endpoints
     - -245.2 ps, 3,695 endpoints
   * - Flat timing, func FF setup
     - -6.7 ps
     - +35.8 ps
   * - Insertion / skew across levels at SS (``make clock-tree``)
     - 642.1 ps / 152.7 ps
     - 661.8 ps / 174.0 ps
   * - Skew across levels at FF
     - 121.8 ps
     - 119.8 ps

Flat timing passes hold in both modes at both corners, and setup in the shift mode. Its worst func paths
at SS are still the crossings: the response broadcast into slices 0 and 1 (-245.2 and -182.9 ps), the
request broadcast into slices 7 and 6 (-227.8 and -140.3 ps) and slice 7's R data into the read output
(-160.6 ps).

The clock tree got worse across the levels. The latest register is now
``u_read_fence.park_payload[1][0]`` at 661.8 ps, behind one of the read fence's gates that got a tree of
its own, and the earliest are the slices' registers near 488 ps. The taps are balanced on the mean
arrival of their registers, so the few registers behind a gated tree can come a buffer level after the
rest of their tap. That is our reading of the report; it was not traced further.

The worst path still spends most of its time in the line, 80 to 155 ps a segment:

.. code-block:: text

   u_distributor.send_lanes[2][1]/CLK   564.9   (clock)
   OAI22, OR4 of the slot multiplexer   739.8
   repeater_8384 .. repeater_8391       766.1 .. 1531.2   (eight segments)
   u_slice0/rsp_data[333]              1546.6   required 1263.4, slack -283.2 (routed, before the ECO)

The line's segments are 111 to 174 um of wire for 90 um of strip, with 5 to 55 um of M2 each, as in
P15. The taller strips gave global routing room, but the detailed router's detours stayed.

Sign-off
--------

The slice's whole sign-off was run again at 23aa829 on the GDS that P15 and P18 read (``-D
build=build/p15``): SIGNOFF PASS, 27 checks passed. The top's earlier ``levels`` failure had a plain
cause. That slice run had been given the build folder by an absolute path outside the project, and a
run records the digests of files under the project's root only, so its report named no GDS. With the
relative path the report records the slice's GDS (``build/p15/rmu_slice/pnr/final.gds``), whose digest
equals that of the views' copy.

The top's sign-off of bb02d5f on the P18 build ran the timing checks, ``levels``, ``placement``,
``grid`` and ``macros`` (``--only``, -j 8).

.. code-block:: text

   PASS  placement    4 of 4 items passed, 631 s
   PASS  grid         7 of 7 items passed, 4667 s
   OPEN  electrical   fail slew/func/SS: 10 pins over; worst repeater_10054/A 0.5265 ns (at most 0.32),
                      repeater_10518/A 0.4166 ns
                      fail slew/func/TT and FF: 5 pins over, the same two worst
   PASS  parasitics   3 of 3 items passed, 5407 s
   OPEN  slack        fail setup/func/SS: -0.22435 ns, u_distributor.send_lanes[2][1]$_DFF_P_/QN to
                      u_slice0/rsp_data[333]; 2970 of 43981 endpoints miss, by 158.8 ns in all
                      fail setup/func/TT: -0.048523 ns, 26 endpoints
   PASS  corners      11 of 11 items passed, 5418 s
   PASS  macros       7 of 7 items passed, 5422 s

The audits behind ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` run one at a time on one
thread, 73 minutes for the shift mode and 78 for func. The run ended 4 h after its start:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 14288 s
   OPEN  clocks       fail port_skew/func/SS/clk: 0.091601 ns (at most 0.05),
                      u_write_fence.park_payload[1][621]$_DFFE_PP_/CLK at 0.6138, mean 0.5222;
                      4 of 6873 port registers over
                      fail port_skew/func/TT/clk: 0.066352 ns, 2 over; func/FF/clk: 0.052508 ns, 1 over
   PASS  constrained  19 of 19 items passed, 14290 s
   PASS  sdc          21 of 21 items passed, 14293 s
   FAIL  levels       fail pending/*: nothing fails under the pending row rmu:levels: remove the row
   SIGNOFF FAIL rmu (not signed off): 8 passed; failed: levels; open: slack, clocks, electrical

The clock slew at TT passes now (56.8 ps against 60, P15: 95.7 ps), so the trees under the wide gated
nets did what they were for. Port skew moved to the other side: the worst port register is now a late
one behind a gated tree, 91.6 ps after the mean. ``levels`` passes its item ``rmu_slice`` and fails only
on the pending row, which this run read at bb02d5f and which has since been taken out. The same was
seen in a run of ``levels`` alone.

Against P15's whole run, setup at SS is 24 ps better with 1,683 fewer failing endpoints, TT is 33 ps
better, and hold now passes at FF (P15: -0.7 ps). The worst slews got worse. repeater_10054 and
repeater_10518 end lines whose loads stand in the west strip at the slices' height: the lines were
planned at the loads' height, over slice 0, where no cell can stand, and legalization left one segment
of about 290 um (from the south strip) and one of about 350 um (from the north strip). Lines to loads
beside the slices need a corner repeater in the strip and a vertical run in the side strip.

Not run
-------

The top's whole sign-off was not run on P18, since it takes about five hours. Routing, DRC, LVS, IR,
power and the function checks were not run on this build; on P15 they passed. Scan shift simulation
was not run on the P18 top.

Next
----

* Give the gated trees' delay to the taps' balancing, or build gated trees only where their registers
  would break the clock slew limit.
* The crossings need wires that keep to M4 and M6 in the detailed router, or a register near the die's
  middle on the broadcasts, which the latency budget does not allow today.
* Port skew needs a way that keeps clock trunks on M6 and M7, such as moving whole leaf nets.
* Lines to loads in a side strip at the slices' height need a corner repeater where the strip meets the
  side strip, in place of repeaters planned over a slice.

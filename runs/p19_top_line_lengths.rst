P19: corner lines, line length limits and slew repair in the ECO
================================================================

Run P19 took the top from its floorplan to GDS and views again (``BUILD_ROOT=build/p15`` in cache
folders of their own, ``THREADS=4``, the slice views of P15 unchanged). P19 and P19b share every
stage up to the clock tree and differ in one setting, a length limit on the repeater lines' nets, which
P19b has. P19b is kept: its setup miss at SS is 217.3 ps (P18: 245.2), it passes the insertion target
across the levels for the first time (592.5 ps against 595), and its skew across the levels fell from
174.0 to 142.0 ps. P19 ran the flow of commit 025bb2b with the tap-buffer rule of d4eb204 in its ECO; P19b ran that of
e570e0a, whose layout scripts equal those of fd3f084. P19c, a second ECO round on P19b's routed
database (50f4a5a), was not kept.

Cause
-----

Three of P18's sign-off misses came from the flow itself:

* Slew over 0.32 ns at 10 pins at SS. Five were lines to loads in the west strip at the slices'
  height. The placement stage planned their repeaters at the loads' height, over slice 0, and the
  legalizer moved them into the strips, which left segments of 284 to 352 um (``repeater_10054`` and
  ``repeater_10518``, 0.527 and 0.417 ns). The others were a scan flop that drove a line's head
  repeater and a gate 52 um away, a weak enable driver, and kept line and chain nets that repair may not
  touch.
* The setup misses, on the same crossings as before. Each 90 um segment still took 111 to 174 um of
  wire, with up to 55 um of M2.
* The clock tree, whose gated trees of P18 set the insertion across the levels.

The layout scripts also named three of the layout tool's own commands (the net layer range, the
wiring check and the repair on routed wires), which belong in ``tools/``.

Changes
-------

* The hooks define three procedures through which the layout scripts reach those commands. The slice
  rebuilt with them bit for bit (GDS, DEF, netlist, SPEF, LEF and all three timing views), and so did
  the top up to detailed routing: run P20, the P18 flow with the procedures, gave an ``8_route.odb``
  identical to P18's.
* Repeaters stand every 90 um of wire along each line's path. A rise of up to 60 um to the loads'
  strip now counts in the first segment, where it was added to a full pitch (the response broadcast's
  first segments were 130 to 160 um). Lines to loads in a side strip at the slices' height run along
  the driver's strip and turn at a corner repeater (14 lines).
* P19b: each line net of 40 um or more is routed with a length limit of 1.2 times its span plus 5 um,
  which the routers keep to as far as they can (``tools/hooks/post_read.tcl``).
* The ECO repairs slew on the extracted wires, with kept nets released where a load sees more than
  300 ps, and a tree buffer whose input hangs far from its driver gets tap buffers where its slew passes
  280 ps (a leaf buffer under the south trunk's end, 296 um away, 327 ps).
* The ECO reads the constraints again before hold repair, since its clock edits move the mean arrival
  that the port budgets count from, and repairs hold in a second round once its new cells are routed and
  extracted (888 buffers, then 9). In one round, P19b's routed ECO had gone from +7.1 to -7.9 ps of hold
  at FF.

Trials not kept
---------------

* Clock gates moved up the tree at the clock stage, where their registers' mean arrival came late. Moving
  every late gate (1,134 moves) piled gates onto the upper nets and spread the gated registers from 392
  to 982 ps, and hold repair stopped at 15,549 buffers. With at most two moves a gate, only for the 41
  gates with trees, and 16 sinks at most on the net it joins, the latest gated group came 12 ps earlier
  at the clock stage, but global routing read -247 ps, with a local path from the reset synchronizer to
  the distributor's status register on top (100 ps of skew against it). Taken out.
* The same moves in the ECO, on P18's routed and extracted database: 11 gates had registers more than
  30 ps after the mean, and 9 of them (the steering's, 84 to 96 ps late) had too little setup slack at
  their own inputs to give. Taken out.
* Tap buffers on every tree buffer input more than 150 um from its driver (seven on the port's own
  tree): setup at SS fell by 36 ps and hold repair took 1,400 more buffers. Now only where the slew
  asks for it.
* A hold margin 15 ps wider in the ECO: 16,203 hold buffers in place of 888. Replaced by the second
  round.
* Slew repair in the second round as well (P19c): the final report then had 3 slew misses in place of
  P19b's one, since the last incremental route detoured the same line net again. Reverted.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow reports, SS unless named)
     - P18
     - P19
     - P19b
   * - Setup at global route (WNS / TNS)
     - -193.0 ps / -166.0 ns
     - -278.8 ps / -244.6 ns
     - -218.3 ps / -156.4 ns
   * - Setup after detailed route
     - -283.1 ps / -242.2 ns
     - -244.0 ps / -186.1 ns
     - -217.3 ps / -172.0 ns
   * - Setup, final
     - -245.2 ps / -207.0 ns
     - -242.6 ps / -179.1 ns
     - -217.3 ps / -166.3 ns
   * - ECO: cells to LVT, hold buffers
     - 1,987, 1,975
     - 744, 1,669
     - 2,363, 897
   * - Slew misses, final
     - 10
     - 0
     - 1 (``repeater_5006/A``, 390 ps)
   * - Router violations / yield-rule violations
     - 0 / 0
     - 0 / 0
     - 0 / 0

P19b's final report gives hold -41.6 ps at FF, at the R data outputs. The final stage reads its
constraints before the extracted parasitics, so the register that the port budgets count from is chosen
on unextracted wires; read after the stage's SPEF, the same database gives +7.0 ps, and sign-off +2.4
ps. The final stage was left as it is, since the order also decides the slice's hand-off SDC.

Global routing is a poor judge here: it reroutes from scratch after repair, and P19 read 60 ps worse
there than P19b with the same clock tree, but only 27 ps worse after detailed routing.

P19b's own checks (``make targets``, build ``build/p15`` of P19b):

.. list-table::
   :header-rows: 1

   * - Check
     - P18
     - P19b
   * - Insertion across levels at SS (limit 595 ps)
     - 661.8 ps
     - 592.5 ps, ``u_write_fence.park_fenced[2]``
   * - Skew across levels at SS / FF (limit 100 ps)
     - 174.0 / 119.8 ps
     - 142.0 / 114.6 ps
   * - Flat timing, func setup at SS
     - -245.2 ps
     - -217.3 ps, 2,826 endpoints
   * - Flat timing, func hold at SS / FF
     - passes
     - -1.1 ps (``scan_in[32]``) / -16.9 ps (645, ``lrsp_data`` into the distributor's slots)
   * - SLVT share
     - 30.3%
     - 28.2%

The clock scripts are P18's, so the lower insertion comes from the trees that the tree builder made
around the new placement; it was not traced register by register. The latest registers at FF are the distributor's slots, behind the south-east tap, which the ECO fed through
two tap buffers over 313 um. The same registers take the link response inputs, which is where flat
timing misses hold at FF.

Flat timing's worst paths at SS on P19b are the request broadcast into slices 7 and 6 (-217.3 and
-144.7 ps), the response broadcast into slices 0 and 1 (-181.0 and -118.2 ps) and slice 0's candidates
into the return arbiter (-157.6 ps). On P19 the worst was the response broadcast into slice 0, eight
segments of 92 to 127 ps.
P19b's worst segment nets still detour: ``repeater_5005_y`` (105 um between its repeaters) took 207 um of
wire with 72 um of M2 after the ECO's rerouting.

Sign-off
--------

P19b's sign-off ran at fd3f084, whose layout scripts are those of the build, with ``--only
parasitics,corners,slack,electrical,levels,placement`` (-j 8, ``-D build=build/p15``, about 73 minutes).
``placement``, ``parasitics``, ``corners`` and ``levels`` pass; ``slack`` and ``electrical`` are open:

.. code-block:: text

   fail setup/func/SS: -0.17912 ns (at least 0), u_reset.u_clk_reset.stage[1]$_DFF_PN0_/QN to
        u_distributor.status_received$_SDFF_PP0_/D; 2187 of 43981 endpoints miss, by 86.09 ns in all
   fail slew/func/SS: 7 pins over; worst repeater_5006/A 0.3709 ns (at most 0.32), repeater_10067/A 0.3344 ns
   figures: setup_slack_func_TT_ns=0.00158 setup_slack_func_FF_ns=0.087963 hold_slack_ns=0.002408

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - P18 (bb02d5f)
     - P19b (fd3f084)
   * - Setup at SS (endpoints missing, total)
     - -224 ps (2,970, 158.8 ns)
     - -179 ps (2,187, 86.1 ns)
   * - Setup at TT
     - -49 ps (26)
     - +1.6 ps
   * - Hold, worst corner (FF)
     - +2.1 ps
     - +2.4 ps
   * - Slew over 0.32 ns at SS / TT / FF
     - 10 / 5 / 5 pins, worst 0.527 ns
     - 7 / 2 / 2 pins, worst 0.371 ns

Sign-off's worst setup endpoints at SS by path are the reset synchronizer's path to the distributor's
status register (-179 ps), the request broadcast from steering into slice 7 (-176 ps), the response
broadcast into slice 0 (-158 ps) and slice 0's candidates into the return arbiter (-154 ps). The slew
misses are ``repeater_5006`` (above), ``repeater_10067`` (0.334 ns), four of the steering's gates at
0.327 to 0.328 ns and a repair buffer at 0.320 ns. Sign-off reads hold as passing where the flow's own
flat timing misses it at FF by 16.9 ps at the link response inputs. Our reading is that the two time
the ports against different means (flat timing counts the slices' registers into the mean clock
arrival); that was not traced.

Not run
-------

The whole sign-off of P19b (routing, antennas, DRC, LVS, power and IR drop, function) was not run; it
passed on P15. The clocks, sdc, constrained and exceptions checks were not run on P19b.

Runs
====

Every placement and routing run that decided something, newest last. Timing is at the slow corner with
the flow SDC of the level and ideal clocks unless the stage has a clock tree. Area is the placed
standard-cell area; utilization counts cells, taps and macros over the core. A dash means that the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2) / utilization
     - Record
   * - P1
     - slice
     - e2c6cdb
     - detailed placement
     - -349
     - -40.3
     - -8
     - --
     - --
     - 56.0%
     - :doc:`p1_first_placement`
   * - P2
     - top
     - e2c6cdb
     - detailed placement
     - -1,564
     - -1,440
     - --
     - --
     - --
     - 69.7% (slices included)
     - :doc:`p1_first_placement`
   * - P3
     - slice
     - 7b82d8b + clock gates
     - detailed placement
     - -361
     - -42.1
     - --
     - --
     - --
     - 49.1%
     - :doc:`p3_slice_timing`
   * - P4
     - slice
     - cbb16b2
     - detailed placement
     - +16.3
     - 0
     - -8.3
     - --
     - --
     - 12,520 / 49.7%
     - :doc:`p3_slice_timing`
   * - P5
     - top
     - d313f5e
     - detailed placement
     - -557
     - -337
     - --
     - --
     - --
     - 69.5% (slices included)
     - :doc:`p5_top_regions`
   * - P6
     - top
     - d313f5e, slice abstract of cbb16b2
     - detailed placement
     - -447
     - -176.7
     - --
     - --
     - --
     - 69.5% (slices included)
     - :doc:`p7_top_timing`
   * - P7
     - top
     - e06e59f
     - detailed placement
     - -32.1
     - -0.22
     - -8.3
     - --
     - --
     - 69.9% (slices included)
     - :doc:`p7_top_timing`
   * - P8
     - slice
     - f7c13a6
     - final, GDS and views
     - +12.4
     - 0
     - +7.3
     - 0
     - 0
     - 13,127
     - :doc:`p8_slice_route`
   * - P9
     - slice
     - b205907
     - final, GDS, views, whole sign-off
     - +10.8
     - 0
     - +6.7
     - 2 tracks
     - 0
     - 13,468 / 53.3%
     - :doc:`p9_slice_signoff`
   * - P10
     - top
     - 204feb5
     - global route (stopped by the gate)
     - -825
     - -1,136
     - +6
     - 1 edge
     - --
     - --
     - :doc:`p10_top_route`
   * - P11
     - slice
     - 206f85c
     - GDS, views, whole sign-off (PASS)
     - +10.8
     - 0
     - +6.7
     - 0
     - 0
     - 13,468 / 53.3%
     - :doc:`p11_top_first_pass`
   * - P11
     - top
     - ce01f8c
     - GDS and views (first pass, routed past the gate)
     - -335
     - -678
     - -118
     - 0
     - 964
     - 71% (slices included)
     - :doc:`p11_top_first_pass`
   * - P12
     - top
     - b90996b + long nets on M4 to M7
     - global route (trial, dropped)
     - -494
     - -751
     - +3
     - 0
     - --
     - --
     - :doc:`p11_top_first_pass`
   * - P13
     - top
     - 31b4a5b
     - global route (stopped by the gate)
     - -580
     - -845
     - -7
     - 0
     - --
     - --
     - :doc:`p11_top_first_pass`
   * - P14
     - slice
     - 2bdd634
     - GDS, views, whole sign-off
     - +13.6
     - 0
     - +6.7
     - 0
     - 0
     - 13,468 / 53.3%
     - :doc:`p14_top_second_pass`
   * - P14
     - top
     - 43d3f49
     - global route (trials, stopped by the gate)
     - -419
     - -909
     - +1.7
     - 0
     - --
     - --
     - :doc:`p14_top_second_pass`
   * - P14
     - top
     - ce487f9
     - GDS and views (second pass, routed past the gate)
     - -534
     - -694
     - -5.5
     - 0
     - 0
     - 70% (slices included)
     - :doc:`p14_top_second_pass`
   * - P15
     - top
     - ffe23b3
     - global route (eight trials of the repeater lines)
     - -192 to -331
     - -204 to -581
     - -9.9 to +5.9
     - 0
     - --
     - --
     - :doc:`p15_top_third_pass`
   * - P15
     - top
     - ee511a7
     - detailed route (tap moves bounded; not converged)
     - -250
     - -258
     - -5.9
     - 0
     - 351
     - --
     - :doc:`p15_top_third_pass`
   * - P15
     - top
     - 2bba99f
     - GDS, views, whole sign-off
     - -271
     - -338
     - -20.9
     - 0
     - 0
     - 219,065 / 71% (slices included)
     - :doc:`p15_top_third_pass`
   * - P16
     - top
     - 1cfb28b + ECO trial
     - ECO and final (long line segments split, hold margin 12 ps; not kept)
     - -276
     - -346
     - -25.1
     - --
     - 9
     - --
     - :doc:`p16_p17_top_trials`
   * - P17
     - top
     - 1cfb28b + hook trial
     - global route (line nets on M4 to M7; not kept)
     - -336
     - -349
     - +10.6
     - 0
     - --
     - --
     - :doc:`p16_p17_top_trials`
   * - P18
     - top
     - f2459b4
     - global route (strips 54.8 um high; variant P18b with lines on M4 to M7 not kept)
     - -193
     - -166
     - +8.0
     - 0
     - --
     - --
     - :doc:`p18_top_taller_strips`
   * - P18
     - top
     - bb02d5f
     - GDS, views, sign-off of the timing and level checks
     - -245
     - -207
     - +7.7
     - 0
     - 0
     - 219,084 / 67% (slices included)
     - :doc:`p18_top_taller_strips`
   * - P19
     - top
     - 025bb2b (ECO: see record)
     - GDS, views (corner lines, rise counted in the first segment, slew repair in the ECO)
     - -243
     - -179
     - +7.0
     - 0
     - 0
     - 218,731 / 67% (slices included)
     - :doc:`p19_top_line_lengths`
   * - P19b
     - top
     - e570e0a
     - GDS, views, sign-off of slack, electrical, levels and placement (P19 with length limits on the line nets)
     - -217
     - -166
     - +7.0
     - 0
     - 0
     - 219,130 / 67% (slices included)
     - :doc:`p19_top_line_lengths`
   * - P20
     - top
     - 0a23d40
     - detailed route (P18's flow through the hook procedures: ``8_route.odb`` identical to P18's)
     - -283
     - -242
     - --
     - 0
     - 0
     - --
     - :doc:`p19_top_line_lengths`
   * - P21a
     - top
     - 57bdfaa + ECO trial
     - ECO and final on P19b (taps balanced again on the extracted wires; not kept)
     - -217
     - --
     - --
     - 0
     - 0
     - --
     - :doc:`p21_eco_long_nets`
   * - P21b
     - top
     - 57bdfaa + ECO trial
     - ECO detailed route (4,370 line nets routed anew on M4 to M7; stopped at 312,877 violations)
     - --
     - --
     - --
     - 91,432
     - 312,877
     - --
     - :doc:`p21_eco_long_nets`
   * - P21c
     - top
     - 57bdfaa + ECO trial
     - ECO and final on P19b (300 line nets routed anew; slew repair free to use hold buffers: 12 slew misses; not kept)
     - -162
     - -166
     - +7.0
     - 0
     - 0
     - --
     - :doc:`p21_eco_long_nets`
   * - P21d
     - top
     - 57bdfaa + ECO trial
     - ECO on P19b (selection widened to nets spanning 40 um: one more net; stopped)
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`p21_eco_long_nets`
   * - P21e
     - top
     - ee89d8d
     - ECO on P19b (the committed ECO; cut off by the machine's stop in its last stage)
     - -163 (after the Vt swap)
     - --
     - +7.0
     - --
     - --
     - --
     - :doc:`p21_eco_long_nets`
   * - P22
     - slice
     - ee89d8d
     - GDS, views and whole sign-off, rebuilt from an empty folder (SIGNOFF PASS)
     - +13.6
     - 0
     - +6.7
     - 0
     - 0
     - as P14
     - :doc:`p22_clean_rebuild`
   * - P22
     - top
     - ee89d8d
     - GDS, views, sign-off of slack, electrical, placement, corners, power and grid (rebuilt from an empty folder: P19b through routing, P21e's ECO)
     - -192
     - -166
     - +7.0
     - 0
     - 0
     - 219,132 / 67% (slices included)
     - :doc:`p22_clean_rebuild`
   * - P22b
     - top
     - 1ddad92
     - GDS, views, sign-off of the timing, electrical, level, placement and layout checks (P22 with the line nets judged again after the hold buffers)
     - -162
     - -166
     - +7.0
     - 0
     - 0
     - 219,132 / 67% (slices included)
     - :doc:`p22_clean_rebuild`
   * - P23
     - slice
     - e66e33c
     - GDS, views and whole sign-off on the mended RTL (SIGNOFF PASS at 3a66ecf)
     - +10.0
     - 0
     - +6.1
     - 0
     - 0
     - 13,594 / 54%
     - :doc:`p23_rtl_mends`
   * - P23
     - top
     - 5ecbecf
     - GDS and views (new run on the mended RTL and P23's slice; ECO as amended in 5ed9eb9 and e44e905 without its last part)
     - -190
     - -248
     - +7.5
     - 0
     - 0
     - 219,323 / 67% (slices included)
     - :doc:`p23_rtl_mends`
   * - P23b
     - top
     - e44e905
     - GDS, views, sign-off of the timing, electrical, level, placement and layout checks, DRC and LVS (P23 through routing, the ECO with buffers on a long segment)
     - -196
     - -247
     - +7.5
     - 0
     - 0
     - 219,325 / 67% (slices included)
     - :doc:`p23_rtl_mends`
   * - P24
     - slice
     - dc8c622
     - GDS, views and whole sign-off on the RTL with stale copies mended, tree in SLVT (SIGNOFF PASS at 29d72e8)
     - +18.3
     - 0
     - +6.7
     - 0
     - 0
     - 13,601 / 54%
     - :doc:`p24_b_copies`
   * - P24
     - top
     - dc8c622
     - GDS and views (trees in SLVT, gates lifted up their taps' trees; insertion 510.1 ps and skew 81.3 ps across the levels)
     - -422
     - -395
     - +0.9
     - 0
     - 0
     - 218,798 / 67% (slices included)
     - :doc:`p24_b_copies`
   * - P25
     - top
     - fd88132
     - stopped in detailed routing (chains round the ring; the port-level tree came out 297 to 921 ps)
     - -632
     - -1,100
     - -334
     - 0
     - --
     - --
     - :doc:`p24_b_copies`
   * - P24b
     - top
     - ebfa2e1
     - GDS, views, make signoff (P24 through routing; the ECO rebuilds failing scan hops and takes the OR chains up)
     - -227
     - -423
     - +2.0
     - 0
     - 0
     - 218,803 / 67% (slices included)
     - :doc:`p24_b_copies`
   * - P24c
     - top
     - (ECO trial)
     - GDS (P24b through routing; the ECO feeds the two long tree branches through repeaters)
     - -264
     - --
     - -2.8
     - 0
     - 0
     - --
     - :doc:`p24e_branch_timing`
   * - P24d
     - top
     - 2a01f28
     - GDS, views, the top's sign-off (P24b through routing; the ECO times the long tree branches as sign-off does)
     - -255
     - -469
     - +1.4
     - 0
     - 0
     - 218,895 / 67% (slices included)
     - :doc:`p24e_branch_timing`
   * - P24e
     - top
     - (ECO trial)
     - ECO stopped after its final report (3,847 routing violations left)
     - -264
     - -457
     - +1.0
     - 0
     - 3,847
     - --
     - :doc:`p24e_branch_timing`

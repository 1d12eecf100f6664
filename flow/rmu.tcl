# rmu: settings by stage

set top rmu

# the routed slice's hand-off views, with a timing view per corner
set macro_lefs [list $::env(SLICE_HANDOFF)/rmu_slice.lef]
set macro_libs_by_corner [dict create]
foreach corner {slow typical fast} {
  dict set macro_libs_by_corner $corner [list $::env(SLICE_HANDOFF)/rmu_slice_$corner.lib]
}
set macro_libs [dict get $macro_libs_by_corner slow]
set dont_use {*x1p*_ASAP7* DFFHQx4* SDFL* DFFL* DFFASR* ICGx*DC*}

# floorplan
# 14592 sites by 1532 rows. Slices start 55.104 um up, on the 0.192 um step of M4 and M6, and 91.728 um
# apart, on the 0.144 um step of M3 and M5, so their pins meet the top's tracks.
# The strips are 54.8 um high, where the die's aspect ratio of 1.9 to 1 allows. At 44.8 um (run P15) a
# cut across a strip met 1,170 to 1,500 nets with 64 to 71% of its M4 and M6 tracks taken, and the lines
# across the die wandered onto M2 and over every layer, 127 to 167 um of wire for each 90 um segment.
set die_area {0 0 788.4 414.18}
set core_area {0.216 0.27 788.184 413.91}
set slice_master rmu_slice
set slice_origin {31.248 55.104}
set slice_pitch 91.728
set macro_halo 4.0

# Lengths in um of the regions in the strips. The front region takes the fence trackers and steering
# (about 3,000 um2 of cells after repair) at half density in the north strip, and the
# answer and receive regions add a corner of the south strip to a half of the west and east strips.
set front_corner 150
set control_length 80
set answer_corner 100
set receive_corner 80
set arbiter_length 40
# the link region's part of the north strip, above the east slice, which holds the link word's middle
# register beside the link request register
set link_north_length 90
set return_length 60
set tap_distance 25

# power grid
set grid_pin_layer M9
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m8_strap {width 1.6 spacing 1.0 pitch 21.6 offset 2.0}
set m9_strap {width 1.6 spacing 1.0 pitch 21.504 offset 1.5}
set m7_strap {width 0.032 pitch 2.56}

# scan
# the top's own chains are the last four; chain 35 holds the cfg_clk registers
set scan_flop_from DFFHQNx1
set scan_flop_to SDFHx1
set scan_flop_pattern {^SDFHx[0-9]+_}
set lockup_latch DLLx1
set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out
set scan_chains {clk {32 33 34} cfg_clk {35}}
# synchronizers: the first stage of each is followed on its chain by the second
set sync_first_stage {_sync\.meta\$}
set sync_stage_order {.meta$ .q$}

# placement
set signal_layers M2-M7
set clock_layers M6-M7
set clock_ports {clk cfg_clk}
set place_density 0.62

# one M7 track in four stays free for routing over the unit
set m7_free_period 4
set m7_free_phase 0

# clock tree
# The slices stay on the tree as sinks. Their views give the insertion delay of their own tree
# (min_clock_tree_path and max_clock_tree_path on clk), which the tree builder counts, so a slice's clk
# pin is reached that much earlier than a register of the top.
set port_buffer BUFx2_ASAP7_75t_L
# The trees of both levels are built in SLVT, so that they scale alike between corners and the insertion
# across the levels stays within the specification's 595 ps. In LVT the slice's own tree took 302 ps at SS
# (run P23), half the budget.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 40
set clock_max_slew 55
set clock_tap_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_pins {}
set keep_clock_tree 1
# With 5 ps of margin the routed top of run P15 still missed hold at FF by 0.7 ps at sign-off, at 7 of
# slice 7's egress outputs into the middle register, and with 8 ps run P23b missed by 0.5 ps at 3 of slice
# 1's read data outputs into the R output's skid buffer
set hold_margin 10

# routing
set route_start_setup_miss 20
# While the top misses setup by hundreds of ps, one round of repair on its routed wires rerouted 16,000
# nets from 217,000 violations; repair stays at global routing until the misses are small.
set routed_repair 0
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

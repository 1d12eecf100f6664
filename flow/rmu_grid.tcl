# Top grid: rails and an M5/M6 mesh in the strips, M7 straps of one track width over the whole unit, and
# M8 and M9 above. The M7 straps take the middle track between two reserved ones and join the strips' M6
# and the slices' M6 pins to M8.

set m7_layer [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7_layer] getGridX]
set m7_step [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]
set m7_middle [expr {[lindex $m7_tracks 0] / double($dbu) + ($m7_free_phase + $m7_free_period / 2) * $m7_step}]
set m7_offset [expr {$m7_middle - [lindex $core_area 0] - [dict get $m7_strap width] / 2}]
set m7_offset [expr {$m7_offset - floor($m7_offset / ($m7_free_period * $m7_step)) * $m7_free_period * $m7_step}]
dict set m7_strap offset $m7_offset
dict set m7_strap spacing [expr {$m7_free_period * $m7_step - [dict get $m7_strap width]}]

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  dict with strap {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut array between the M6 and M7 straps stands its vias 34 nm apart, where the rule wants
# 45 nm (V6 spacing), so they get a pitch of their own, in the slices' grid too.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -macro -cells [list $slice_master] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

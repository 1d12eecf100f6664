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

# pdngen ends each M7 strap at the far edge of the last M8 strap that it joins, so the cuts of that M7 to
# M8 via reach the strap's end and the M7 encloses them on one side only, where the rule wants 11 nm on
# two opposite sides (V7.M7.EN.1, at the north edge in run P14). After pdngen each such end is carried
# on by grid_end_extension um, within the core.
set grid_end_extension 0.05
proc grid_finish {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [expr {round($::grid_end_extension * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set grown 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set m8_edges {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend m8_edges [$box yMin] [$box yMax]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$box yMax] in $m8_edges && [$box yMax] + $reach <= [$core yMax]} {
          odb::dbSBox_create $swire $layer [$box xMin] [expr {[$box yMax] - $reach}] [$box xMax] \
            [expr {[$box yMax] + $reach}] STRIPE
          incr grown
        }
        if {[$box yMin] in $m8_edges && [$box yMin] - $reach >= [$core yMin]} {
          odb::dbSBox_create $swire $layer [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] \
            [expr {[$box yMin] + $reach}] STRIPE
          incr grown
        }
      }
    }
  }
  puts "grid: $grown M7 strap ends carried past the M8 straps that they end on"
}

# Floorplan: die, rows, macros, pins and taps

source [file join [file dirname [info script]] common.tcl]

load_design $::env(FLOW_NETLIST)
load_constraints
run_hook post_read

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $core_area core_x0 core_y0 core_x1 core_y1

# Round a coordinate down onto a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# macros
if {$level eq "rmu_slice"} {
  # The ROB banks form two columns against the west and east edges, above the band that holds the response
  # and R registers, and the ORT macros sit on top of them in the middle of the slice. Every macro touches
  # the core edge, so no short row is left beside it, and its pin edge (the left edge in R0) faces the
  # logic between the columns. A y origin on the 48 nm M4 pitch puts the pins on tracks. Stacked macros
  # stand macro_gap apart, because the lowest pin of the upper one lies 48 nm above its edge and the
  # lower one's M4 obstruction reaches its own edge, which leaves no legal way into that pin when they abut.
  set rob [instances_of $rob_master]
  set ort [instances_of $ort_master]
  if {[llength $rob] != 4 || [llength $ort] != 2} {
    error "floorplan: expected 4 $rob_master and 2 $ort_master, found [llength $rob] and [llength $ort]"
  }
  set rob_master_db [[ord::get_db] findMaster $rob_master]
  set ort_master_db [[ord::get_db] findMaster $ort_master]
  set rob_width [expr {[$rob_master_db getWidth] / double($dbu)}]
  set rob_height [expr {[$rob_master_db getHeight] / double($dbu)}]
  set ort_width [expr {[$ort_master_db getWidth] / double($dbu)}]

  set y [expr {ceil(($core_y0 + $south_band) / 0.048) * 0.048}]
  set east_rob_x [expr {$core_x1 - $rob_width}]
  set east_ort_x [expr {$core_x1 - $ort_width}]
  place_macro -macro_name [lindex $rob 0] -location [list $core_x0 $y] -orientation MY -exact
  place_macro -macro_name [lindex $rob 1] -location [list $core_x0 [expr {$y + $rob_height + $macro_gap}]] -orientation MY -exact
  place_macro -macro_name [lindex $rob 2] -location [list $east_rob_x $y] -orientation R0 -exact
  place_macro -macro_name [lindex $rob 3] -location [list $east_rob_x [expr {$y + $rob_height + $macro_gap}]] -orientation R0 -exact
  set ort_y [expr {$y + 2 * ($rob_height + $macro_gap)}]
  place_macro -macro_name [lindex $ort 0] -location [list $core_x0 $ort_y] -orientation MY -exact
  place_macro -macro_name [lindex $ort 1] -location [list $east_ort_x $ort_y] -orientation R0 -exact
} else {
  source $flow_dir/${level}_macros.tcl
}
# Each macro is fixed and keeps its halo free of cells, also in global placement
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] \
      [expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] \
      [expr {min([$box yMax] + $halo, [$core yMax])}]
  }
}

# pins
source $flow_dir/${level}_pins.tcl
set die_width [expr {[lindex $die_area 2] - [lindex $die_area 0]}]
set die_height [expr {[lindex $die_area 3] - [lindex $die_area 1]}]
lassign $clock_pin clock_name clock_edge clock_share
set clock_x [snap [expr {$clock_share * $die_width}] 0.048]
set clock_x [expr {$clock_x + 0.012}]
set clock_y [expr {$clock_edge eq "north" ? $die_height : 0}]
place_pin -pin_name $clock_name -layer M5 -location [list $clock_x $clock_y] -force_to_die_boundary

# The pins of each group take free tracks on two layers, spread evenly over the group's stretch of the edge
# in the written order, so the position rises with the order on both layers together: M3 and M5 on the
# north and south edges, M4 and M6 on the west and east edges. Tracks under the grid's M5 and M6 straps
# are left out.
proc strap_blocked {layer_name position} {
  set strap [expr {$layer_name eq "M5" ? $::m5_strap : $::m6_strap}]
  set core_start [lindex $::core_area [expr {$layer_name eq "M5" ? 0 : 1}]]
  dict with strap {}
  set phase [expr {$position - $offset - $core_start}]
  set phase [expr {$phase - floor($phase / $pitch) * $pitch}]
  return [expr {$phase < 2 * $width + $spacing + 0.05 || $phase > $pitch - 0.05}]
}

proc edge_slots {edge from to} {
  set slots {}
  set vertical [expr {$edge in {north south}}]
  foreach layer_name [expr {$vertical ? {M3 M5} : {M4 M6}}] {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    foreach position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
      set position [expr {$position / double($::dbu)}]
      if {$position < $from || $position > $to} {
        continue
      }
      if {$layer_name in {M5 M6} && [strap_blocked $layer_name $position]} {
        continue
      }
      if {$vertical && abs($position - $::clock_x) < 0.1} {
        continue
      }
      lappend slots [list $position $layer_name]
    }
  }
  return [lsort -real -index 0 $slots]
}

foreach {edge span ports} $pin_order {
  set names {}
  foreach port $ports {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port || [string match "${port}\\\[*\\\]" $name]} {
        lappend bits $name
      }
    }
    if {$bits eq {}} {
      error "floorplan: port $port of the pin order is not in $top"
    }
    set names [concat $names [lsort -dictionary $bits]]
  }
  lassign $span from to
  set length [expr {$edge in {north south} ? $die_width : $die_height}]
  set slots [edge_slots $edge [expr {$from * $length + 0.2}] [expr {$to * $length - 0.2}]]
  set count [llength $names]
  if {[llength $slots] < $count} {
    error "floorplan: $count pins need more than the [llength $slots] tracks of $edge $span"
  }
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]] position layer_name
    switch $edge {
      north {set location [list $position $die_height]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list $die_width $position]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

# Rows inside the halo are removed, which keeps the macro pin edges free for routing
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# the yield rules that shape the floorplan, such as the free M7 tracks, go in before the grid
source $flow_dir/yield_rules.tcl

report_design_area
save_stage 1_floorplan 1

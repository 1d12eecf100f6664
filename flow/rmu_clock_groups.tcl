# rmu: clock groups under the taps, and the slices' own insertion, for balancing the taps

# the slices' own insertion at the slow corner, from the max_clock_tree_path table of their view, at
# the slew that their clk pins see
proc slice_insertion {slew} {
  set file [open $::env(SLICE_HANDOFF)/rmu_slice_slow.lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text all template values]} {
    error "clock: no max_clock_tree_path table in the slice's slow view"
  }
  if {![regexp "lu_table_template\\(\\s*$template\\s*\\)\\s*\\{\[^\\}\]*index_1\\s*\\(\\s*\"(\[^\"\]*)\"" $text all index]} {
    error "clock: no template $template in the slice's slow view"
  }
  set slews [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  if {$slew <= [lindex $slews 0]} {
    return [lindex $delays 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {$slew <= [lindex $slews $i]} {
      set s0 [lindex $slews [expr {$i - 1}]]
      set s1 [lindex $slews $i]
      set d0 [lindex $delays [expr {$i - 1}]]
      set d1 [lindex $delays $i]
      return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
    }
  }
  return [lindex $delays end]
}

# the tap above a register's clock pin
proc tap_above {pin} {
  for {set step 0} {$step < 40} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[string match clock_tap_* $name]} {
      return $name
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  }
  return ""
}

# the registers of clk by the tap above them, and the slices' clk pins
proc tap_groups {slice_master} {
  set groups [dict create]
  set slice_pins {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $slice_master} {
      lappend slice_pins $pin
      continue
    }
    set tap [tap_above $pin]
    if {$tap ne "" && $tap ne "clock_tap_slices"} {
      dict lappend groups $tap $pin
    }
  }
  return [list $groups $slice_pins]
}

# the slices' registers' mean arrival, their clk pins' arrival plus their own insertion
proc slice_arrival {slice_pins} {
  set sum 0.0
  foreach pin $slice_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + [slice_insertion [get_property $pin slew_max_rise]]}]
  }
  return [expr {$sum / [llength $slice_pins]}]
}

# mean arrival at a group's clock pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

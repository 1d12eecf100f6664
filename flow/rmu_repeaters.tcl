# rmu: repeaters on the wires across the die, sourced by the placement stage ahead of repair
# Repair buffered the broadcasts along the strips with BUFx2 and BUFx3 about every 45 um, and the OR
# chains with one small buffer between OR2x2 gates, so that the crossings took 1,300 to 1,600 ps a mm
# against about 330 on the best wires (run P14 at global route). Here each net that runs far along a
# strip gets a line of strong repeaters from its driver outward, one every
# repeater_pitch um, with each load hung on the last repeater before it; the chain gates of the OR buses
# get a size that drives a slice pitch of wire alone. Both are kept from later repair, which would
# otherwise take them back or rebuild them.
# Trials of run P15 from one global placement, at global route after repair (setup WNS / TNS at SS):
# BUFx12 LVT every 120 um -331 ps / -466 ns and SLVT -307 / -345 (with the earlier clock balancing);
# with the clock's late taps moved up, BUFx12 LVT -298 / -424, SLVT every 90 um -202 / -300, BUFx16f
# SLVT every 120 um -192 / -204. The lines here are BUFx16f SLVT every 90 um.

set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set chain_master [[ord::get_db] findMaster OR2x6_ASAP7_75t_L]
set repeater_pitch 90.0
# nets whose loads lie further than this along x from the driver get repeaters
set repeater_min_span 150.0
# nets with more loads than this are trees, which repair builds
set repeater_max_loads 24
set repeater_max_rise 60.0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# chain gates of the OR buses
set chain_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^(egr|rdat)_data_chain_} [$inst getName]] \
      && [[$inst getMaster] getName] eq "OR2x2_ASAP7_75t_L"} {
    $inst swapMaster $chain_master
    set_dont_touch [get_cells [$inst getName]]
    incr chain_gates
  }
}

proc terminal_xy {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  lassign [$term getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

set planned {}
foreach net [$block getNets] {
  # nets of ports take the clock tree stage's port buffers instead
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {$driver eq {} || [llength $loads] == 0 || [llength $loads] > $repeater_max_loads} {
    continue
  }
  if {![string match *dbBTerm* $driver] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [terminal_xy $driver] x0 y0
  set span 0.0
  set low_y 1e9
  set high_y -1e9
  foreach load $loads {
    lassign [terminal_xy $load] x y
    set span [expr {max($span, abs($x - $x0))}]
    set low_y [expr {min($low_y, $y)}]
    set high_y [expr {max($high_y, $y)}]
  }
  # only loads along one strip: their heights lie within repeater_max_rise of each other
  if {$span >= $repeater_min_span && $high_y - $low_y <= $repeater_max_rise} {
    lappend planned [list $net $driver $loads]
  }
}

# The slices' row, with its halo, where no repeater can stand
lassign $slice_origin slice_x0 slice_y0
set slice_master_db [[ord::get_db] findMaster $slice_master]
set row_x0 [expr {$slice_x0 - $macro_halo}]
set row_x1 [expr {$slice_x0 + 7 * $slice_pitch + [$slice_master_db getWidth] / double($dbu) + $macro_halo}]
set row_y0 [expr {$slice_y0 - $macro_halo}]
set row_y1 [expr {$slice_y0 + [$slice_master_db getHeight] / double($dbu) + $macro_halo}]
set row_inset 20.0
proc over_slices {y} {
  return [expr {$y > $::row_y0 + $::row_inset && $y < $::row_y1 - $::row_inset}]
}

# points along a path of corners (um), and where a point projects onto it
proc path_point {corners distance} {
  set travelled 0.0
  for {set i 0} {$i + 3 < [llength $corners]} {incr i 2} {
    lassign [lrange $corners $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$travelled + $length >= $distance || $i + 5 >= [llength $corners]} {
      set fraction [expr {$length > 0 ? min(1.0, ($distance - $travelled) / $length) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set travelled [expr {$travelled + $length}]
  }
  return [lrange $corners end-1 end]
}
proc path_position {corners x y} {
  set travelled 0.0
  set best 1e30
  set position 0.0
  for {set i 0} {$i + 3 < [llength $corners]} {incr i 2} {
    lassign [lrange $corners $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set px [expr {max(min($x0, $x1), min(max($x0, $x1), $x))}]
    set py [expr {max(min($y0, $y1), min(max($y0, $y1), $y))}]
    set off [expr {abs($px - $x) + abs($py - $y)}]
    if {$off < $best} {
      set best $off
      set position [expr {$travelled + abs($px - $x0) + abs($py - $y0)}]
    }
    set travelled [expr {$travelled + $length}]
  }
  return $position
}

proc line_repeater {input_net x y} {
  set name "repeater_[incr ::repeaters]"
  set buffer [odb::dbInst_create $::block $::repeater_master $name]
  set output [odb::dbNet_create $::block "${name}_y"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

set repeaters 0
set cornered 0
foreach item $planned {
  lassign $item net driver loads
  lassign [terminal_xy $driver] x0 y0
  # the line runs at the mean height of the loads, where the strip that carries it lies
  set sum_y 0.0
  foreach load $loads {
    lassign [terminal_xy $load] x y
    set sum_y [expr {$sum_y + $y}]
  }
  set line_y [expr {$sum_y / [llength $loads]}]
  foreach direction {1 -1} {
    set side {}
    set side_strip 1
    set sum_x 0.0
    foreach load $loads {
      lassign [terminal_xy $load] x y
      set along [expr {($x - $x0) * $direction}]
      if {$along > 0 || ($direction == 1 && $along == 0)} {
        lappend side [list $load $along]
        set sum_x [expr {$sum_x + $x}]
        if {$x > $row_x0 && $x < $row_x1} {
          set side_strip 0
        }
      }
    }
    if {$side eq {}} {
      continue
    }
    set side [lsort -real -index 1 $side]
    set reach [lindex $side end 1]
    if {$reach < $repeater_min_span} {
      continue
    }
    # a head repeater beside the driver takes the line's whole load off it: a slice output or a small
    # gate that drove the first 120 um segment itself broke the capacitance limit at 30 slice outputs and
    # gave slews up to 1.28 ns (run P14)
    set feed [line_repeater $net $x0 $y0]
    if {[over_slices $line_y] && $side_strip} {
      # Loads in the west or east strip at the slices' height are reached along the north or south strip
      # and then up or down the side strip, with a repeater at the corner. A line at the loads' own
      # height lay over a slice, and its repeaters, legalized into the strips, left segments of 290 to
      # 350 um with 0.42 to 0.53 ns of slew at sign-off (run P18).
      set run_y $y0
      if {[over_slices $y0]} {
        set run_y [expr {$line_y > ($row_y0 + $row_y1) / 2 ? ($row_y1 + [lindex $core_area 3]) / 2 : ([lindex $core_area 1] + $row_y0) / 2}]
      }
      set corner_x [expr {$sum_x / [llength $side]}]
      set corners [list $x0 $y0 $x0 $run_y $corner_x $run_y $corner_x $line_y]
      incr cornered
    } elseif {abs($y0 - $line_y) > $repeater_max_rise} {
      # A driver in another strip than its loads (a north strip driver of the south strip's loads) gets a
      # second repeater where the line meets the loads' strip, straight below or above it, so that the
      # crossing is a segment of its own; as the first 120 um of the line it took 76 fF and gave 1.09 ns
      # of slew at global route.
      set feed [line_repeater $feed $x0 $line_y]
      set corners [list $x0 $line_y [expr {$x0 + $direction * $reach}] $line_y]
    } else {
      # The rise to the loads' strip counts as part of the first segment: as a diagonal on top of a full
      # pitch it gave first segments of 130 to 160 um (run P18, the response broadcast).
      set corners [list $x0 $y0 $x0 $line_y [expr {$x0 + $direction * $reach}] $line_y]
    }
    # repeater k stands k pitches along the path; a load is driven by the last repeater before it, at
    # most a pitch away (with the count rounded to the nearest, the last repeater drove up to 180 um, and
    # 157 um of a crowded strip gave 65 fF and 765 ps of slew at global route)
    set placed_loads {}
    set length 0.0
    foreach entry $side {
      lassign [terminal_xy [lindex $entry 0]] x y
      set position [path_position $corners $x $y]
      lappend placed_loads [list [lindex $entry 0] $position]
      set length [expr {max($length, $position)}]
    }
    set count [expr {max(0, int(ceil($length / $repeater_pitch)) - 1)}]
    set segment_nets [list $feed]
    for {set k 1} {$k <= $count} {incr k} {
      set feed [line_repeater $feed {*}[path_point $corners [expr {$k * $repeater_pitch}]]]
      lappend segment_nets $feed
    }
    foreach entry $placed_loads {
      lassign $entry load position
      set k [expr {min($count, int(floor($position / $repeater_pitch)))}]
      $load disconnect
      $load connect [lindex $segment_nets $k]
    }
  }
}
# Repeaters keep their place in the line and their size, and their nets get no buffers: repair added two
# or three small ones between each pair of repeaters, where the estimates led the strip's wires round
# closed layers, which gave back most of what the line had gained (run P14, trial at global route).
# The chain gates' outputs are kept the same way. The net from the driver to a line's head repeater,
# a few um long, stays free, so that repair can size the driver.
set kept_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match repeater_* $name] || [regexp {^(egr|rdat)_data_chain_} $name]} {
    set_dont_touch [get_cells $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        if {[$iterm isOutputSignal]} {
          set_dont_touch [get_nets [$net getName]]
          incr kept_nets
        }
      }
    }
  }
}
puts "repeaters: [llength $planned] nets across the strips, $repeaters repeaters, $cornered lines turned into a side strip, $chain_gates chain gates sized, $kept_nets net pins kept"
global_connect
join_regions
detailed_placement

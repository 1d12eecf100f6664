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

set repeaters 0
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
    foreach load $loads {
      lassign [terminal_xy $load] x y
      set along [expr {($x - $x0) * $direction}]
      if {$along > 0 || ($direction == 1 && $along == 0)} {
        lappend side [list $load $along]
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
    # repeater k stands k pitches out; a load is driven by the last repeater before it, at most a pitch
    # away (with the count rounded to the nearest, the last repeater drove up to 180 um, and 157 um of a
    # crowded strip gave 65 fF and 765 ps of slew at global route)
    set count [expr {max(0, int(ceil($reach / $repeater_pitch)) - 1)}]
    # a head repeater beside the driver takes the line's whole load off it: a slice output or a small
    # gate that drove the first 120 um segment itself broke the capacitance limit at 30 slice outputs and
    # gave slews up to 1.28 ns (run P14)
    set name "repeater_[incr repeaters]"
    set head [odb::dbInst_create $block $repeater_master $name]
    set feed [odb::dbNet_create $block "${name}_y"]
    [$head findITerm A] connect $net
    [$head findITerm Y] connect $feed
    $head setLocation [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]
    $head setPlacementStatus PLACED
    # A driver in another strip than its loads (a north strip driver of the south strip's loads) gets a
    # second repeater where the line meets the loads' strip, straight below or above it, so that the
    # crossing is a segment of its own; as the first 120 um of the line it took 76 fF and gave 1.09 ns
    # of slew at global route.
    if {abs($y0 - $line_y) > $repeater_max_rise} {
      set name "repeater_[incr repeaters]"
      set drop [odb::dbInst_create $block $repeater_master $name]
      set out [odb::dbNet_create $block "${name}_y"]
      [$drop findITerm A] connect $feed
      [$drop findITerm Y] connect $out
      $drop setLocation [expr {round($x0 * $dbu)}] [expr {round($line_y * $dbu)}]
      $drop setPlacementStatus PLACED
      set feed $out
    }
    set segment_nets [list $feed]
    for {set k 1} {$k <= $count} {incr k} {
      set name "repeater_[incr repeaters]"
      set buffer [odb::dbInst_create $block $repeater_master $name]
      set out [odb::dbNet_create $block "${name}_y"]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $out
      set x [expr {$x0 + $direction * $k * $repeater_pitch}]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($line_y * $dbu)}]
      $buffer setPlacementStatus PLACED
      lappend segment_nets $out
      set feed $out
    }
    foreach entry $side {
      lassign $entry load along
      set k [expr {min($count, int(floor($along / $repeater_pitch)))}]
      set target [lindex $segment_nets $k]
      $load disconnect
      $load connect $target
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
puts "repeaters: [llength $planned] nets across the strips, $repeaters repeaters, $chain_gates chain gates sized, $kept_nets net pins kept"
global_connect
join_regions
detailed_placement

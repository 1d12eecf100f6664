# rmu: clock trees, sourced by the clock tree stage in place of one tree from each clock port
# The registers lie in a ring of strips around the slices, where no cell can stand. One tree from the clk
# port put its inner nodes over the slices, and legalizing them into the strips sent the path to the
# middle of the south strip round the west strip: 430 to 900 ps of latency on the global routes. So clk
# gets a tree for each side of the ring, built by the tree builder from a tap at its middle, and a trunk
# that reaches the south strip over the slices on M7, from a driver under the clk pin to a receiver
# straight below it, between slices 3 and 4. The tree builder then balances the taps from the port,
# counting the time behind each tap, the slices' own tree included, which their views give.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $clock_tap_buffer]
set clock_options [list -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew]

# the ring's sides, by where the sinks stand
lassign $slice_origin slice_x0 slice_y0
set slice_master_db [[ord::get_db] findMaster $slice_master]
set slice_y1 [expr {$slice_y0 + [$slice_master_db getHeight] / double($dbu)}]
set slice_x1 [expr {$slice_x0 + 7 * $slice_pitch + [$slice_master_db getWidth] / double($dbu)}]
set middle_x [expr {([lindex $die_area 0] + [lindex $die_area 2]) / 2}]
set north_y [expr {($slice_y1 + [lindex $core_area 3]) / 2}]
set south_y [expr {([lindex $core_area 1] + $slice_y0) / 2}]

# The link region (the east end of the north strip and the upper east strip) holds the middle and link
# request registers, about 1,300 of them, and gets a side of its own. In the north-east side they
# shared a tap with the egress arbiter 300 um away, and the routed tree reached them 340 ps after the
# slices' registers (run P11).
set link_x0 [expr {[lindex $core_area 2] - $link_north_length}]
set middle_y [expr {([lindex $die_area 1] + [lindex $die_area 3]) / 2}]

proc clock_side {x y} {
  if {($y >= $::slice_y1 && $x >= $::link_x0) || ($x >= $::slice_x1 && $y >= $::middle_y)} {
    return link
  }
  if {$y >= $::slice_y1} {
    return [expr {$x < $::middle_x ? "north_west" : "north_east"}]
  }
  if {$y <= $::slice_y0} {
    return [expr {$x < $::middle_x ? "south_west" : "south_east"}]
  }
  return [expr {$x < $::slice_x0 ? "west" : "east"}]
}

# A buffer of the tree at a point (um), on a new net that it drives
proc clock_buffer {name x y input_net} {
  set buffer [odb::dbInst_create $::block $::tap_master $name]
  set net [odb::dbNet_create $::block "${name}_y"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# sinks of clk by side; the slices' clk pins form a side of their own
set port_net [[$block findBTerm clk] getNet]
set sides [dict create]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend sides slices $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend sides [clock_side [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $iterm
}

# trunk over the slices to the south strip
set south_net [clock_buffer clock_trunk_south_end $middle_x $south_y \
  [clock_buffer clock_trunk_south $middle_x $north_y $port_net]]

# A side whose registers stand in groups apart along its strip gets a tap for each group. The south
# strip's sides each held a group at the end of the die and one near its middle (the return arbiter),
# and one tree under a tap between them clocked the nearer group 110 ps before the farther (run P14).
# Groups part where the sinks, in order along the strip, leave a gap of more than clock_group_gap um.
set clock_group_gap 40
proc side_groups {side iterms} {
  if {$side eq "slices"} {
    return [list $side $iterms]
  }
  set axis [expr {$side in {west east} ? 2 : 1}]
  set placed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $iterm $x $y]
  }
  set placed [lsort -real -index $axis $placed]
  set groups {}
  set group {}
  set last {}
  foreach item $placed {
    set at [expr {[lindex $item $axis] / double($::dbu)}]
    if {$last ne {} && $at - $last > $::clock_group_gap} {
      lappend groups $group
      set group {}
    }
    lappend group [lindex $item 0]
    set last $at
  }
  lappend groups $group
  if {[llength $groups] == 1} {
    return [list $side [lindex $groups 0]]
  }
  set named {}
  set index 0
  foreach group $groups {
    lappend named ${side}_$index $group
    incr index
  }
  return $named
}

# a tap at the middle of each group's sinks, the slices' tap on the north strip above their pins
set tap_nets {}
set groups [dict create]
dict for {side iterms} $sides {
  foreach {name members} [side_groups $side $iterms] {
    dict set groups $name $members
  }
}
dict for {side iterms} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$side eq "slices" ? $north_y : $sum_y / [llength $iterms]}]
  set feed [expr {[string match south_* $side] ? $south_net : $port_net}]
  set tap_net [clock_buffer clock_tap_$side $x $y $feed]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  puts "clock: side $side, [llength $iterms] sinks, tap at [format {%.1f %.1f} $x $y]"
}
global_connect
join_regions
detailed_placement

# Wide gated nets
# A net behind a clock gate gets a tree only if it is listed. On the routed top of run P15 four of the
# steering's gates each drove 15 registers spread over up to 96 um, and those clock pins saw 96 ps of
# slew at TT, where sign-off allows 60. Every gated net whose registers spread wider than
# clock_gated_span um is listed with the taps.
set clock_gated_span 60.0
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq {}} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $clock_gated_span} {
    lappend gated_nets [$gated getName]
  }
}
puts "clock: [llength $gated_nets] gated nets wider than $clock_gated_span um get a tree of their own"

# trees under the taps, the wide gated nets and cfg_clk, then the south end's net, then the port's net
# over the taps
set cfg_net [[$block findBTerm cfg_clk] getNet]
clock_tree_synthesis {*}$clock_options -clk_nets [concat $tap_nets $gated_nets [list [$cfg_net getName]]]
clock_tree_synthesis {*}$clock_options -clk_nets [list [$south_net getName]]
clock_tree_synthesis {*}$clock_options -clk_nets [list [$port_net getName]]

# Taps balanced against the slices' registers
# The tree builder balanced the taps above only coarsely: on the global routes of run P14 the groups'
# mean arrivals lay between 397 and 571 ps, and the slices' registers near 507 (their clk pins plus the
# insertion that their view gives). Each group whose mean arrival comes earlier than the slices'
# registers by more than clock_balance_tolerance ps gets buffers ahead of its tap, one a round, until it
# is within it. A group that comes later by more than that has its tap moved one buffer up the tree
# each round, onto the net ahead of the buffer that feeds it: the tree builder sees the taps as plain
# sinks, so it delays the taps beside the south trunk's end to the far ones' arrival, and the return
# arbiter's group, which also has the deepest tree under its tap, came 60 ps after the slices at
# placement and set the insertion across levels (631 ps at SS, routed, run P14).
set clock_balance_tolerance 15.0
set clock_balance_rounds 8
set clock_delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

source $flow_dir/rmu_clock_groups.tcl
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement

# Gates lifted up their tap's tree
# A gate whose net got a tree of its own clocks its registers that tree's depth after the rest of its
# tap. On the routed top of run P23b the steering's registers behind such a gate came 94 ps after their
# tap's mean and set the insertion across the levels (656 ps). Each such gate's clock input moves one
# buffer up the tap's tree a round, while that brings its registers' mean nearer the tap's.
proc gate_above {pin} {
  for {set step 0} {$step < 40} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    if {[string match clock_tap_* [get_full_name $cell]]} {
      return ""
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  }
  return ""
}

set gates_lifted {}
foreach net_name $gated_nets {
  lappend gates_lifted [[[$block findNet $net_name] getFirstOutput] getInst]
}
set lifts 0
for {set round 0} {$round < 3} {incr round} {
  lassign [tap_groups $slice_master] tap_sinks slice_pins
  set moved 0
  dict for {tap pins} $tap_sinks {
    set tap_mean [mean_arrival $pins]
    set behind [dict create]
    foreach pin $pins {
      set gate [gate_above $pin]
      if {$gate ne ""} {
        dict lappend behind $gate $pin
      }
    }
    foreach gate $gates_lifted {
      set name [$gate getName]
      if {![dict exists $behind $name]} {
        continue
      }
      set late [expr {[mean_arrival [dict get $behind $name]] - $tap_mean}]
      set clock_input [$gate findITerm CLK]
      set net [$clock_input getNet]
      set feeder [$net getFirstOutput]
      if {$feeder eq "NULL" || ![string match clkbuf_* [[$feeder getInst] getName]]} {
        continue
      }
      set feeder_inst [$feeder getInst]
      set saved [expr {[get_property [get_pins $name/CLK] arrival_max_rise] \
        - [get_property [get_pins [$feeder_inst getName]/A] arrival_max_rise]}]
      if {abs($late - $saved) >= abs($late)} {
        continue
      }
      $clock_input disconnect
      $clock_input connect [[$feeder_inst findITerm A] getNet]
      puts [format "clock: %s %.1f ps after its tap's mean, moved ahead of %s (%.1f ps)" $name $late [$feeder_inst getName] $saved]
      incr moved
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $feeder_inst
        odb::dbNet_destroy $net
      }
    }
  }
  incr lifts $moved
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "clock: $lifts moves of gates up their taps' trees"

lassign [tap_groups $slice_master] tap_sinks slice_pins
set delays_added 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  set target [slice_arrival $slice_pins]
  set early {}
  set late {}
  dict for {tap pins} $tap_sinks {
    set mean [mean_arrival $pins]
    if {$round == 0} {
      puts [format "clock: %s, %d registers, mean arrival %.1f ps against the slices' %.1f ps" $tap [llength $pins] $mean $target]
    }
    if {$mean < $target - $clock_balance_tolerance} {
      lappend early $tap
    } elseif {$mean > $target + $clock_balance_tolerance} {
      lappend late $tap
    }
  }
  set moved 0
  foreach tap $late {
    set input [[$block findInst $tap] findITerm A]
    set feeder [[$input getNet] getFirstOutput]
    if {$feeder eq "NULL"} {
      continue
    }
    set feeder_inst [$feeder getInst]
    # the trunk's own buffers and the port stay where they are
    if {[string match clock_trunk_* [$feeder_inst getName]]} {
      continue
    }
    set feeder_input [$feeder_inst findITerm A]
    if {$feeder_input eq "NULL"} {
      continue
    }
    set upstream [$feeder_input getNet]
    set old_net [$input getNet]
    $input disconnect
    $input connect $upstream
    puts "clock: $tap moved ahead of [$feeder_inst getName]"
    incr moved
    # a buffer left without loads goes, with its net
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      odb::dbInst_destroy $feeder_inst
      odb::dbNet_destroy $old_net
    }
  }
  if {$early eq {} && $moved == 0} {
    break
  }
  foreach tap $early {
    set tap_inst [$block findInst $tap]
    set input [$tap_inst findITerm A]
    set feed [$input getNet]
    set name "clock_delay_[incr delays_added]"
    set buffer [odb::dbInst_create $block $clock_delay_master $name]
    set net [odb::dbNet_create $block "${name}_y"]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation {*}[$tap_inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}
dict for {tap pins} $tap_sinks {
  puts [format "clock: %s, mean arrival %.1f ps after balancing" $tap [mean_arrival $pins]]
}
puts "clock: $delays_added delay buffers ahead of early taps"
# They join a region and are legalized with the tree's other buffers in the clock tree stage, which first
# takes each buffer out of the far region that the tree builder gave it.
global_connect

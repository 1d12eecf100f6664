# rmu: edits on the routed top

# Nets named like an instance
# The floorplan's chain gates and the clock tree's taps were created with a net of their own name.
# A Verilog netlist cannot declare a wire and a cell of one name, so such nets get a suffix.
set block [ord::get_db_block]
set eco_edits 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet "${name}_net"] ne "NULL"} {
      error "eco: net ${name}_net exists already"
    }
    $net rename "${name}_net"
    incr eco_edits
  }
}
puts "eco: $eco_edits nets renamed apart from the instances of their names"

# Long clock tap inputs
# A tap that the clock stage moved up the tree can hang on a net whose driver stands far off along its
# strip. Two south taps of run P15 sat 360 um from the trunk's end and saw 532 and 576 ps of slew on the
# routed wires, where the limit is 320 ps. Each such input gets tap buffers at even steps along the way.
# The tree builder's own buffers are left alone unless their input's slew comes near the limit: on run
# P19 a leaf buffer under the south trunk's end stood 296 um from it and saw 327 ps, while feeding every
# buffer over 150 um cost the upper tree's balance 36 ps of setup and 1,400 hold buffers.
set clock_tap_reach 150.0
set clock_input_slew 280.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_repeater_master [[ord::get_db] findMaster $clock_tap_buffer]
set clock_repeaters 0
set clock_repeater_nets {}
foreach inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]] && ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set feed [$input getNet]
  set driver [$feed getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$input getAvgXY] found x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set steps [expr {int(ceil($distance / $clock_tap_reach))}]
  if {$steps < 2} {
    continue
  }
  if {[string match clkbuf_* [$inst getName]]} {
    set pin [get_pins [$inst getName]/A]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $clock_input_slew} {
      continue
    }
  }
  # taps and tree nets are kept from repair, so the mark is lifted for the edit
  set kept [$inst isDoNotTouch]
  set kept_net [$feed isDoNotTouch]
  set first_net $feed
  $inst setDoNotTouch 0
  $feed setDoNotTouch 0
  $input disconnect
  for {set step 1} {$step < $steps} {incr step} {
    set name "clock_repeater_[incr clock_repeaters]"
    set buffer [odb::dbInst_create $block $clock_repeater_master $name]
    set out [odb::dbNet_create $block "${name}_y"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    set x [expr {round($x0 + ($x1 - $x0) * $step / double($steps))}]
    set y [expr {round($y0 + ($y1 - $y0) * $step / double($steps))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend clock_repeater_nets [$out getName]
    set feed $out
  }
  $input connect $feed
  $inst setDoNotTouch $kept
  $first_net setDoNotTouch $kept_net
  puts "eco: [$inst getName] fed through [expr {$steps - 1}] tap buffers over [format %.0f $distance] um"
}
# the new nets feed buffers alone, so they are trunk nets and keep to the trunks' layers
if {$clock_repeater_nets ne {}} {
  hold_net_layers $clock_layers $clock_repeater_nets
}
set eco_edits [expr {$eco_edits + $clock_repeaters}]

# New clock nets have no extracted wires, so they are routed and the design extracted again before
# timing reads their delay: repaired on ideal wires, run P15's first route missed hold at FF by 30 ps at
# the distributor's link response inputs, whose tap had two new buffers.
proc route_and_extract {} {
  join_regions
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::out_dir/9_eco_drc.rpt
  extract_parasitics -for_timing -ext_model_file $::rcx_rules {*}[extraction_options [route_violations $::out_dir/9_eco_drc.rpt]]
  global_route -start_incremental
}
if {$clock_repeaters > 0} {
  route_and_extract
}

# Long tree branches as sign-off times them
# Sign-off's extraction gives a long straight piece of wire as one resistor (3,172 ohm on one net), where
# the flow's gives it in pieces of about 50 ohm, and it times such a branch later. On the routed top of
# run P24b the two tree nets under the south trunk's end that run about 290 um to a buffer, beside a
# second load, took 26 and 30 ps longer at FF in sign-off's parasitics than in the flow's (59.9 and
# 56.7 ps), while every other tree net agreed within 8 ps, the 359 um trunk to that end among them. The
# south-west registers behind one of them were clocked that much later at sign-off, and hold missed by
# 16 ps at FF at 1,596 of them (the slices' read data into the R output's skid registers), where the
# ECO's own repair had left +8 ps. Repeaters on those two nets (run P24c) brought the views together
# but made the branches 23 ps later, and the 1,091 hold buffers that followed crowded the south strip's
# lines (setup -263.8 ps at SS against -226.7). Here each trunk net with more than one load, one of them
# further than clock_branch_reach um from its driver, is timed in the ECO with its wire delay raised by
# clock_branch_derate on late clock paths, so that the repairs and choices below see these branches as
# sign-off does: with 1.5 on P24b's two nets the flow read 112.4 ps for the worse stage, as sign-off
# did, and 16.5 ns of hold misses at FF against sign-off's 16.6. The constraints that sign-off reads are
# not changed. The derate is set again after each reading of the constraints.
set clock_branch_reach 200.0
set clock_branch_derate 1.5
set branch_nets {}
foreach net [trunk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  set loads 0
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    lassign [$iterm getAvgXY] found x1 y1
    if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > $clock_branch_reach} {
      set far 1
    }
  }
  if {$loads > 1 && $far} {
    lappend branch_nets [$net getName]
  }
}
proc derate_branches {} {
  if {$::branch_nets ne {}} {
    set_timing_derate -late -clock -net_delay $::clock_branch_derate [get_nets $::branch_nets]
  }
}
derate_branches
puts "eco: [llength $branch_nets] long tree branches timed with a late wire derate of $clock_branch_derate: [join $branch_nets {, }]"

# Taps balanced again on the extracted wires
# The clock stage balanced the taps against the slices' registers on placement estimates. On the routed,
# extracted top of run P19b the north-west side came 26 ps after the slices' registers, and five other
# taps 17 to 59 ps after them, each still behind delay buffers of its own. A late tap gives up the delay
# buffers nearest it that bring its mean arrival nearest the slices'. Its registers then capture that
# much earlier, so it gives up no more than their worst setup slack.
# Scan inputs are left out of the slack, since scan shift runs at a tenth of the clock rate.
source $flow_dir/rmu_clock_groups.tcl
set clock_balance_tolerance 15.0
lassign [tap_groups $slice_master] tap_sinks slice_pins
set slice_mean [slice_arrival $slice_pins]
set delays_removed 0
dict for {tap pins} $tap_sinks {
  set late [expr {[mean_arrival $pins] - $slice_mean}]
  if {$late <= $clock_balance_tolerance} {
    continue
  }
  set capture_slack 1e30
  foreach pin $pins {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name==D"] {
      set slack [get_property $input slack_max]
      if {[string is double -strict $slack]} {
        set capture_slack [expr {min($capture_slack, $slack)}]
      }
    }
  }
  # the delay buffers ahead of the tap, nearest first, with the delay saved by taking out each and those
  # below it
  set tap_input [[$block findInst $tap] findITerm A]
  set tap_arrival [get_property [get_pins $tap/A] arrival_max_rise]
  set chain {}
  set net [$tap_input getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set saved [expr {$tap_arrival - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    lappend chain [list $buffer $saved]
    set net [[$buffer findITerm A] getNet]
  }
  set taken 0
  set best [expr {abs($late)}]
  for {set k 1} {$k <= [llength $chain]} {incr k} {
    set saved [lindex $chain [expr {$k - 1}] 1]
    if {$saved >= $capture_slack} {
      break
    }
    if {abs($late - $saved) < $best} {
      set best [expr {abs($late - $saved)}]
      set taken $k
    }
  }
  if {$taken == 0} {
    puts [format "eco: %s %.1f ps late, %d delay buffers, setup slack %.1f ps, left as it is" $tap $late [llength $chain] $capture_slack]
    continue
  }
  set feed [[[lindex $chain [expr {$taken - 1}] 0] findITerm A] getNet]
  set tap_inst [$tap_input getInst]
  set kept [$tap_inst isDoNotTouch]
  set kept_net [$feed isDoNotTouch]
  $tap_inst setDoNotTouch 0
  $feed setDoNotTouch 0
  [$tap_input getNet] setDoNotTouch 0
  $tap_input disconnect

  # Every net of the chain is freed before any buffer goes, since each buffer's input is the output
  # net of the next one.
  set removed {}
  foreach entry [lrange $chain 0 [expr {$taken - 1}]] {
    set buffer [lindex $entry 0]
    set out [[$buffer findITerm Y] getNet]
    $buffer setDoNotTouch 0
    $out setDoNotTouch 0
    lappend removed [list $buffer $out]
  }
  foreach entry $removed {
    lassign $entry buffer out
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  $tap_input connect $feed
  $tap_inst setDoNotTouch $kept
  $feed setDoNotTouch $kept_net
  incr delays_removed $taken
  puts [format "eco: %s %.1f ps late, %d of %d delay buffers taken out (%.1f ps), setup slack %.1f ps" \
    $tap $late $taken [llength $chain] [lindex $chain [expr {$taken - 1}] 1] $capture_slack]
}
set eco_edits [expr {$eco_edits + $delays_removed}]
if {$delays_removed > 0} {
  route_and_extract
}

# Clock trunks off their layers
# The router keeps trunk nets to the clock layers only as far as it can: on the routed top of run P18 it
# left pieces of M2 10 to 46 um long on eight trunk nets in the north strip. Each trunk net with a wire
# over a micron long on another layer loses its wires and is routed anew, on the layers that the yield
# rules gave it when the design was read.
set trunk_layers {}
lassign [split $clock_layers -] low_layer high_layer
set low_level [[[ord::get_db_tech] findLayer $low_layer] getRoutingLevel]
set high_level [[[ord::get_db_tech] findLayer $high_layer] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low_level && [$layer getRoutingLevel] <= $high_level} {
    lappend trunk_layers [$layer getName]
  }
}
# A trunk wire off its layers, as boxes in database units
proc trunk_off_shapes {net} {
  global dbu trunk_layers
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $trunk_layers \
        && max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) > $dbu} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# With neighbours set, the signal nets with wire within a micron of such a piece are routed anew too,
# since their wires can stand over the trunk's pin where its vias would go down.
proc reroute_trunks {{neighbours 0}} {
  global block dbu trunk_layers
  set trunks [trunk_nets]
  set rerouted 0
  set areas {}
  foreach net $trunks {
    set boxes [trunk_off_shapes $net]
    if {[llength $boxes] > 0} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend areas [list [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]]
      }
    }
  }
  set moved 0
  if {$neighbours && [llength $areas] > 0} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      set shape [odb::dbShape]
      set near 0
      while {!$near && [$iterator next $shape]} {
        foreach area $areas {
          lassign $area x0 y0 x1 y1
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        odb::dbWire_destroy $wire
        incr moved
      }
    }
  }
  puts "eco: [llength $trunks] trunk nets, $rerouted of them routed anew on $trunk_layers, with $moved nets beside them"
  if {$rerouted > 0} {
    route_and_extract
  }
  return [expr {$rerouted + $moved}]
}
set eco_edits [expr {$eco_edits + [reroute_trunks]}]

# Gated clock nets off the lower layers
# A clock gate's net without a tree of its own is routed on the signal layers. On the routed top of run
# P24b the 13 park registers behind one of the read fence's gates, 41 um apart, hung on 2.9 kohm of M2
# and M3 wire, and sign-off read 64.45 ps of clock slew at TT against the 60 ps allowed (the flow read
# 78 ps at SS). Each gate's net whose registers see more than gated_slew_release ps at SS loses its wires
# and is routed anew on the lines' layers, whose resistance is a half to a third of theirs.
set gated_slew_release 45.0
proc reroute_gated {} {
  global block line_layers gated_slew_release
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $gated_slew_release} {
        lappend gated $net
        break
      }
    }
  }
  if {$gated ne {}} {
    hold_net_layers $line_layers [lmap net $gated {$net getName}]
    foreach net $gated {
      odb::dbWire_destroy [$net getWire]
      set driver [$net getFirstOutput]
      set inst [$driver getInst]
      set kept [$inst isDoNotTouch]
      set kept_net [$net isDoNotTouch]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $driver disconnect
      $driver connect $net
      $inst setDoNotTouch $kept
      $net setDoNotTouch $kept_net
    }
    route_and_extract
  }
  puts "eco: [llength $gated] gated clock nets over $gated_slew_release ps routed anew on $line_layers"
  return [llength $gated]
}

# Line nets off the lower layers
# On the routed top of run P19b, 6,270 of the 10,830 repeater line nets had more than 5 um of wire on M1
# to M3, 54 um on average, and a 90 um segment took 100 to 135 ps at SS. A line net with more than
# line_low_wire um on those layers loses its wires and is routed anew on M4 to M7, whose resistance is a
# half to a third of theirs, where its driver's setup slack is below line_reroute_slack or a load's slew
# passes slew_release. Taken up for every line net on a failing path (4,370 on P19b), the new routes
# overflowed the strips by 91,000 tracks and left 313,000 short circuits. The OR chains' nets span a
# slice pitch too, and are taken alike: on run P24 the read data chain from slice 7 took 128 to 145 ps a
# segment and missed setup by 213 ps.
set line_layers M4-M7
set low_layers {M1 M2 M3}
set line_low_wire 5.0
set line_reroute_slack -150.0
set slew_release 300.0
proc reroute_lines {} {
  global block dbu line_layers low_layers line_low_wire line_reroute_slack slew_release
  set lines_rerouted {}
  foreach net [$block getNets] {
    if {!([string match repeater_*_y [$net getName]] || [string match *_chain_*_y [$net getName]])
        || [$net getWire] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    set late [expr {[string is double -strict $slack] && $slack < $line_reroute_slack}]
    set slow 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_release} {
          set slow 1
        }
      }
    }
    if {!$late && !$slow} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    set shape [odb::dbShape]
    set low 0
    while {[$iterator next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in $low_layers} {
        incr low [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      }
    }
    if {$low > $line_low_wire * $dbu} {
      lappend lines_rerouted $net
    }
  }
  if {$lines_rerouted ne {}} {
    # the driver is connected again, so that the session's global route takes the net up anew
    hold_net_layers $line_layers [lmap net $lines_rerouted {$net getName}]
    foreach net $lines_rerouted {
      odb::dbWire_destroy [$net getWire]
      set driver [$net getFirstOutput]
      set inst [$driver getInst]
      set kept [$inst isDoNotTouch]
      set kept_net [$net isDoNotTouch]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $driver disconnect
      $driver connect $net
      $inst setDoNotTouch $kept
      $net setDoNotTouch $kept_net
    }
    route_and_extract
  }
  puts "eco: [llength $lines_rerouted] line nets routed anew on $line_layers"
  return [llength $lines_rerouted]
}
set eco_edits [expr {$eco_edits + [reroute_gated]}]

# Long scan hops
# The chains are stitched in bands across the die, so in the slices' height each band hops between the
# west and east strips. On the routed top of run P24 repair had left one such hop as twenty small slew
# buffers, 1.5 ns from the flop to the next one's scan input, and setup there missed by 422 ps at SS in
# func mode, where scan inputs are timed too. A hop whose scan input misses setup loses its buffers and
# gets buffers like the line repeaters at even steps of at most scan_hop_step um on the straight way
# from its source, on nets held to the lines' layers. They are routed with the line nets below.
set scan_hop_step 90.0
set scan_hop_buffer BUFx16f_ASAP7_75t_SL
set scan_hops 0
set hop_nets {}
# the failing scan inputs are listed first, since the buffers that go are among the instances
set failing_inputs {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/SI] slack_max]
  if {[string is double -strict $slack] && $slack < 0} {
    lappend failing_inputs [list $inst $slack]
  }
}
foreach item $failing_inputs {
  lassign $item inst slack
  set scan_input [$inst findITerm SI]

  # the buffers between the scan input and its source, each with one load
  set chain {}
  set net [$scan_input getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [$net isDoNotTouch]} {
      break
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]] || [$cell isDoNotTouch]} {
      break
    }
    lappend chain $cell
    set net [[$cell findITerm A] getNet]
  }
  set source [$net getFirstOutput]
  if {$source eq "NULL"} {
    continue
  }
  lassign [$source getAvgXY] found source_x source_y
  lassign [$scan_input getAvgXY] found load_x load_y
  set distance [expr {(abs($load_x - $source_x) + abs($load_y - $source_y)) / double($dbu)}]
  if {$distance <= 2 * $scan_hop_step} {
    continue
  }

  set kept_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $scan_input disconnect
  foreach cell $chain {
    set out [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $scan_input connect $net
  set target [list [$inst getName]/SI]
  set count [expr {int(ceil($distance / $scan_hop_step)) - 1}]
  for {set k $count} {$k >= 1} {incr k -1} {
    set x [expr {($source_x + ($load_x - $source_x) * $k / double($count + 1)) / $dbu}]
    set y [expr {($source_y + ($load_y - $source_y) * $k / double($count + 1)) / $dbu}]
    set buffer [insert_buffer -buffer_cell $scan_hop_buffer -load_pins $target -location [list $x $y] \
      -buffer_name scan_hop -net_name scan_hop_net]
    set target [list [get_full_name $buffer]/A]
    lappend hop_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
  }
  $net setDoNotTouch $kept_net
  incr scan_hops
  puts [format "eco: scan hop to %s, %.0f um, %d buffers in place of %d, setup slack %.1f ps" \
    [$inst getName] $distance $count [llength $chain] $slack]
}
if {$hop_nets ne {}} {
  hold_net_layers $line_layers $hop_nets
}
set eco_edits [expr {$eco_edits + $scan_hops}]
puts "eco: $scan_hops scan hops buffered anew"

set eco_edits [expr {$eco_edits + [reroute_lines]}]

# Threshold voltage by slack
# Setup repair swaps cells to SLVT wherever a path misses, and at the top's first pass 49% of the cells
# were SLVT against the 35% that the specification allows. On the routed, extracted top, each SLVT cell
# whose worst setup slack at either corner exceeds the round's threshold takes its LVT twin, which has
# the same layout, so no wire moves. The thresholds fall round by round, and the timing is updated
# between rounds; a cell that a later round leaves with negative slack, and that had more than the last
# threshold before its swap, goes back.
set vt_thresholds {400 250 160 110 80}
set vt_swapped [dict create]
proc setup_slack_of {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
set wns_before [sta::worst_slack -max]
foreach threshold $vt_thresholds {
  set round_swaps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$inst isDoNotTouch] || ![string match *_ASAP7_75t_SL $name]} {
      continue
    }
    set twin [[ord::get_db] findMaster [string range $name 0 end-2]L]
    if {$twin eq "NULL"} {
      continue
    }
    if {[setup_slack_of $inst] > $threshold} {
      $inst swapMaster $twin
      dict set vt_swapped [$inst getName] $name
      incr round_swaps
    }
  }
  puts "eco: Vt round at $threshold ps: $round_swaps cells to LVT, setup WNS [format %.1f [sta::worst_slack -max]] ps"
}
set reverted 0
for {set pass 0} {$pass < 5} {incr pass} {
  set back 0
  dict for {inst_name original} $vt_swapped {
    set inst [$block findInst $inst_name]
    if {[setup_slack_of $inst] < 0} {
      $inst swapMaster [[ord::get_db] findMaster $original]
      dict unset vt_swapped $inst_name
      incr back
    }
  }
  incr reverted $back
  if {$back == 0} {
    break
  }
}
set eco_edits [expr {$eco_edits + [dict size $vt_swapped]}]
puts "eco: [dict size $vt_swapped] cells to LVT, $reverted taken back; setup WNS [format %.1f $wns_before] ps before, [format %.1f [sta::worst_slack -max]] ps after"

# Slew on the extracted wires
# Repair stops at global routing here, and on the routed top of run P18 ten pins broke the 320 ps slew
# limit at SS: a scan flop that drove a line's head repeater and a gate 52 um away, a weak enable driver,
# and kept line and chain nets of 150 um and more. Repair runs on the extracted wires, and each kept net
# with a load over slew_release ps is released for it. Repair keeps 5% of the limit in hand: sign-off
# read 0.320 to 0.328 ns at five pins of P19b that the flow's own report read under 0.320. The hold
# buffers stay out of it: on run P21c it put HB1xp67 cells on nets of about 70 um in the steering's corner,
# which reached 330 to 368 ps once routed.
set hold_buffers {HB*_ASAP7*}
set released {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_release} {
      $net setDoNotTouch 0
      lappend released [$net getName]
      break
    }
  }
}
set cells_before [llength [$block getInsts]]
set_dont_use $hold_buffers
repair_design -slew_margin 5
unset_dont_use $hold_buffers

# Long segments that repair leaves
# Repair adds no buffer on a routed net: on run P23 a line's last segment ran 368 um from its repeater
# to a scan input at the west edge, 597 ps at SS, and repair added nothing. A load still over
# slew_release gets buffers like the driver at even steps of at most long_step um on the straight way
# from the driver, and the new nets are routed with the hold buffers.
set long_step 100.0
# The buffers are the driver's own master where that is a buffer, else the lines' repeater
proc buffer_slow_loads {net_names {min_distance 0.0}} {
  global block dbu slew_release long_step scan_hop_buffer
  set added 0
  foreach name $net_names {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer_cell [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $buffer_cell]} {
      set buffer_cell $scan_hop_buffer
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set kept_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set target [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set pin [get_pins $target]
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $slew_release} {
        continue
      }
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]
      if {$distance < $min_distance} {
        puts [format "eco: %s, %.0f um to %s, too near its driver for buffers on the way" $name $distance [get_full_name $pin]]
        continue
      }
      set count [expr {max(1, int(ceil($distance / $long_step)) - 1)}]
      # a kept load, such as a line's repeater, is freed for the edit
      set load_inst [$iterm getInst]
      set kept_load [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      for {set k $count} {$k >= 1} {incr k -1} {
        set x [expr {($driver_x + ($load_x - $driver_x) * $k / double($count + 1)) / $dbu}]
        set y [expr {($driver_y + ($load_y - $driver_y) * $k / double($count + 1)) / $dbu}]
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $target \
          -location [list $x $y] -buffer_name long_buffer -net_name long_buffer_net]
        set target [list [get_full_name $buffer]/A]
        incr added
      }
      $load_inst setDoNotTouch $kept_load
      puts [format "eco: %s, %.0f um to %s, %d buffers" $name $distance [get_full_name $pin] $count]
    }
    $net setDoNotTouch $kept_net
  }
  return $added
}
set long_buffers [buffer_slow_loads $released]

set slew_cells [expr {[llength [$block getInsts]] - $cells_before}]
foreach name $released {
  [$block findNet $name] setDoNotTouch 1
}
set eco_edits [expr {$eco_edits + $slew_cells}]
puts "eco: [llength $released] kept nets released for slew repair, $slew_cells cells added"

# Hold on the extracted wires
# Repair stops at global routing at this level, and the routed, extracted top of run P14 missed hold at
# FF by up to 48 ps (the return arbiter's registers behind the slices' outputs, whose tap is the latest).
# Hold buffers go in here, before the incremental routing that follows this file.
# Ports are timed against the mean clock arrival at the registers, which the clock edits above move, so
# the constraints are read again first: on run P19b a tap fed through 313 um raised the mean, and the
# final report found hold misses of up to 41.6 ps at FF at the R data outputs that this repair had not seen.
load_constraints
derate_branches
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
# Routing the hold buffers moves wires that the repair timed: on run P19b hold at FF went from +7.1 ps
# here to -7.9 ps on the routed ECO (the R output's skid registers), and 15 ps more margin in one round
# took 16,203 buffers in place of 888. The buffers are routed and extracted, and a second round mends
# what remains.
route_and_extract
# The hold buffers' routes move line nets that were not taken up above: on run P22 the router took one
# segment of the request line into slice 7 round 13 um more of M2 and M6, and the path went from inside
# -162.9 ps to -191.7 ps. The line nets are judged again on the routed buffers.
set eco_edits [expr {$eco_edits + [reroute_lines]}]
load_constraints
derate_branches
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
set eco_edits [expr {$eco_edits + $hold_cells}]
puts "eco: $hold_cells hold buffers, hold WNS at FF [format %.1f [sta::worst_slack -min -corner fast]] ps"

# The later routes move trunk nets too: on run P23 the line nets taken up to M4 to M7 stood over a trunk
# buffer's input, and its route came down 3 um away and ran on M2. The last hold buffers are routed
# here, and the trunks judged again, each still off its layers routed anew with the nets beside it.
route_and_extract
foreach round {1 2} {
  set trunk_edits [reroute_trunks 1]
  set eco_edits [expr {$eco_edits + $trunk_edits}]
  if {$trunk_edits == 0} {
    break
  }
}

# Slew after the last routes
# The slew repair above comes before the second pass of line reroutes and before the hold buffers are
# routed, and the nets that those steps move were not judged again: sign-off of run P24b found six pins
# over the 320 ps limit at SS, up to 363 ps at repeater_10233/A, where the flow's own report had one.
# Repair runs again on the last extracted wires, without the hold buffers, and then each load still over
# slew_release and at least half a long_step from its driver gets buffers along the way, as above; the
# new cells are routed. Buffers at nearer loads help nothing: on run P24c four of them went in 1 to 6 um
# from a driver whose net had 545 ps, and their inputs had the same.
set cells_before [llength [$block getInsts]]
set_dont_use $hold_buffers
repair_design -slew_margin 5
unset_dont_use $hold_buffers
set last_repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
set slow_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_release} {
      lappend slow_nets [$net getName]
      break
    }
  }
}
set last_slew_buffers [buffer_slow_loads $slow_nets [expr {$long_step / 2}]]
set eco_edits [expr {$eco_edits + $last_repair_cells + $last_slew_buffers}]
puts "eco: $last_repair_cells cells from repair on the last routes, then [llength $slow_nets] nets over $slew_release ps, $last_slew_buffers buffers added"
# repair also resizes cells in place, so the last cells are placed and routed whatever the counts
route_and_extract

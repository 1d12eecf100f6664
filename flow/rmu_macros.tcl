# Slices of the top: one row between the north and south strips, in name order from west to east

set slices [instances_of $slice_master]
if {[llength $slices] != 8} {
  error "floorplan: expected 8 $slice_master, found [llength $slices]"
}
lassign $slice_origin x y
foreach slice $slices {
  place_macro -macro_name $slice -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $slice_pitch}]
}

# Units by region
# Each unit is fenced into its part of the strips by the prefix of its cell names. The boxes follow the
# data flow: requests come in at the upper west edge and leave along the north strip, link words leave at
# the upper east edge, responses come in at the lower east edge and return along the south strip to the
# R and B outputs at the lower west edge. The arbiters sit at the middle of their strips, halfway between
# the outer slices, and the error responder beside the return arbiter. The fence trackers and steering,
# whose loop is the tightest of the top, share one compact box in the north-west corner above the AXI
# input registers. The regions tile all four strips, so that every cell that repair adds later can join
# the region nearest to it. The north strip between its units holds the request broadcast and the link
# word OR bus, and the rest of the south strip the R OR bus.
lassign $core_area core_x0 core_y0 core_x1 core_y1
set die_middle_x [expr {([lindex $die_area 0] + [lindex $die_area 2]) / 2}]
set die_middle_y [expr {([lindex $die_area 1] + [lindex $die_area 3]) / 2}]
set slice_master_db [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$slice_master_db getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master_db getHeight] / double($dbu)}]
lassign $slice_origin x y
set west_x1 [expr {$x - $macro_halo}]
set east_x0 [expr {$x + 7 * $slice_pitch + $slice_width + $macro_halo}]
set south_y1 [expr {$y - $macro_halo}]
set north_y0 [expr {$y + $slice_height + $macro_halo}]

set front_x1 [expr {$core_x0 + $front_corner}]
set control_x1 [expr {$front_x1 + $control_length}]
set answer_x1 [expr {$core_x0 + $answer_corner}]
set receive_x0 [expr {$core_x1 - $receive_corner}]
set arbiter_x0 [expr {$die_middle_x - $arbiter_length / 2}]
set arbiter_x1 [expr {$die_middle_x + $arbiter_length / 2}]
set return_x0 [expr {$die_middle_x - $return_length / 2}]
set return_x1 [expr {$die_middle_x + $return_length / 2}]

# region, units, boxes
set unit_regions [list \
  ingress {u_ingress} [list [list $core_x0 $die_middle_y $west_x1 $north_y0]] \
  front {u_read_fence u_write_fence u_steering} [list [list $core_x0 $north_y0 $front_x1 $core_y1]] \
  control {u_registers u_reset} [list [list $front_x1 $north_y0 $control_x1 $core_y1]] \
  broadcast {} [list [list $control_x1 $north_y0 $arbiter_x0 $core_y1] [list $arbiter_x1 $north_y0 $core_x1 $core_y1]] \
  egress {u_egress} [list [list $arbiter_x0 $north_y0 $arbiter_x1 $core_y1]] \
  link {u_link_request} [list [list $east_x0 $die_middle_y $core_x1 $north_y0]] \
  receive {u_distributor} \
    [list [list $east_x0 $south_y1 $core_x1 $die_middle_y] [list $receive_x0 $core_y0 $core_x1 $south_y1]] \
  return {u_return u_error} [list [list $return_x0 $core_y0 $return_x1 $south_y1]] \
  rbus {} [list [list $answer_x1 $core_y0 $return_x0 $south_y1] [list $return_x1 $core_y0 $receive_x0 $south_y1]] \
  answer {u_read_output u_write_output} \
    [list [list $core_x0 $south_y1 $west_x1 $die_middle_y] [list $core_x0 $core_y0 $answer_x1 $south_y1]]]

# Parts of a unit that stand apart from it, by the names of their registers. The middle register of the
# link word bus sits with the egress arbiter at the middle of the north strip, halfway between the outer
# slices and the link request register. The distributor's status registers sit with the return arbiter
# at the middle of the south strip, halfway between the receive buffer and the register block.
set part_regions [list \
  {^\\?u_link_request[.]middle_} egress \
  {^\\?u_distributor[.]status_} return]

set unit_of [dict create]
set group_of [dict create]
foreach {region units boxes} $unit_regions {
  foreach unit $units {
    dict set unit_of $unit $region
  }
  set region_db [odb::dbRegion_create $block $region]
  $region_db setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region_db [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  dict set group_of $region [odb::dbGroup_create $region_db $region]
}

# Units by name, and the two OR buses by their connections: the gates that the slices' R data pins reach,
# up to the next register, form the R OR bus in the south strip, and those that their link word pins reach
# run along the north strip, although the second are named after the link request unit. The top module's
# other cells carry no unit prefix (ties, inverters). Each joins the region of the unit that drives it,
# else of the first unit that it drives, else the broadcast. The regions are closed to cells of no region,
# so every cell gets one.
proc unit_of_name {name} {
  if {[regexp {^\\?(u_[a-z_]+)[.]} $name -> unit]} {
    return $unit
  }
  return top
}

proc bus_gates {block pin_pattern} {
  set gates [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend front [$iterm getNet]
        }
      }
    }
  }
  while {$front ne {}} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [$load getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $gates $load]} {
          continue
        }
        dict set gates $load 1
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $gates
}

set bus_region [dict create]
foreach inst [dict keys [bus_gates $block rdat_*]] {
  dict set bus_region $inst rbus
}
foreach inst [dict keys [bus_gates $block {egr_[dv]*}]] {
  dict set bus_region $inst broadcast
}

proc neighbour_region {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set unit [unit_of_name [[$other getInst] getName]]
      if {[$other getInst] eq $inst || ![dict exists $::unit_of $unit] || $unit eq "top"} {
        continue
      }
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        return [dict get $::unit_of $unit]
      }
      lappend loads [dict get $::unit_of $unit]
    }
  }
  return [expr {$loads ne {} ? [lindex $loads 0] : "broadcast"}]
}

proc part_region {name} {
  foreach {pattern region} $::part_regions {
    if {[regexp $pattern $name]} {
      return $region
    }
  }
  return {}
}

# A register's output inverter goes with it: the scan flops have only QN, so every register of a part
# drives one, which would otherwise stay in the unit's region.
set part_followers [dict create]
foreach inst [$block getInsts] {
  set region [part_region [$inst getName]]
  if {$region eq {} || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set follower [$load getInst]
      set inputs 0
      foreach pin [$follower getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 1 && ![[$follower getMaster] isSequential] && ![[$follower getMaster] isBlock]} {
        dict set part_followers $follower $region
      }
    }
  }
}

# A clock gate goes with the registers that it clocks, named by the first of them
proc clocked_name {inst} {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[$iterm getInst] ne $inst} {
          return [[$iterm getInst] getName]
        }
      }
    }
  }
  return [$inst getName]
}

set region_cells [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match ICG* $master_name]} {
    set name [clocked_name $inst]
  }
  set unit [unit_of_name $name]
  set part [part_region $name]
  if {$part ne {}} {
    set region $part
  } elseif {[dict exists $part_followers $inst]} {
    set region [dict get $part_followers $inst]
  } elseif {[dict exists $bus_region $inst]} {
    set region [dict get $bus_region $inst]
  } elseif {$unit ne "top"} {
    if {![dict exists $unit_of $unit]} {
      error "floorplan: unit $unit has no region"
    }
    set region [dict get $unit_of $unit]
  } else {
    set region [neighbour_region $inst]
  }
  set group [dict get $group_of $region]
  $group addInst $inst
  [$group getRegion] addInst $inst
  dict incr region_cells $region
}
foreach {region units boxes} $unit_regions {
  if {($units ne {} || $region eq "rbus") && ![dict exists $region_cells $region]} {
    error "floorplan: region $region holds no cell of [join $units {, }]"
  }
  puts "floorplan: region $region holds [expr {[dict exists $region_cells $region] ? [dict get $region_cells $region] : 0}] cells"
}

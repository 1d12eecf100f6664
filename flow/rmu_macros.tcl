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

# OR buses as chains
# Synthesis balances the OR of the eight slices' words into trees of wide gates, which the placer pulls
# toward their consumer, so two or three wires of each bit ran side by side along a strip. Between slices
# 4 and 5, 1,885 wires of the link word bus crossed where the north strip has about 2,300 horizontal tracks
# in all, and global routing overflowed in both strips. Each gate that combines slice pins alone and
# feeds other logic (a root) is rebuilt as a chain of two-input gates that runs from the slice farthest
# from the consumer toward it, one chain from each side where the consumer sits between slices. One wire
# of each root then passes any point of the strip. A root is rebuilt only where simulation of its gates
# gives the OR of its pins, or its complement.
proc cone_gates {input_nets} {
  set gates [dict create]
  set front $input_nets
  while {$front ne {}} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $gates $inst]} {
          continue
        }
        dict set gates $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $gates]
}

# A cell's output function as a Tcl procedure of its input pins, and those pins in order
proc cell_procedure {master} {
  set name "cell_function_[$master getName]"
  if {[info exists ::cell_inputs($name)]} {
    return [list $name $::cell_inputs($name)]
  }
  set inputs {}
  set output {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    } else {
      lappend inputs [$mterm getName]
    }
  }
  set text [get_property [lindex [get_lib_pins */[$master getName]/$output] 0] function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$&} text
  set text [string map {* && + || & && | ||} $text]
  proc $name $inputs "expr {($text) ? 1 : 0}"
  set ::cell_inputs($name) $inputs
  return [list $name $inputs]
}

# A chain gate is placed later in the region that holds its spot: the pin of the slice that it adds, or
# the consumer for the gate that joins two chains
set chain_spots [dict create]
proc chain_gate {master name in_a in_b out spot} {
  dict set ::chain_spots $name $spot
  set gate [odb::dbInst_create $::block $master $name]
  [$gate findITerm A] connect $in_a
  [$gate findITerm B] connect $in_b
  [$gate findITerm Y] connect $out
}

# Rebuild the roots of the OR bus on the slices' pins named PREFIX[i], whose consumer stands at x (um)
set chain_inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
proc chain_or_bus {prefix consumer_x strip_y} {
  set slice_insts [lmap name $::slices {$::block findInst $name}]
  set centres [lmap inst $slice_insts {
    expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $::dbu}
  }]
  set or_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]
  set nor_master [[ord::get_db] findMaster NOR2x1_ASAP7_75t_L]
  set rebuilt_bits 0
  set kept_bits 0
  set roots_made 0
  foreach mterm [[[lindex $slice_insts 0] getMaster] getMTerms] {
    set bit [$mterm getName]
    if {![string match "${prefix}\\\[*\\\]" $bit]} {
      continue
    }
    set input_nets [lmap inst $slice_insts {[$inst findITerm $bit] getNet}]
    if {"NULL" in $input_nets} {
      incr kept_bits
      continue
    }

    # gates of slice pins alone, in an order that evaluates each after its inputs, with their support
    set support_of [dict create]
    set index 0
    foreach net $input_nets {
      dict set support_of [$net getName] [list $index]
      incr index
    }
    set pure {}
    set waiting [cone_gates $input_nets]
    set progress 1
    while {$progress} {
      set progress 0
      set still {}
      foreach gate $waiting {
        set support {}
        set ready 1
        set output_net {}
        foreach iterm [$gate getITerms] {
          if {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
          } elseif {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $support_of [$net getName]]} {
              set ready 0
              break
            }
            set support [lsort -unique -integer [concat $support [dict get $support_of [$net getName]]]]
          }
        }
        if {$ready && $output_net ne {} && $output_net ne "NULL"} {
          dict set support_of [$output_net getName] $support
          lappend pure $gate
          set progress 1
        } else {
          lappend still $gate
        }
      }
      set waiting $still
    }
    set pure_names [dict create]
    foreach gate $pure {
      dict set pure_names [$gate getName] 1
    }

    # roots: pure gates with a load that is not pure
    set roots {}
    foreach gate $pure {
      set output_net [lindex [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
      foreach load [$output_net getITerms] {
        if {[$load isInputSignal] && ![dict exists $pure_names [[$load getInst] getName]]} {
          lappend roots [list $gate $output_net [dict get $support_of [$output_net getName]]]
          break
        }
      }
      if {[llength [$output_net getBTerms]]} {
        lappend roots [list $gate $output_net [dict get $support_of [$output_net getName]]]
      }
    }

    # every root must give the OR of its support, or its complement
    set polarity [dict create]
    set sound [expr {[llength $roots] > 0}]
    foreach root $roots {
      lassign $root gate output_net support
      if {[llength $support] < 2} {
        set sound 0
      }
    }
    if {$sound} {
      set steps {}
      foreach gate $pure {
        lassign [cell_procedure [$gate getMaster]] procedure pins
        set output_net {}
        foreach iterm [$gate getITerms] {
          if {[$iterm isOutputSignal]} {
            set output_net [[$iterm getNet] getName]
          }
        }
        lappend steps [list $procedure [lmap pin $pins {[[$gate findITerm $pin] getNet] getName}] $output_net]
      }
      set count [llength $input_nets]
      for {set pattern 0} {$pattern < (1 << $count) && $sound} {incr pattern} {
        array unset value
        for {set i 0} {$i < $count} {incr i} {
          set value([[lindex $input_nets $i] getName]) [expr {($pattern >> $i) & 1}]
        }
        foreach step $steps {
          lassign $step procedure pin_nets output_net
          set value($output_net) [$procedure {*}[lmap net $pin_nets {set value($net)}]]
        }
        foreach root $roots {
          lassign $root gate output_net support
          set any 0
          foreach i $support {
            set any [expr {$any | (($pattern >> $i) & 1)}]
          }
          set key [$output_net getName]
          set inverted [expr {$value($key) != $any}]
          if {![dict exists $polarity $key]} {
            dict set polarity $key $inverted
          } elseif {[dict get $polarity $key] != $inverted} {
            set sound 0
          }
        }
      }
    }
    if {!$sound} {
      incr kept_bits
      continue
    }

    # the pure gates go, and each root net gets a chain from each side of the consumer
    set dead_nets {}
    foreach gate $pure {
      foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend dead_nets [$iterm getNet]
        }
      }
    }
    set root_nets [lmap root $roots {lindex $root 1}]
    foreach gate $pure {
      odb::dbInst_destroy $gate
    }
    foreach net $dead_nets {
      if {$net ni $root_nets} {
        odb::dbNet_destroy $net
      }
    }
    # Roots of one support share a chain: the first takes its output, and each other one is joined to it,
    # or fed by an inverter where its polarity is the opposite.
    regsub -all {[^0-9]} $bit {} bit_index
    set groups [dict create]
    foreach root $roots {
      dict lappend groups [lindex $root 2] $root
    }
    dict for {support members} $groups {
      lassign [lindex $members 0] gate output_net
      set first_polarity [dict get $polarity [$output_net getName]]
      set west [lsort -real -index 1 [lmap i $support {
        expr {[lindex $centres $i] < $consumer_x ? [list $i [lindex $centres $i]] : [continue]}
      }]]
      set east [lsort -real -decreasing -index 1 [lmap i $support {
        expr {[lindex $centres $i] >= $consumer_x ? [list $i [lindex $centres $i]] : [continue]}
      }]]
      set ends {}
      foreach side [list $west $east] {
        if {$side eq {}} {
          continue
        }
        set net [lindex $input_nets [lindex $side 0 0]]
        foreach item [lrange $side 1 end] {
          set name "${prefix}_chain_${bit_index}_[incr roots_made]"
          set next [odb::dbNet_create $::block "${name}_y"]
          lassign [[[lindex $slice_insts [lindex $item 0]] findITerm $bit] getAvgXY] found pin_x
          chain_gate $or_master $name $net [lindex $input_nets [lindex $item 0]] $next \
            [list [expr {$pin_x / double($::dbu)}] $strip_y]
          set net $next
        }
        lappend ends $net
      }
      set final_master [expr {$first_polarity ? $nor_master : $or_master}]
      set name "${prefix}_chain_${bit_index}_[incr roots_made]"
      if {[llength $ends] == 2} {
        chain_gate $final_master $name [lindex $ends 0] [lindex $ends 1] $output_net [list $consumer_x $strip_y]
      } else {
        # one side only: the last gate of its chain drives the root net
        set driver [lindex [lmap iterm [[lindex $ends 0] getITerms] {
          expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
        }] 0]
        set inputs [lmap pin {A B} {[$driver findITerm $pin] getNet}]
        set dangling [lindex $ends 0]
        set spot [dict get $::chain_spots [$driver getName]]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $dangling
        chain_gate $final_master $name {*}$inputs $output_net $spot
      }
      foreach member [lrange $members 1 end] {
        set other_net [lindex $member 1]
        if {[dict get $polarity [$other_net getName]] == $first_polarity} {
          foreach iterm [$other_net getITerms] {
            $iterm disconnect
            $iterm connect $output_net
          }
          foreach bterm [$other_net getBTerms] {
            $bterm disconnect
            $bterm connect $output_net
          }
          odb::dbNet_destroy $other_net
        } else {
          set name "${prefix}_chain_${bit_index}_[incr roots_made]"
          dict set ::chain_spots $name [list $consumer_x $strip_y]
          set inverter [odb::dbInst_create $::block $::chain_inverter $name]
          [$inverter findITerm A] connect $output_net
          [$inverter findITerm Y] connect $other_net
        }
      }
    }
    incr rebuilt_bits
  }
  puts "floorplan: OR bus $prefix, $rebuilt_bits bits rebuilt as chains, $kept_bits left as synthesized"
  if {$rebuilt_bits == 0} {
    error "floorplan: no bit of the OR bus $prefix could be rebuilt"
  }
}

set slice_top [expr {[lindex $slice_origin 1] + [[[ord::get_db] findMaster $slice_master] getHeight] / double($dbu)}]
chain_or_bus egr_data [lindex $core_area 2] [expr {($slice_top + [lindex $core_area 3]) / 2}]
chain_or_bus rdat_data [lindex $core_area 0] [expr {([lindex $core_area 1] + [lindex $slice_origin 1]) / 2}]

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
set link_north_x0 [expr {$core_x1 - $link_north_length}]

# region, units, boxes
set unit_regions [list \
  ingress {u_ingress} [list [list $core_x0 $die_middle_y $west_x1 $north_y0]] \
  front {u_read_fence u_write_fence u_steering} [list [list $core_x0 $north_y0 $front_x1 $core_y1]] \
  control {u_registers u_reset} [list [list $front_x1 $north_y0 $control_x1 $core_y1]] \
  broadcast {} [list [list $control_x1 $north_y0 $arbiter_x0 $core_y1] [list $arbiter_x1 $north_y0 $link_north_x0 $core_y1]] \
  egress {u_egress} [list [list $arbiter_x0 $north_y0 $arbiter_x1 $core_y1]] \
  link {u_link_request} [list [list $east_x0 $die_middle_y $core_x1 $north_y0] [list $link_north_x0 $north_y0 $core_x1 $core_y1]] \
  receive {u_distributor} \
    [list [list $east_x0 $south_y1 $core_x1 $die_middle_y] [list $receive_x0 $core_y0 $core_x1 $south_y1]] \
  return {u_return u_error} [list [list $return_x0 $core_y0 $return_x1 $south_y1]] \
  rbus {} [list [list $answer_x1 $core_y0 $return_x0 $south_y1] [list $return_x1 $core_y0 $receive_x0 $south_y1]] \
  answer {u_read_output u_write_output} \
    [list [list $core_x0 $south_y1 $west_x1 $die_middle_y] [list $core_x0 $core_y0 $answer_x1 $south_y1]]]

# Parts of a unit that stand apart from it, by the names of their registers. The distributor's status
# registers sit with the return arbiter at the middle of the south strip, halfway between the receive
# buffer and the register block.
set part_regions [list \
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

# Units by name, and the two OR buses by their connections: the gates of the top module that the slices'
# R pins reach, up to the next register, form the R OR bus in the south strip, and those that their link
# word pins reach run along the north strip, although the second are named after the link request unit.
# The R output's own gates behind the bus stay in its region, beside the registers that they feed. The
# chains above go where their spots lie. The top module's other cells carry no unit prefix (ties,
# inverters). Each joins the region of the unit that drives it, else of the first unit that it drives,
# else the broadcast. The regions are closed to cells of no region, so every cell gets one.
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
  if {[unit_of_name [$inst getName]] eq "top"} {
    dict set bus_region $inst rbus
  }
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

# The region whose box holds a point, else the one with the nearest box
proc region_at {x y} {
  set nearest {}
  set nearest_distance {}
  foreach {region units boxes} $::unit_regions {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$nearest_distance eq {} || $distance < $nearest_distance} {
        set nearest $region
        set nearest_distance $distance
      }
    }
  }
  return $nearest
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
  if {[dict exists $chain_spots [$inst getName]]} {
    set region [region_at {*}[dict get $chain_spots [$inst getName]]]
  } elseif {$part ne {}} {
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

# Floorplan and scan check of a placed level against the specification's targets and the flow's settings
#   CHECK_DB=build/LEVEL/pnr/5_place.odb, with the flow's environment (make check)

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/${level}_pins.tcl
load_design $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc result {item passed detail} {
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# The specification's targets for each level
set targets [dict create \
  rmu_slice {utilization 0.52 utilization_band 0.06 signal_top M6 clock_layers M5-M6 grid_layers {M1 M2 M5 M6}
             supply_pin_layer M6 chains 4 chain_spread 0.02} \
  rmu {utilization {} utilization_band {} signal_top M7 clock_layers M6-M7 grid_layers {M1 M2 M5 M6 M8 M9}
       one_track_layers M7 supply_pin_layer M9 chains 4 chain_spread 0.02}]
set target [dict get $targets $level]

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set utilization [expr {$used / $core_um2}]
if {[dict get $target utilization] eq {}} {
  result utilization 1 [format "%.1f%% of %.0f um2; the specification sets no target at this level" [expr {100 * $utilization}] $core_um2]
} else {
  set low [expr {[dict get $target utilization] - [dict get $target utilization_band]}]
  set high [expr {[dict get $target utilization] + [dict get $target utilization_band]}]
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points" [expr {100 * $utilization}] $core_um2 \
      [expr {100 * [dict get $target utilization]}] [expr {100 * [dict get $target utilization_band]}]]
}

# die and core as the settings give them
set die [$block getDieArea]
set die_now [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_now [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set outline_ok [expr {[lmap v $die_now {format %.3f $v}] eq [lmap v $die_area {format %.3f $v}] &&
                      [lmap v $core_now {format %.3f $v}] eq [lmap v $core_area {format %.3f $v}]}]
result outline $outline_ok "die $die_now, core $core_now"

# macros: flush with the core edge on one side, signal pins on the side that faces the middle of the core
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set pins_x [lsort -integer $pins_x]
  set on_west [expr {[lindex $pins_x end] - [$box xMin] < [$box getDX] / 4}]
  set on_east [expr {[$box xMax] - [lindex $pins_x 0] < [$box getDX] / 4}]
  set west_flush [expr {abs([$box xMin] - [$core xMin]) <= 1}]
  set east_flush [expr {abs([$box xMax] - [$core xMax]) <= 1}]
  set facing [expr {($west_flush && $on_east) || ($east_flush && $on_west)}]
  if {$level eq $top && [[$inst getMaster] getName] eq "rmu_slice"} {
    # slices stand in a row inside the core; their pins are on the north and south edges
    set facing [expr {[$inst getOrient] eq "R0"}]
  }
  if {!$facing} {
    lappend macro_faults "[$inst getName] [$inst getOrient]"
  }
}
result macro_orientation [expr {$macro_faults eq {}}] \
  "[llength $macros] macros[expr {$macro_faults eq {} ? "" : ", wrong: [join $macro_faults {, }]"}]"

# keep-outs: no row and no cell in the halo of a macro, and a placement blockage over each halo. Before
# legalization the cells stand off their rows, so only rows and blockages are judged then.
set halo [expr {round($macro_halo * $dbu)}]
proc in_halo {box macro} {
  set mbox [$macro getBBox]
  return [expr {[$box xMax] > [$mbox xMin] - $::halo && [$box xMin] < [$mbox xMax] + $::halo &&
                [$box yMax] > [$mbox yMin] - $::halo && [$box yMin] < [$mbox yMax] + $::halo}]
}
set row_faults 0
foreach row [$block getRows] {
  foreach macro $macros {
    if {[in_halo [$row getBBox] $macro]} {
      incr row_faults
    }
  }
}
set unblocked 0
foreach macro $macros {
  set mbox [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox xMin] <= max([$mbox xMin] - $halo, [$core xMin]) && [$bbox xMax] >= min([$mbox xMax] + $halo, [$core xMax]) &&
        [$bbox yMin] <= max([$mbox yMin] - $halo, [$core yMin]) && [$bbox yMax] >= min([$mbox yMax] + $halo, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    incr unblocked
  }
}
set row_origins [dict create]
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set off_row 0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $row_origins $y] || ($x - [$core xMin]) % $site_width} {
    incr off_row
  }
  foreach macro $macros {
    if {[in_halo [$inst getBBox] $macro]} {
      incr intruders
    }
  }
}
set legal [expr {$off_row == 0}]
set detail "$row_faults rows and [expr {$legal ? $intruders : "(not judged before legalization)"}] cells in the $macro_halo um halos, $unblocked halos without a blockage"
result keep_outs [expr {$row_faults == 0 && $unblocked == 0 && (!$legal || $intruders == 0)}] $detail

# pins: each group on its edge and stretch, in the written order; the clock at the middle of its edge
set die_width [$die dx]
set die_height [$die dy]
set pin_faults {}
foreach {edge span ports} $pin_order {
  lassign $span from to
  set last_x -1
  foreach port $ports {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port || [regexp "^[string map {[ \\[ ] \\]} $port]\\\[\\d+\\\]\$" $name]} {
        lappend bits $name
      }
    }
    foreach name [lsort -dictionary $bits] {
      set bterm [$block findBTerm $name]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      switch $edge {
        north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
        south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
        west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
        east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
      }
      if {$edge in {north south}} {
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
        set length $die_width
      } else {
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
        set length $die_height
      }
      if {!$on_edge || $position < $from * $length || $position > $to * $length || $position <= $last_x} {
        lappend pin_faults $name
      }
      set last_x $position
    }
  }
}
lassign $clock_pin clock_name clock_edge clock_share
set box [[lindex [[$block findBTerm $clock_name] getBPins] 0] getBBox]
set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
if {abs($clock_x - $clock_share * $die_width) > $dbu || [$box yMax] != [$die yMax]} {
  lappend pin_faults $clock_name
}
result pin_sides [expr {$pin_faults eq {}}] \
  "[llength [$block getBTerms]] ports[expr {$pin_faults eq {} ? "" : ", misplaced: [lrange $pin_faults 0 9]"}]"

# routing layers: the settings hold to the specification, and no pin or grid shape leaves its layers
set signal_top [dict get $target signal_top]
set top_level [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]
set layer_faults {}
if {[lindex [split $signal_layers -] 1] ne $signal_top} {
  lappend layer_faults "signal layers $signal_layers"
}
if {$clock_layers ne [dict get $target clock_layers]} {
  lappend layer_faults "clock trunk layers $clock_layers"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne [dict get $target supply_pin_layer]} {
        lappend layer_faults "supply pin [$bterm getName] on [$layer getName]"
      } elseif {!$supply && [$layer getRoutingLevel] > $top_level} {
        lappend layer_faults "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # landing pads of via stacks pass; straps and rails count. Where the specification's layers allow
      # straps of one track width only, a wider one is named apart.
      if {![$box isVia] && max([$box getDX], [$box getDY]) > $dbu} {
        set layer [$box getTechLayer]
        set name [$layer getName]
        if {[dict exists $target one_track_layers] && $name in [dict get $target one_track_layers]} {
          if {min([$box getDX], [$box getDY]) > [$layer getWidth]} {
            set name "$name wider than a track"
          } else {
            set name "$name one track wide"
          }
        }
        if {$name ni $grid_layers} {
          lappend grid_layers $name
        }
      }
    }
  }
}
foreach name $grid_layers {
  if {$name ni [dict get $target grid_layers] && ![string match "* one track wide" $name]} {
    lappend layer_faults "grid on $name"
  }
}
result routing_layers [expr {$layer_faults eq {}}] \
  "signals $signal_layers, clock trunks $clock_layers, grid on [lsort $grid_layers][expr {$layer_faults eq {} ? "" : ", wrong: [lsort -unique $layer_faults]"}]"

# scan chains: traced from each scan input to its output
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Loads of a net behind buffers that repair may have put on it
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set found [concat $found [loads_through_buffers [[$inst findITerm Y] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc ports_through_buffers {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set found [concat $found [ports_through_buffers [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [lindex [$net getBTerms] 0]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set chain_faults {}
set visited [dict create]
set lengths {}
set length_of [dict create]
set lockups 0
set chain_list [lsort -integer [concat {*}[dict values $scan_chains]]]
if {[llength $chain_list] != [dict get $target chains]} {
  lappend chain_faults "[llength $chain_list] chains in the settings, [dict get $target chains] in the specification"
}
foreach chain $chain_list {
  set in_term [$block findBTerm "${scan_in_ports}\[$chain\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    lappend chain_faults "no ${scan_in_ports}\[$chain\]"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set previous ""
  set ended 0
  while {!$ended} {
    set next ""
    foreach iterm [loads_through_buffers $net] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup* [$inst getName]])} {
        set next $inst
      }
    }
    if {$next eq ""} {
      # the chain must end at its own scan output
      if {"${scan_out_ports}\[$chain\]" ni [ports_through_buffers $net]} {
        lappend chain_faults "chain $chain stops after $length flops without reaching ${scan_out_ports}\[$chain\]"
      }
      if {$previous ne "" && [regexp $sync_first_stage [plain_name $previous]]} {
        lappend chain_faults "chain $chain ends on synchronizer stage [plain_name $previous]"
      }
      set ended 1
      continue
    }
    if {[string match scan_lockup* [$next getName]]} {
      incr lockups
      set net [[$next findITerm Q] getNet]
      continue
    }
    if {[dict exists $visited [$next getName]]} {
      lappend chain_faults "chain $chain loops at [plain_name $next]"
      break
    }
    dict set visited [$next getName] $chain
    if {$previous ne ""} {
      set from_root [clock_root [[$previous findITerm CLK] getNet]]
      set to_root [clock_root [[$next findITerm CLK] getNet]]
      set through_lockup [string match scan_lockup* [[driver_through_buffers [[$next findITerm SI] getNet]] getInst]]
      if {$from_root ne $to_root && !$through_lockup} {
        lappend chain_faults "chain $chain goes from $from_root to $to_root without a lockup at [plain_name $next]"
      }
    }
    incr length
    set previous $next
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  dict set length_of $chain $length
}
set missing [expr {[llength $scan_flops] - [dict size $visited]}]
if {$missing > 0} {
  lappend chain_faults "$missing scan flops on no chain"
}
# Flops with an asynchronous set or reset (the reset synchronizers) have no scan twin and stay off the chains
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp $scan_flop_pattern [$master getName]] &&
      ![string match scan_lockup* [$inst getName]] && ![string match ICG* [$master getName]] &&
      [$master findMTerm RESETN] eq "NULL" && [$master findMTerm SETN] eq "NULL"} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  lappend chain_faults "$plain_flops registers without scan"
}
set unenabled 0
foreach inst $scan_flops {
  set driver [driver_through_buffers [[$inst findITerm SE] getNet]]
  if {$driver eq "" || [$driver getName] ne $scan_enable_port} {
    incr unenabled
  }
}
if {$unenabled > 0} {
  lappend chain_faults "$unenabled scan flops without $scan_enable_port"
}
# chains of one clock are even
dict for {root members} $scan_chains {
  set group {}
  foreach chain $members {
    if {[dict exists $length_of $chain]} {
      lappend group [dict get $length_of $chain]
    }
  }
  if {$group ne {}} {
    set longest [tcl::mathfunc::max {*}$group]
    set shortest [tcl::mathfunc::min {*}$group]
    if {$longest - $shortest > [dict get $target chain_spread] * $longest + 2} {
      lappend chain_faults "chain lengths $group on $root are uneven"
    }
  }
}
result scan_chains [expr {$chain_faults eq {}}] \
  "[llength $scan_flops] scan flops, chain lengths $lengths, $lockups lockups[expr {$chain_faults eq {} ? "" : "; [join [lrange $chain_faults 0 5] {; }]"}]"

if {$failures} {
  error "check_floorplan: $failures of 7 checks failed"
}
puts "check_floorplan: all 7 checks passed"

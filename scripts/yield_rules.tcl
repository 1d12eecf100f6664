# Yield rule report: padding beside flops and wide cells, clock trunk layers, free M7 tracks at the top
#   CHECK_DB=FILE.odb|.def and CHECK_STAGE=placed|routed, with the flow's environment (make yield)
# On a placed database the routing rules are reported as not judged; on a routed one that is a failure.

source [file join [file dirname [info script]] .. flow common.tcl]
load_design $::env(CHECK_DB)
set stage routed
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set violations 0
set unjudged {}

proc report_rule {rule count detail} {
  puts [format "%-8s %-14s %s" [expr {$count ? "VIOLATED" : "CLEAN"}] $rule $detail]
  incr ::violations $count
}

proc not_judged {rule reason} {
  puts [format "%-8s %-14s %s" "NOT JUDGED" $rule $reason]
  lappend ::unjudged $rule
}

proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# padding: the site left and right of each flop and of each cell with five or more signal pins is empty,
# or holds only a filler
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set by_row [dict create]
set padded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set padding_faults {}
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  set spans [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] x0 x1 inst
    set master [$inst getMaster]
    if {![$master isSequential] && [signal_pin_count $master] < 5} {
      continue
    }
    incr padded
    set left_free [expr {$index == 0 || [lindex $cells [expr {$index - 1}] 1] <= $x0 - $site_width}]
    set right_free [expr {$index == [llength $cells] - 1 || [lindex $cells [expr {$index + 1}] 0] >= $x1 + $site_width}]
    set in_row 0
    foreach span $spans {
      if {[lindex $span 0] <= $x0 - $site_width && [lindex $span 1] >= $x1 + $site_width} {
        set in_row 1
      }
    }
    if {!$left_free || !$right_free || !$in_row} {
      lappend padding_faults [string map {\\ {}} [$inst getName]]
    }
  }
}
report_rule padding [llength $padding_faults] \
  "$padded padded cells[expr {$padding_faults eq {} ? "" : ", without a free site: [lrange $padding_faults 0 9]"}]"

# Shapes of a net's wire as {layer x0 y0 x1 y1}; a via counts on the layers above and below its cut
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend segments [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      continue
    }
    lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $segments
}

# Wire segments of a net on layers outside a set, apart from pin access of at most one micron
proc wires_off_layers {net layers} {
  set off 0
  foreach segment [wire_segments $net] {
    lassign $segment layer_name x0 y0 x1 y1
    if {$layer_name ni $layers && max($x1 - $x0, $y1 - $y0) > $::dbu} {
      incr off
    }
  }
  return $off
}

# clock trunks: nets of the clock tree that reach no register or macro clock pin
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
lassign [split $clock_layers -] low high
set trunk_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set level_number [$layer getRoutingLevel]
    set low_level [[[ord::get_db_tech] findLayer $low] getRoutingLevel]
    set high_level [[[ord::get_db_tech] findLayer $high] getRoutingLevel]
    if {$level_number >= $low_level && $level_number <= $high_level} {
      lappend trunk_layers [$layer getName]
    }
  }
}
set trunks {}
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
set seen [dict create]
while {$queue ne {}} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      set leaf 1
    } elseif {[regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]] && $pin in {A CLK}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {!$leaf} {
    lappend trunks $net
  }
}
if {$routed_nets == 0} {
  not_judged clock_trunks "[llength $trunks] trunk nets found, none routed yet"
} else {
  set off 0
  set off_nets {}
  foreach net $trunks {
    set count [wires_off_layers $net $trunk_layers]
    if {$count} {
      incr off $count
      lappend off_nets [$net getName]
    }
  }
  report_rule clock_trunks $off "[llength $trunks] trunk nets on $trunk_layers[expr {$off ? ", off them: [lrange $off_nets 0 9]" : ""}]"
}

# free M7 tracks at the top: no shape of any kind on a reserved track, via stacks included
if {[info exists m7_free_period]} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set half [expr {[$m7 getWidth] / 2}]
  set reserved {}
  set index 0
  foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % $m7_free_period == $m7_free_phase} {
      lappend reserved $x
    }
    incr index
  }
  # Shapes on M7 as x spans, from the grid, pins and, once routed, the signal wires
  set spans {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach via_box [$box getViaBoxes] {
            if {[$via_box getTechLayer] eq $m7} {
              lappend spans [list [$via_box xMin] [$via_box xMax]]
            }
          }
        } elseif {[$box getTechLayer] eq $m7} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
    foreach segment [wire_segments $net] {
      lassign $segment layer_name x0 y0 x1 y1
      if {$layer_name eq "M7"} {
        lappend spans [list $x0 $x1]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set blocked 0
  foreach span $spans {
    lassign $span x0 x1
    foreach x $reserved {
      if {$x1 > $x - $half && $x0 < $x + $half} {
        incr blocked
      }
    }
  }
  set detail "[llength $reserved] reserved tracks, [llength $spans] shapes on M7"
  if {$routed_nets == 0} {
    report_rule m7_tracks $blocked "$detail from the grid and pins"
    not_judged m7_signals "no signal routing yet"
  } else {
    report_rule m7_tracks $blocked $detail
  }
}

if {$violations} {
  error "yield rules: $violations violations"
}
if {$unjudged ne {}} {
  if {$stage ne "placed"} {
    error "yield rules: not judged on a $stage database: $unjudged"
  }
  puts "yield rules: PARTIAL, no violations among the rules judged; not judged: $unjudged"
} else {
  puts "yield rules: zero violations"
}

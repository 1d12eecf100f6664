# Yield rules, applied to the loaded design before each placement, clock and routing step:
# one site of padding beside every flop and every cell with five or more signal pins, clock trunks on
# their own layers, and at the top one M7 track in four kept free.

# Masters that get padding, found from the libraries
proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {[$master isSequential] || $signal_pins >= 5} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

set padded [padded_masters]
set_placement_padding -masters $padded -left 1 -right 1
puts "yield rules: padding of one site on each side of [llength $padded] masters"

# Trunk nets reach no clock pin of a register or macro, which is what -clock covers
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "yield rules: signals on $signal_layers, clock trunks on $clock_layers"

# The router counts a clock gate's pin as a register's, so a net that feeds clock gates and buffers would
# go on the signal layers. The rule counts it as trunk: every net of the tree that reaches no register or
# macro clock pin gets the clock layers by name, through buffers, inverters and clock gates from the port.
proc trunk_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $::clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen [dict create]
  set trunks {}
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
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        set leaf 1
      } elseif {[regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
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
  return $trunks
}

set trunks [trunk_nets]
if {$trunks ne {}} {
  hold_net_layers $clock_layers [lmap net $trunks {$net getName}]
  puts "yield rules: [llength $trunks] trunk nets held to $clock_layers"
}

# Free M7 tracks: an obstruction on each reserved track over the whole die, made once
if {[info exists m7_free_period]} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set existing 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      incr existing
    }
  }
  if {$existing == 0} {
    set die [$block getDieArea]
    set half [expr {[$m7 getWidth] / 2}]
    set index 0
    foreach x [[$block findTrackGrid $m7] getGridX] {
      if {$index % $m7_free_period == $m7_free_phase} {
        odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
        incr existing
      }
      incr index
    }
  }
  puts "yield rules: $existing M7 tracks kept free, one in $m7_free_period"
}

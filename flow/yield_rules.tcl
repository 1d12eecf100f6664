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

# Clock tree, setup and hold repair at the slow and fast corners, legalization

set timing_corners {slow fast}
source [file join [file dirname [info script]] common.tcl]

load_design $out_dir/5_place.odb
set_extraction_rules_file -flow $platform/rcx_patterns.rules
load_constraints
run_hook post_read
source $flow_dir/yield_rules.tcl
source $flow_dir/reports.tcl

set block [ord::get_db_block]

# port buffers
# Every port that switches must meet a buffer or inverter first. Most ports go straight to the register
# at their pin, and repair can leave one on a gate, so each such port gets a buffer beside its pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  # the port keeps a net of its own name, so the netlist has one driver on it
  set net_name [$net getName]
  $net rename "port_net_$port_buffers"
  set port_net [odb::dbNet_create $block $net_name]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$port_buffers"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "cts: $port_buffers ports take a buffer of their own"
global_connect
join_regions
detailed_placement

# macro clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers
# that feed them, which costs hold buffers at every macro input. Their clock pins are taken off the net
# while the tree is built and hung on the register tree after it.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
        lappend macro_pins $iterm
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins held off the tree"

# A level may build its trees in a script of its own
if {[file exists $flow_dir/${level}_clock.tcl]} {
  source $flow_dir/${level}_clock.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew
}

# Nets of the tree that reach register clock pins
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && [$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# macro clock pins on the register tree
# A macro clock pin loads a net like some forty register pins (25 fF), so it is not put on a leaf net. Each macro
# takes a buffer of its own on the net that feeds the leaf buffer nearest to its pins, which clocks it at
# the leaf level with the registers around it.
set leaves [leaf_nets]
if {$leaves eq {}} {
  error "cts: no leaf nets of the register tree found"
}
set macro_groups [dict create]
foreach iterm $macro_pins {
  dict lappend macro_groups [[$iterm getInst] getName] $iterm
}
set index 0
dict for {macro_name iterms} $macro_groups {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach net $leaves {
    foreach driver [$net getITerms] {
      # leaf buffers only: a clock gate on a leaf net has no input A to hang the macro on
      if {![$driver isOutputSignal] || [[$driver getInst] findITerm A] eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  set feed [[$best findITerm A] getNet]
  set load_pins {}
  foreach iterm $iterms {
    $iterm connect $feed
    lappend load_pins "$macro_name/[[$iterm getMTerm] getName]"
  }
  # just outside the macro's pin edge, which faces the logic (west in R0, east when mirrored)
  set side [expr {[[[lindex $iterms 0] getInst] getOrient] eq "MY" ? 1 : -1}]
  set location [list [expr {$pin_x / double($dbu) + 4.0 * $side}] [expr {$pin_y / double($dbu)}]]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load_pins -location $location \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
  puts "cts: $macro_name clocked from [$feed getName], beside leaf buffer [$best getName] [expr {$best_distance / double($dbu)}] um away"
  incr index
}

# Buffers, inverters and clock gates of the tree, and its nets, from the clock ports
proc tree_cells {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $::clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set nets [dict create]
  set cells {}
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $cells [dict values $nets]]
}
lassign [tree_cells] tree_insts tree_nets

# tree buffers by the nearest region
# The tree builder gives each of its buffers the region of one of its sinks, which can lie across the die:
# at the top the root buffer went to the south-west corner, 560 um away, and the legalizer took it there.
# Each buffer and inverter of the tree joins the region nearest to where it was built instead; the clock
# gates keep the region of the registers that they clock.
set regrouped 0
foreach inst $tree_insts {
  set region [$inst getRegion]
  if {$region eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  $region removeInst $inst
  incr regrouped
}
if {$regrouped} {
  join_regions
}

# tree kept as built
# Repair sizes all cells together before routing. Where the tree is balanced against the insertion delay
# of hardened blocks, a level sets keep_clock_tree, which holds every buffer, inverter and clock gate of
# the tree, and its nets, as the tree builder left them.
if {[info exists keep_clock_tree] && $keep_clock_tree} {
  foreach inst $tree_insts {
    $inst setDoNotTouch 1
  }
  foreach net $tree_nets {
    $net setDoNotTouch 1
  }
  puts "cts: [llength $tree_insts] cells and [llength $tree_nets] nets of the tree kept as built"
}

# Ports are timed against the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
load_constraints

estimate_parasitics -placement
report_stage 6_cts_tree

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
set cells_legal 1
source $flow_dir/checks.tcl
save_stage 6_cts

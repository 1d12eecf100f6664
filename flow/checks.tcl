# Stage gates on the loaded design: every endpoint constrained, every macro legal, every supply pin joined.
# Sourced at the end of the placement stages; a failure stops the stage.

set gate_faults {}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# constrained endpoints
set report_file $out_dir/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report_file
set channel [open $report_file]
set unconstrained [string trim [read $channel]]
close $channel
if {$unconstrained ne ""} {
  lappend gate_faults "unconstrained endpoints, listed in $report_file"
}

# macros: fixed, inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend gate_faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend gate_faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend gate_faults "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend gate_faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        if {[incr open_supplies] <= 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
if {$open_supplies} {
  lappend gate_faults "$open_supplies supply pins are not on a supply net"
}
# Before legalization the cells are off their rows, so the grid is checked without them
set grid_options {}
if {![info exists cells_legal] || !$cells_legal} {
  set grid_options -floorplanning
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name {*}$grid_options -error_file $out_dir/grid_$net_name.rpt} message]} {
    lappend gate_faults "supply $net_name: $message"
  }
}

if {$gate_faults ne {}} {
  foreach fault $gate_faults {
    puts "GATE FAIL: $fault"
  }
  error "checks: [llength $gate_faults] faults"
}
puts "checks: endpoints constrained, [llength $macros] macros legal, supplies joined"

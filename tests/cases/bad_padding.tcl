# A placed slice in which one flop is moved to touch its right-hand neighbour, so that the yield rule report
# must show a padding violation.
#   CHECK_DB=build/rmu_slice/pnr/5_place.odb $(LAYOUT) tests/cases/bad_padding.tcl   (LAYOUT as in tools/tools.mk, in the flow environment of make)
#   make yield PLACED=build/rmu_slice/tests/bad_padding.odb                               must fail

source flow/common.tcl
load_design $::env(CHECK_DB)
set block [ord::get_db_block]

# the first flop with a cell to its right in the same row
set by_row [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    dict lappend by_row $y [list $x $inst]
  }
}
set moved ""
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  for {set index 0} {$index < [llength $cells] - 1} {incr index} {
    set inst [lindex $cells $index 1]
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
      set neighbour [lindex $cells [expr {$index + 1}] 1]
      $inst setLocation [expr {[[$neighbour getBBox] xMin] - [[$inst getMaster] getWidth]}] $y
      set moved [$inst getName]
      break
    }
  }
  if {$moved ne ""} {
    break
  }
}
puts "bad padding: moved $moved against its neighbour"
file mkdir build/$level/tests
write_db build/$level/tests/bad_padding.odb

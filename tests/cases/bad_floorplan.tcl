# A placed slice with four faults that the floorplan check must find: a ROB bank turned so that its pins face
# the slice edge, a request pin moved to the south edge, a cell in a macro keep-out, and a broken scan chain.
#   CHECK_DB=build/rmu_slice/pnr/5_place.odb $(LAYOUT) tests/cases/bad_floorplan.tcl   (LAYOUT as in tools/tools.mk, in the flow environment of make)
#   make check PLACED=build/rmu_slice/tests/bad_floorplan.odb                             must fail

source flow/common.tcl
load_design $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set rob {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $rob_master} {
    lappend rob $inst
  }
}
set bank [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rob] 2]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM

set pin [lindex [[$block findBTerm {req_data[0]}] getBPins] 0]
set box [$pin getBBox]
$pin setPlacementStatus PLACED
place_pin -pin_name {req_data[0]} -layer M3 -location [list 20.0 0] -force_to_die_boundary

set macro_box [$bank getBBox]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  $inst setLocation [expr {[$macro_box xMin] - $dbu}] [$macro_box yMin]
  break
}

foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

file mkdir build/$level/tests
write_db build/$level/tests/bad_floorplan.odb

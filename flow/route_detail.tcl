# Detailed routing, timing repair on extracted wires, fillers

set timing_corners {slow fast}
source [file join [file dirname [info script]] common.tcl]

load_design $out_dir/7_global_route.odb
set ::clock_tree_built 1
set_extraction_rules_file -flow $platform/rcx_patterns.rules
load_constraints
run_hook post_read
source $flow_dir/yield_rules.tcl
source $flow_dir/reports.tcl

# pin column guard
# The register file's M4 obstruction stops 0.1 um inside its pin edge, and its supply stripes start
# 0.048 um in. Where an M5 track lies over the pins, the router drops its via there and lays the M4
# min-area patch inwards onto the stripes, which breaks their spacing. An M5 blockage over the pin
# column makes it leave each pin on M4 and turn up outside the macro. A level without such macros sets
# no guard.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[info exists pin_column_guard]} {
  lassign $pin_column_guard guard_master guard_layer guard_width
  set guard_layer [[ord::get_db_tech] findLayer $guard_layer]
  set guard_width [expr {round($guard_width * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $guard_master} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x0 [expr {[$box xMax] - $guard_width}]
      set x1 [$box xMax]
    } else {
      set x0 [$box xMin]
      set x1 [expr {[$box xMin] + $guard_width}]
    }
    odb::dbObstruction_create $block $guard_layer $x0 [$box yMin] $x1 [$box yMax]
  }
}

detailed_route -output_drc $out_dir/8_route_drc.rpt -verbose 1

# repair on extracted wires; each round is routed and extracted again, and kept only if it gains
set rcx_rules $platform/rcx_patterns.rules
if {![info exists routed_repair] || $routed_repair} {
  repair_routed_wires -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules] \
    -route_args [list -output_drc $out_dir/8_route_drc.rpt]
} else {
  puts "route: no repair on the routed wires at this level"
}

filler_placement $filler_cells
global_connect
check_placement -verbose
set wiring_faults [wiring_fault_count]
set route_violations [route_violations $out_dir/8_route_drc.rpt]
set extract_options [extraction_options $route_violations]
puts "route: $wiring_faults wiring faults, $route_violations routing violations"

# saved ahead of extraction, which drops the router's patches
save_stage 8_route 1
extract_parasitics -for_timing -ext_model_file $rcx_rules {*}$extract_options
report_stage 8_route

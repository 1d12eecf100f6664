# ECO on the routed database: the level's own edits, then incremental routing
# Edits stand in flow/<level>_eco.tcl, which works on the loaded design and sets eco_edits to the number of
# changes it made. Without that file the stage saves the routed design unchanged.

set timing_corners {slow fast}
source [file join [file dirname [info script]] common.tcl]

load_design $out_dir/8_route.odb
set ::clock_tree_built 1
set_extraction_rules_file -flow $platform/rcx_patterns.rules
load_constraints
run_hook post_read
source $flow_dir/yield_rules.tcl
source $flow_dir/reports.tcl

set rcx_rules $platform/rcx_patterns.rules
set eco_file $flow_dir/${level}_eco.tcl
set eco_edits 0
if {[file exists $eco_file]} {
  extract_parasitics -for_timing -ext_model_file $rcx_rules {*}[extraction_options [route_violations $out_dir/9_eco_drc.rpt]]
  remove_fillers
  global_route -start_incremental
  source $eco_file
  join_regions
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $out_dir/9_eco_drc.rpt
  filler_placement $filler_cells
  global_connect
}
puts "eco: $eco_edits edits from [expr {[file exists $eco_file] ? $eco_file : {no ECO file}}]"

set wiring_faults [wiring_fault_count]
set route_violations [route_violations $out_dir/9_eco_drc.rpt]
set extract_options [extraction_options $route_violations]
puts "eco: $wiring_faults wiring faults, $route_violations routing violations"

# saved ahead of extraction, which drops the router's patches
save_stage 9_eco
extract_parasitics -for_timing -ext_model_file $rcx_rules {*}$extract_options
report_stage 9_eco

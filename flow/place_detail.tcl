# Repair, sizing and detailed placement

source [file join [file dirname [info script]] common.tcl]

load_design $out_dir/4_global_place.odb
load_constraints
run_hook post_read
source $flow_dir/yield_rules.tcl

# A level may plan repeaters on its long wires ahead of repair
if {[file exists $flow_dir/${level}_repeaters.tcl]} {
  source $flow_dir/${level}_repeaters.tcl
}

estimate_parasitics -placement
repair_design
repair_timing -setup

join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full -fields {slew capacitance fanout} > $out_dir/5_place_paths.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $out_dir/5_place_endpoints.rpt
set cells_legal 1
source $flow_dir/checks.tcl
save_stage 5_place 1

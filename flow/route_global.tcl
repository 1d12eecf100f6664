# Global routing, with timing repaired on the global routes at both corners

set timing_corners {slow fast}
source [file join [file dirname [info script]] common.tcl]

load_design $out_dir/6_cts.odb
set ::clock_tree_built 1
set_extraction_rules_file -flow $platform/rcx_patterns.rules
load_constraints
run_hook post_read
source $flow_dir/yield_rules.tcl
source $flow_dir/reports.tcl

global_route -allow_congestion -congestion_report_file $out_dir/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_global_route_first

# repair on the routes, which are updated where cells changed
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement -verbose
global_route -end_incremental

# The design is routed again from scratch without -allow_congestion, so any overflow stops the stage
global_route -congestion_report_file $out_dir/7_congestion.rpt -verbose

estimate_parasitics -global_routing

# Routing from scratch moves wires that repair had timed, which can leave a few ps of hold at a
# macro pin. Those endpoints get one more hold round on the new routes.
if {[sta::worst_slack -min -corner fast] < 0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  join_regions
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_stage 7_global_route

# Detailed routing starts only from timing that is nearly met and hold that is met
set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack [sta::worst_slack -min -corner fast]
# A first pass may route on with the miss written in its log (make ROUTE_UNMET=1), so that the later
# stages and the sign-off run can be tried on it.
if {$setup_slack < -$route_start_setup_miss || $hold_slack < 0} {
  # kept for study of the paths and the routes, under a name that no later stage reads
  save_stage 7_global_route_unmet
  set message [format "global route: setup WNS %.1f ps, hold WNS %.1f ps; detailed routing needs setup within %s ps and hold met" \
    $setup_slack $hold_slack $route_start_setup_miss]
  if {$::env(FLOW_ROUTE_UNMET) ne "1"} {
    error $message
  }
  puts "$message; routed on as asked (ROUTE_UNMET=1)"
}
save_stage 7_global_route

# Final reports and the hand-off files of the routed design: DEF, netlist, parasitics, constraints, LEF

set timing_corners {slow fast}
source [file join [file dirname [info script]] common.tcl]

load_design $out_dir/9_eco.odb
set ::clock_tree_built 1
set_extraction_rules_file -flow $platform/rcx_patterns.rules
load_constraints
run_hook post_read
source $flow_dir/reports.tcl

check_placement -verbose
set wiring_faults [wiring_fault_count]
set route_violations [route_violations $out_dir/10_final_drc.rpt]
set extract_options [extraction_options $route_violations]
puts "final: $wiring_faults wiring faults, $route_violations routing violations"

# The database and DEF are written ahead of extraction, which drops the router's patches
save_stage 10_final
write_def $out_dir/final.def

# The reports time the written parasitics, as the views and the top will
set rcx_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules {*}$extract_options
set handoff_dir [file join [file dirname $out_dir] handoff]
file mkdir $handoff_dir
write_spef $handoff_dir/$top.spef
read_spef $handoff_dir/$top.spef
report_stage 10_final

write_verilog -remove_cells $filler_cells $handoff_dir/$top.v
write_sdc $handoff_dir/$top.sdc
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef

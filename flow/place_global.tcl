# Global placement, with the scan chains stitched by location after a first pass

source [file join [file dirname [info script]] common.tcl]

load_design $out_dir/3_scan_swap.odb
load_constraints
run_hook post_read
source $flow_dir/yield_rules.tcl

# With regions, timing weights the nets but the netlist is left as it is, because buffers added here would
# join no region and be placed outside every one
set region_options {}
if {[llength [[ord::get_db_block] getRegions]]} {
  set region_options {-keep_resize_below_overflow 0}
}
global_placement -timing_driven {*}$region_options -density $place_density

source $flow_dir/scan_stitch.tcl
global_placement -incremental -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
source $flow_dir/checks.tcl
save_stage 4_global_place 1

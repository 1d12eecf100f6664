# Abstract of the placed slice for the top: LEF with its pins and blockages, and a slow-corner timing model

source [file join [file dirname [info script]] common.tcl]

load_design $out_dir/5_place.odb
load_constraints
run_hook post_read

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
write_timing_model -library_name $top $out_dir/$top.lib

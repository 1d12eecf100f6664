# Timing view of the routed slice at one corner, in a session of its own (VIEW_CORNER)
# With several corners loaded, every view would take the slow corner's clock to output, which hides hold
# misses at the top. The constraints are read without set_driving_cell, which would put the clock port's
# driver into every arc.

set timing_corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] common.tcl]

load_design $out_dir/10_final.odb
set ::clock_tree_built 1

set handoff_dir [file join [file dirname $out_dir] handoff]
set source_channel [open $::env(FLOW_SDC)]
set view_sdc $out_dir/${top}_view.sdc
set view_channel [open $view_sdc w]
foreach line [split [read $source_channel] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $view_channel $line
  }
}
close $source_channel
close $view_channel
set ::env(FLOW_SDC) $view_sdc
load_constraints
run_hook post_read

read_spef $handoff_dir/$top.spef
write_timing_model -library_name ${top}_$::env(VIEW_CORNER) -cell_name $top $handoff_dir/${top}_$::env(VIEW_CORNER).lib

# Synthesis of one level with gatesyn
#   gatesyn tools/synth.tcl OUT_DIR
# The environment names the design: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_LIBS (Liberty files, the
# flop library's Vt first and macros last), SYNTH_DONT_USE, SYNTH_BLACKBOXES, SYNTH_THREADS.

set out_dir [lindex $argv 0]
file mkdir $out_dir
set top $::env(SYNTH_TOP)

set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, so that the RTL check and eqcheck can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates from register enables; their test enables join scan_en when the flow stitches the chains
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 8

# sources
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
foreach module $blackboxes {
  read_rtl -blackbox $module
}

# At the top, every cell takes the name of its unit (u_steering._123_), so that the floorplan can place
# each unit in its region by name. The units keep their borders: logic shared across two of them would
# sit in one region and serve the other from across the die.
set unit_names [expr {[info exists ::env(SYNTH_UNIT_NAMES)] && $::env(SYNTH_UNIT_NAMES)}]
if {$unit_names} {
  set_keep_hierarchy -all
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# the flow SDC may source the sign-off helper
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
if {$unit_names} {
  write_netlist -flat -paths $out_dir/netlist.v
} else {
  write_netlist $out_dir/netlist.v
}

# The flat design for timing at one corner and mode: the level's netlist with the slice netlist under each
# slice instance, and each copy's parasitics under its own path
#   FLAT_CORNER slow|fast, FLAT_SDC, FLAT_TOP, FLAT_NETLIST, FLAT_SPEF, and for the top
#   FLAT_BLOCK, FLAT_BLOCK_COUNT, FLAT_BLOCK_NETLIST, FLAT_BLOCK_SPEF
# Sourced after target_verdict.tcl, with $check set.

# The flat design holds the cells and SRAMs that the slice's settings read, so the libraries come from
# the slice's level (FLOW_LEVEL is rmu_slice here at every level)
set corner $::env(FLAT_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] .. flow common.tcl]

set flat_top $::env(FLAT_TOP)
set flat_sdc [input_file $check FLAT_SDC]
set flat_netlist [input_file $check FLAT_NETLIST]
set flat_spef [input_file $check FLAT_SPEF]
set flat_block ""
if {[info exists ::env(FLAT_BLOCK)] && $::env(FLAT_BLOCK) ne ""} {
  set flat_block $::env(FLAT_BLOCK)
  set block_netlist [input_file $check FLAT_BLOCK_NETLIST]
  set block_spef [input_file $check FLAT_BLOCK_SPEF]
  read_verilog $block_netlist
}
read_verilog $flat_netlist
# read_spef -path needs the hierarchy kept
link_design -hier $flat_top

# parasitics: the level's own, then one copy of the slice's under each of its instances
read_spef $flat_spef
set block_instances {}
if {$flat_block ne ""} {
  # Linking gives each copy after the first a module of its own, named after the instance
  foreach instance [[ord::get_db_block] getModInsts] {
    if {[[$instance getMaster] getName] in [list $flat_block ${flat_block}_[$instance getName]]} {
      lappend block_instances [$instance getName]
    }
  }
  set block_instances [lsort -dictionary $block_instances]
  result block_copies [expr {[llength $block_instances] == $::env(FLAT_BLOCK_COUNT)}] \
    "[llength $block_instances] instances of $flat_block under $flat_top ([join $block_instances { }]), $::env(FLAT_BLOCK_COUNT) expected"
  foreach instance $block_instances {
    read_spef -path $instance $block_spef
  }
}

# Every driver whose net has a load must be annotated. Drivers of dangling nets (unused SRAM outputs)
# are left unannotated by extraction, and are named only in the count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set dangling 0
set listing 0
foreach line [split $annotation \n] {
  if {[string match "Found * unannotated drivers." [string trim $line]]} {
    set listing 1
    continue
  }
  if {[string match "Found *" [string trim $line]]} {
    set listing 0
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq {}} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq {}} {
    incr unannotated
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    incr unannotated
  } else {
    incr dangling
  }
}
result parasitics [expr {$unannotated == 0 && [string match "*Found*" $annotation]}] \
  "$unannotated loaded nets without parasitics, $dangling dangling drivers left out; [file tail $flat_spef][expr {$flat_block eq "" ? "" : " and [llength $block_instances] copies of [file tail $block_spef]"}]"

# constraints of the mode, with the built tree
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

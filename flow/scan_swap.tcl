# Scan flop swap: every DFFHQNx1 becomes an SDFHx1 of the same Vt and name

source [file join [file dirname [info script]] common.tcl]

load_design $out_dir/2_power_grid.odb
load_constraints
run_hook post_read

set db [ord::get_db]
set block [ord::get_db_block]

set enable_term [$block findBTerm $scan_enable_port]
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_term connect $enable_net
}

# The swap keeps the name, so that equivalence and sign-off pair the registers with the RTL. SI stays open
# until the chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp "^${scan_flop_from}_ASAP7_75t_(\[A-Z\]+)\$" $master_name -> vt]} {
    continue
  }
  set scan_master [$db findMaster ${scan_flop_to}_ASAP7_75t_$vt]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
    [$group getRegion] addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# Synthesis ties the test enable of its clock gates low. Each gate must pass the clock in shift, so its SE
# joins scan_en, and a tie cell that then drives nothing goes.
set clock_gate_pattern {^ICGx[0-9]+_}
set gates 0
foreach inst [$block getInsts] {
  if {![regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $enable_net
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
global_connect
puts "scan swap: test enables of $gates clock gates joined to $scan_enable_port"

set remaining 0
foreach inst [$block getInsts] {
  if {[string match ${scan_flop_from}_* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
puts "scan swap: $swapped flops swapped to $scan_flop_to, $remaining left"
if {$swapped == 0 || $remaining > 0} {
  error "scan swap: $swapped swapped and $remaining left over"
}

report_design_area
save_stage 3_scan_swap

# Netlist of a placed, stitched level for the shift simulation, read from the environment (see
# tools/scan_sim.sh). SCAN_FAULT "CHAIN OTHER" breaks a copy: the SI pin in the middle of CHAIN takes the
# net that feeds the same stage of chain OTHER.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$::env(SCAN_LEVEL) eq "rmu_slice"} {
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
} else {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# Scan flop inputs along a chain, from its scan_in port; between two flops the chain may pass buffers
# and inverters that repair added
proc next_input {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} $master] && [$iterm isInputSignal]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return ""
}

proc chain_inputs {chain} {
  set port [$::block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan netlist: no net on scan_in\[$chain\]"
  }
  set inputs {}
  set limit [llength [$::block getInsts]]
  set input [next_input [$port getNet]]
  while {$input ne ""} {
    lappend inputs $input
    if {[llength $inputs] > $limit} {
      error "scan netlist: chain $chain closes on itself"
    }
    set input [next_input [[[$input getInst] findITerm QN] getNet]]
  }
  return $inputs
}

if {[info exists ::env(SCAN_FAULT)] && [string trim $::env(SCAN_FAULT)] ne ""} {
  lassign $::env(SCAN_FAULT) chain other
  set broken [chain_inputs $chain]
  set donor [chain_inputs $other]
  puts "scan netlist: chain $chain traced through [llength $broken] flops, chain $other through [llength $donor]"
  set position [expr {[llength $broken] / 2}]
  if {$position >= [llength $donor]} {
    error "scan netlist: chain $other has no stage $position"
  }
  set victim [lindex $broken $position]
  set wrong_net [[lindex $donor $position] getNet]
  puts "scan netlist: SI of [[$victim getInst] getName] (chain $chain, stage [expr {$position + 1}]) moved from [[$victim getNet] getName] to [$wrong_net getName]"
  $victim disconnect
  $victim connect $wrong_net
}

write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL] $::env(SCAN_NETLIST)

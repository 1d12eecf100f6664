# Scan chain stitching by location, on the loaded and globally placed design
# Flops are grouped by the clock port at the root of their clock, and each group is ordered along a
# serpentine of horizontal bands from north to south and cut evenly into the chains that the settings give
# its clock. A chain that takes flops of two clocks gets a lockup latch where it changes clock.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock port at the root of a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      error "scan stitch: no clock port found for [$inst getName]"
    }
    lappend flops $inst
    dict lappend domain_of $root $inst
  }
}

# Serpentine order: bands of ten rows, west to east and back by turns
set band [expr {10 * 0.27 * $dbu}]
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(-$y / $::band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Names as written in the RTL, without the netlist's escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Each synchronizer's second stage follows its first stage directly
proc domain_order {insts} {
  set ordered [serpentine $insts]
  set by_name [dict create]
  foreach inst $ordered {
    dict set by_name [plain_name $inst] $inst
  }
  set second_stages [dict create]
  foreach inst $ordered {
    if {[regexp $::sync_first_stage [plain_name $inst]]} {
      set second_name [string map $::sync_stage_order [plain_name $inst]]
      if {![dict exists $by_name $second_name]} {
        error "scan stitch: no second stage $second_name for synchronizer flop [plain_name $inst]"
      }
      dict set second_stages [$inst getName] [dict get $by_name $second_name]
    }
  }
  set followers [dict values $second_stages]
  set order {}
  foreach inst $ordered {
    if {$inst in $followers} {
      continue
    }
    lappend order $inst
    if {[dict exists $second_stages [$inst getName]]} {
      lappend order [dict get $second_stages [$inst getName]]
    }
  }
  return $order
}

# Cut each clock's order into its chains; a cut never falls behind a synchronizer's first stage
set chains [dict create]
foreach root [dict keys $domain_of] {
  if {![dict exists $scan_chains $root]} {
    error "scan stitch: flops on clock $root, which no chain takes"
  }
}
set longest 0
dict for {root chain_list} $scan_chains {
  if {![dict exists $domain_of $root]} {
    error "scan stitch: no flops on clock $root"
  }
  set order [domain_order [dict get $domain_of $root]]
  set length [expr {int(ceil([llength $order] / double([llength $chain_list])))}]
  set start 0
  foreach chain $chain_list {
    set end [expr {$chain eq [lindex $chain_list end] ? [llength $order] - 1 : $start + $length - 1}]
    while {$end < [llength $order] - 1 && [regexp $sync_first_stage [plain_name [lindex $order $end]]]} {
      incr end
    }
    dict lappend chains $chain {*}[lrange $order $start $end]
    set start [expr {$end + 1}]
    set longest [expr {max($longest, [llength [dict get $chains $chain]])}]
  }
}

# Remove the tie and buffers that drive a scan output in the netlist
proc free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set next "NULL"
    if {$driver ne ""} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set lockup_master [$db findMaster ${lockup_latch}_ASAP7_75t_L]
set lockups 0
set unread 0
set report [open $out_dir/scan_chains.rpt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set previous_net [port_net "${scan_in_ports}\[$chain\]"]
  set previous_inst ""
  foreach inst $members {
    set net $previous_net
    if {$previous_inst ne "" && [clock_root [[$previous_inst findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]} {
      # Lockup latch on the launching clock, open while it is low, next to the capturing flop
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_net_${chain}_$lockups"]
      [$latch findITerm Q] connect $net
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      # a flop that only the chain reads
      set previous_net [odb::dbNet_create $block "scan_net_${chain}_[incr unread]"]
      $output connect $previous_net
    }
    set previous_inst $inst
  }
  set out_term [$block findBTerm "${scan_out_ports}\[$chain\]"]
  free_output $out_term
  $out_term connect $previous_net
  puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
puts $report "lockups $lockups"
close $report
global_connect
puts "scan stitch: [llength $flops] flops in [dict size $chains] chains of up to $longest, $lockups lockup latches"

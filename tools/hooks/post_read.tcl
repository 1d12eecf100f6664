# laypnr settings, sourced by every layout stage after the design and constraints are read

# A partition's outputs keep the slew of their drivers, which its timing model states at the top
if {$::level eq "rmu_slice"} {
  set_opt_config -limit_ports 1
}

# The top has several times its cell area free, so repair may buy time on the wires across the die with
# area, as the tool advises for a core with room
if {$::level eq "rmu"} {
  set_opt_config -area_per_period 10
  set_effort high
}

# Steps that the layout scripts ask for by name, in laypnr's own commands

# nets held to a range of routing layers, by name
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# opens, dead ends and loops in the routed metal
proc wiring_fault_count {} {
  return [check_wiring]
}

# setup and hold repair on the extracted wires, each round routed and extracted again
proc repair_routed_wires {args} {
  repair_routed_timing {*}$args
}

# trial: the repeater lines' nets get a length limit of a fifth over their span
if {$::level eq "rmu"} {
  set limited 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match repeater_*_y [$net getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$span < 40} {
      continue
    }
    set_net_routing -max_length [format %.1f [expr {1.2 * $span + 5}]] [$net getName]
    incr limited
  }
  puts "trial: $limited line nets limited in length"
}

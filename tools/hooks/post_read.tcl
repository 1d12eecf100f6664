# laypnr settings, sourced by every layout stage after the design and constraints are read

# A partition's outputs keep the slew of their drivers, which its timing model states at the top
if {$::level eq "rmu_slice"} {
  set_opt_config -limit_ports 1
}

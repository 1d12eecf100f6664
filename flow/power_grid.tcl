# Power grid

source [file join [file dirname [info script]] common.tcl]

load_design $out_dir/1_floorplan.odb
load_constraints
run_hook post_read

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "rmu_slice"} {
  # Rails on M1 and M2, a mesh of M5 and M6 over them, and the M6 straps as the supply pins for the top's
  # via stacks. Macros join the M5 straps from their M4 pins.
  define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  dict with m5_strap {
    add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  dict with m6_strap {
    add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name rob -macro -cells [list $rob_master] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid rob -layers {M4 M5}

  # The register files draw their current from M4 pins 8.3 um long, which the core's M5 straps cross only
  # twice. M5 straps between the core's ones halve the path along those pins.
  define_pdn_grid -name ort -macro -cells [list $ort_master] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  dict with ort_m5_strap {
    add_pdn_stripe -grid ort -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid ort -layers {M4 M5}
  add_pdn_connect -grid ort -layers {M5 M6}
} else {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  source $flow_dir/${level}_grid.tcl
}

pdngen
# a level may finish its grid by hand
if {[llength [info procs grid_finish]]} {
  grid_finish
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage 2_power_grid 1

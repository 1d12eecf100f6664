# rmu_slice: settings by stage

set top rmu_slice
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib]
set dont_use {*x1p*_ASAP7* DFFHQx4* SDFL* DFFL* DFFASR* ICGx*DC*}

# floorplan
# 1550 sites by 1126 rows, with four sites and one row left free at each edge
set die_area {0 0 83.7 304.02}
set core_area {0.216 0.27 83.484 303.75}
set south_band 24.0
set macro_halo 2.0
set tap_distance 25
set rob_master fakeram_256x64
set ort_master fakeregfile_128x64

# power grid
set grid_pin_layer M6
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# scan
set scan_flop_from DFFHQNx1
set scan_flop_to SDFHx1
set scan_flop_pattern {^SDFHx[0-9]+_}
set lockup_latch DLLx1
set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out
set scan_chains {clk {0 1 2 3}}
# synchronizers: the first stage of each is followed on its chain by the second
set sync_first_stage {_sync\.meta\$}
set sync_stage_order {.meta$ .q$}

# placement
set signal_layers M2-M6
set clock_layers M5-M6
set clock_ports {clk}
set place_density 0.62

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
# four M4 pitches between stacked macros
set macro_gap 0.192
set tap_distance 25
set rob_master fakeram_256x64
set ort_master fakeregfile_128x64

# power grid
set grid_pin_layer M6
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set ort_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.9}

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

# clock tree
set port_buffer BUFx2_ASAP7_75t_L
# The trees of both levels are built in SLVT, so that they scale alike between corners and the insertion
# across the levels stays within the specification's 595 ps. In LVT the slice's own tree took 302 ps at SS
# (run P23), half the budget.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 40
set clock_max_slew 55
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set hold_margin 5

# routing
# setup may miss by up to 2% of the period at global route, for the repair on extracted wires to make up
set route_start_setup_miss 20
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# M5 kept off the pin column of the register files, 0.1 um wide from their pin edge
set pin_column_guard {fakeregfile_128x64 M5 0.1}

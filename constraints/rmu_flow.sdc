# Raspberry-RMU top, layout flow: functional timing with the test controls left free (ps, fF)

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry 10% in place of 5%. At this level they sit
# inside the slices, whose own views have every corner, so the query is allowed to find nothing.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# test controls
# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Inputs that no cell reads (AXI fields outside the supported subset, unused link word bits) get no
# budget once the tree is built, because the timer then takes an unread input whose delay has a
# reference pin for an unconstrained endpoint.
proc read_inputs {ports} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return $ports
  }
  set read {}
  foreach port $ports {
    set net [get_nets -quiet -of_objects $port]
    if {$net ne {} && [get_pins -quiet -of_objects $net] ne {}} {
      lappend read $port
    }
  }
  return $read
}

# AXI port, west edge
set axi_inputs [read_inputs [get_ports {axi_awvalid axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst
  axi_awcache axi_awatomic axi_wvalid axi_wdata axi_wstrb axi_wlast axi_bready axi_arvalid axi_arid axi_araddr
  axi_arlen axi_arsize axi_arburst axi_arcache axi_rready}]]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid axi_bresp axi_arready axi_rvalid
  axi_rid axi_rdata axi_rresp axi_rlast}]
set_input_delay {*}$clk_outside -max 400 $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max 450 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# link channels, east edge
set link_inputs [read_inputs [get_ports {lreq_credit lrsp_valid lrsp_data}]]
set link_outputs [get_ports {lreq_valid lreq_data lrsp_credit}]
set_input_delay {*}$clk_outside -max 500 $link_inputs
set_input_delay {*}$clk_outside -min 0 $link_inputs
set_output_delay {*}$clk_outside -max 550 $link_outputs
set_output_delay {*}$clk_outside -min 0 $link_outputs

# register port, north edge
set reg_inputs [read_inputs [get_ports {reg_req reg_we reg_addr reg_wdata}]]
set reg_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$cfg_outside -max 4000 $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set_output_delay {*}$cfg_outside -max 4000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# test controls
# scan_en and test_mode are timed from clk rather than held, so that the scan_en tree is built and the
# shift paths get hold repair. Neither changes in functional operation, where sign-off holds both at 0.
# The tester changes them only while both clocks run at the 10 ns shift period, so a change has ten clk
# periods to reach every register and slice. Their setup checks therefore move to the tenth edge, and
# their hold checks stay at the launch edge, as without the exception.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max 0 $test_controls
set_input_delay {*}$clk_outside -min 0 $test_controls
set_multicycle_path -setup 10 -from $test_controls
set_multicycle_path -hold 9 -from $test_controls

# scan ports
# Chains 0 to 34 hold clk registers and chain 35 the cfg_clk registers. Nothing uses these ports in
# functional operation, so they are timed as if a neighbouring chain register sat at the pin (100 ps
# outside). That keeps them clocked, with their hold checks.
set scan_clk_inputs {}
set scan_clk_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend scan_clk_inputs "scan_in\[$chain\]"
  lappend scan_clk_outputs "scan_out\[$chain\]"
}
set scan_clk_inputs [get_ports $scan_clk_inputs]
set scan_clk_outputs [get_ports $scan_clk_outputs]
set_input_delay {*}$clk_outside -max 100 $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max 100 $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
set_input_delay {*}$cfg_outside -max 100 [get_ports {scan_in[35]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$cfg_outside -max 100 [get_ports {scan_out[35]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[35]}]

# resets
# rst_n and cfg_rst_n have no clock at the pin. Their assertion at the asynchronous clears of the
# synchronizers is bounded to one clk period, as in functional mode. The test-mode bypass carries them
# to the synchronous resets only in scan, where both clocks run at the shift period, so those paths get
# one shift period, as in the shift mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] -to [get_pins {u_reset.*.stage*/RESETN}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clk and cfg_clk crossings
# The register port's request and acknowledge pass two-stage synchronizers, and the fields that go
# with them are held until the far side has seen the handshake. Every path between the clocks is
# bounded to one clk period, so a field settles before the synchronized strobe that qualifies it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# scan_en and test_mode are timed from clk, so their paths into cfg_clk registers would fall under the
# bound above. They change only in shift, where both clocks run at the shift period, so those paths get
# the ten clk periods that the multicycle above gives them into clk registers.
set_max_delay 10000 -ignore_clock_latency -from $test_controls -to [get_clocks cfg_clk]

# Raspberry-RMU slice partition, functional mode (ps, fF)

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The ROB and ORT macros have a typical view only, so they carry 10% in place of 5%.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# test controls
# Scan shift and test mode are off in functional operation, so the scan muxes pass D.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ordinary ports
# Each port is registered next to its pin and each top wire runs flop to flop, so the top takes
# 700 ps of the cycle and the slice keeps 270 ps for a port buffer and its register. rst_n comes from
# the top's reset pipeline and ctl_slice_id and ctl_window from tie cells and CONTROL, so they are
# timed as ordinary inputs and need no exception.
set ordinary_inputs [get_ports {rst_n ctl_slice_id ctl_window req_valid req_kind
  req_mergeable req_line req_id req_seq req_atomic req_compare_upper req_data req_mask rsp_valid
  rsp_tag rsp_status rsp_data advance_read_valid advance_read_id advance_write_valid advance_write_id}]
set ordinary_outputs [get_ports {req_read_credit req_write_credit req_atomic_credit egr_valid egr_data
  rsp_credit rdat_valid rdat_id rdat_resp rdat_data atomic_b_valid atomic_b_id atomic_b_resp}]
set_input_delay {*}$outside -max 700 $ordinary_inputs
set_input_delay {*}$outside -min 0 $ordinary_inputs
set_output_delay {*}$outside -max 700 $ordinary_outputs
set_output_delay {*}$outside -min 0 $ordinary_outputs

# grant loops
# A request or candidate leaves a register at the pin and reaches the arbiter in the middle of its
# strip, which registers its grant there. The grant then comes back and acts inside the slice in the
# same cycle, without a pin register. Going out, the top needs about 230 ps of wire (300 um from an
# end slice to the centre), up to 400 ps for the return arbiter and 60 ps of setup and clock offset,
# so the slice keeps 270 ps. Coming back, the top needs about 50 ps from the arbiter's register,
# 230 ps of wire and 30 ps of offset, so the slice keeps 570 ps for its fan-out of the grant.
set loop_outputs [get_ports {egr_request rcand_valid rcand_id rcand_seq rcand_unordered
  bcand_valid bcand_id bcand_seq bcand_resp}]
set loop_inputs [get_ports {egr_grant rcand_grant bcand_grant}]
set_output_delay {*}$outside -max 700 $loop_outputs
set_output_delay {*}$outside -min 0 $loop_outputs
set_input_delay {*}$outside -max 400 $loop_inputs
set_input_delay {*}$outside -min 0 $loop_inputs

# scan ports
# Nothing uses these ports in functional operation. They get the ordinary budget, which keeps them
# clocked, with their hold checks.
set_input_delay {*}$outside -max 700 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 700 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

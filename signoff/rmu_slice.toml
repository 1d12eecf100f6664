include = "signoff/rmu_slice.limits.toml"
design = "designs/rmu_slice.json"
# The timing audits run on one thread; on a loaded machine the slice's took over the default hour
# (run P14), so every tool's time-out is tripled.
patience = 3

# the build root, as make's BUILD_ROOT (signoff run ... -D build=build/trial --out build/trial/signoff/rmu_slice)
[vars]
build = "build"

[files]
synth = "$build/rmu_slice/synth/netlist.v"
def = "$build/rmu_slice/pnr/final.def"
gds = "$build/rmu_slice/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmu_slice_shift.sdc"]

# port budgets of the slice SDC, derived in the design plan (Top to slice interface)
[[timing.port]]
name = ["rst_n", "ctl_*", "req_valid", "req_kind", "req_mergeable", "req_line", "req_id", "req_seq", "req_atomic", "req_compare_upper", "req_data", "req_mask", "rsp_valid", "rsp_tag", "rsp_status", "rsp_data", "advance_*"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = ["req_read_credit", "req_write_credit", "req_atomic_credit", "egr_valid", "egr_data", "rsp_credit", "rdat_*", "atomic_b_*"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["egr_request", "rcand_valid", "rcand_id", "rcand_seq", "rcand_unordered", "bcand_valid", "bcand_id", "bcand_seq", "bcand_resp"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["egr_grant", "rcand_grant", "bcand_grant"]
input_ns = [0.0, 0.400]

# Scan ports have the ordinary budget in functional mode, and in shift the tester and the top's wire
# take half of the period on either side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# memories
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer or clock gate of its own, so test_mode reaches no cell; the pin stays so that every slice takes the top's test wiring alike"

# power from the workload run, over its measured window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

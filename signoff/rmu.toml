include = "signoff/rmu.limits.toml"
design = "design.json"

# the build root of both levels, as make's BUILD_ROOT (signoff run ... -D build=build/trial)
[vars]
build = "build"

[files]
synth = "$build/rmu/synth/netlist.v"
def = "$build/rmu/pnr/final.def"
gds = "$build/rmu/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmu_shift.sdc"]

# The specification's port budgets bind in functional mode. The shift SDC keeps them as they are,
# since the world outside does not change with the shift clock.
[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["lreq_*", "lrsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports have no function in functional mode and are timed against a chain register at the pin.
# In shift the tester takes 40% of the period on either side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# slice partition, hardened once and placed eight times
[[macro]]
name = "rmu_slice"
lef = "$build/rmu_slice/handoff/rmu_slice.lef"
gds = "$build/rmu_slice/handoff/rmu_slice.gds"
lib = { slow = "$build/rmu_slice/handoff/rmu_slice_slow.lib", typical = "$build/rmu_slice/handoff/rmu_slice_typical.lib", fast = "$build/rmu_slice/handoff/rmu_slice_fast.lib" }
report = "$build/signoff/rmu_slice/report.json"

# memories inside the slice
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

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through a two-stage synchronizer in each domain that uses them"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets directly and holds them high through shift"

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request"]
reason = "request level of the four-phase handshake, from cfg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.clk_ack"]
reason = "acknowledge level of the four-phase handshake, from clk back into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_registers.hold_we", "u_registers.hold_address", "u_registers.hold_wdata"]
reason = "loaded in the cycle in which the request rises and held until the acknowledge falls, so they are steady two clk cycles before the synchronized request that enables their use"

[[crossing]]
scheme = "qualified"
from = ["u_registers.clk_rdata"]
reason = "loaded in the cycle before the acknowledge rises and held until the next request, and taken into reg_rdata only when the synchronized acknowledge completes the transfer"

# power from the workload run, over its measured window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

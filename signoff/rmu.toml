include = "signoff/rmu.limits.toml"
design = "design.json"
# The timing audits run on one thread; on a loaded machine the slice's took over the default hour
# (run P14), so every tool's time-out is tripled.
patience = 3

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

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awsize[0]", "axi_awsize[1]", "axi_awsize[2]"]
reason = "a write names its line by AWADDR[47:6] and its bytes by WSTRB, and AxSIZE is read only for reads (interface specification, Supported transactions)"

[[allow]]
what = "unread_input"
names = ["axi_awcache[0]", "axi_awcache[2]", "axi_awcache[3]", "axi_arcache[0]", "axi_arcache[2]", "axi_arcache[3]"]
reason = "of AxCACHE only bit 1 (modifiable) is read (interface specification, Supported transactions)"

[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "the block counts AWLEN + 1 beats and does not check WLAST (interface specification, Supported transactions)"

[[allow]]
what = "unread_input"
names = ["axi_arburst[0]"]
reason = "FIXED and INCR reads are served alike, and WRAP and the reserved type are both answered with SLVERR, so ARBURST[1] alone decides (interface specification, Supported transactions)"

[[allow]]
what = "unread_input"
names = ["lrsp_data[12]", "lrsp_data[13]", "lrsp_data[14]", "lrsp_data[15]", "lrsp_data[16]", "lrsp_data[17]", "lrsp_data[18]", "lrsp_data[19]", "lrsp_data[20]", "lrsp_data[21]", "lrsp_data[22]", "lrsp_data[23]", "lrsp_data[24]", "lrsp_data[25]", "lrsp_data[26]", "lrsp_data[27]", "lrsp_data[28]", "lrsp_data[29]", "lrsp_data[30]", "lrsp_data[31]", "lrsp_data[32]", "lrsp_data[33]", "lrsp_data[34]", "lrsp_data[35]", "lrsp_data[36]", "lrsp_data[37]", "lrsp_data[38]", "lrsp_data[39]", "lrsp_data[40]", "lrsp_data[41]", "lrsp_data[42]", "lrsp_data[43]", "lrsp_data[44]", "lrsp_data[45]", "lrsp_data[46]", "lrsp_data[47]", "lrsp_data[48]", "lrsp_data[49]", "lrsp_data[50]", "lrsp_data[51]", "lrsp_data[52]", "lrsp_data[53]", "lrsp_data[54]", "lrsp_data[55]", "lrsp_data[56]", "lrsp_data[57]", "lrsp_data[58]", "lrsp_data[59]", "lrsp_data[60]", "lrsp_data[61]", "lrsp_data[62]", "lrsp_data[63]"]
reason = "bits 63:12 of a response word are reserved and ignored (interface specification, Response words)"

[[allow]]
what = "unread_input"
names = ["lrsp_data[576]", "lrsp_data[577]", "lrsp_data[578]", "lrsp_data[579]", "lrsp_data[580]", "lrsp_data[581]", "lrsp_data[582]", "lrsp_data[583]", "lrsp_data[584]", "lrsp_data[585]", "lrsp_data[586]", "lrsp_data[587]", "lrsp_data[588]", "lrsp_data[589]", "lrsp_data[590]", "lrsp_data[591]", "lrsp_data[592]", "lrsp_data[593]", "lrsp_data[594]", "lrsp_data[595]", "lrsp_data[596]", "lrsp_data[597]", "lrsp_data[598]", "lrsp_data[599]", "lrsp_data[600]", "lrsp_data[601]", "lrsp_data[602]", "lrsp_data[603]", "lrsp_data[604]", "lrsp_data[605]", "lrsp_data[606]", "lrsp_data[607]", "lrsp_data[608]", "lrsp_data[609]", "lrsp_data[610]", "lrsp_data[611]", "lrsp_data[612]", "lrsp_data[613]", "lrsp_data[614]", "lrsp_data[615]", "lrsp_data[616]", "lrsp_data[617]", "lrsp_data[618]", "lrsp_data[619]", "lrsp_data[620]", "lrsp_data[621]", "lrsp_data[622]", "lrsp_data[623]", "lrsp_data[624]", "lrsp_data[625]", "lrsp_data[626]", "lrsp_data[627]", "lrsp_data[628]", "lrsp_data[629]", "lrsp_data[630]", "lrsp_data[631]", "lrsp_data[632]", "lrsp_data[633]", "lrsp_data[634]", "lrsp_data[635]", "lrsp_data[636]", "lrsp_data[637]", "lrsp_data[638]", "lrsp_data[639]"]
reason = "the mask of a response word is ignored (interface specification, Response words)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are word addresses, and bits 1:0 are ignored (interface specification, Register port)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONTROL is the only writable register and holds bits 7:0 (interface specification, Registers)"

# The tools behind each step; the Makefile names only the variables below.

# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_VTS = LVT SLVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VTS),\
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
# Flops map to DFFHQNx1, which has the scan twin SDFHx1, and to DFFASRHQNx1 where a reset is asynchronous
# (the reset synchronizers, which stay off the chains); scan flops and clock gates come only as
# the flow places them, and clock gates are inferred from register enables as SYNTH_CLOCK_GATE. Flops are LVT, the first Vt named.
SYNTH_DONT_USE = DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* DFF*_ASAP7_75t_SL
SYNTH_CLOCK_GATE = ICGx2_ASAP7_75t_L
# the top's cells are named by unit for its placement regions
export SYNTH_UNIT_NAMES = $(if $(filter $(TOP),$(LEVEL)),1,0)

# place and route, which takes OpenROAD's Tcl
LAYOUT = laypnr -exit
LAYOUT_HOOKS = tools/hooks

# pictures come from OpenROAD itself, which reads the DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit

TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr -version 2>&1 | tail -1)

# equivalence of a placed or routed netlist with the RTL
EQUIVALENCE = tools/eqcheck/run.sh

# four-state check of the control outputs after reset
XCHECK = tools/xcheck.sh

# registers that take an asynchronously asserted reset as data
RESET_PATHS = tools/reset_paths.sh

# shift simulation through the scan chains of a placed level
SCAN_SIM = SCAN_THREADS=$(THREADS) SCAN_BUILD_ROOT=$(BUILD_ROOT) tools/scan_sim.sh

# one run of the top's bench outside sign-off
BENCH_RUN = tools/bench_run.sh

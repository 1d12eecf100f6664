# Raspberry-RMU implementation flow
#   make synth | place | check | yield | picture | early    for LEVEL (rmu_slice, the default, or rmu)
#   make slice-place, make top-place, make ci

LEVEL ?= rmu_slice
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SLICE := rmu_slice
TOP := rmu

include tools/tools.mk

# BUILD_ROOT moves every stage output, for a trial beside the main build
BUILD_ROOT ?= build
BUILD := $(BUILD_ROOT)/$(LEVEL)
PNR := $(BUILD)/pnr
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := slow typical fast

# the routed slice's hand-off views, which the top is built on
SLICE_HANDOFF := $(BUILD_ROOT)/$(SLICE)/handoff
SLICE_VIEWS := $(SLICE_HANDOFF)/$(SLICE).lef $(SLICE_HANDOFF)/$(SLICE).gds \
  $(foreach corner,$(VIEW_CORNERS),$(SLICE_HANDOFF)/$(SLICE)_$(corner).lib)

# RTL files in the order of the design file, else the package first and then every other file
DESIGN_FILE := $(if $(filter $(TOP),$(LEVEL)),design.json,designs/$(LEVEL).json)
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE) 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/rmu_pkg.sv $(filter-out rtl/rmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

export PLATFORM_DIR
export FLOW_LEVEL := $(LEVEL)
export FLOW_OUT := $(PNR)
export FLOW_THREADS := $(THREADS)
export FLOW_SDC := constraints/$(LEVEL)_flow.sdc
export FLOW_NETLIST := $(BUILD)/synth/netlist.v
export FLOW_HOOKS := $(LAYOUT_HOOKS)
export SLICE_HANDOFF
export SLICE_LEF := $(SLICE_HANDOFF)/$(SLICE).lef
# ROUTE_UNMET=1 lets a first pass go on to detailed routing from a global route that misses timing
ROUTE_UNMET ?= 0
export FLOW_ROUTE_UNMET := $(ROUTE_UNMET)

# synthesis settings; the top takes the hardened slice as a black box with its own timing model
export SYNTH_TOP := $(LEVEL)
export SYNTH_FILES := $(RTL_FILES)
export SYNTH_SDC := $(FLOW_SDC)
export SYNTH_THREADS := $(THREADS)
export SYNTH_DONT_USE SYNTH_CLOCK_GATE
ifeq ($(LEVEL),$(SLICE))
export SYNTH_LIBS := $(SYNTH_CELL_LIBS) $(SYNTH_LIB_DIR)/fakeram_256x64.lib $(SYNTH_LIB_DIR)/fakeregfile_128x64.lib
LEVEL_INPUTS :=
else
export SYNTH_LIBS := $(SYNTH_CELL_LIBS) $(SLICE_HANDOFF)/$(SLICE)_slow.lib
export SYNTH_BLACKBOXES := $(SLICE)
LEVEL_INPUTS := $(SLICE_VIEWS)
endif

# A stage is redone when the content of its inputs changes. Its stamp holds a hash of those inputs and the
# tool versions, and is rewritten only when that hash changes, so dates alone never start a stage.
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; echo "inputs of $(notdir $@) changed"; fi
endef

# Run one step, keep its log and its wall time
define run_step
	@mkdir -p $(LOGS)
	@echo "$(LEVEL): $(1)"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; echo "$(LEVEL): $(1) failed, log in $(LOGS)/$(1).log"; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt
endef

FORCE:

.PHONY: synth floorplan power_grid scan_swap global_place place cts global_route route eco final handoff picture-routed check yield picture abstract early ci equivalence model xcheck xcheck-fault clean \
  slice-synth slice-place top-synth top-place

# synthesis
synth: $(FLOW_NETLIST)

$(STAMPS)/synth: $(LEVEL_INPUTS) FORCE
	$(call content_stamp,tools/synth.tcl tools/tools.mk $(RTL_FILES) $(FLOW_SDC) $(LEVEL_INPUTS))

$(FLOW_NETLIST): $(STAMPS)/synth
	$(call run_step,synth,$(SYNTHESIZE) $(BUILD)/synth)
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth/results.rpt

# the slice's own make decides by its stamps whether its views are out of date
ifneq ($(LEVEL),$(SLICE))
# SLICE_REMAKE=0 takes the slice's views as they stand, for instance while a sign-off run reads them
SLICE_REMAKE ?= 1
ifeq ($(SLICE_REMAKE),1)
$(SLICE_VIEWS) &: FORCE
	$(MAKE) LEVEL=$(SLICE) handoff
endif
endif

# layout stages: name, script, checkpoint read, further inputs
FLOW_COMMON := flow/common.tcl flow/$(LEVEL).tcl $(FLOW_SDC) $(wildcard $(LAYOUT_HOOKS)/*.tcl)

define stage
$(STAMPS)/$(1): $(3) FORCE
	$$(call content_stamp,$(FLOW_COMMON) flow/$(2).tcl $(3) $(4))

$(PNR)/$(1).odb: $(STAMPS)/$(1)
	$$(call run_step,$(1),$(LAYOUT) flow/$(2).tcl)
endef

$(eval $(call stage,1_floorplan,floorplan,$(FLOW_NETLIST),flow/$(LEVEL)_pins.tcl $(wildcard flow/$(LEVEL)_macros.tcl) $(LEVEL_INPUTS)))
$(eval $(call stage,2_power_grid,power_grid,$(PNR)/1_floorplan.odb,$(wildcard flow/$(LEVEL)_grid.tcl)))
$(eval $(call stage,3_scan_swap,scan_swap,$(PNR)/2_power_grid.odb,))
$(eval $(call stage,4_global_place,place_global,$(PNR)/3_scan_swap.odb,flow/scan_stitch.tcl flow/yield_rules.tcl flow/checks.tcl))
$(eval $(call stage,5_place,place_detail,$(PNR)/4_global_place.odb,flow/yield_rules.tcl flow/checks.tcl $(wildcard flow/$(LEVEL)_repeaters.tcl)))
$(eval $(call stage,6_cts,cts,$(PNR)/5_place.odb,flow/yield_rules.tcl flow/checks.tcl flow/reports.tcl $(wildcard flow/$(LEVEL)_clock.tcl flow/$(LEVEL)_clock_groups.tcl)))
# the setting above is an input of global routing, so that a stage routed on under it is redone without it
$(BUILD)/route_unmet.setting: FORCE
	@mkdir -p $(dir $@)
	@echo $(ROUTE_UNMET) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi

$(eval $(call stage,7_global_route,route_global,$(PNR)/6_cts.odb,flow/yield_rules.tcl flow/reports.tcl $(BUILD)/route_unmet.setting))
$(STAMPS)/7_global_route: $(BUILD)/route_unmet.setting
$(eval $(call stage,8_route,route_detail,$(PNR)/7_global_route.odb,flow/reports.tcl))
$(eval $(call stage,9_eco,eco,$(PNR)/8_route.odb,flow/reports.tcl $(wildcard flow/$(LEVEL)_eco.tcl flow/$(LEVEL)_clock_groups.tcl)))
$(eval $(call stage,10_final,final,$(PNR)/9_eco.odb,flow/reports.tcl))

# an abstract of the placed slice, for a look at the top before the slice is routed
$(STAMPS)/abstract: $(PNR)/5_place.odb FORCE
	$(call content_stamp,$(FLOW_COMMON) flow/abstract.tcl $(PNR)/5_place.odb)

$(PNR)/$(LEVEL).lef $(PNR)/$(LEVEL).lib &: $(STAMPS)/abstract
	$(call run_step,abstract,$(LAYOUT) flow/abstract.tcl)

# hand-off of the routed level: GDS, timing views by corner, each in a session of its own
# The final stage writes the DEF, netlist, parasitics, constraints and LEF beside the views.
STREAM = klayout -zz -r
HANDOFF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(LEVEL)_$(corner).lib)
ifeq ($(LEVEL),$(SLICE))
export STREAM_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export STREAM_MACRO_GDS :=
else
export STREAM_MACRO_LEFS := $(SLICE_HANDOFF)/$(SLICE).lef
export STREAM_MACRO_GDS := $(SLICE_HANDOFF)/$(SLICE).gds
endif

$(PNR)/final.def: $(PNR)/10_final.odb

$(STAMPS)/gds: $(PNR)/10_final.odb FORCE
	$(call content_stamp,flow/stream_gds.py $(PNR)/final.def $(STREAM_MACRO_LEFS) $(STREAM_MACRO_GDS))

$(PNR)/final.gds: $(STAMPS)/gds
	$(call run_step,gds,STREAM_DEF=$(PNR)/final.def STREAM_GDS=$@ $(STREAM) flow/stream_gds.py)

$(STAMPS)/view_%: $(PNR)/10_final.odb FORCE
	$(call content_stamp,$(FLOW_COMMON) flow/views.tcl $(PNR)/10_final.odb $(HANDOFF)/$(LEVEL).spef)

.PRECIOUS: $(STAMPS)/view_%

$(HANDOFF)/$(LEVEL)_%.lib: $(STAMPS)/view_%
	$(call run_step,view_$*,VIEW_CORNER=$* $(LAYOUT) flow/views.tcl)

$(HANDOFF)/$(LEVEL).gds: $(PNR)/final.gds
	cp $< $@

final: $(PNR)/10_final.odb $(PNR)/final.gds $(PNR)/10_final.yield
handoff: final $(HANDOFF)/$(LEVEL).gds $(HANDOFF_VIEWS)

# the yield rules judged on a routed database
$(PNR)/%.yield: $(PNR)/%.odb scripts/yield_rules.tcl
	$(call run_step,yield_rules_$*,CHECK_DB=$< CHECK_STAGE=routed $(LAYOUT) scripts/yield_rules.tcl)
	@grep -E '^(CLEAN|VIOLATED|NOT JUDGED)|yield rules:' $(LOGS)/yield_rules_$*.log | tee $@

floorplan: $(PNR)/1_floorplan.odb
power_grid: $(PNR)/2_power_grid.odb
scan_swap: $(PNR)/3_scan_swap.odb
global_place: $(PNR)/4_global_place.odb
place: $(PNR)/5_place.odb
cts: $(PNR)/6_cts.odb
global_route: $(PNR)/7_global_route.odb
route: $(PNR)/8_route.odb
eco: $(PNR)/9_eco.odb
abstract: $(PNR)/$(LEVEL).lef $(PNR)/$(LEVEL).lib

# own checks of the placed design: floorplan and scan targets, and the yield rules
PLACED ?= $(PNR)/5_place.odb
check: $(PLACED)
	$(call run_step,check_floorplan,CHECK_DB=$(PLACED) $(LAYOUT) scripts/check_floorplan.tcl)
	@grep -E '^(PASS|FAIL)|check_floorplan:' $(LOGS)/check_floorplan.log

yield: $(PLACED)
	$(call run_step,yield_rules,CHECK_DB=$(PLACED) CHECK_STAGE=placed $(LAYOUT) scripts/yield_rules.tcl)
	@grep -E '^(CLEAN|VIOLATED|NOT JUDGED)|yield rules:' $(LOGS)/yield_rules.log

# one pixel for every 0.2 um of the slice and 0.25 um of the top
PICTURE_RESOLUTION := 0.25

# the picture of the placed level, and a small copy of it for the records
PICTURE_SHRINK := $(if $(filter $(TOP),$(LEVEL)),4,2)
picture: $(PNR)/5_place.odb
	PICTURE_DEF=$(PNR)/5_place.def PICTURE_PNG=$(BUILD)/$(LEVEL)_placed.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(PICTURE) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	python3 scripts/shrink_png.py $(BUILD)/$(LEVEL)_placed.png $(BUILD)/$(LEVEL)_placed_small.png $(PICTURE_SHRINK)

picture-routed: $(PNR)/10_final.odb
	PICTURE_DEF=$(PNR)/final.def PICTURE_PNG=$(BUILD)/$(LEVEL)_routed.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(PICTURE) flow/picture.tcl > $(LOGS)/picture_routed.log 2>&1
	python3 scripts/shrink_png.py $(BUILD)/$(LEVEL)_routed.png $(BUILD)/$(LEVEL)_routed_small.png $(PICTURE_SHRINK)

# sign-off's early checks (constraints and taps) on the globally placed DEF
early: $(PNR)/4_global_place.odb
	signoff run signoff/$(LEVEL).toml --early $(PNR)/4_global_place.def

# CI: the slice from RTL through global placement, with its gates and the floorplan and scan check
ci:
	$(MAKE) LEVEL=$(SLICE) global_place
	$(MAKE) LEVEL=$(SLICE) check PLACED=$(BUILD_ROOT)/$(SLICE)/pnr/4_global_place.odb

# the last netlist of the CI flow proved equal to the RTL
equivalence: $(BUILD_ROOT)/$(SLICE)/pnr/4_global_place.def
	$(EQUIVALENCE) $(BUILD_ROOT)/$(SLICE)/pnr/4_global_place.def

slice-synth:
	$(MAKE) LEVEL=$(SLICE) synth
slice-place:
	$(MAKE) LEVEL=$(SLICE) place
top-synth:
	$(MAKE) LEVEL=$(TOP) synth
top-place:
	$(MAKE) LEVEL=$(TOP) place

model:
	$(MAKE) -C model model

# four-state run: no control output unknown after reset; and the same on a planted fault, which must fail
xcheck:
	$(XCHECK)
xcheck-fault:
	@if $(XCHECK) tests/cases/xcheck_lost_reset.patch; then echo "xcheck passed a planted fault"; exit 1; fi
	@grep -q "XCHECK FAIL" build/xcheck/xcheck.log || { echo "xcheck failed, but not on the planted fault"; exit 1; }
	@echo "xcheck-fault: the planted fault was found"

# registers that take an asynchronously asserted reset as data, and the same with one planted in the link
# request unit, which must add exactly that register to the failures of the RTL and take none away
RESET_PATHS_FAULT = tests/cases/reset_paths_link_word.patch
RESET_PATHS_PLANTED = FAIL u_link_request.lreq_data[639:0] port_reset_n
.PHONY: reset-paths reset-paths-fault
reset-paths:
	$(RESET_PATHS)
reset-paths-fault:
	@$(RESET_PATHS) > /dev/null; test $$? -le 1 || { echo "reset-paths does not run on the RTL"; exit 1; }
	@$(RESET_PATHS) $(RESET_PATHS_FAULT) > /dev/null; test $$? -eq 1 || { echo "reset-paths did not fail on a planted fault"; exit 1; }
	@cd build && sed -n '/^FAIL /p' reset_paths/reset_paths.log | sort > reset_paths_fault/rtl_failures.txt
	@cd build && sed -n '/^FAIL /p' reset_paths_fault/reset_paths.log | sort > reset_paths_fault/failures.txt
	@cd build/reset_paths_fault && comm -13 rtl_failures.txt failures.txt > added.txt && comm -23 rtl_failures.txt failures.txt > lost.txt
	@cat build/reset_paths_fault/added.txt
	@test ! -s build/reset_paths_fault/lost.txt && test "$$(cat build/reset_paths_fault/added.txt)" = "$(RESET_PATHS_PLANTED)" \
	  || { echo "reset-paths failed, but not on exactly the planted register"; exit 1; }
	@echo "reset-paths-fault: the planted fault was found"

# shift simulation through every scan chain of the placed level; and the same with one SI pin moved to
# another chain's net, which must fail on the broken chain alone
SCAN_FAULT = $(if $(filter $(TOP),$(LEVEL)),33 34,1 2)
.PHONY: scan-sim scan-sim-fault
scan-sim:
	$(SCAN_SIM) $(LEVEL)
scan-sim-fault:
	@if $(SCAN_SIM) $(LEVEL) $(SCAN_FAULT); then echo "scan-sim passed a broken chain"; exit 1; fi
	@awk -v broken=$(word 1,$(SCAN_FAULT)) -v chains=$$(wc -l < $(BUILD_ROOT)/scan_sim/$(LEVEL)-fault/chains.txt) \
	  '$$1 == "chain" { if ($$NF == "FAIL") { hit += ($$2 == broken); other += ($$2 != broken) } else if ($$NF == "PASS") passed++ } \
	  END { exit !(hit == 1 && other == 0 && passed == chains - 1) }' $(BUILD_ROOT)/scan_sim/$(LEVEL)-fault/scan_sim.log \
	  || { echo "scan-sim failed, but not on chain $(word 1,$(SCAN_FAULT)) alone"; exit 1; }
	@echo "scan-sim-fault: chain $(word 1,$(SCAN_FAULT)) failed alone"

# the protocol models' counterexamples as one bench run of their own: they test managers that the interface
# specification now excludes while an atomic that returns data is outstanding
.PHONY: model-cases
model-cases:
	$(BENCH_RUN) model_cases

# a late read in every slice beside three streaming IDs, R taken in every cycle
.PHONY: late-reads late-writes
late-reads:
	$(BENCH_RUN) late_reads_full_rate

# a late full-line write in every slice beside three streaming IDs, B taken in every cycle
late-writes:
	$(BENCH_RUN) late_writes_full_rate

# partial writes that merge, with B taken in every cycle: three to six IDs at a time in one slice, then
# beside reads and full-line writes in every slice; both run, and either failing fails the target
.PHONY: merged-writes
merged-writes:
	@failed=0; for test in merged_writes_b_every_cycle merged_writes_mixed; do $(BENCH_RUN) $$test || failed=1; done; exit $$failed

# every level from RTL to GDS, each level's sign-off, and the project's own checks; outside CI
# Every step runs even where an earlier one failed, and the recipe fails if any did. The sign-off
# command exits 0 on SIGNOFF OPEN too, so its verdict line decides. The slice's sign-off runs beside the
# top's hand-off, and the own checks beside the top's sign-off, each step with a log of its own; the
# top's sign-off starts after the slice's, whose whole run it reads.
SIGNOFF_OUT := $(BUILD_ROOT)/signoff
# parallel checks of each sign-off run; the top's DRC alone takes about 12 GB
SIGNOFF_JOBS ?= 6
# SIGNOFF_RECORD=--record writes each level's figures to runs/signoff.csv, for the run of record
SIGNOFF_RECORD ?=
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/*.failed; \
	step() { name=$$1; shift; echo "=== $$name: started $$(date +%T)"; \
	  "$$@" > "$(SIGNOFF_OUT)/$$name.log" 2>&1 || touch "$(SIGNOFF_OUT)/$$name.failed"; \
	  echo "=== $$name: ended $$(date +%T)"; tail -n 3 "$(SIGNOFF_OUT)/$$name.log"; }; \
	verdict() { signoff run signoff/$$1.toml -D build=$(BUILD_ROOT) --out $(SIGNOFF_OUT)/$$1 -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) | tee $(SIGNOFF_OUT)/$$1.verdict; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$$1.verdict; }; \
	checks() { failed=0; \
	  $(MAKE) TARGETS_OUT=$(BUILD_ROOT)/targets targets || failed=1; \
	  $(MAKE) TARGETS_OUT=$(BUILD_ROOT)/targets targets-fault || failed=1; \
	  $(MAKE) xcheck xcheck-fault || failed=1; \
	  $(MAKE) reset-paths reset-paths-fault || failed=1; \
	  $(MAKE) LEVEL=$(SLICE) scan-sim scan-sim-fault || failed=1; \
	  $(MAKE) LEVEL=$(TOP) scan-sim scan-sim-fault || failed=1; \
	  $(MAKE) model model-faults model-cases || failed=1; \
	  return $$failed; }; \
	step $(SLICE)-handoff $(MAKE) LEVEL=$(SLICE) handoff; \
	step $(SLICE)-signoff verdict $(SLICE) & \
	step $(TOP)-handoff $(MAKE) LEVEL=$(TOP) SLICE_REMAKE=0 handoff; \
	wait; \
	step $(TOP)-signoff verdict $(TOP) & \
	step own-checks checks; \
	wait; \
	failed=$$(cd $(SIGNOFF_OUT) && ls *.failed 2>/dev/null | sed 's/\.failed$$//' | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every level signed off and every own check passed"

model-faults:
	$(MAKE) -C model model-faults

clean:
	rm -rf $(BUILD)/synth $(PNR) $(STAMPS) $(LOGS)

# checks of the targets that sign-off does not measure
include scripts/targets.mk

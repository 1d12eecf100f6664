# Checks of the specification's targets that sign-off does not measure, and flat timing across the levels
#   make targets | targets-fault
#   make utilization | pins | outline | vt-share | clock-tree | flat-timing, and each with -fault
# Each check prints PASS, FAIL and NOTE lines and fails on a miss or a missing input. Its -fault twin
# runs it on a planted bad input made by a case in tests/cases/, and passes only if the check fails on
# the planted item.

TARGETS_OUT := build/targets
TARGETS_TESTS := $(TARGETS_OUT)/tests

# where each level was built; both follow BUILD_ROOT unless given apart
SLICE_ROOT ?= $(BUILD_ROOT)
TOP_ROOT ?= $(BUILD_ROOT)
TARGETS_SLICE_PNR = $(SLICE_ROOT)/$(SLICE)/pnr
TARGETS_SLICE_HANDOFF = $(SLICE_ROOT)/$(SLICE)/handoff
TARGETS_TOP_PNR = $(TOP_ROOT)/$(TOP)/pnr
TARGETS_TOP_HANDOFF = $(TOP_ROOT)/$(TOP)/handoff

# The top's outline is read from its routed database; OUTLINE_DB=build/rmu/pnr/5_place.odb reads the
# placement while no routing exists
OUTLINE_DB ?= $(TARGETS_TOP_PNR)/10_final.odb
VT_DB ?= $(if $(filter $(TOP),$(LEVEL)),$(TARGETS_TOP_PNR),$(TARGETS_SLICE_PNR))/10_final.odb

# The flat design at each level: the slice alone, or the top with a copy of the slice under each of its
# eight instances. Its libraries are those of the slice's settings at both levels.
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_COMMON = FLOW_LEVEL=$(SLICE) FLOW_OUT=$(TARGETS_OUT)/flow
ifeq ($(LEVEL),$(TOP))
FLAT_DESIGN = $(FLAT_COMMON) FLAT_TOP=$(TOP) FLAT_NETLIST=$(TARGETS_TOP_HANDOFF)/$(TOP).v FLAT_SPEF=$(TARGETS_TOP_HANDOFF)/$(TOP).spef \
  FLAT_BLOCK=$(SLICE) FLAT_BLOCK_COUNT=8 FLAT_BLOCK_NETLIST=$(TARGETS_SLICE_HANDOFF)/$(SLICE).v FLAT_BLOCK_SPEF=$(TARGETS_SLICE_HANDOFF)/$(SLICE).spef
else
FLAT_DESIGN = $(FLAT_COMMON) FLAT_TOP=$(SLICE) FLAT_NETLIST=$(TARGETS_SLICE_HANDOFF)/$(SLICE).v FLAT_SPEF=$(TARGETS_SLICE_HANDOFF)/$(SLICE).spef
endif
SLICE_ALONE = $(FLAT_COMMON) FLAT_TOP=$(SLICE) FLAT_NETLIST=$(TARGETS_SLICE_HANDOFF)/$(SLICE).v

# One check as one shell command: log name, environment, script. The verdict lines are printed, and the
# log's tail where the check ended without one.
define target_check
{ mkdir -p $(TARGETS_OUT); echo "$(1)"; \
  $(2) $(LAYOUT) $(3) > $(TARGETS_OUT)/$(1).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|NOTE) |^[a-z_]+: all ' $(TARGETS_OUT)/$(1).log; \
  if [ $$status -ne 0 ]; then \
    grep -q '^FAIL ' $(TARGETS_OUT)/$(1).log || tail -5 $(TARGETS_OUT)/$(1).log; \
    echo "$(1): FAIL, log in $(TARGETS_OUT)/$(1).log"; \
  fi; \
  [ $$status -eq 0 ]; }
endef

# A check on a planted input: log name, environment, script, items that must fail
define target_fault
{ mkdir -p $(TARGETS_OUT); \
  $(2) $(LAYOUT) $(3) > $(TARGETS_OUT)/$(1).log 2>&1; status=$$?; \
  grep -E '^FAIL ' $(TARGETS_OUT)/$(1).log; \
  if [ $$status -eq 0 ]; then echo "$(1): the check passed a planted fault"; exit 1; fi; \
  for item in $(4); do \
    grep -qE "^FAIL +$$item " $(TARGETS_OUT)/$(1).log || { echo "$(1): the check failed, but not on $$item"; exit 1; }; \
  done; \
  echo "$(1): the planted fault was found ($(4))"; }
endef

# A planted input, made by a case script in the layout tool
define target_case
$(2) $(LAYOUT) $(1) > $(TARGETS_TESTS)/$(notdir $(basename $(1))).log 2>&1 \
  || { tail -5 $(TARGETS_TESTS)/$(notdir $(basename $(1))).log; echo "case $(1) failed"; exit 1; }
endef

.PHONY: targets targets-fault utilization pins outline vt-share clock-tree flat-timing \
  utilization-fault pins-fault outline-fault vt-share-fault clock-tree-fault flat-timing-fault

# every target check at both levels, each run even where another fails
targets:
	@mkdir -p $(TARGETS_OUT)
	@failed=0; \
	$(MAKE) -k LEVEL=$(SLICE) utilization pins vt-share || failed=1; \
	$(MAKE) -k LEVEL=$(TOP) outline vt-share clock-tree flat-timing || failed=1; \
	if [ $$failed -ne 0 ]; then echo "targets: FAIL"; exit 1; fi; \
	echo "targets: every check passed"

targets-fault: utilization-fault pins-fault outline-fault vt-share-fault clock-tree-fault flat-timing-fault

# slice utilization at the start (placed, before the clock tree and repair) and as routed
utilization:
	@$(call target_check,utilization,CHECK_PLACED=$(TARGETS_SLICE_PNR)/4_global_place.odb CHECK_ROUTED=$(TARGETS_SLICE_PNR)/10_final.odb,scripts/check_utilization.tcl)

utilization-fault:
	@mkdir -p $(TARGETS_TESTS)
	@$(call target_case,tests/cases/sparse_slice.tcl,CASE_DB=$(TARGETS_SLICE_PNR)/4_global_place.odb CASE_OUT=$(TARGETS_TESTS)/sparse_slice.odb)
	@$(call target_fault,utilization_fault,CHECK_PLACED=$(TARGETS_TESTS)/sparse_slice.odb CHECK_ROUTED=$(TARGETS_SLICE_PNR)/10_final.odb,scripts/check_utilization.tcl,start_utilization)

# partition pins in their written order, and the hand-off abstract against the routed slice
pins:
	@$(call target_check,pins,CHECK_DB=$(TARGETS_SLICE_PNR)/10_final.odb CHECK_LEF=$(TARGETS_SLICE_HANDOFF)/$(SLICE).lef,scripts/check_pins.tcl)

pins-fault:
	@mkdir -p $(TARGETS_TESTS)
	@$(call target_case,tests/cases/bad_abstract.tcl,CASE_DB=$(TARGETS_SLICE_PNR)/10_final.odb CASE_LEF=$(TARGETS_SLICE_HANDOFF)/$(SLICE).lef CASE_OUT=$(TARGETS_TESTS)/bad_abstract)
	@$(call target_fault,pins_fault,CHECK_DB=$(TARGETS_TESTS)/bad_abstract/$(SLICE).odb CHECK_LEF=$(TARGETS_TESTS)/bad_abstract/$(SLICE).lef,scripts/check_pins.tcl,pin_order lef_pins lef_obstructions)

# channels between the slices and the die's aspect ratio
outline:
	@$(call target_check,outline,CHECK_DB=$(OUTLINE_DB),scripts/check_outline.tcl)

outline-fault:
	@mkdir -p $(TARGETS_TESTS)
	@$(call target_case,tests/cases/wide_channel.tcl,CASE_DB=$(TARGETS_TOP_PNR)/5_place.odb CASE_OUT=$(TARGETS_TESTS)/wide_channel.odb)
	@$(call target_fault,outline_fault,CHECK_DB=$(TARGETS_TESTS)/wide_channel.odb,scripts/check_outline.tcl,channels)

# SLVT share of the level's standard cells
vt-share:
	@$(call target_check,vt_share_$(LEVEL),CHECK_DB=$(VT_DB),scripts/check_vt.tcl)

vt-share-fault:
	@mkdir -p $(TARGETS_TESTS)
	@$(call target_case,tests/cases/slvt_slice.tcl,CASE_DB=$(TARGETS_SLICE_PNR)/5_place.odb CASE_OUT=$(TARGETS_TESTS)/slvt_slice.odb)
	@$(call target_fault,vt_share_fault,CHECK_DB=$(TARGETS_TESTS)/slvt_slice.odb,scripts/check_vt.tcl,slvt_share)

# insertion delay and skew of clk from the port to every register of the level and the slices under it
clock-tree:
	@failed=0; for corner in $(FLAT_CORNERS); do \
	  $(call target_check,clock_tree_$(LEVEL)_$$corner,FLAT_CORNER=$$corner FLAT_SDC=constraints/$(LEVEL)_func.sdc $(FLAT_DESIGN),scripts/check_clock_tree.tcl) || failed=1; \
	done; exit $$failed

clock-tree-fault:
	@mkdir -p $(TARGETS_TESTS)
	@python3 tests/cases/heavy_clock_net.py $(TARGETS_SLICE_HANDOFF)/$(SLICE).spef $(TARGETS_TESTS)/heavy_clock_net.spef
	@$(call target_fault,clock_tree_fault,FLAT_CORNER=slow FLAT_SDC=constraints/$(SLICE)_func.sdc $(SLICE_ALONE) FLAT_SPEF=$(TARGETS_TESTS)/heavy_clock_net.spef,scripts/check_clock_tree.tcl,skew)

# setup and hold of the flat design in each mode at each corner
flat-timing:
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call target_check,flat_timing_$(LEVEL)_$${mode}_$$corner,FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/$(LEVEL)_$$mode.sdc FLAT_REPORTS=$(TARGETS_OUT)/flat_timing_$(LEVEL) $(FLAT_DESIGN),scripts/check_flat_timing.tcl) || failed=1; \
	done; done; exit $$failed

flat-timing-fault:
	@$(call target_fault,flat_timing_fault,FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=tests/cases/late_setup.sdc FLAT_REPORTS=$(TARGETS_TESTS)/late_setup $(SLICE_ALONE) FLAT_SPEF=$(TARGETS_SLICE_HANDOFF)/$(SLICE).spef,scripts/check_flat_timing.tcl,setup_func_slow)

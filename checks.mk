# The project's own checks, on the layouts and netlists that the flow leaves
# The tool commands stand in tools/checks.mk.

include tools/checks.mk

# Including this file leaves the default goal as it was.
checks_default_goal := $(.DEFAULT_GOAL)

OUTLINE ?= base
FLOW_DIR = build/flow/$(OUTLINE)
CHECKS_DIR = build/checks/$(OUTLINE)

# Inputs
# Utilization is the starting one, so it is measured on the floorplan, before scan and repair add cells. The
# narrow refit starts from the base's repaired logic, so its cells are counted on the base's floorplan, which
# holds the synthesized netlist, and set against the narrow outline's free area.
UTILIZATION_LAYOUT ?= $(FLOW_DIR)/floorplan.odb
UTILIZATION_TARGET ?= $(if $(filter narrow,$(OUTLINE)),55,48)
UTILIZATION_CELLS_LAYOUT ?= $(if $(filter narrow,$(OUTLINE)),build/flow/base/floorplan.odb)
VT_INPUT ?= $(FLOW_DIR)/place.def
CLOCK_LAYOUT ?= $(FLOW_DIR)/cts.odb
CLOCK_CORNERS ?= SS FF
CLOCK_MODES ?= func shift
# A folder of CORNER.spef files, such as the sign-off command's parasitics, read in place of the router's extraction
CLOCK_SPEF_DIR ?=
REFIT_BASE_DEF ?= build/flow/base/final/lfib.def
REFIT_NARROW_DEF ?= build/flow/narrow/final/lfib.def
SCAN_NETLIST ?= $(FLOW_DIR)/scan_stitch.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
KIT_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: own-checks check-utilization check-vt check-clock check-refit check-scan check-xstate check-cases

# $(call verdict,CHECK,LOG,STATUS)
# Shows the check's own lines and passes only on exit status 0 with a PASS verdict; a log
# without a verdict fails.
define verdict
( grep -E '^$(1): ' $(2); \
  if [ $(3) -eq 0 ] && grep -E '^$(1): (PASS|FAIL)' $(2) | tail -1 | grep -q '^$(1): PASS'; then exit 0; fi; \
  grep -q -E '^$(1): (PASS|FAIL)' $(2) || echo "$(1): FAIL, stopped without a verdict (status $(3)), see $(2)"; \
  exit 1 )
endef

own-checks:
	@status=0; \
	for check in utilization vt clock refit scan; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || status=1; \
	done; \
	exit $$status

check-utilization:
	@mkdir -p $(CHECKS_DIR)
	@cells=; \
	if [ -n "$(UTILIZATION_CELLS_LAYOUT)" ]; then \
	  $(call check_layout,scripts/utilization.tcl,$(CHECKS_DIR)/utilization_cells.log,\
	    CHECK_LAYOUT=$(UTILIZATION_CELLS_LAYOUT) CHECK_CELLS_ONLY=1); \
	  cells=$$(sed -n 's/^utilization: cells of the starting netlist \([0-9.]*\) um2 .*/\1/p' \
	    $(CHECKS_DIR)/utilization_cells.log); \
	  [ -n "$$cells" ] || { tail -5 $(CHECKS_DIR)/utilization_cells.log; \
	    echo "utilization: FAIL, no cell area read from $(UTILIZATION_CELLS_LAYOUT)"; exit 1; }; \
	fi; \
	$(call check_layout,scripts/utilization.tcl,$(CHECKS_DIR)/utilization.log,\
	  CHECK_LAYOUT=$(UTILIZATION_LAYOUT) CHECK_TARGET=$(UTILIZATION_TARGET) \
	  $(if $(UTILIZATION_CELLS_LAYOUT),CHECK_CELL_AREA=$$cells CHECK_CELLS_FROM=$(UTILIZATION_CELLS_LAYOUT))); \
	$(call verdict,utilization,$(CHECKS_DIR)/utilization.log,$$?)

check-vt:
	@mkdir -p $(CHECKS_DIR)
	@tclsh scripts/vt_mix.tcl $(VT_INPUT) > $(CHECKS_DIR)/vt_mix.log 2>&1; \
	$(call verdict,vt_mix,$(CHECKS_DIR)/vt_mix.log,$$?)

# One session for each corner and mode, because each reads its own Liberty and constraints
check-clock:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    log=$(CHECKS_DIR)/clock_$${corner}_$$mode.log; \
	    $(call check_layout,scripts/clock_tree.tcl,$$log,\
	      CHECK_LAYOUT=$(CLOCK_LAYOUT) CHECK_CORNER=$$corner CHECK_MODE=$$mode $(if $(CLOCK_SDC),CHECK_SDC="$(CLOCK_SDC)") \
	      $(if $(CLOCK_SPEF_DIR),CHECK_SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef)); \
	    $(call verdict,clock,$$log,$$?) || status=1; \
	  done; \
	done; \
	exit $$status

check-refit:
	@mkdir -p $(CHECKS_DIR)
	@tclsh scripts/refit_pins.tcl $(REFIT_BASE_DEF) $(REFIT_NARROW_DEF) > $(CHECKS_DIR)/refit.log 2>&1; \
	$(call verdict,refit,$(CHECKS_DIR)/refit.log,$$?)

# $(call cell_models,DIR): models for both flavours, made from the kit's models at run time
define cell_models
mkdir -p $(1) && rm -f $(1)/*.v && \
for model in $(KIT_CELL_MODELS); do \
  for flavour in L SL; do \
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(1)/$$(basename $$model .v)_$$flavour.v; \
  done; \
done
endef

check-scan:
	@rm -f $(CHECKS_DIR)/scan.log
	@$(call cell_models,$(CHECKS_DIR)/scan/cells)
	@( [ -n "$(KIT_CELL_MODELS)" ] || { echo "scan: FAIL, no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }; \
	  tclsh scripts/scan_chains.tcl $(SCAN_CHAINS) $(CHECKS_DIR)/scan/chains.svh || exit 1; \
	  [ -r $(SCAN_NETLIST) ] || { echo "scan: FAIL, no netlist $(SCAN_NETLIST)"; exit 1; }; \
	) > $(CHECKS_DIR)/scan.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	  printf '%s\n' scripts/scan_shift_tb.sv scripts/scan_macros.sv $(SCAN_NETLIST) $(CHECKS_DIR)/scan/cells/*.v \
	    > $(CHECKS_DIR)/scan/files.f; \
	  $(call check_simulation,$(CHECKS_DIR)/scan/files.f,$(CHECKS_DIR)/scan,scan_shift_tb,$(CHECKS_DIR)/scan.log); \
	  status=$$?; \
	fi; \
	$(call verdict,scan,$(CHECKS_DIR)/scan.log,$$status)

# The bench's four-state reset run on a final netlist, with the kit's cell models in place of the RTL
XSTATE_NETLIST ?= $(FLOW_DIR)/final/lfib.v
check-xstate:
	@[ -n "$(KIT_CELL_MODELS)" ] || { echo "xstate: FAIL, no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@[ -r $(XSTATE_NETLIST) ] || { echo "xstate: FAIL, no netlist $(XSTATE_NETLIST)"; exit 1; }
	@$(call cell_models,$(CHECKS_DIR)/xstate/cells)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-xstate TB_BUILD=$(CHECKS_DIR)/xstate TB_CELL_FILES= \
	  TB_DESIGN_FILES="rtl/lfib_pkg.sv $(XSTATE_NETLIST) $$(ls $(CHECKS_DIR)/xstate/cells/*.v | tr '\n' ' ')"

# Bad cases
# Each check must fail on a bad input made from a good one, and the refit check must pass a DEF
# against itself. The clock cases read the placement, which has no tree.
CASES_DIR = build/checks/cases
CLOCK_CASE_LAYOUT ?= $(FLOW_DIR)/place.odb

# $(call must_fail,CASE,MAKE_WORDS,CAUSE)
# A case passes when the check fails and names the cause that the case plants.
define must_fail
if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) CHECKS_DIR=$(CASES_DIR)/$(1) \
  > $(CASES_DIR)/$(1).out 2>&1; then \
  cat $(CASES_DIR)/$(1).out; echo "$(1): the check passed a bad case"; exit 1; \
fi; \
if ! grep -q -E "$(3)" $(CASES_DIR)/$(1).out; then \
  cat $(CASES_DIR)/$(1).out; echo "$(1): the check failed without naming the planted fault ($(3))"; exit 1; \
fi; \
echo "$(1): failed as it should"; \
grep -E '^[a-z_]+: ' $(CASES_DIR)/$(1).out | grep -B3 -E '^[a-z_]+: FAIL' | sed 's/^/  /'
endef

check-cases:
	@rm -rf $(CASES_DIR) && mkdir -p $(CASES_DIR)
	@$(call check_layout,tests/cases/utilization/short_core.tcl,$(CASES_DIR)/short_core.log,\
	  CASE_LAYOUT=$(UTILIZATION_LAYOUT) CASE_OUTPUT=$(CASES_DIR)/short_core.def) \
	  || { tail -5 $(CASES_DIR)/short_core.log; exit 1; }
	@$(call must_fail,utilization_short_core,check-utilization UTILIZATION_LAYOUT=$(CASES_DIR)/short_core.def,FAIL. 5[0-9.]*% of the free area)
	@tclsh tests/cases/vt/slvt_cells.tcl $(VT_INPUT) $(CASES_DIR)/slvt_cells$(suffix $(VT_INPUT))
	@$(call must_fail,vt_slvt_cells,check-vt VT_INPUT=$(CASES_DIR)/slvt_cells$(suffix $(VT_INPUT)),FAIL. SLVT)
	@$(call must_fail,clock_no_tree,check-clock CLOCK_LAYOUT=$(CLOCK_CASE_LAYOUT),no tree is built)
	@$(call must_fail,clock_slew_limit,check-clock CLOCK_LAYOUT=$(CLOCK_CASE_LAYOUT) \
	  CLOCK_SDC="constraints/lfib.sdc constraints/lfib_scan.sdc tests/cases/clock/slew_limit.sdc",over the clk limit)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-refit CHECKS_DIR=$(CASES_DIR)/refit_itself \
	  REFIT_NARROW_DEF=$(REFIT_BASE_DEF)
	@tclsh tests/cases/refit/make_bad_defs.tcl $(REFIT_BASE_DEF) $(CASES_DIR)/refit
	@for case in east_order:'leave the base.s order' north_pin:'on the narrow outline.s north edge' \
	  south_layer:'apb_psel moved' south_outside:'reaches the narrow outline.s east edge' west_moved:'prs_lse.0. moved'; do \
	  name=$${case%%:*}; \
	  $(call must_fail,refit_$$name,check-refit REFIT_NARROW_DEF=$(CASES_DIR)/refit/$$name.def,$${case#*:}) || exit 1; \
	done
	@tclsh tests/cases/scan/skip_cell.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(CASES_DIR)/skip_cell.v
	@$(call must_fail,scan_skip_cell,check-scan SCAN_NETLIST=$(CASES_DIR)/skip_cell.v,chain 3 on clk.* [1-9][0-9]* wrong)
	@tclsh tests/cases/xstate/unknown_valid.tcl $(SCAN_NETLIST) $(CASES_DIR)/unknown_valid.v
	@$(call must_fail,xstate_unknown_valid,check-xstate XSTATE_NETLIST=$(CASES_DIR)/unknown_valid.v,control output unknown)

.DEFAULT_GOAL := $(checks_default_goal)

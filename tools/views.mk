# Tool commands of the hand-off views: laypnr writes them from an outline's final layout by flow/views.tcl.
# The root Makefile includes this file after tools/route.mk and checks.mk; it uses their FINAL, LAYOUT_RUN,
# verdict and must_fail.

VIEWS := build/views/$(OUTLINE)
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_FILES := lfib.gds lfib.v lfib.lef lfib_pins.csv $(VIEW_CORNERS:%=lfib_%.spef) $(VIEW_MODES:%=lfib_%.sdc) \
  $(VIEW_CORNERS:%=lfib_%.lib)

.PHONY: views check-views check-views-cases

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

# The views take the final layout as it stands and never rebuild it. Its files enter the sum by content.
VIEW_INPUTS := $(addprefix $(FINAL)/,lfib.odb lfib.def lfib.v lfib.gds) flow/views.tcl flow/setup.tcl \
  flow/config.tcl $(CONSTRAINTS) tools/views.mk
$(BUILD)/views.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(VIEW_INPUTS) > $@.new || { rm -f $@.new; echo "views: no final layout in $(FINAL)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs changed"; fi

# $(call view_step,LOG,ENVIRONMENT)
define view_step
@echo "views: $(1) in $(VIEWS)"
@mkdir -p $(VIEWS)
@VIEW_STEP=$(2) VIEWS_DIR=$(VIEWS) STAGE_DIR=$(BUILD) $(LAYOUT_RUN) flow/views.tcl > $(BUILD)/views_$(1).log 2>&1 \
  || { tail -20 $(BUILD)/views_$(1).log; exit 1; }
endef

# Final GDS and netlist, as the flow wrote them
$(VIEWS)/lfib.gds $(VIEWS)/lfib.v: $(VIEWS)/%: $(BUILD)/views.sum
	@mkdir -p $(@D)
	@cp $(FINAL)/$* $@

# Abstract, pin table and parasitics
$(VIEWS)/lfib.lef $(VIEWS)/lfib_pins.csv $(VIEW_CORNERS:%=$(VIEWS)/lfib_%.spef) &: $(BUILD)/views.sum
	$(call view_step,layout,layout)

# Constraints of each mode, and the timing model of each corner in a session of its own
$(VIEWS)/lfib_%.sdc: $(VIEWS)/lfib_SS.spef
	$(call view_step,constraints_$*,constraints VIEW_MODE=$*)
$(VIEWS)/lfib_%.lib: $(VIEWS)/lfib_%.spef
	$(call view_step,model_$*,model LIB_CORNER=$*)
	@sed -n '2,/\*\//p' $@ | sed "s/^/$*: /"

# Agreement of the views with the final DEF and the RTL, and of the two outlines' west and south pins
VIEWS_CHECKED ?= $(VIEWS)
VIEWS_OTHER_PINS ?= build/views/$(if $(filter narrow,$(OUTLINE)),base,narrow)/lfib_pins.csv
VIEWS_DEF ?= $(FINAL)/lfib.def
check-views:
	@mkdir -p $(CHECKS_DIR)
	@tclsh scripts/check_views.tcl $(VIEWS_CHECKED) $(VIEWS_DEF) $(RTL_DIR) $(VIEWS_OTHER_PINS) \
	  > $(CHECKS_DIR)/views.log 2>&1; \
	$(call verdict,views,$(CHECKS_DIR)/views.log,$$?)

# Bad views, made from the built ones, must each fail the check with the cause planted in them. The good views
# must pass against their own pin table standing for the other outline's.
VIEW_CASES := lef_pin_moved:'LEF pin prs_lse.0. differs' liberty_port_missing:'pin res_ready of the RTL is not in lfib_FF.lib' \
  table_row_moved:'row apb_psel is .* in the pin table and .* in the DEF' spef_empty:'lfib_TT.spef is empty' \
  netlist_port_missing:'port scan_en of the RTL is not in the netlist' \
  other_west_moved:'west row prs_valid.1. is .* in the other outline'
check-views-cases:
	@rm -rf $(CASES_DIR)/views && mkdir -p $(CASES_DIR)/views
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views CHECKS_DIR=$(CASES_DIR)/views/itself VIEWS_OTHER_PINS=$(VIEWS)/lfib_pins.csv
	@tclsh tests/cases/views/make_bad_views.tcl $(VIEWS) $(CASES_DIR)/views
	@for case in $(VIEW_CASES); do \
	  name=$${case%%:*}; \
	  other=$(CASES_DIR)/views/$$name/other_pins.csv; \
	  [ -e $$other ] || other=$(CASES_DIR)/views/$$name/no_other_pins.csv; \
	  $(call must_fail,views_$$name,check-views VIEWS_CHECKED=$(CASES_DIR)/views/$$name VIEWS_OTHER_PINS=$$other,$${case#*:}) \
	    || exit 1; \
	done

# Sanglier-LFIB build: synthesis, floorplan and placement of the lfib block
# The tool commands stand in tools/flow.mk; see tools/README.rst.

THREADS ?= 8
RECIRC_LANES ?= 2
OUTLINE ?= base
BUILD := build/flow/$(OUTLINE)
RTL_DIR ?= rtl
RTL_FILES := $(RTL_DIR)/lfib_pkg.sv $(filter-out $(RTL_DIR)/lfib_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
CONSTRAINTS := constraints/lfib.sdc constraints/lfib_scan.sdc
FLOW_SETUP := flow/setup.tcl flow/config.tcl $(CONSTRAINTS)

# The narrow outline is a refit of the base: the base's final netlist with its buffers taken out, its core
# less the refit strip, and its pins. The base's synthesized netlist stays the reference of equivalence.
# Nothing here rebuilds the base.
ifeq ($(OUTLINE),narrow)
REFIT_BASE := build/flow/base
SYNTH_DIR := $(REFIT_BASE)/synth
LAYOUT_NETLIST := $(REFIT_BASE)/final/lfib.v
OUTLINE_SETTINGS := REFIT_BASE=$(REFIT_BASE)
REFIT_INPUTS := $(REFIT_BASE)/floorplan.txt $(REFIT_BASE)/pins.txt
else
SYNTH_DIR := $(BUILD)/synth
LAYOUT_NETLIST := $(SYNTH_DIR)/lfib.v
endif

include tools/flow.mk
FLOW_SETUP += $(REFIT_SETTINGS)

.PHONY: all synth floorplan place ir-drop regions picture ci-flow ci ci-function ci-early tools-present trial-synth check-flow-checks FORCE
.DELETE_ON_ERROR:

all: place ir-drop regions picture

# Stage inputs by content
# Each stage has a sum file of its inputs and settings, rewritten only when that content changes, so a
# stage is redone when what it reads changes and never for a date alone.
define inputs
$(BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call inputs,synth,$(RTL_FILES) tools/synth.tcl tools/flow.mk $(CONSTRAINTS),RECIRC_LANES=$(RECIRC_LANES)))
$(eval $(call inputs,floorplan,$(LAYOUT_NETLIST) $(REFIT_INPUTS) flow/floorplan.tcl $(FLOW_SETUP),$(OUTLINE_SETTINGS)))
$(eval $(call inputs,pdn,$(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_SETUP)))
$(eval $(call inputs,scan_swap,$(BUILD)/pdn.odb flow/scan_swap.tcl $(FLOW_SETUP)))
$(eval $(call inputs,global_place,$(BUILD)/scan_swap.odb flow/global_place.tcl $(FLOW_SETUP)))
$(eval $(call inputs,scan_stitch,$(BUILD)/global_place.odb flow/scan_stitch.tcl $(FLOW_SETUP)))
$(eval $(call inputs,stitched_def,$(BUILD)/scan_stitch.odb flow/stitched_def.tcl $(FLOW_SETUP)))
$(eval $(call inputs,checks,$(BUILD)/scan_stitch.odb flow/checks.tcl $(FLOW_SETUP)))
$(eval $(call inputs,equivalence,$(BUILD)/scan_stitch.v $(SYNTH_DIR)/lfib.v $(RTL_FILES) tools/flow.mk))
$(eval $(call inputs,place,$(BUILD)/scan_stitch.odb flow/place.tcl $(FLOW_SETUP)))
$(eval $(call inputs,ir_drop,$(BUILD)/place.odb flow/ir_drop.tcl $(FLOW_SETUP)))
$(eval $(call inputs,regions,$(BUILD)/place.odb flow/regions.tcl $(FLOW_SETUP)))
$(eval $(call inputs,picture,$(BUILD)/place.def flow/picture.tcl))

# Synthesis
synth: $(SYNTH_DIR)/lfib.v
$(BUILD)/synth/lfib.v: $(BUILD)/synth.sum
	$(call synthesize,$(BUILD)/synth,$(RECIRC_LANES))

# Floorplan, power grid and scan swap
floorplan: $(BUILD)/scan_swap.odb
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call layout,$(BUILD),floorplan,NETLIST=$(LAYOUT_NETLIST) $(OUTLINE_SETTINGS))
	@cat $(BUILD)/floorplan.txt
$(BUILD)/pdn.odb: $(BUILD)/pdn.sum
	$(call layout,$(BUILD),pdn)
$(BUILD)/scan_swap.odb: $(BUILD)/scan_swap.sum
	$(call layout,$(BUILD),scan_swap)

# Global placement and scan stitch
$(BUILD)/global_place.odb: $(BUILD)/global_place.sum
	$(call layout,$(BUILD),global_place)
$(BUILD)/scan_stitch.odb $(BUILD)/scan_stitch.v &: $(BUILD)/scan_stitch.sum
	$(call layout,$(BUILD),scan_stitch)

# Placement with repair, and its timing
place: $(BUILD)/place.odb
$(BUILD)/place.odb $(BUILD)/place.def &: $(BUILD)/place.sum
	$(call layout,$(BUILD),place)
	@cat $(BUILD)/place_timing.txt

# Static IR drop of the placed design at the typical corner
ir-drop: $(BUILD)/ir_drop.txt
$(BUILD)/ir_drop.txt: $(BUILD)/ir_drop.sum
	$(call layout,$(BUILD),ir_drop,LIB_CORNER=TT)
	@cat $@

# Placed density of the band, the channels and the columns
regions: $(BUILD)/place_regions.txt
$(BUILD)/place_regions.txt: $(BUILD)/regions.sum
	$(call layout,$(BUILD),regions)
	@cat $@

picture: $(BUILD)/place.png
$(BUILD)/place.png: $(BUILD)/picture.sum
	$(call picture,$(BUILD)/place.def,$@)

# CI: synthesis through global placement, the flow checks, then equivalence of the stitched netlist
ci-flow: $(BUILD)/checks.ok $(BUILD)/equivalence.ok
$(BUILD)/checks.ok: $(BUILD)/checks.sum
	$(call layout,$(BUILD),checks)
	@tail -1 $(BUILD)/checks.log
	@touch $@
$(BUILD)/equivalence.ok: $(BUILD)/equivalence.sum
	$(call equivalence,$(BUILD)/equivalence,$(BUILD)/scan_stitch.v,$(SYNTH_DIR))
	@touch $@

# DEF of the stitched placement
$(BUILD)/scan_stitch.def: $(BUILD)/stitched_def.sum
	$(call layout,$(BUILD),stitched_def)

# Sign-off runs in CI
# $(call signoff_run,NAME,OPTIONS) passes on exit status 0 with a PASS, OPEN or PARTIAL verdict.
define signoff_run
@mkdir -p build/signoff
@signoff run signoff/lfib.toml -j $(THREADS) $(2) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; \
status=$$?; \
cat build/signoff/$(1).log; \
[ $$status -eq 0 ] && tail -1 build/signoff/$(1).log | grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL)'
endef

CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
ci-function:
	$(call signoff_run,ci-function,--only $(CI_FUNCTION_CHECKS))

ci-early: $(BUILD)/scan_stitch.def
	$(call signoff_run,ci-early,--early $(BUILD)/scan_stitch.def)

# CI
# Every step runs whatever came before, and the count of failed steps sets the exit status. The own checks
# read the stitched placement, since CI stops before repair. The table access run of the testbench runs on the
# RTL and on its broken copy, since the sign-off bench already holds its limit of twelve runs.
CI_STEPS := ci-function ci-flow ci-early check-flow-checks check-utilization check-vt check-cases bench-table-wait \
  bench-table-wait-broken
CI_SETTINGS := VT_INPUT=$(BUILD)/scan_stitch.def REFIT_BASE_DEF=$(BUILD)/scan_stitch.def \
  CLOCK_CASE_LAYOUT=$(BUILD)/scan_stitch.odb TB_THREADS=$(THREADS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step $(CI_SETTINGS); then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "== $$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

tools-present:
	@$(tools_present)

# Cell counts at each RECIRC_LANES value
trial-synth:
	@for lanes in 1 2 3; do \
	  $(MAKE) --no-print-directory OUTLINE=trial-$$lanes RECIRC_LANES=$$lanes synth || exit 1; \
	  echo "RECIRC_LANES=$$lanes: $$(cat build/flow/trial-$$lanes/synth/summary.txt)"; \
	done

# The flow checks must fail on each broken case.
check-flow-checks: $(BUILD)/scan_stitch.odb
	@for case in tests/cases/flow_checks/*.sdc tests/cases/flow_checks/*.tcl; do \
	  name=$$(basename $$case); \
	  if [ "$${case##*.}" = sdc ]; then setting="CHECK_SDC=$$case"; else setting="CHECK_EDIT=$$case"; fi; \
	  if ( export $$setting; STAGE_DIR=$(BUILD) $(LAYOUT_RUN) flow/checks.tcl > $(BUILD)/checks_case.log 2>&1 ); then \
	    echo "$$name: the checks passed a broken case"; exit 1; \
	  fi; \
	  echo "$$name: failed as it should: $$(grep -A1 -E '^Error' $(BUILD)/checks_case.log | tail -1)"; \
	done

# The project's own checks of utilization, Vt mix, clock tree, refit pins and scan
include checks.mk
include tools/sim.mk
include tools/route.mk
include tools/views.mk

# Sign-off
# Both outlines are rebuilt to GDS, the base first, since the narrow outline is a refit of the base's final
# layout. For each, the sign-off command runs in full on its own configuration, and the project's own checks
# run on its final layout and netlist, and its hand-off views are built and checked against the final DEF.
# The clock check reads the sign-off command's parasitics of the layout, since the clock path slew limit of the
# constraints is not among the command's own slew items.
# The refit's pin rules compare the two final DEFs, and the bench checks
# run once, on the RTL that both share. Only SIGNOFF PASS on both outlines with every own check passing signs
# the level off. An OPEN verdict (every miss listed in signoff/pending) still ends this target with a failure.
# The sign-off command compares each run's main figures with runs/signoff.csv; SIGNOFF_RECORD=--record
# writes them there instead, after a change that moves them.
SIGNOFF_OUTLINES := base:signoff/lfib.toml narrow:signoff/lfib_narrow.toml
SIGNOFF_RECORD ?=
SIGNOFF_LAYOUT_STEPS := check-utilization check-vt check-clock check-scan check-xstate views check-views
SIGNOFF_NARROW_STEPS := check-refit check-views-cases
SIGNOFF_BENCH_STEPS := bench-xstate bench-lanes bench-seeds bench-burst bench-burst-limit-8 bench-waits bench-stalls bench-heavy \
  bench-recirc bench-table-wait bench-table-wait-broken bench-arbiter-alone bench-arbiter-alone-broken

.PHONY: signoff
signoff:
	@failed=0; verdicts=""; \
	for entry in $(SIGNOFF_OUTLINES); do \
	  outline=$${entry%%:*}; config=$${entry#*:}; name=$$(basename $$config .toml); \
	  final=build/flow/$$outline/final; out=build/signoff/$$name; \
	  echo "== $$outline: layout to GDS"; \
	  if ! $(MAKE) --no-print-directory OUTLINE=$$outline final; then \
	    failed=$$((failed + 1)); verdicts="$$verdicts$$name: no final layout; "; \
	    echo "== $$outline: layout FAILED"; break; \
	  fi; \
	  mkdir -p build/signoff; \
	  signoff run $$config -j $(THREADS) $(SIGNOFF_RECORD) --out $$out > $$out.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF ' $$out.log; \
	  verdict=$$(tail -1 $$out.log); \
	  verdicts="$$verdicts$$verdict; "; \
	  case "$$verdict" in "SIGNOFF PASS"*) [ $$status -eq 0 ] || failed=$$((failed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	  steps="$(SIGNOFF_LAYOUT_STEPS)"; \
	  [ $$outline = narrow ] && steps="$$steps $(SIGNOFF_NARROW_STEPS)"; \
	  for step in $$steps; do \
	    echo "== $$outline: $$step"; \
	    $(MAKE) --no-print-directory $$step OUTLINE=$$outline VT_INPUT=$$final/lfib.def CLOCK_LAYOUT=$$final/lfib.odb \
	      SCAN_NETLIST=$$final/lfib.v XSTATE_NETLIST=$$final/lfib.v REFIT_BASE_DEF=build/flow/base/final/lfib.def REFIT_NARROW_DEF=$$final/lfib.def \
	      CLOCK_SPEF_DIR=$$out/parasitics \
	      || { failed=$$((failed + 1)); echo "== $$outline: $$step FAILED"; }; \
	  done; \
	done; \
	for step in $(SIGNOFF_BENCH_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "== $$step FAILED"; }; \
	done; \
	echo "sign-off command: $$verdicts"; \
	echo "own checks and command: $$failed failed"; \
	[ $$failed -eq 0 ]

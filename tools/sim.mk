# Testbench runs: Verilator, as sign-off runs them, and the simulator poppy in four states.
# Read by the root Makefile, or alone: make -f tools/sim.mk bench-verilator

VERILATOR ?= verilator
POPPY ?= poppy
PYTHON ?= python3
TB_BUILD ?= build/tb
TB_THREADS ?= 3
TB_PERIOD_NS ?= 0.889
TB_SEED ?= 7
LANES ?= 1 3
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog

# Sources and runs as design.json lists them
TB_DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TB_MACROS := fakeram7_2048x39 fakeram7_256x32 fakeram_256x64
TB_MACRO_FILES := $(TB_MACROS:%=$(TB_BUILD)/macros/%.v)
TB_CELL_FILES := tb/cells/ICGx1_ASAP7_75t_L.v
TB_TOP_FILE ?= rtl/lfib.sv
TB_RUN_LIST := $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
# Bench defines as design.json gives them, and the arbiter monitor, which only RTL runs can bind
TB_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join("+define+%s=%s" % item for item in (json.load(open("design.json"))["bench"].get("defines") or {}).items()))')
TB_MONITOR := +define+ARBITER_MONITOR

# The RTL's assertions are checked in every Verilator run, and one that fails stops the run before BENCH PASS.
# VERILATOR_BENCH_FLAGS leave out the arbiter monitor, which the sign-off command's builds cannot bind.
VERILATOR_BENCH_FLAGS := --binary --timing --assert -j $(TB_THREADS) --top-module lfib_tb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-assign unique --x-initial unique $(TB_DEFINES)
VERILATOR_FLAGS := $(VERILATOR_BENCH_FLAGS) $(TB_MONITOR)
# Random start: registers, memories and undriven variables
VERILATOR_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(TB_SEED) +verilator+quiet
POPPY_FLAGS := --top lfib_tb --threads $(TB_THREADS) --seed $(TB_SEED) $(TB_DEFINES)

.PHONY: bench-verilator bench-sim bench-lanes tb-lanes-one bench-waits bench-heavy bench-seeds bench-xstate bench-xstate-broken bench-arbiter-broken \
  bench-due-test-fresh-broken bench-due-test-retry-broken bench-due-first-unreached bench-second-count-broken bench-burst \
  bench-burst-limit-8 bench-held-broken bench-stalls bench-recirc bench-table-wait bench-table-wait-broken

# Memory models
# The kit's models OR a write into the old word, which sign-off corrects as well, so the copies store the
# written word.
$(TB_BUILD)/macros/%.v: $(KIT_VERILOG)/%.v
	@mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	@grep -q '<= wd_in;' $@ || { echo "$@: write line not found in $<"; rm -f $@; exit 1; }

# $(call tb_report,LOG): the run's verdict and figures on one line, failing unless BENCH PASS ends it
define tb_report
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); \
figures=$$(grep '^FIGURE' $(1) | sed 's/^FIGURE //' | tr '\n' ' '); \
echo "$${verdict:-BENCH NONE} $$(basename $(1) .log): $$figures"; \
if [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL\|^simulator exit' $(1); then \
  grep -m 5 '^ERROR\|^simulator exit' $(1); exit 1; fi
endef

# $(call tb_verilate,OUT_DIR,DESIGN_FILES[,FLAGS[,BENCH_FILES]]), with the arbiter monitor unless FLAGS are given
define tb_verilate
@mkdir -p $(1)
$(VERILATOR) $(if $(3),$(3),$(VERILATOR_FLAGS)) --Mdir $(1) $(2) $(TB_MACRO_FILES) $(TB_CELL_FILES) $(if $(4),$(4),$(TB_BENCH_FILES)) \
  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# $(call tb_run_all,OUT_DIR,RUN_LIST_COMMAND): every run, then a count of failures
define tb_run_all
failed=0; \
$(2) | while IFS= read -r run; do \
  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
  start=$$(date +%s%N); \
  $(1)/Vlfib_tb $$run +period_ns=$(TB_PERIOD_NS) $(VERILATOR_RUN_FLAGS) > $(1)/$$name.log 2>&1; \
  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  ( $(call tb_report,$(1)/$$name.log) ) && echo "  $$seconds ms" || { echo "  $$seconds ms"; echo "$$name" >> $(1)/failed; }; \
done; \
if [ -s $(1)/failed ]; then echo "failed runs: $$(cat $(1)/failed | tr '\n' ' ')"; rm -f $(1)/failed; exit 1; fi
endef

# Every run in Verilator
bench-verilator: $(TB_MACRO_FILES)
	$(call tb_verilate,$(TB_BUILD)/verilator,$(TB_DESIGN_FILES))
	@rm -f $(TB_BUILD)/verilator/failed
	@$(call tb_run_all,$(TB_BUILD)/verilator,$(TB_RUN_LIST))

# Every run in the simulator, in four states
bench-sim: $(TB_MACRO_FILES)
	@mkdir -p $(TB_BUILD)/sim
	@printf '%s\n' $(TB_DESIGN_FILES) $(TB_MACRO_FILES) $(TB_CELL_FILES) $(TB_BENCH_FILES) > $(TB_BUILD)/sim/files.f
	@rm -f $(TB_BUILD)/sim/failed
	@$(TB_RUN_LIST) | while IFS= read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  $(POPPY) sim -f $(TB_BUILD)/sim/files.f $(POPPY_FLAGS) $$run +period_ns=$(TB_PERIOD_NS) \
	    > $(TB_BUILD)/sim/$$name.log 2>&1 || echo "simulator exit $$?" >> $(TB_BUILD)/sim/$$name.log; \
	  ( $(call tb_report,$(TB_BUILD)/sim/$$name.log) ) || echo "$$name" >> $(TB_BUILD)/sim/failed; \
	done; \
	if [ -s $(TB_BUILD)/sim/failed ]; then echo "failed runs: $$(cat $(TB_BUILD)/sim/failed | tr '\n' ' ')"; exit 1; fi

# $(call tb_lanes,LANE_COUNTS,NAME): the runs of list NAME with the lane parameter set here, on a copy of the top
define tb_lanes
@failed=; for lanes in $(1); do \
  dir=$(TB_BUILD)/$(2)$$lanes; \
  mkdir -p $$dir/rtl; \
  sed "s/parameter int RECIRC_LANES = [0-9]*/parameter int RECIRC_LANES = $$lanes/" $(TB_TOP_FILE) > $$dir/rtl/lfib.sv; \
  [ $$(grep -c "parameter int RECIRC_LANES = $$lanes" $$dir/rtl/lfib.sv) = 1 ] || { echo "RECIRC_LANES not set in $$dir/rtl/lfib.sv"; exit 1; }; \
  files=$$(echo " $(TB_DESIGN_FILES) " | sed "s# $(TB_TOP_FILE) # $$dir/rtl/lfib.sv #"); \
  echo "RECIRC_LANES = $$lanes"; \
  $(MAKE) -f tools/sim.mk --no-print-directory tb-lanes-one TB_LANES_DIR=$$dir TB_LANES_FILES="$$files" TB_LANES_LIST=$(2) \
    || failed="$$failed $$lanes"; \
done; \
if [ -n "$$failed" ]; then echo "failed at RECIRC_LANES =$$failed"; exit 1; fi
endef

# Workload and contention runs with the lane parameter set here, on a copy of the top: the workload on
# seed 1, the workload with one shared label in entry 1 of the one-pass stacks and the workload after a flood
# of descriptors that end in pass 1, latency and collisions on seeds 1 to 10 (one lane missed collisions on
# seeds 3, 7 and 8 alone) and the burst on seeds 1 to 3
LANE_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
LANE_RUNS = (echo +test=workload; echo +test=shared_entry1; echo +test=final_flood; for test in latency collisions; do for seed in $(LANE_SEEDS); do \
  echo "+test=$$test +seed=$$seed"; done; done; for seed in $(BURST_SEEDS); do echo "+test=burst +seed=$$seed"; done)
bench-lanes: $(TB_MACRO_FILES)
	$(call tb_lanes,$(LANES),lanes)

tb-lanes-one:
	$(call tb_verilate,$(TB_LANES_DIR),$(TB_LANES_FILES))
	@rm -f $(TB_LANES_DIR)/failed
	@$(call tb_run_all,$(TB_LANES_DIR),$(if $(filter waits,$(TB_LANES_LIST)),$(WAITS_RUNS),$(if $(filter stalls,$(TB_LANES_LIST)),$(STALL_RUNS),$(if $(filter heavy,$(TB_LANES_LIST)),$(HEAVY_RUNS),$(if $(filter recirc,$(TB_LANES_LIST)),$(RECIRC_RUNS),$(LANE_RUNS))))))

# Cases of the worst-case waits at every lane count: a fresh pass that gives its lane to an older retry pass of
# the lane, both new lanes doing so at once, passes held in the ingress buffers meanwhile, a pass behind one that
# surely loses to the other new lane, results that reach egress with no cycle left, second passes behind new
# passes that lost their first cycle, and label writes forced onto a busy bank
WAITS_LANES ?= 1 2 3
WAITS_SEEDS ?= 1 2 3
WAITS_RUNS := for test in lane_yield lane_yield_both lane_yield_held lane_yield_other egress recirc_wait forced_write; do for seed in $(WAITS_SEEDS); do echo "+test=$$test +seed=$$seed"; done; done
bench-waits: $(TB_MACRO_FILES)
	$(call tb_lanes,$(WAITS_LANES),waits)

# Results held in egress by res_ready stalls at every lane count: latency of descriptors transferred after a
# stall, descriptors in flight and STATUS after a long stall, and results passing a waiting result under
# sustained backpressure
STALL_LANES ?= 1 2 3
STALL_SEEDS ?= 1 2 3
STALL_RUNS := for test in stall_latency stall_status stall_order; do for seed in $(STALL_SEEDS); do echo "+test=$$test +seed=$$seed"; done; done
bench-stalls: $(TB_MACRO_FILES)
	$(call tb_lanes,$(STALL_LANES),stalls)

# Heavy recirculation at every lane count: both lanes offered in every cycle, most descriptors on a second
# pass and many on a third, on a few banks, with the mix drawn from the seed
HEAVY_LANES ?= 1 2 3
HEAVY_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
HEAVY_RUNS := for seed in $(HEAVY_SEEDS); do echo "+test=heavy_recirc +seed=$$seed"; done
bench-heavy: $(TB_MACRO_FILES)
	$(call tb_lanes,$(HEAVY_LANES),heavy)

# Recirculation lane cases at every lane count: a switch from pops to 16 second passes once, then on seeds 1 to 4
# random switches, rounds of pops and later passes, bursts that all recirculate, and mixes with context writes
# in pairs and single-bit errors
RECIRC_BENCH_LANES ?= 1 2 3
RECIRC_SEEDS ?= 1 2 3 4
RECIRC_RUNS := (echo +test=lane_switch; for test in lane_switch_random lane_rounds recirc_bursts lane_mixes; do \
  for seed in $(RECIRC_SEEDS); do echo "+test=$$test +seed=$$seed"; done; done)
bench-recirc: $(TB_MACRO_FILES)
	$(call tb_lanes,$(RECIRC_BENCH_LANES),recirc)

# Contention and workload runs over more seeds than the bench list holds
SEED_TESTS ?= workload latency collisions
SEEDS ?= 1 2 3 4 5 6 7 8 9 10
SEED_RUNS := for test in $(SEED_TESTS); do for seed in $(SEEDS); do echo "+test=$$test +seed=$$seed"; done; done
bench-seeds: $(TB_MACRO_FILES)
	$(call tb_verilate,$(TB_BUILD)/seeds,$(TB_DESIGN_FILES))
	@rm -f $(TB_BUILD)/seeds/failed
	@$(call tb_run_all,$(TB_BUILD)/seeds,$(SEED_RUNS))

# Eight second passes on one bank after traffic that holds their first passes, over three seeds
BURST_SEEDS ?= 1 2 3
BURST_RUNS := for seed in $(BURST_SEEDS); do echo "+test=burst +seed=$$seed"; done
bench-burst: $(TB_MACRO_FILES)
	$(call tb_verilate,$(TB_BUILD)/burst,$(TB_DESIGN_FILES))
	@rm -f $(TB_BUILD)/burst/failed
	@$(call tb_run_all,$(TB_BUILD)/burst,$(BURST_RUNS))

# Four-state run from X: no control output may stay unknown after reset
XSTATE_RUN := +test=xcheck
bench-xstate: $(TB_MACRO_FILES)
	@mkdir -p $(TB_BUILD)/xstate
	@printf '%s\n' $(TB_DESIGN_FILES) $(TB_MACRO_FILES) $(TB_CELL_FILES) $(TB_BENCH_FILES) > $(TB_BUILD)/xstate/files.f
	$(POPPY) sim -f $(TB_BUILD)/xstate/files.f $(POPPY_FLAGS) $(XSTATE_RUN) +period_ns=$(TB_PERIOD_NS) \
	  > $(TB_BUILD)/xstate/xstate.log 2>&1 || echo "simulator exit $$?" >> $(TB_BUILD)/xstate/xstate.log
	@$(call tb_report,$(TB_BUILD)/xstate/xstate.log)

# The same run on a copy of the RTL whose control output stays X must fail, for that reason
XSTATE_BREAK := tests/cases/xstate/control_output_x.patch
bench-xstate-broken: $(TB_MACRO_FILES)
	@rm -rf $(TB_BUILD)/xstate_broken
	@mkdir -p $(TB_BUILD)/xstate_broken
	@cp -r rtl $(TB_BUILD)/xstate_broken/rtl
	patch -s -p1 -d $(TB_BUILD)/xstate_broken < $(XSTATE_BREAK)
	@printf '%s\n' $(TB_DESIGN_FILES:%=$(TB_BUILD)/xstate_broken/%) $(TB_MACRO_FILES) $(TB_CELL_FILES) $(TB_BENCH_FILES) \
	  > $(TB_BUILD)/xstate_broken/files.f
	$(POPPY) sim -f $(TB_BUILD)/xstate_broken/files.f $(POPPY_FLAGS) $(XSTATE_RUN) +period_ns=$(TB_PERIOD_NS) \
	  > $(TB_BUILD)/xstate_broken/xstate.log 2>&1 || echo "simulator exit $$?" >> $(TB_BUILD)/xstate_broken/xstate.log
	@if grep -q '^BENCH PASS' $(TB_BUILD)/xstate_broken/xstate.log; then \
	  echo "the four-state run passed on the broken copy"; exit 1; fi
	@grep -m 1 'control output unknown' $(TB_BUILD)/xstate_broken/xstate.log || \
	  { echo "the broken copy failed, but not for an unknown control output"; tail -5 $(TB_BUILD)/xstate_broken/xstate.log; exit 1; }
	@echo "four-state check fails on the broken copy, as it must"

# $(call tb_broken_rtl,NAME,PATCH,RUN,EXPECTED,WHAT): the run RUN on a copy of the RTL with PATCH applied must
# not pass, and its log must hold a line that matches EXPECTED
define tb_broken_rtl
@rm -rf $(TB_BUILD)/$(1)
@mkdir -p $(TB_BUILD)/$(1)
@cp -r rtl $(TB_BUILD)/$(1)/rtl
patch -s -p1 -d $(TB_BUILD)/$(1) < $(2)
$(call tb_verilate,$(TB_BUILD)/$(1)/obj,$(TB_DESIGN_FILES:%=$(TB_BUILD)/$(1)/%))
-$(TB_BUILD)/$(1)/obj/Vlfib_tb +test=$(3) +period_ns=$(TB_PERIOD_NS) $(VERILATOR_RUN_FLAGS) > $(TB_BUILD)/$(1)/$(3).log 2>&1
@if grep -q '^BENCH PASS' $(TB_BUILD)/$(1)/$(3).log; then echo "the $(3) run passed on $(2)"; exit 1; fi
@grep -m 1 '$(4)' $(TB_BUILD)/$(1)/$(3).log || \
  { echo "the $(3) run failed on $(2), but not at $(5)"; tail -5 $(TB_BUILD)/$(1)/$(3).log; exit 1; }
@echo "$(5) fails the $(3) run on $(2), as it must"
endef

# The latency run on a copy of the RTL whose arbiter grants by the reversed due order must fail at the
# arbiter monitor's order check
ARBITER_BREAK := tests/cases/arbiter/due_order_reversed.patch
bench-arbiter-broken: $(TB_MACRO_FILES)
	$(call tb_broken_rtl,arbiter_broken,$(ARBITER_BREAK),latency,^bank grants against the arbitration order: [1-9],the arbiter monitor's order check)

# The collisions run without the arbiter monitor, which the sign-off command's mutant builds lack, on copies of
# the RTL in which one due comparison of a recirculated pass with a new retry pass has its difference test
# inverted. Each must fail first on a wrong result, in the case of second passes due first.
DUE_TEST_FRESH_BREAK := tests/cases/arbiter/due_test_inverted_fresh_lane2.patch
DUE_TEST_RETRY_BREAK := tests/cases/arbiter/due_test_inverted_retry_lane3.patch
DUE_TEST_PHASE := recirculated passes due first against new retry passes

# $(call tb_due_test_broken,NAME,PATCH)
define tb_due_test_broken
@rm -rf $(TB_BUILD)/$(1)
@mkdir -p $(TB_BUILD)/$(1)
@cp -r rtl $(TB_BUILD)/$(1)/rtl
patch -s -p1 -d $(TB_BUILD)/$(1) < $(2)
$(call tb_verilate,$(TB_BUILD)/$(1)/obj,$(TB_DESIGN_FILES:%=$(TB_BUILD)/$(1)/%),$(VERILATOR_BENCH_FLAGS))
-$(TB_BUILD)/$(1)/obj/Vlfib_tb +test=collisions +period_ns=$(TB_PERIOD_NS) $(VERILATOR_RUN_FLAGS) \
  > $(TB_BUILD)/$(1)/collisions.log 2>&1
@if grep -q '^BENCH PASS' $(TB_BUILD)/$(1)/collisions.log; then echo "the collisions run passed on $(2)"; exit 1; fi
@if grep -q '^bank grants against the arbitration order' $(TB_BUILD)/$(1)/collisions.log; then \
  echo "the copy for $(2) was built with the arbiter monitor"; exit 1; fi
@awk '/^phase $(DUE_TEST_PHASE)/ { reached = 1 } \
  /^ERROR/ { if (reached && / expected .*, seen /) { print; found = 1 } exit } END { exit !found }' \
  $(TB_BUILD)/$(1)/collisions.log || \
  { echo "$(2): the run did not fail first on a wrong result in the case of second passes due first"; \
    grep '^phase\|^ERROR' $(TB_BUILD)/$(1)/collisions.log | grep -m 1 -B 1 '^ERROR'; exit 1; }
@echo "the collisions run fails on $(2) with a wrong result, as it must"
endef

bench-due-test-fresh-broken: $(TB_MACRO_FILES)
	$(call tb_due_test_broken,due_test_fresh_broken,$(DUE_TEST_FRESH_BREAK))

bench-due-test-retry-broken: $(TB_MACRO_FILES)
	$(call tb_due_test_broken,due_test_retry_broken,$(DUE_TEST_RETRY_BREAK))

# The collisions run on a copy of the bench whose case of second passes due first starts its traffic too close
# to the context write must fail at the arbiter monitor's count of that case, for both lane pairs
DUE_FIRST_BREAK := tests/cases/arbiter/due_first_out_of_reach.patch
bench-due-first-unreached: $(TB_MACRO_FILES)
	@rm -rf $(TB_BUILD)/due_first_unreached
	@mkdir -p $(TB_BUILD)/due_first_unreached
	@cp -r tb $(TB_BUILD)/due_first_unreached/tb
	patch -s -p1 -d $(TB_BUILD)/due_first_unreached < $(DUE_FIRST_BREAK)
	$(call tb_verilate,$(TB_BUILD)/due_first_unreached/obj,$(TB_DESIGN_FILES),$(VERILATOR_FLAGS),\
	  $(TB_BENCH_FILES:tb/%=$(TB_BUILD)/due_first_unreached/tb/%))
	-$(TB_BUILD)/due_first_unreached/obj/Vlfib_tb +test=collisions +period_ns=$(TB_PERIOD_NS) $(VERILATOR_RUN_FLAGS) \
	  > $(TB_BUILD)/due_first_unreached/collisions.log 2>&1
	@if grep -q '^BENCH PASS' $(TB_BUILD)/due_first_unreached/collisions.log; then \
	  echo "the collisions run passed with the case out of reach"; exit 1; fi
	@for pair in "lane 0's fresh pass" "lane 1's retry pass"; do \
	  grep -m 1 "^ERROR.*reached no cycle with recirculation $$pair" $(TB_BUILD)/due_first_unreached/collisions.log || \
	  { echo "the run did not fail at the count of recirculation $$pair"; exit 1; }; done
	@if grep '^ERROR' $(TB_BUILD)/due_first_unreached/collisions.log | grep -v 'reached no cycle'; then \
	  echo "the run with the case out of reach also failed elsewhere"; exit 1; fi
	@echo "the count of the case of second passes due first fails when the case is out of reach, as it must"

# The collisions run on a copy of the RTL whose count of second passes by bank leaves no room for the transfers
# of the decision's own cycle must stop at the RTL's assertion on that count
SECOND_COUNT_BREAK := tests/cases/admission/second_count_no_room.patch
bench-second-count-broken: $(TB_MACRO_FILES)
	$(call tb_broken_rtl,second_count_broken,$(SECOND_COUNT_BREAK),collisions,Assertion failed in lfib_tb.dut.u_admission.gen_second_check,the assertion on the count of second passes by bank)

# The burst run on a copy of the RTL whose count of second passes by bank has a limit of 8 must fail at the
# burst's count of eight transfers in four cycles
SECOND_LIMIT_BREAK := tests/cases/admission/second_limit_8.patch
bench-burst-limit-8: $(TB_MACRO_FILES)
	$(call tb_broken_rtl,burst_limit_8,$(SECOND_LIMIT_BREAK),burst,^ERROR.*admission let eight second passes on one bank through,the burst run's count of eight transfers in four cycles)

# The lane yield run on a copy of the RTL whose arbiter keeps a fresh pass that gives its lane to its retry pass in
# its bank's order must fail at the arbiter monitor's order check
YIELD_BREAK := tests/cases/arbiter/yield_kept_in_order.patch
bench-yield-broken: $(TB_MACRO_FILES)
	$(call tb_broken_rtl,yield_broken,$(YIELD_BREAK),lane_yield,^bank grants against the arbitration order: [1-9],the arbiter monitor's order check)

# The held lane yield run on a copy of the RTL whose lane buffers leave prs_ready high while they hold a pass must
# miss the one-pass bound
HELD_BREAK := tests/cases/ingress/buffer_not_held.patch
bench-held-broken: $(TB_MACRO_FILES)
	$(call tb_broken_rtl,held_broken,$(HELD_BREAK),lane_yield_held,^FIGURE held_yield_misses [1-9],the lane yield held run's bound check)

# The arbiter alone: the cases of a bank left unused by a chain of lanes, and invariants on random requests
# $(call tb_arbiter_alone,BUILD_DIR,RTL_DIR)
define tb_arbiter_alone
@mkdir -p $(1)
$(VERILATOR) --binary --timing --assert -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module lfib_arbiter_case_tb \
  --Mdir $(1) $(2)/lfib_pkg.sv $(2)/lfib_arbiter.sv tb/lfib_arbiter_case_tb.sv > $(1)/build.log 2>&1 \
  || { tail -30 $(1)/build.log; exit 1; }
-$(1)/Vlfib_arbiter_case_tb > $(1)/run.log 2>&1
endef

bench-arbiter-alone:
	$(call tb_arbiter_alone,$(TB_BUILD)/arbiter_alone,rtl)
	@grep -E 'UNUSED|errors' $(TB_BUILD)/arbiter_alone/run.log
	@grep -q '^ARBITER PASS' $(TB_BUILD)/arbiter_alone/run.log

# The same on the two-step arbiter, which takes a fresh pass out of its bank's order only when its retry pass
# wins against every request, must fail at the first case of a chain of lanes
ARBITER_STEPS_BREAK := tests/cases/arbiter/two_steps.patch
bench-arbiter-alone-broken:
	@rm -rf $(TB_BUILD)/arbiter_steps && mkdir -p $(TB_BUILD)/arbiter_steps
	@cp -r rtl $(TB_BUILD)/arbiter_steps/rtl
	patch -s -p1 -d $(TB_BUILD)/arbiter_steps < $(ARBITER_STEPS_BREAK)
	$(call tb_arbiter_alone,$(TB_BUILD)/arbiter_steps/obj,$(TB_BUILD)/arbiter_steps/rtl)
	@if grep -q '^ARBITER PASS' $(TB_BUILD)/arbiter_steps/obj/run.log; then echo "the arbiter cases passed on $(ARBITER_STEPS_BREAK)"; exit 1; fi
	@grep -m 1 '^case 1: bank 0 UNUSED' $(TB_BUILD)/arbiter_steps/obj/run.log || \
	  { echo "the arbiter cases failed on $(ARBITER_STEPS_BREAK), but not at case 1"; tail -5 $(TB_BUILD)/arbiter_steps/obj/run.log; exit 1; }
	@echo "case 1 fails the arbiter cases on $(ARBITER_STEPS_BREAK), as it must"

# Table accesses among one-pass lookups at the full rate on one bank, with the access phase held to the bound that
# the crossing document derives, on seeds 1 to 3
TABLE_WAIT_SEEDS ?= 1 2 3
TABLE_WAIT_RUNS := for seed in $(TABLE_WAIT_SEEDS); do echo "+test=table_wait +seed=$$seed"; done
bench-table-wait: $(TB_MACRO_FILES)
	$(call tb_verilate,$(TB_BUILD)/table_wait,$(TB_DESIGN_FILES))
	@rm -f $(TB_BUILD)/table_wait/failed
	@$(call tb_run_all,$(TB_BUILD)/table_wait,$(TABLE_WAIT_RUNS))

# The same run on a copy of the RTL whose admission goes on while a table access waits, as long as few passes wait
# for a context read, must fail on an access phase over its bound
TABLE_WAIT_BREAK := tests/cases/admission/table_wait_or.patch
bench-table-wait-broken: $(TB_MACRO_FILES)
	$(call tb_broken_rtl,table_wait_broken,$(TABLE_WAIT_BREAK),table_wait,access phase of [0-9]* pclk cycles\|APB access to [0-9a-f]* never ended,the table wait run's access phase bound)

# Tool commands of the flow: synthesis by gatesyn, layout by laypnr, equivalence by eqcheck.
# The root Makefile includes this file and names only the macros below.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
FLOW_TOOLS := $(GATESYN) $(LAYPNR) $(EQCHECK) poppy

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIBS := $(foreach macro,fakeram7_2048x39 fakeram7_256x32 fakeram_256x64,$(ASAP7_LIB_DIR)/$(macro).lib)

# $(call synthesize,OUT_DIR,RECIRC_LANES)
define synthesize
@echo "synthesis: $(1), RECIRC_LANES=$(2)"
@mkdir -p $(1)
@ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) ASAP7_LEF_DIR=$(PLATFORM_DIR)/lef \
  $(GATESYN) tools/synth.tcl $(1) $(2) $(THREADS) $(RTL_FILES) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
@awk '$$3 ~ /_ASAP7_75t_/ { cells += $$1; area += $$2; if ($$3 ~ /_SL$$/) slvt += $$1 } \
  END { printf "standard cells %d, area %.1f um2, SLVT %d (%.1f%%)\n", cells, area, slvt, 100 * slvt / cells }' \
  $(1)/cells.rpt | tee $(1)/summary.txt
endef

# $(call layout,STAGE_DIR,STAGE[,ENVIRONMENT]); LAYOUT_RUN alone runs one script in a shell line. Every stage
# is told the outline, since the narrow one has settings of its own, and the refit's laypnr settings.
REFIT_SETTINGS := $(if $(filter narrow,$(OUTLINE)),tools/refit_settings.tcl)
LAYOUT_RUN = PLATFORM_DIR=$(PLATFORM_DIR) OUTLINE=$(OUTLINE) $(if $(REFIT_SETTINGS),REFIT_SETTINGS=$(REFIT_SETTINGS)) \
  $(LAYPNR) -exit -no_splash -threads $(THREADS)
define layout
@echo "layout: $(2) in $(1)"
@STAGE_DIR=$(1) $(3) $(LAYOUT_RUN) flow/$(2).tcl > $(1)/$(2).log 2>&1 || { tail -20 $(1)/$(2).log; exit 1; }
endef

# $(call picture,DEF,PNG)
define picture
@echo "picture: $(2)"
@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(dir $(1)) PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
  openroad -exit -no_splash flow/picture.tcl > $(2:.png=.log) 2>&1 || { tail -20 $(2:.png=.log); exit 1; }
endef

# $(call equivalence,WORK_DIR,NETLIST,SYNTH_DIR)
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one level down. Scan outputs leave both sides, and scan_en is held at 0.
define equivalence
@echo "equivalence: $(2) against the RTL"
@rm -rf $(1) && mkdir -p $(1)/in
@$(GATESYN) ref --top lfib -G RECIRC_LANES=$(RECIRC_LANES) --remove-port scan_out \
  $(foreach lib,$(SLOW_LIBS) $(SRAM_LIBS),--lib $(lib)) -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
  || { tail -20 $(1)/ref.log; exit 1; }
@perl -0pe 's/,\s*scan_out\s*\)/)/; s/^(\s*)output\s*\[7:0\]\s*scan_out;/$$1wire [7:0] scan_out;/m' $(2) > $(1)/in/net.v
@cp -r $(3)/stages $(1)/in/stages
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'lfib'"; \
  echo "verilog_design2_top: 'lfib'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SLOW_LIBS) $(SRAM_LIBS),'$(lib)')))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'pclk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
@cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
@grep -E 'Verdict' $(1)/run.log
endef
comma := ,
empty :=
space := $(empty) $(empty)

# The tools that the flow needs are on the path.
define tools_present
for tool in $(FLOW_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; done
endef

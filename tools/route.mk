# Tool commands after placement: clock tree, routing and ECO by laypnr, the GDS merge by KLayout.
# The root Makefile includes this file after its own stages; it uses their sum files and macros.

KLAYOUT ?= klayout
ROUTE_SETUP := flow/corners.tcl flow/route_config.tcl flow/reports.tcl flow/config.tcl flow/port_buffers.tcl $(CONSTRAINTS) \
  tools/route_settings.tcl $(REFIT_SETTINGS)
ROUTER_SETTINGS := ROUTER_SETTINGS=tools/route_settings.tcl

# The final views come from the ECO on the routed database, or straight from it with ROUTED_STAGE=route.
ROUTED_STAGE ?= eco
FINAL := $(BUILD)/final

$(eval $(call inputs,cts,$(BUILD)/place.odb flow/cts.tcl $(ROUTE_SETUP)))
$(eval $(call inputs,route,$(BUILD)/cts.odb flow/route.tcl $(ROUTE_SETUP)))
$(eval $(call inputs,eco,$(BUILD)/route.odb $(BUILD)/route.spef flow/eco.tcl $(ROUTE_SETUP)))
$(eval $(call inputs,finish,$(BUILD)/$(ROUTED_STAGE).odb flow/finish.tcl $(ROUTE_SETUP),ROUTED_STAGE=$(ROUTED_STAGE)))
$(eval $(call inputs,gds,$(FINAL)/lfib.def flow/gds.py tools/route.mk))
$(eval $(call inputs,final_picture,$(FINAL)/lfib.def flow/picture.tcl))

.PHONY: cts route eco final

# Clock tree with setup and hold repair at both corners
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call layout,$(BUILD),cts,$(ROUTER_SETTINGS))
	@cat $(BUILD)/cts_timing.txt

# Global and detailed routing, fill, and the routed timing
route: $(BUILD)/route.odb
$(BUILD)/route.odb $(BUILD)/route.spef &: $(BUILD)/route.sum
	$(call layout,$(BUILD),route,$(ROUTER_SETTINGS))
	@cat $(BUILD)/route_timing.txt

# Repair on the routed design, when the routed timing asks for it
eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb $(BUILD)/eco.spef &: $(BUILD)/eco.sum
	$(call layout,$(BUILD),eco,$(ROUTER_SETTINGS))
	@cat $(BUILD)/eco_timing.txt

# Final database, DEF, netlist, GDS and picture
final: $(FINAL)/lfib.gds $(FINAL)/lfib.png
$(FINAL)/lfib.odb $(FINAL)/lfib.def $(FINAL)/lfib.v &: $(BUILD)/finish.sum
	@mkdir -p $(FINAL)
	$(call layout,$(BUILD),finish,$(ROUTER_SETTINGS) ROUTED_STAGE=$(ROUTED_STAGE))
	@cat $(FINAL)/lfib_timing.txt
$(FINAL)/lfib.gds: $(BUILD)/gds.sum
	@echo "gds: $@"
	@$(KLAYOUT) -zz -rd in_def=$(FINAL)/lfib.def -rd out_gds=$@ -rd platform=$(PLATFORM_DIR) -r flow/gds.py \
	  > $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; exit 1; }
	@tail -1 $(FINAL)/gds.log
$(FINAL)/lfib.png: $(BUILD)/final_picture.sum
	$(call picture,$(FINAL)/lfib.def,$@)

# Tool commands of the project's own checks: layout queries by laypnr, simulation by poppy.
# checks.mk at the root includes this file and names only the macros below.

LAYPNR ?= laypnr
POPPY ?= poppy
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_THREADS ?= 4

# $(call check_layout,SCRIPT,LOG,ENVIRONMENT)
define check_layout
PLATFORM_DIR=$(PLATFORM_DIR) $(3) $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) $(1) > $(2) 2>&1
endef

# $(call check_simulation,FILE_LIST,INCLUDE_DIR,TOP,LOG)
# The netlist starts from X in four states, with the cell models' specify blocks left out.
define check_simulation
$(POPPY) sim -f $(1) +incdir+$(2) --top $(3) -nospecify --threads $(CHECK_THREADS) --seed 1 > $(4) 2>&1
endef

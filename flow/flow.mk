# ORFS runs per level, outputs under build/flow. The platform sets DONT_USE_CELLS and MAKE_TRACKS with '=',
# so both go on the command line.
BUILD ?= build
FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_CORES ?= 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICGx*DC_*
ORFS = mkdir -p $(FLOW_WORK) && cd $(FLOW_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

AGG_CONFIG := $(abspath flow/mpe_agg/config.mk)
TILE_CONFIG := $(abspath flow/mpe_tile/config.mk)

flow-agg-%:
	$(ORFS) DESIGN_CONFIG=$(AGG_CONFIG) $*

flow-tile-%:
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) $*

.PHONY: flow-agg-% flow-tile-%

# FLAT TIMING AND CLOCK TARGETS
# The tile timed flat through its four partition copies, one sta session a corner and mode, from the
# final netlists and parasitics. Before routing, 'make flat-netlists' writes netlists and estimated
# parasitics from the placed databases, and FLAT_FROM=placed (no wires) or FLAT_FROM=estimated runs on them.
FLAT_MAKE = $(MAKE) --no-print-directory -f $(FLAT_FRAGMENT)
FLAT_FRAGMENT := $(lastword $(MAKEFILE_LIST))
include $(dir $(FLAT_FRAGMENT))variants.mk
BUILD ?= build
FLAT_RESULTS := $(BUILD)/flow/results/asap7
FLAT_FROM ?= final
FLAT_RUN ?= $(FLAT_FROM)
FLAT_OUT = $(BUILD)/flat/$(FLAT_RUN)
FLAT_PLACED := $(BUILD)/flat/placed
ifeq ($(FLAT_FROM),final)
FLAT_TILE_NETLIST ?= $(FLAT_RESULTS)/mpe_tile/$(TILE_VARIANT)/6_final.v
FLAT_AGG_NETLIST ?= $(FLAT_RESULTS)/mpe_agg/$(AGG_VARIANT)/6_final.v
FLAT_TILE_SPEF ?= $(FLAT_RESULTS)/mpe_tile/$(TILE_VARIANT)/6_final.spef
FLAT_AGG_SPEF ?= $(FLAT_RESULTS)/mpe_agg/$(AGG_VARIANT)/6_final.spef
else
FLAT_TILE_NETLIST ?= $(FLAT_PLACED)/mpe_tile.v
FLAT_AGG_NETLIST ?= $(FLAT_PLACED)/mpe_agg.v
FLAT_TILE_SPEF ?= $(if $(filter estimated,$(FLAT_FROM)),$(FLAT_PLACED)/mpe_tile.spef,none)
FLAT_AGG_SPEF ?= $(if $(filter estimated,$(FLAT_FROM)),$(FLAT_PLACED)/mpe_agg.spef,none)
endif
FLAT_AGG_VIEWS ?= $(FLAT_RESULTS)/mpe_agg/$(AGG_VARIANT)
FLAT_BUDGET ?= flow/clock_budget.csv
FLAT_TIMEOUT ?= 3600
FLAT_SESSIONS := slow-func slow-shift fast-func fast-shift

FLAT_STA = timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads 1 -exit
FLAT_ENV = MPE_FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) MPE_FLAT_AGG_NETLIST=$(FLAT_AGG_NETLIST) \
	MPE_FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) MPE_FLAT_AGG_SPEF=$(FLAT_AGG_SPEF) \
	MPE_FLAT_SDC=constraints/mpe_tile.sdc MPE_CLOCK_BUDGET=$(FLAT_BUDGET) MPE_AGG_LIB_DIR=$(FLAT_AGG_VIEWS)

# Two sessions at a time. A session that fails leaves no summary, so the table reports it.
flat-timing:
	-$(FLAT_MAKE) -O -k -j2 $(addprefix flat-session-,$(FLAT_SESSIONS))
	tclsh scripts/flat_table.tcl $(addprefix $(FLAT_OUT)/timing/,$(FLAT_SESSIONS))

flat-session-%:
	@rm -rf $(FLAT_OUT)/timing/$*
	@mkdir -p $(FLAT_OUT)/timing/$*
	@echo "flat timing $*: log in $(FLAT_OUT)/timing/$*/session.log"
	@$(FLAT_ENV) MPE_FLAT_CORNER=$(firstword $(subst -, ,$*)) SIGNOFF_MODE=$(lastword $(subst -, ,$*)) \
	  MPE_FLAT_CHECKS=timing MPE_FLAT_OUT=$(FLAT_OUT)/timing/$* \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_OUT)/timing/$*/session.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ]; then \
	  rm -f $(FLAT_OUT)/timing/$*/summary.txt; \
	  if [ $$status -eq 124 ]; then echo "flat timing $*: timed out after $(FLAT_TIMEOUT) s"; fi; \
	  grep -m3 '^Error' $(FLAT_OUT)/timing/$*/session.log; \
	  exit 1; \
	fi

clock-checks:
	$(FLAT_MAKE) -O -k -j2 clock-session-slow clock-session-fast

clock-session-%:
	@rm -rf $(FLAT_OUT)/clocks/$*
	@mkdir -p $(FLAT_OUT)/clocks/$*
	@echo "clock checks $*: log in $(FLAT_OUT)/clocks/$*/session.log"
	@$(FLAT_ENV) MPE_FLAT_CORNER=$* SIGNOFF_MODE=func MPE_FLAT_CHECKS=clocks MPE_FLAT_OUT=$(FLAT_OUT)/clocks/$* \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_OUT)/clocks/$*/session.log 2>&1; \
	status=$$?; \
	if [ -f $(FLAT_OUT)/clocks/$*/clocks.rpt ]; then cat $(FLAT_OUT)/clocks/$*/clocks.rpt; fi; \
	if [ $$status -eq 124 ]; then echo "clock checks $*: timed out after $(FLAT_TIMEOUT) s"; fi; \
	grep -m3 '^Error' $(FLAT_OUT)/clocks/$*/session.log; \
	exit $$status

# PLACED NETLISTS
# Estimated parasitics need the slow cells for the clock nets' estimate.
FLAT_AGG_ODB ?= $(FLAT_RESULTS)/mpe_agg/base/3_place.odb
FLAT_TILE_ODB ?= $(FLAT_RESULTS)/mpe_tile/base/3_place.odb
FLAT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SLOW_LIBS = $(foreach flavor,LVT RVT SLVT,$(FLAT_NLDM)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
	$(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz $(FLAT_NLDM)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
	$(FLAT_NLDM)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib $(FLAT_NLDM)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz) \
	$(FLAT_NLDM)/fakeram_256x128.lib $(FLAT_NLDM)/fakeregfile_128x64.lib $(FLAT_NLDM)/fakeram7_128x64.lib
FLAT_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

flat-netlists:
	mkdir -p $(FLAT_PLACED)
	@MPE_FLAT_ODB=$(FLAT_AGG_ODB) MPE_FLAT_VERILOG=$(FLAT_PLACED)/mpe_agg.v MPE_FLAT_SPEF=$(FLAT_PLACED)/mpe_agg.spef \
	  MPE_FLAT_LIBS="$(FLAT_SLOW_LIBS)" $(FLAT_OPENROAD) scripts/flat_netlists.tcl > $(FLAT_PLACED)/mpe_agg.log 2>&1
	@MPE_FLAT_ODB=$(FLAT_TILE_ODB) MPE_FLAT_VERILOG=$(FLAT_PLACED)/mpe_tile.v MPE_FLAT_SPEF=$(FLAT_PLACED)/mpe_tile.spef \
	  MPE_FLAT_LIBS="$(FLAT_SLOW_LIBS)" $(FLAT_OPENROAD) scripts/flat_netlists.tcl > $(FLAT_PLACED)/mpe_tile.log 2>&1
	@echo "netlists and estimated parasitics of $(FLAT_AGG_ODB) and $(FLAT_TILE_ODB) in $(FLAT_PLACED)"

# CHECKS ON BAD INPUTS
# Each target passes only when the check fails, with the message that the bad input must cause.
FLAT_BAD := $(BUILD)/flat/bad
flat-timing-bad:
	mkdir -p $(FLAT_BAD)
	! tclsh scripts/flat_table.tcl tests/cases/flat_timing_bad/slow-func tests/cases/flat_timing_bad/fast-func \
	  > $(FLAT_BAD)/table.log 2>&1
	grep -q "ERROR slow-func: cannot parse 'corner=slow mode=func setup_wns_ps=-12.5ps" $(FLAT_BAD)/table.log
	grep -q "ERROR fast-func: no summary" $(FLAT_BAD)/table.log
	! $(FLAT_MAKE) flat-timing FLAT_RUN=bad/spef \
	  FLAT_TILE_SPEF=$(FLAT_BAD)/absent.spef FLAT_AGG_SPEF=$(FLAT_BAD)/absent.spef > $(FLAT_BAD)/spef.log 2>&1
	grep -q "flat timing: no parasitics file $(FLAT_BAD)/absent.spef" $(FLAT_BAD)/spef.log
	grep -q "RESULT flat timing run: FAIL, 4 of 4 sessions missing or unparsed" $(FLAT_BAD)/spef.log
	@test "$(FLAT_TILE_SPEF)" != none || { echo "flat-timing-bad reads the top's parasitics: give FLAT_FROM=final or estimated"; exit 1; }
	! $(FLAT_MAKE) flat-session-slow-func FLAT_RUN=bad/annotation FLAT_AGG_SPEF=$(FLAT_TILE_SPEF) \
	  > $(FLAT_BAD)/annotation.log 2>&1
	grep -q "flat timing: [0-9]* drivers lack parasitics" $(FLAT_BAD)/annotation.log
	@echo "flat-timing rejects an unparsed summary, a missing session, a missing parasitics file and a partition without parasitics"

clock-checks-bad:
	mkdir -p $(FLAT_BAD)
	! $(FLAT_MAKE) clock-session-slow FLAT_RUN=bad/budget \
	  FLAT_BUDGET=tests/cases/clock_budget_bad.csv > $(FLAT_BAD)/budget.log 2>&1
	grep -q "Target 900 ps from tests/cases/clock_budget_bad.csv" $(FLAT_BAD)/budget.log
	grep -q "FAIL sram pin u_update/u_weight_ram/u_macro/clk arrives at .* ps, budget 900.0 ps" $(FLAT_BAD)/budget.log
	! $(FLAT_MAKE) clock-session-slow FLAT_RUN=bad/view \
	  FLAT_AGG_VIEWS=tests/cases/clock_view_bad > $(FLAT_BAD)/view.log 2>&1
	grep -q "partition insertion: tests/cases/clock_view_bad/mpe_agg_slow.lib has no max_clock_tree_path arc on pin clk" \
	  $(FLAT_BAD)/view.log
	@echo "clock-checks rejects a wrong budget target and a view without the partition's insertion delay"

.PHONY: flat-timing clock-checks flat-netlists flat-timing-bad clock-checks-bad

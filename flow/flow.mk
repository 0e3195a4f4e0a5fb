# ORFS runs per level, outputs under build/flow. The platform sets DONT_USE_CELLS with '=', so it goes on
# the command line. DFFHQx4 has no scan twin, and the negative-edge, latch and set/reset cells have no use.
BUILD ?= build
FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_CORES ?= 8
# RVT cells are barred from the logic: where the mapper mixed them in, the partition's adder stage missed
# setup by 62 ps at placement, and with LVT alone it met with 18 ps to spare. RVT stays in the libraries
# for the driving cells that the constraints name.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICGx*DC_* *_ASAP7_75t_R
ORFS = mkdir -p $(FLOW_WORK) && cd $(FLOW_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

AGG_CONFIG := $(abspath flow/mpe_agg/config.mk)
TILE_CONFIG := $(abspath flow/mpe_tile/config.mk)

include $(dir $(lastword $(MAKEFILE_LIST)))variants.mk

flow-agg-%:
	$(ORFS) DESIGN_CONFIG=$(AGG_CONFIG) $*

# The partition through global placement with its scan chains stitched, as CI runs it.
flow-agg-gp:
	$(ORFS) DESIGN_CONFIG=$(AGG_CONFIG) 3_3_place_gp

flow-tile-%:
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) $*

# PARTITION VIEWS
# Liberty for each corner and the abstract, from the final partition or, to start the top early, from an
# earlier stage (AGG_VIEWS_FROM=2_floorplan AGG_VIEWS_VARIANT=early, with a copy of that stage's database
# and SDC in the variant's folder). The abstract is the same from every stage, so the top can be
# floorplanned and placed with the early views (AGG_RESULTS pointing at the variant) and take the final
# ones from its tree stage on (make flow-tile-do-cts and the later do- steps).
AGG_VIEWS_FROM ?= 6_final
AGG_VIEWS_VARIANT ?= base
flow-agg-views:
	for corner in slow fast typical; do \
	  $(ORFS) DESIGN_CONFIG=$(AGG_CONFIG) FLOW_VARIANT=$(AGG_VIEWS_VARIANT) CORNERS=$$corner VIEWS_FROM=$(AGG_VIEWS_FROM) \
	    VIEWS_OBS_LAYERS="M1 M2 M3 M4 M5 M6" run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# TILE VIEWS
# The tile's abstract and its Liberty for each sign-off corner, from its hand-off variant, with the
# partition's views of its own hand-off variant inside.
flow-tile-views:
	for corner in slow fast; do \
	  $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) FLOW_VARIANT=$(TILE_VARIANT) CORNERS=$$corner VIEWS_FROM=6_final \
	    AGG_RESULTS=$(FLOW_WORK)/results/asap7/mpe_agg/$(AGG_VARIANT) \
	    run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

.PHONY: flow-agg-gp flow-agg-views flow-tile-views

# ECO STAGES
# Repairs on a routed level as its variant eco, with its own final report and GDS: setup, hold and slew
# repaired on the routed level's parasitics (at the top against the partition's final views), and scan
# control for a level built without it.
define ECO_STEPS
	mkdir -p $(3)
	$(ORFS) DESIGN_CONFIG=$(1) FLOW_VARIANT=$(notdir $(3)) ECO_FROM=$(2) $(4) \
		run RUN_SCRIPT=$(abspath flow/eco_scan.tcl) RUN_LOG_NAME_STEM=5_eco
	cp $(3)/6_1_fill.sdc $(3)/6_final.sdc
	$(ORFS) DESIGN_CONFIG=$(1) FLOW_VARIANT=$(notdir $(3)) $(4) do-6_report do-gds
endef

AGG_ECO_FROM ?= $(FLOW_WORK)/results/asap7/mpe_agg/base
AGG_ECO := $(FLOW_WORK)/results/asap7/mpe_agg/eco
flow-agg-eco: $(AGG_ECO)/6_final.gds

$(AGG_ECO)/6_final.gds: $(AGG_ECO_FROM)/6_final.odb $(abspath flow/eco_scan.tcl) $(abspath flow/routed_load.tcl)
	$(call ECO_STEPS,$(AGG_CONFIG),$(AGG_ECO_FROM),$(AGG_ECO),ECO_SPEF=$(AGG_ECO_FROM)/6_final.spef)

# A second round on the first round's result (variant eco2), on its own extracted parasitics: the whole
# route of the first round moves wires, and with them slack and slew, by more than the repair margins in
# places (a 47 um clock leaf net in lane 0 of the partition came out at 18 fF against 10 fF).
AGG_ECO2 := $(FLOW_WORK)/results/asap7/mpe_agg/eco2
flow-agg-eco2: $(AGG_ECO2)/6_final.gds

$(AGG_ECO2)/6_final.gds: $(AGG_ECO)/6_final.gds $(abspath flow/eco_scan.tcl) $(abspath flow/routed_load.tcl)
	$(call ECO_STEPS,$(AGG_CONFIG),$(AGG_ECO),$(AGG_ECO2),ECO_SPEF=$(AGG_ECO)/6_final.spef)

TILE_ECO_FROM ?= $(FLOW_WORK)/results/asap7/mpe_tile/base
TILE_ECO := $(FLOW_WORK)/results/asap7/mpe_tile/eco
flow-tile-eco: $(TILE_ECO)/6_final.gds

$(TILE_ECO)/6_final.gds: $(TILE_ECO_FROM)/6_final.odb $(abspath flow/eco_scan.tcl) $(abspath flow/routed_load.tcl)
	$(call ECO_STEPS,$(TILE_CONFIG),$(TILE_ECO_FROM),$(TILE_ECO),ECO_SPEF=$(TILE_ECO_FROM)/6_final.spef AGG_RESULTS=$(FLOW_WORK)/results/asap7/mpe_agg/$(AGG_VARIANT))

# A second round at the top too (variant eco2): the first round's whole route, on the denser supply grid,
# moved slack and slew by more than its repair margins (setup -20.7 ps and 80 slew pins in the flow's
# final report, where the repairs had left +10 ps and none).
TILE_ECO2 := $(FLOW_WORK)/results/asap7/mpe_tile/eco2
flow-tile-eco2: $(TILE_ECO2)/6_final.gds

$(TILE_ECO2)/6_final.gds: $(TILE_ECO)/6_final.gds $(abspath flow/eco_scan.tcl) $(abspath flow/routed_load.tcl)
	$(call ECO_STEPS,$(TILE_CONFIG),$(TILE_ECO),$(TILE_ECO2),ECO_SPEF=$(TILE_ECO)/6_final.spef AGG_RESULTS=$(FLOW_WORK)/results/asap7/mpe_agg/$(AGG_VARIANT))

# CLOCK MEND (variant mend) on the top's first ECO round, on its routed database: a buffer halfway along
# the clock wire of partition 3's reset flop, in the vertical channel, with only its two nets routed
# (flow/clock_mend.tcl). Not part of the hand-off: in the fourteenth pass a run of the same steps ended
# the router's first pass with 474 markers, mostly M1 and M2 spacing across the die, and was stopped.
TILE_MEND := $(FLOW_WORK)/results/asap7/mpe_tile/mend
flow-tile-mend: $(TILE_MEND)/6_final.gds

$(TILE_MEND)/6_final.gds: $(TILE_ECO)/6_final.gds $(abspath flow/clock_mend.tcl) $(abspath flow/routed_load.tcl)
	mkdir -p $(TILE_MEND)
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) FLOW_VARIANT=mend ECO_FROM=$(TILE_ECO) \
		AGG_RESULTS=$(FLOW_WORK)/results/asap7/mpe_agg/$(AGG_VARIANT) MEND_CLOCK_SINK="agg_rst_n*3*_DFF_P_" \
		MEND_CHANNEL="u_agg0 u_agg1" MEND_BUFFER=BUFx12f_ASAP7_75t_L \
		run RUN_SCRIPT=$(abspath flow/clock_mend.tcl) RUN_LOG_NAME_STEM=5_eco
	cp $(TILE_MEND)/6_1_fill.sdc $(TILE_MEND)/6_final.sdc
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) FLOW_VARIANT=mend AGG_RESULTS=$(FLOW_WORK)/results/asap7/mpe_agg/$(AGG_VARIANT) \
		do-6_report do-gds

.PHONY: flow-tile-mend

# Further rounds at the top, each on the round before and its extraction, with the clock steps of the
# stage (detours taken out, port registers brought into their window, partition pins onto their budget)
# ahead of its repairs: eco3 on eco2, eco4 on eco3, eco5 on eco4, the first with the slow nets routed
# over the partitions and the SRAM clock pins on their budget, and eco6 on eco5 (stopped in its route).
# The third argument adds settings of a round: eco5 was run with the trunks' data threshold at the stage's
# slew limit (288 ps). eco8 and eco9 start from eco5 with the threshold at 300 ps, which takes the three
# nets left over the slew limit there (334 to 355 ps in the session, the next at 288 ps): eco8 with the
# late flops step and the port window at both corners, eco9 with the clock subtree steps as well (clock
# trunks and the subtree shift). Both ran with a port step that also moved registers late at FF alone up
# their tree, which the stage no longer does.
define TILE_ROUND
TILE_$(1) := $(FLOW_WORK)/results/asap7/mpe_tile/$(1)
flow-tile-$(1): $$(TILE_$(1))/6_final.gds
$$(TILE_$(1))/6_final.gds: $(FLOW_WORK)/results/asap7/mpe_tile/$(2)/6_final.gds $(abspath flow/eco_scan.tcl) $(abspath flow/routed_load.tcl) $(abspath flow/clock_delay.tcl) $(abspath flow/clock_balance.tcl) $(abspath flow/clock_shift.tcl) $(abspath flow/trunk.tcl)
	$$(call ECO_STEPS,$(TILE_CONFIG),$(FLOW_WORK)/results/asap7/mpe_tile/$(2),$$(TILE_$(1)),ECO_SPEF=$(FLOW_WORK)/results/asap7/mpe_tile/$(2)/6_final.spef AGG_RESULTS=$(FLOW_WORK)/results/asap7/mpe_agg/$$(AGG_VARIANT) $(3))
.PHONY: flow-tile-$(1)
endef
$(eval $(call TILE_ROUND,eco3,eco2))
$(eval $(call TILE_ROUND,eco4,eco3))
$(eval $(call TILE_ROUND,eco5,eco4,ECO_TRUNK_SLEW_PS=288))
$(eval $(call TILE_ROUND,eco6,eco5))
$(eval $(call TILE_ROUND,eco8,eco5,ECO_TRUNK_SLEW_PS=300 ECO_TRUNK_CLOCK_WIRE_PS= ECO_SHIFT_LATE_PS=))
$(eval $(call TILE_ROUND,eco9,eco5,ECO_TRUNK_SLEW_PS=300))
# eco10c mends eco9 on its routed database: only the nets that its edits touch or that cross its new
# cells, its new trunks and the nets of eco9's route markers are routed (ECO_ROUTE_WHOLE=0 on the grid as
# it is), since each whole route moved other nets over the slew limit and eco9's took 4 h 50 min. The
# same round with the stage of commit 86d85f6 (eco10, rule dropped) stalled in its route.
$(eval $(call TILE_ROUND,eco10c,eco9,ECO_TRUNK_SLEW_PS=300 ECO_ROUTE_WHOLE=0 ECO_PDN_REBUILD=0 ECO_FROM_DRC=$(FLOW_WORK)/reports/asap7/mpe_tile/eco9/eco_drc.rpt))
# eco11 is the first round again on the top's flow result, as eco, with three steps more: far register
# clock pins get a clock buffer of their own (ECO_CLOCK_FAR_UM), a delay cell that leaves a partition or
# SRAM clock pin further from its budget is taken out again (ECO_PIN_NEARER), and the long nets that the
# slew repair makes across a partition get trunks (ECO_TRUNK_NEW_UM). They carry eco's remaining misses:
# clock slew on the reset flop of partition 3, the count register files' write clocks in flat timing,
# and data slew on the register block's new long nets.
$(eval $(call TILE_ROUND,eco11,base,ECO_CLOCK_FAR_UM=100 ECO_CLOCK_FAR_CELL=BUFx12f_ASAP7_75t_L ECO_PIN_NEARER=1 ECO_TRUNK_NEW_UM=100))
# eco12 is eco11 with delay cells on the early leaves too (ECO_LEAF_EARLY_PS), for the flat tile's skew
# at SS (104.7 ps on eco, from ten read-back node registers 13 ps before the next earliest top flop).
# Its one run, at 6 threads beside eco11 at 8, was ended by the kernel for lack of memory in its first
# detailed route pass (the two routers held 19 GB each, eco11's peaked at 35 GB), so it is not routed.
$(eval $(call TILE_ROUND,eco12,base,ECO_CLOCK_FAR_UM=100 ECO_CLOCK_FAR_CELL=BUFx12f_ASAP7_75t_L ECO_PIN_NEARER=1 ECO_TRUNK_NEW_UM=100 ECO_LEAF_EARLY_PS=50))
# eco13 is eco12 with the fifteenth pass's remaining slew misses carried as well: a data net with one
# sink that the flow's global route put on M7 is judged for a trunk like any other (ECO_TRUNK_M7_SINKS),
# a trunk's driver is sized against 240 ps (ECO_TRUNK_DRIVER_PS), the nets that the scan control's slew
# repair makes get trunks too (ECO_TRUNK_SCAN_NETS), and a far flop's clock buffer stands 0.7 of the
# way to it (ECO_CLOCK_FAR_SHARE). Routed clean; the clock slew and the flat skew passed, data slew
# fell to 3 pins, but hold at FF failed by 5.1 ps at sign-off (12.0 ps flat) on read-back sums whose
# clock net the early leaf step had changed and the whole route then took the long way, so it is not
# the hand-off.
$(eval $(call TILE_ROUND,eco13,base,ECO_CLOCK_FAR_UM=100 ECO_CLOCK_FAR_CELL=BUFx12f_ASAP7_75t_L ECO_PIN_NEARER=1 ECO_TRUNK_NEW_UM=100 ECO_LEAF_EARLY_PS=50 ECO_TRUNK_M7_SINKS=1 ECO_TRUNK_DRIVER_PS=240 ECO_CLOCK_FAR_SHARE=0.7 ECO_TRUNK_SCAN_NETS=1))
# eco14 is eco13 with the early leaves' delay cells below the leaf (ECO_LEAF_DELAY_BELOW), so that the
# read-back tree's parent net keeps its route, and trunk drivers of at least BUFx6f (ECO_TRUNK_MIN_DRIVE).
# Its stage session was run up to the detailed route (sixteenth pass); the round is not routed.
$(eval $(call TILE_ROUND,eco14,base,ECO_CLOCK_FAR_UM=100 ECO_CLOCK_FAR_CELL=BUFx12f_ASAP7_75t_L ECO_PIN_NEARER=1 ECO_TRUNK_NEW_UM=100 ECO_LEAF_EARLY_PS=50 ECO_TRUNK_M7_SINKS=1 ECO_TRUNK_DRIVER_PS=240 ECO_CLOCK_FAR_SHARE=0.7 ECO_TRUNK_SCAN_NETS=1 ECO_LEAF_DELAY_BELOW=1 ECO_TRUNK_MIN_DRIVE=6))

# GRID STAGES
# The ECO stage's supply grid alone on a routed level (ECO_GRID_ONLY), as variant grid: no signal net
# changes, so nothing is routed again. The top's takes the partition's grid variant.
AGG_GRID := $(FLOW_WORK)/results/asap7/mpe_agg/grid
flow-agg-grid: $(AGG_GRID)/6_final.gds

$(AGG_GRID)/6_final.gds: $(AGG_ECO_FROM)/6_final.odb $(abspath flow/eco_scan.tcl) $(abspath flow/routed_load.tcl)
	$(call ECO_STEPS,$(AGG_CONFIG),$(AGG_ECO_FROM),$(AGG_GRID),ECO_GRID_ONLY=1)

TILE_GRID := $(FLOW_WORK)/results/asap7/mpe_tile/grid
flow-tile-grid: $(TILE_GRID)/6_final.gds

$(TILE_GRID)/6_final.gds: $(TILE_ECO_FROM)/6_final.odb $(abspath flow/eco_scan.tcl) $(abspath flow/routed_load.tcl)
	$(call ECO_STEPS,$(TILE_CONFIG),$(TILE_ECO_FROM),$(TILE_GRID),ECO_GRID_ONLY=1 AGG_RESULTS=$(AGG_GRID))

# CLOCK BALANCE AND ECO
# The top's clock leaves balanced on its routed parasitics in a stage of its own (variant balance, not
# routed), then the ECO stage on that database (variant balanced): repairs on the routed parasitics and a
# whole route. It starts from the top's first ECO round, whose whole route on the denser grid moved the
# clock nets' wires (port skew 130.6 ps at SS against 99.5 before).
TILE_BALANCE_FROM ?= $(TILE_ECO)
TILE_BALANCE := $(FLOW_WORK)/results/asap7/mpe_tile/balance
TILE_BALANCED := $(FLOW_WORK)/results/asap7/mpe_tile/balanced
flow-tile-balance: $(TILE_BALANCE)/6_final.odb

$(TILE_BALANCE)/6_final.odb: $(TILE_BALANCE_FROM)/6_final.gds $(abspath flow/balance_stage.tcl) $(abspath flow/clock_balance.tcl) $(abspath flow/routed_load.tcl)
	mkdir -p $(TILE_BALANCE)
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) FLOW_VARIANT=balance ECO_FROM=$(TILE_BALANCE_FROM) ECO_SPEF=$(TILE_BALANCE_FROM)/6_final.spef \
		AGG_RESULTS=$(FLOW_WORK)/results/asap7/mpe_agg/$(AGG_VARIANT) run RUN_SCRIPT=$(abspath flow/balance_stage.tcl) \
		RUN_LOG_NAME_STEM=5_balance

flow-tile-balanced: $(TILE_BALANCED)/6_final.gds

$(TILE_BALANCED)/6_final.gds: $(TILE_BALANCE)/6_final.odb $(abspath flow/eco_scan.tcl) $(abspath flow/routed_load.tcl)
	$(call ECO_STEPS,$(TILE_CONFIG),$(TILE_BALANCE),$(TILE_BALANCED),ECO_SPEF=$(TILE_BALANCE_FROM)/6_final.spef AGG_RESULTS=$(FLOW_WORK)/results/asap7/mpe_agg/$(AGG_VARIANT))

.PHONY: flow-agg-eco flow-agg-eco2 flow-tile-eco flow-tile-eco2 flow-agg-grid flow-tile-grid flow-tile-balance flow-tile-balanced

# The grid rebuild's check must stop the stage on a grid that moves shapes: here the partition's grid
# script with its M5 straps 0.2 um off, on the routed partition.
GRID_BAD := $(abspath $(BUILD)/grid_bad)
flow-grid-bad:
	mkdir -p $(GRID_BAD)
	sed 's/-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3$$/-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.5/' \
		flow/mpe_agg/pdn.tcl > $(GRID_BAD)/pdn.tcl
	! cmp -s flow/mpe_agg/pdn.tcl $(GRID_BAD)/pdn.tcl
	! ($(ORFS) DESIGN_CONFIG=$(AGG_CONFIG) FLOW_VARIANT=grid_bad ECO_FROM=$(AGG_ECO_FROM) ECO_GRID_ONLY=1 \
		PDN_TCL=$(GRID_BAD)/pdn.tcl run RUN_SCRIPT=$(abspath flow/eco_scan.tcl) RUN_LOG_NAME_STEM=5_eco) \
		> $(GRID_BAD)/run.log 2>&1
	grep -q "ECO: the rebuilt grid adds or moves [0-9]* shapes or vias up to M7" $(GRID_BAD)/run.log
	@echo "the grid rebuild stops on a grid script that moves the partition's M5 straps"
	# Routed whole again, the level may take a new grid above M2, but its rails must stay: here the
	# partition's M2 rails drawn 90 nm wide instead of 18.
	sed 's/-layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins/-layer M2 -width 0.090 -pitch 0.54 -offset 0 -followpins/' \
		flow/mpe_agg/pdn.tcl > $(GRID_BAD)/pdn_rails.tcl
	! cmp -s flow/mpe_agg/pdn.tcl $(GRID_BAD)/pdn_rails.tcl
	! ($(ORFS) DESIGN_CONFIG=$(AGG_CONFIG) FLOW_VARIANT=grid_bad_whole ECO_FROM=$(AGG_ECO_FROM) ECO_ROUTE_WHOLE=1 \
		ECO_STOP_AFTER_GRID=1 PDN_TCL=$(GRID_BAD)/pdn_rails.tcl run RUN_SCRIPT=$(abspath flow/eco_scan.tcl) \
		RUN_LOG_NAME_STEM=5_eco) > $(GRID_BAD)/run_whole.log 2>&1
	grep -q "ECO: the rebuilt grid adds or moves [0-9]* shapes or vias on M1 and M2" $(GRID_BAD)/run_whole.log
	@echo "the grid rebuild of a level routed whole stops on a grid script that changes the partition's rails"

.PHONY: flow-grid-bad

# FLOORPLAN CHECKS
# The placed design and the flow's settings against the floorplan and scan targets; the bad case must fail.
check-floorplan-agg:
	$(ORFS) DESIGN_CONFIG=$(AGG_CONFIG) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-tile:
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

BAD_ODB := $(FLOW_WORK)/scratch/floorplan_bad.odb
check-floorplan-bad:
	$(ORFS) DESIGN_CONFIG=$(AGG_CONFIG) run RUN_SCRIPT=$(abspath tests/cases/floorplan_bad.tcl) RUN_LOG_NAME_STEM=floorplan_bad BAD_ODB=$(BAD_ODB)
	! ($(ORFS) DESIGN_CONFIG=$(AGG_CONFIG) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_bad CHECK_ODB=$(BAD_ODB))
	grep -q "FAIL pin clk is on the south edge" $(FLOW_WORK)/logs/asap7/mpe_agg/base/check_floorplan_bad.log
	grep -q "FAIL pair .* is MY MY, not R0 MY" $(FLOW_WORK)/logs/asap7/mpe_agg/base/check_floorplan_bad.log
	grep -q "FAIL chain 0 breaks after 1 flops" $(FLOW_WORK)/logs/asap7/mpe_agg/base/check_floorplan_bad.log
	@echo "check_floorplan rejects the bad partition"

.PHONY: check-floorplan-agg check-floorplan-tile check-floorplan-bad

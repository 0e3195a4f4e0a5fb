MPE_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
AGG_RESULTS = $(WORK_HOME)/results/asap7/mpe_agg/base

export PLATFORM = asap7
export DESIGN_NAME = mpe_tile
export DESIGN_NICKNAME = mpe_tile

# SOURCES
# The partition is hardened: its Liberty view stands in for its RTL, which is left out here.
export VERILOG_FILES = $(MPE_ROOT)/rtl/mpe_pkg.sv \
                       $(filter-out %/mpe_pkg.sv %/mpe_bank_ram.sv $(MPE_ROOT)/rtl/mpe_agg%,$(sort $(wildcard $(MPE_ROOT)/rtl/*.sv)))
export SDC_FILE = $(MPE_ROOT)/constraints/mpe_tile.sdc
export MPE_SDC = $(SDC_FILE)

# LIBRARIES
export ASAP7_USE_VT = LVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(AGG_RESULTS)/mpe_agg.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(AGG_RESULTS)/mpe_agg_slow.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(filter-out %/mpe_agg_slow.lib,$(ADDITIONAL_LIBS)) $(AGG_RESULTS)/mpe_agg_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(AGG_RESULTS)/6_final.gds

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(MPE_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The four partition reset copies each drive one partition; synthesis keeps them apart.
export SYNTH_KEEP_REGISTERS = agg_rst_n
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# FLOORPLAN
# A square die of 316.832 um: two partition columns of 150.768 um with an 11.976 um channel, and two rows
# of 129.6 um with an 11.968 um channel below a 44 um strip, margins of about 1.66 um. Partition origins
# sit on the M5 and M6 track grids, so that their pins and free M6 tracks line up with the top's tracks.
export DIE_AREA = 0 0 316.832 316.832
export CORE_AREA = 0.432 0.54 316.4 316.29
export MPE_FLOW_DIR = $(MPE_ROOT)/flow
export FOOTPRINT_TCL = $(MPE_ROOT)/flow/mpe_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(MPE_ROOT)/scripts/scan_replace.tcl
export SCAN_SKIP = *u_sync*stage1*
export MACRO_PLACEMENT_TCL = $(MPE_ROOT)/flow/mpe_tile/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(MPE_ROOT)/flow/mpe_tile/pdn.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(MPE_ROOT)/scripts/scan_stitch.tcl
export SCAN_CHAINS = clk:16:8 reg_clk:24:1
export SCAN_ORDER_BY_GATE = 1
export PRE_DETAIL_PLACE_TCL = $(MPE_ROOT)/scripts/release_hold_room.tcl

# CLOCK TREE
# Timing repair waits for the port budgets that follow the built tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(MPE_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MPE_ROOT)/flow/post_cts.tcl
# The partition clock pins stay off the tree and get a branch of their own from the clock root after it,
# with delay buffers up to their budget (the top flops' mean arrival less the partition's insertion delay
# from its slow view). Balanced by the tree builder, the pins came five to seven buffers deep and the
# register tree was delayed to match them: top flops at 547 to 752 ps at placement, against 368 to 533 ps
# with the pins held off.
export PARTITION_CLOCK_VIEW = $(AGG_RESULTS)/mpe_agg_slow.lib
export PARTITION_CLOCK_BRANCH = 1
export PARTITION_CLOCK_BRANCH_CELL = BUFx12_ASAP7_75t_L
export PARTITION_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export REPAIR_BUFFER_PERCENT = 40

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(MPE_ROOT)/flow/mpe_tile/grt_layers.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(MPE_ROOT)/flow/mpe_tile/final_rc.tcl

# ECO STAGE
# Slew that routing left over the limits is mended by sizing on the routed level: data pins are held to
# 90% of the 320 ps limit, clock pins to 60 ps at SS (sign-off's clock slew limit is 60 ps at TT, which the
# flow does not load; the partition's worst clock pin read 76.3 ps at SS and 71.8 ps at TT).
export ECO_SLEW_PS = 288
export ECO_CLOCK_SLEW_PS = 60
# Design repair on the routed parasitics, ahead of timing repair, with a margin of 10% on slew and load.
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# The supply grid changed after the third pass's routing: the ECO stage builds it again from the level's
# grid script. Since it routes the level whole (below), only the rails on M1 and M2 must stay.
export ECO_PDN_REBUILD = 1
# The incremental route of the fourth pass stopped on pins without access point at both levels and left
# thousands of markers after each pass; the stage routes the whole level again from a new global route.
export ECO_ROUTE_WHOLE = 1
# Clock drivers are sized and split ahead of the timing repairs, each clock twin beside its original,
# judged at register and macro clock pins alone: the second round's slew step after the repairs left
# setup -74.9 ps and hold -65.9 ps at sign-off. The partition, signed off without them, has neither.
export ECO_CLOCK_FIRST = 1
export ECO_CLOCK_SLEW_PINS = register
# Clock nets are routed again with the rest. With their wires kept and no guides, the top's route
# stalled at 361 markers for four passes.
export ECO_KEEP_CLOCK_WIRES = 0
# Every net keeps its guides from the last global route (a net that the repairs touched gets new ones
# from the incremental global route) and loses only its wires: routed from a new global route, the first
# round's clock nets took new paths, and hold went from +10.0 ps after the repairs to -27.7 ps at FF.
export ECO_KEEP_GUIDES = 1
# Clock detours and port registers (see the ECO stage): a clock buffer more than 30 um off the way
# from its driver to its one buffer sink is taken out; port registers more than 35 ps off the top flops'
# mean at SS or at FF are moved up their tree or get BUFx4 delay cells (about 25 ps each at SS), three
# rounds at most. The port paths are those of the link ports and of the scan chains' ends, which
# sign-off's port window counts in the functional mode too (the chain head u_readback/vec_sums[423] was
# the fifth round's farthest at FF).
export ECO_CLOCK_DETOUR_UM = 30
export ECO_PORT_WINDOW_PS = 35
export ECO_PORT_DELAY_CELL = BUFx4_ASAP7_75t_L
export ECO_PORT_DELAY_STEP_PS = 25
export ECO_PORT_ROUNDS = 3
export ECO_PORT_INPUTS = in_valid in_data[*] out_credit scan_in[*]
export ECO_PORT_OUTPUTS = in_credit out_valid out_data[*] scan_out[*]
# Late flops (see the ECO stage): a top flop more than 38 ps after the top flops' mean at SS, or a port
# register more than 35 ps off it at SS or FF, takes the clock from the nearest leaf within 50 um behind
# the same gate whose flops lie within the bound (the window) and no earlier than the mean less 50 ps,
# four flops a leaf at most. In the session the top flops' mean runs about 6% over the flat tile's
# (462.1 against 432.4 ps at SS on the fifth round) and the partitions' flops lie 399 to 460 ps behind
# the flat tile's clock pin, so that top flops under the mean plus 38 ps (about 470 ps flat) hold flat
# skew near 90 ps with the earliest top flops at about 381 ps.
export ECO_FLOP_LATE_PS = 38
export ECO_FLOP_EARLY_PS = 50
export ECO_FLOP_RADIUS_UM = 50
export ECO_FLOP_PER_LEAF = 4
# Clock subtrees (see flow/clock_shift.tcl and flow/trunk.tcl): a clock net with over 20 ps of wire at SS
# to a branch whose latest flop lies more than 30 ps after the top flops' mean is routed over the
# partitions on M7, where no branch then has a flop more than 50 ps before the mean (half of each wire
# over 10 ps taken as saved); then a subtree whose latest flop lies more than 38 ps after the mean
# loses the last delay buffer above it, and its leaves pushed more than 50 ps before the mean get delay
# cells back, two rounds at most. On the fifth round's top (placement estimates on M7 for the trunks)
# these took the top flops from 406.8 to 571.4 ps in the session to 406.8 to 489.9 ps: ten clock trunks,
# two delay buffers of the register block's chain and 42 delay cells, for setup -2.3 ps on one endpoint
# and hold -34.6 ps on eight before the repairs.
export ECO_TRUNK_CLOCK_WIRE_PS = 20
export ECO_TRUNK_CLOCK_EARLY_PS = 50
export ECO_TRUNK_CLOCK_LATE_PS = 30
export ECO_SHIFT_LATE_PS = 38
export ECO_SHIFT_EARLY_PS = 50
export ECO_SHIFT_ROUNDS = 2
# Hold on paths that the partitions launch is repaired with their arcs derated early by 0.90 in place of
# 0.95 (see the ECO stage): flat timing read them up to 7.3 ps worse than the views on the fifth round.
export ECO_PARTITION_HOLD_DERATE = 0.90
# The partition clock pins brought to their budget on the routed parasitics (see the ECO stage).
export ECO_PARTITION_PINS = 1
# Slow nets between the strip and the middle channel are routed over the partitions on M6 and M7 (see
# flow/trunk.tcl) where their pins span 40 um or more and a data sink is over 240 ps at SS (48 ps under
# the stage's slew limit); the top's SRAM clock pins are brought to the target with the partition pins.
export ECO_TRUNK_MIN_UM = 40
export ECO_TRUNK_SLEW_PS = 240
export ECO_SRAM_PINS = 1
# CLOCK BALANCE STAGE
# Each top leaf is brought within 45 ps of the top flops' median arrival, in three rounds, with the
# partition clock pins' delay cell: the partitions' own flops spread over 71 ps at SS, so flat skew under
# 100 ps leaves the top's leaves about 100 - 71/2 ps around the partitions' mid-latency.
export BALANCE_HALF_WINDOW_PS = 45
export BALANCE_ROUNDS = 3

# Abovyan-MPE build: model, bench vectors, flow per level, hand-off views and sign-off.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
PYTHON ?= python3

help:
	@echo "make ci        checks run on every landing (under an hour on 15 cores)"
	@echo "make model     Murphi models of the message protocol and the partition pipeline"
	@echo "make vectors   bench vectors from the reference model"
	@echo "make bench     every bench run in Verilator"
	@echo "make flow-agg-place, make flow-tile-place   each level through placement"
	@echo "make signoff   every level to GDS from a clean checkout, the sign-off command and the own checks"
	@echo "make handoff   the hand-off views of both levels in build/handoff"
	@echo "make formal-mutants   proofs that seven surviving mutants change no output"

include model/model.mk
include tb/bench.mk
include tb/scan.mk
include flow/flow.mk
include flow/signoff_own.mk
include flow/layout_checks.mk
include tests/formal/formal.mk

ci:
	bash scripts/ci_steps.sh

signoff:
	bash scripts/signoff_steps.sh

.PHONY: help ci signoff

# HAND-OFF VIEWS
# GDS, netlist, parasitics, constraints, abstract and Liberty for each corner of each level, from its
# hand-off variant (AGG_VARIANT and TILE_VARIANT).
HANDOFF := $(BUILD)/handoff
handoff: flow-tile-views
	for source in mpe_agg/$(AGG_VARIANT) mpe_tile/$(TILE_VARIANT); do \
	  level=$${source%/*}; \
	  mkdir -p $(HANDOFF)/$$level && \
	  for suffix in gds v spef sdc odb; do \
	    cp $(FLOW_WORK)/results/asap7/$$source/6_final.$$suffix $(HANDOFF)/$$level/$$level.$$suffix || exit 1; \
	  done; \
	done
	cp $(FLOW_WORK)/results/asap7/mpe_agg/$(AGG_VARIANT)/mpe_agg.lef $(FLOW_WORK)/results/asap7/mpe_agg/$(AGG_VARIANT)/mpe_agg_*.lib $(HANDOFF)/mpe_agg/
	cp $(FLOW_WORK)/results/asap7/mpe_tile/$(TILE_VARIANT)/mpe_tile.lef $(FLOW_WORK)/results/asap7/mpe_tile/$(TILE_VARIANT)/mpe_tile_slow.lib \
		$(FLOW_WORK)/results/asap7/mpe_tile/$(TILE_VARIANT)/mpe_tile_fast.lib $(HANDOFF)/mpe_tile/

.PHONY: handoff

# TOP NETLIST FOR CI
# CI does not harden the partition, so the top is synthesized with the partition as a black box of its RTL
# ports, in a variant of its own, for the early constraint check.
TILE_CI_FILES = $(abspath rtl/mpe_pkg.sv) $(abspath $(filter-out rtl/mpe_pkg.sv,$(sort $(wildcard rtl/*.sv))))
TILE_CI_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_128x64.lib fakeram7_128x64.lib fakeram_256x128.lib)
flow-tile-synth-ci:
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) FLOW_VARIANT=ci SYNTH_BLACKBOXES=mpe_agg \
		VERILOG_FILES="$(TILE_CI_FILES)" ADDITIONAL_LIBS="$(TILE_CI_LIBS)" $(FLOW_WORK)/results/asap7/mpe_tile/ci/1_2_yosys.v
	# OpenSTA reads no parameter list on an instance of a black box.
	perl -0pe 's/\bmpe_agg #\(.*?\)\s*(u_agg\d)/mpe_agg $$1/gs' $(FLOW_WORK)/results/asap7/mpe_tile/ci/1_2_yosys.v \
		> $(FLOW_WORK)/results/asap7/mpe_tile/ci/1_2_yosys_early.v

.PHONY: flow-tile-synth-ci

# LAYOUT PICTURE
# doc/layout.png from the routed top: die, macros and cells colored by their top-level unit.
PICTURE_ODB ?= $(FLOW_WORK)/results/asap7/mpe_tile/$(TILE_VARIANT)/6_final.odb
PYTHON_EXE ?= python3
picture:
	mkdir -p $(BUILD)/picture
	PICTURE_ODB=$(abspath $(PICTURE_ODB)) PICTURE_BOXES=$(abspath $(BUILD)/picture/boxes.txt) \
		openroad -exit -no_init -no_splash -threads 1 scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture/boxes.txt doc/layout.png 600

.PHONY: picture


# Abovyan-MPE build: model, bench vectors, flow per level, hand-off views and sign-off.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
PYTHON ?= python3

help:
	@echo "make ci        checks run on every landing (about 20 minutes)"
	@echo "make model     Murphi models of the message protocol and the partition pipeline"
	@echo "make vectors   bench vectors from the reference model"
	@echo "make flow      both levels to GDS"
	@echo "make views     hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make signoff   every level from a clean checkout, then the sign-off command and own scripts"

include model/model.mk
include tb/bench.mk
include flow/flow.mk

ci:
	bash scripts/ci_steps.sh

.PHONY: help ci

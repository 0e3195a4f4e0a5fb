# SCAN SHIFT
# The gate-level tile shifts a pseudo-random pattern through every chain in Icarus. The netlists default
# to the final ones of both levels' hand-off variants.
BUILD ?= build
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/variants.mk
PYTHON ?= python3
SCAN_DIR := $(BUILD)/scan
SCAN_TILE_NETLIST ?= $(BUILD)/flow/results/asap7/mpe_tile/$(TILE_VARIANT)/6_final.v
SCAN_AGG_NETLIST ?= $(BUILD)/flow/results/asap7/mpe_agg/$(AGG_VARIANT)/6_final.v

scan-shift:
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift.py --tile $(SCAN_TILE_NETLIST) --agg $(SCAN_AGG_NETLIST) \
		--out $(SCAN_DIR)/shift > $(SCAN_DIR)/shift.log 2>&1; status=$$?; cat $(SCAN_DIR)/shift.log; exit $$status

# One scan input of the tile opened: exactly that chain must fail, in the trace and in the shift.
scan-shift-bad:
	$(PYTHON) tests/cases/scan_break.py $(SCAN_TILE_NETLIST) $(SCAN_DIR)/bad/mpe_tile.v $(SCAN_DIR)/bad/expected.txt
	! $(PYTHON) scripts/scan_shift.py --tile $(SCAN_DIR)/bad/mpe_tile.v --agg $(SCAN_AGG_NETLIST) \
		--out $(SCAN_DIR)/bad/shift > $(SCAN_DIR)/bad/shift.log 2>&1
	grep -F -f $(SCAN_DIR)/bad/expected.txt $(SCAN_DIR)/bad/shift.log
	test $$(grep -cE '^ +[0-9]+ .* FAIL ' $(SCAN_DIR)/bad/shift.log) -eq 1
	grep '^SCAN SHIFT FAIL' $(SCAN_DIR)/bad/shift.log
	@echo "scan_shift rejects the broken chain"

.PHONY: scan-shift scan-shift-bad

# FOUR-STATE RESET RUN
# Icarus 13 does not support concurrent assertions (assert property) and skips them. Its notes on
# constant selects in always_comb only widen the sensitivity list.
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_RTL := rtl/mpe_pkg.sv $(filter-out rtl/mpe_pkg.sv,$(sort $(wildcard rtl/mpe_*.sv))) $(sort $(wildcard rtl/macros/*.sv))
XCHECK_ICARUS := iverilog -g2012 -gsupported-assertions -s xcheck_tb

xcheck:
	mkdir -p $(XCHECK_DIR)
	$(XCHECK_ICARUS) -o $(XCHECK_DIR)/xcheck.vvp $(XCHECK_RTL) tb/xcheck_tb.sv > $(XCHECK_DIR)/compile.log 2>&1 \
		|| { grep -v 'constant selects' $(XCHECK_DIR)/compile.log; exit 1; }
	vvp -n $(XCHECK_DIR)/xcheck.vvp > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; cat $(XCHECK_DIR)/xcheck.log; exit $$status
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# The egress without its out_valid reset must fail.
XCHECK_BAD_RTL := $(subst rtl/mpe_egress.sv,$(XCHECK_DIR)/bad/mpe_egress.sv,$(XCHECK_RTL))

xcheck-bad:
	$(PYTHON) tests/cases/xcheck_break.py rtl/mpe_egress.sv $(XCHECK_DIR)/bad/mpe_egress.sv
	$(XCHECK_ICARUS) -o $(XCHECK_DIR)/bad/xcheck.vvp $(XCHECK_BAD_RTL) tb/xcheck_tb.sv > $(XCHECK_DIR)/bad/compile.log 2>&1 \
		|| { grep -v 'constant selects' $(XCHECK_DIR)/bad/compile.log; exit 1; }
	! vvp -n $(XCHECK_DIR)/bad/xcheck.vvp > $(XCHECK_DIR)/bad/xcheck.log 2>&1
	grep 'out_valid is x' $(XCHECK_DIR)/bad/xcheck.log
	grep '^XCHECK FAIL' $(XCHECK_DIR)/bad/xcheck.log
	@echo "xcheck rejects the egress without its out_valid reset"

.PHONY: xcheck xcheck-bad

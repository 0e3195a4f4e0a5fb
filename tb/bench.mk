# BENCH
BUILD ?= build
PYTHON ?= python3
BENCH_DIR := $(BUILD)/bench/make
BENCH_RUNS := workload updates random hotnode roundturn backpressure regport core_reset reg_reset stress arith buffer
BENCH_RTL := rtl/mpe_pkg.sv $(filter-out rtl/mpe_pkg.sv,$(sort $(wildcard rtl/mpe_*.sv))) $(sort $(wildcard rtl/macros/*.sv))

vectors:
	$(PYTHON) tb/gen_vectors.py

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) tb/mpe_tile_tb.sv
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		--top-module mpe_tile_tb -o bench --Mdir $(BENCH_DIR)/obj $(BENCH_RTL) tb/mpe_tile_tb.sv > $(BENCH_DIR)/build.log 2>&1

# Each run's log ends in BENCH PASS or BENCH FAIL; a missing verdict counts as a failure.
bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		$(BENCH_DIR)/obj/bench +test=$$run +period_ns=1.111 > $(BENCH_DIR)/$$run.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
		printf '%-13s %s\n' $$run "$${verdict:-no verdict}"; \
		grep -h '^FIGURE' $(BENCH_DIR)/$$run.log | sed 's/^/              /'; \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

.PHONY: vectors bench

# Testbench of xbar_top, in Verilator and in Poppy

VERILATOR ?= verilator
POPPY ?= poppy
BENCH_DIR := build/bench
BENCH_THREADS := 2

# One word per run, its plusargs joined by commas. designs/xbar_top.json repeats this list.
BENCH_RUNS := test=workload test=partial test=idle test=permutation test=latency \
  test=backpressure test=reset_core test=reset_axil test=gating test=registers test=contention
BENCH_PERIOD_NS := 1.0

# The package goes first. The clock-gate cell model is ours: sign-off adds its own.
BENCH_RTL := rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := tb/cells/icg_cell_model.sv $(BENCH_RTL) tb/xbar_tb_pkg.sv tb/xbar_tb.sv

# A run passes when it exits 0, prints no BENCH FAIL and no error, and its last
# line of its own is BENCH PASS. Verilator's closing report lines start with "- ".
define bench_runs
	@mkdir -p $(1)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(1)/$$(echo $$run | tr '=,' '_.').log; \
	  start=$$(date +%s%N); \
	  $(2) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  seconds=$$(printf '%d.%02d' $$((ms / 1000)) $$((ms % 1000 / 10))); \
	  last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -E 'BENCH FAIL|%Error|^ERROR|Assertion failed' $$log; then \
	    printf '%-28s pass %6s s\n' $$run $$seconds; \
	  else \
	    printf '%-28s FAIL %6s s  %s\n' $$run $$seconds "$$(grep -m 1 -E '^edge [0-9]+:|%Error|^ERROR' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench bench-verilator bench-poppy
bench: bench-verilator bench-poppy

# built as sign-off builds it: --binary --timing
$(BENCH_DIR)/verilator/Vxbar_tb: $(call hashed,$(BENCH_FILES) tools/bench.mk)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module xbar_tb \
	  -j $(BENCH_THREADS) --Mdir $(@D) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/Vxbar_tb
	$(call bench_runs,$(BENCH_DIR)/verilator/runs,$<)

# Poppy compiles and runs in one call, four-state, and keeps its work in the cache.
$(BENCH_DIR)/poppy/files.f: $(call hashed,$(BENCH_FILES) tools/bench.mk)
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@

bench-poppy: $(BENCH_DIR)/poppy/files.f
	$(call bench_runs,$(BENCH_DIR)/poppy/runs,$(POPPY) sim -f $< --top xbar_tb --timescale 1ns/1ps \
	  --threads 1 --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy/cache)

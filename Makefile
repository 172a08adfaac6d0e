# Gyulani-XBAR build, from the project's root

SHELL = /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.DEFAULT_GOAL := help

# Content stamps. build/hash/FILE.sha changes only when FILE's content does,
# so a fresh checkout, whose files all carry new dates, redoes no stage whose
# inputs are the same. Rules depend on $(call hashed,FILES) in place of FILES.
hashed = $(patsubst %,build/hash/%.sha,$(1))

build/hash/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

include tools/tools.mk

.PHONY: help
help:
	@echo "make ci          what CI runs on every landing"
	@echo "make bench       the testbench in Verilator and in the simulator"
	@echo "make compare     the reference model against the RTL"
	@echo "make model       the protocol models (outside CI)"
	@echo "make synth       synthesis of both levels"
	@echo "make layout-tile the tile through global placement and scan stitching"
	@echo "make layout-top  the top through global placement and scan stitching"
	@echo "make signoff     every level, then the whole sign-off of each"
	@echo "make handoff     the views for chip integration, read back alone (after make signoff)"

# Function checks of sign-off: the lock, design.json, the bench on the RTL,
# line and branch coverage, and mutants. Each level gets its own output
# folder.
.PHONY: signoff-function
signoff-function:
	$(SIGNOFF) run signoff/xbar_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function/xbar_tile
	$(SIGNOFF) run signoff/xbar_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function/xbar_top

# reference model and its comparison with the RTL
.PHONY: compare
compare:
	$(PYTHON) -m pytest -q model tests/compare

# Line rate at the smallest crosspoint depth (review finding DR-2): the
# permutation run on a copy of the RTL with the depth set to 4 must still
# carry 512 Gb/s.
DEPTH4_DIR := build/depth4
$(DEPTH4_DIR)/Vxbar_tb: $(call hashed,$(BENCH_FILES))
	@mkdir -p $(DEPTH4_DIR)/rtl
	sed 's/localparam int XP_DEPTH = [0-9]*;/localparam int XP_DEPTH = 4;/' rtl/xbar_pkg.sv > $(DEPTH4_DIR)/rtl/xbar_pkg.sv
	grep -q 'XP_DEPTH = 4;' $(DEPTH4_DIR)/rtl/xbar_pkg.sv
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module xbar_tb -j 4 --Mdir $(DEPTH4_DIR) \
	  $(patsubst rtl/xbar_pkg.sv,$(DEPTH4_DIR)/rtl/xbar_pkg.sv,$(BENCH_FILES)) > $(DEPTH4_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(DEPTH4_DIR)/build.log; exit 1; }

.PHONY: depth4
depth4: $(DEPTH4_DIR)/Vxbar_tb
	$< +test=permutation +period_ns=1.0 > $(DEPTH4_DIR)/permutation.log 2>&1 || { tail -n 20 $(DEPTH4_DIR)/permutation.log; exit 1; }
	@grep -v '^- ' $(DEPTH4_DIR)/permutation.log | grep -v '^$$' | tail -n 1 | grep -qx 'BENCH PASS'
	@awk '/^FIGURE throughput_gbps/ { found = 1; if ($$3 < 512) { print "depth4: " $$3 " Gb/s, below 512"; exit 1 } \
	  else print "depth4: " $$3 " Gb/s at depth 4" } END { if (!found) { print "depth4: no throughput figure"; exit 1 } }' \
	  $(DEPTH4_DIR)/permutation.log

# the checks that run on every landing
.PHONY: ci
ci: signoff-function compare depth4 layout-ci-tile equiv-tile-placed early-xbar-tile-placed synth-early-top
	@echo "ci: every step passed"

# Protocol models of the egress side (outside CI, a few minutes)
.PHONY: model
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	model/murphi/run.sh

# Every level from a clean checkout to GDS, the whole sign-off of each (the
# tile first, since the top's check of levels reads its verdict) with its
# figures recorded, the project's own checks (scan shift, four-state reset,
# SLVT share, power ratios and reports, IR drop and its maps and flat
# timing), the top's views for chip integration, the top's cell account, the
# tile's check for load-free cells and the congestion map, and last the top
# timed through the tile model against flat timing at the tiles' pins, so
# that its verdict leaves every other result in place. Outside CI; it takes
# hours. make handoff must come after it, because the hand-off ships the
# parasitics that each level was signed off with and compares its timing with
# the sign-off's.
.PHONY: signoff
signoff:
	$(MAKE) signoff-xbar-tile
	$(MAKE) signoff-xbar-top
	$(MAKE) checks power ir-drop ir-maps flat-timing
	$(MAKE) layout-abstract-top layout-cell-account layout-load-free-tile layout-congestion-map
	$(MAKE) tile-model

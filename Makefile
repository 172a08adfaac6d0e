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

# Function checks of sign-off: the lock, design.json, the bench on the RTL,
# and mutants. Each level gets its own output folder.
.PHONY: signoff-function
signoff-function:
	$(SIGNOFF) run signoff/xbar_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/function/xbar_tile
	$(SIGNOFF) run signoff/xbar_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/function/xbar_top

# reference model and its comparison with the RTL
.PHONY: compare
compare:
	$(PYTHON) -m pytest -q model tests/compare

# the checks that run on every landing
.PHONY: ci
ci: signoff-function compare layout-ci-tile synth-equiv-tile early-xbar-tile-placed synth-early
	@echo "ci: every step passed"

# Protocol models of the egress side (outside CI, a few minutes)
.PHONY: model
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	model/murphi/run.sh

# Layout through global placement with laypnr, tile and top.
# Included from the project's root; every target runs from there.

LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYOUT_THREADS ?= 8
LAYOUT_DIR ?= build/layout
LAYOUT_PYTHON ?= python3
SIGNOFF ?= signoff

TILE_NETLIST ?= build/synth/xbar_tile/synth.v
TILE_SDC ?= constraints/xbar_tile_func.sdc
TOP_NETLIST ?= build/synth/xbar_top/synth.v
TOP_SDC ?= constraints/xbar_top_func.sdc

TILE_DIR = $(LAYOUT_DIR)/xbar_tile
TOP_DIR = $(LAYOUT_DIR)/xbar_top
ABSTRACT_DIR = $(LAYOUT_DIR)/abstract

# One stage: laypnr runs the stage script, and the log keeps every line.
# $(1) level folder, $(2) design, $(3) netlist, $(4) SDC, $(5) script, $(6) extra environment
define run_stage
	@mkdir -p $(1)/logs
	set -o pipefail; DESIGN=$(2) RESULTS_DIR=$(1) NETLIST=$(3) SDC=$(4) THREADS=$(LAYOUT_THREADS) $(6) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit $(5) 2>&1 | tee $(1)/logs/$(basename $(notdir $(5))).log
endef

SHELL = /bin/bash

# tile stages, each from the one before
$(TILE_DIR)/1_floorplan.odb: $(call hashed,$(TILE_NETLIST) flow/tile/1_floorplan.tcl flow/common.tcl $(TILE_SDC) constraints/xbar_tile_ports.sdc)
	$(call run_stage,$(TILE_DIR),xbar_tile,$(TILE_NETLIST),$(TILE_SDC),flow/tile/1_floorplan.tcl)
$(TILE_DIR)/2_pdn.odb: $(TILE_DIR)/1_floorplan.odb $(call hashed,flow/tile/2_pdn.tcl)
	$(call run_stage,$(TILE_DIR),xbar_tile,$(TILE_NETLIST),$(TILE_SDC),flow/tile/2_pdn.tcl)
$(TILE_DIR)/3_scan_swap.odb: $(TILE_DIR)/2_pdn.odb $(call hashed,flow/tile/3_scan_swap.tcl flow/scan.tcl)
	$(call run_stage,$(TILE_DIR),xbar_tile,$(TILE_NETLIST),$(TILE_SDC),flow/tile/3_scan_swap.tcl)
$(TILE_DIR)/4_place.odb: $(TILE_DIR)/3_scan_swap.odb $(call hashed,flow/tile/4_place.tcl)
	$(call run_stage,$(TILE_DIR),xbar_tile,$(TILE_NETLIST),$(TILE_SDC),flow/tile/4_place.tcl)
$(TILE_DIR)/5_scan_stitch.odb: $(TILE_DIR)/4_place.odb $(call hashed,flow/tile/5_scan_stitch.tcl flow/scan.tcl)
	$(call run_stage,$(TILE_DIR),xbar_tile,$(TILE_NETLIST),$(TILE_SDC),flow/tile/5_scan_stitch.tcl)

.PHONY: layout-tile layout-top layout-ci-tile layout-ci-top layout-pictures layout-abstract
layout-tile: $(TILE_DIR)/5_scan_stitch.odb

# Fails on an SDC object that matches nothing in any stage, on errors in the
# logs, and on unconstrained endpoints after the last stage. An unconnected
# supply stops 2_pdn (check_power_grid) and 5_scan_stitch (supply pins), and
# the floorplan check covers macros, pins, the band, chains and layers.
define check_logs
	@for stage in 1_floorplan 2_pdn 3_scan_swap 4_place 5_scan_stitch; do \
	  test -s $(1)/logs/$$stage.log || { echo "layout: no log of $$stage"; exit 1; }; done
	@if grep -H -E '\[(WARNING|ERROR) STA-[0-9]+\] .*(not found|does nothing)' $(1)/logs/*.log; then \
	  echo "layout: an SDC line matches nothing"; exit 1; fi
	@if grep -H -E '^\[ERROR' $(1)/logs/*.log; then echo "layout: errors in the stage logs"; exit 1; fi
	@if [ ! -f $(1)/reports/5_scan_stitch_unconstrained.rpt ] || [ -s $(1)/reports/5_scan_stitch_unconstrained.rpt ]; then \
	  cat $(1)/reports/5_scan_stitch_unconstrained.rpt; echo "layout: unconstrained endpoints"; exit 1; fi
endef

layout-ci-tile: layout-tile
	$(call check_logs,$(TILE_DIR))
	$(LAYOUT_PYTHON) flow/check_floorplan.py --level xbar_tile --def $(TILE_DIR)/5_scan_stitch.def

# sign-off's early checks on the placed tile, from its DEF
.PHONY: early-xbar-tile-placed early-xbar-top-placed
early-xbar-tile-placed: $(TILE_DIR)/5_scan_stitch.odb
	$(SIGNOFF) run signoff/xbar_tile.toml -j $(LAYOUT_THREADS) --early $(TILE_DIR)/5_scan_stitch.def
early-xbar-top-placed: $(TOP_DIR)/5_scan_stitch.odb
	$(SIGNOFF) run signoff/xbar_top.toml -j $(LAYOUT_THREADS) --early $(TOP_DIR)/5_scan_stitch.def

# Tile views for the top: abstract LEF, and one Liberty model per corner,
# each in a session of its own.
$(ABSTRACT_DIR)/xbar_tile.lef: $(TILE_DIR)/5_scan_stitch.odb $(call hashed,flow/tile/6_abstract.tcl)
	@mkdir -p $(ABSTRACT_DIR)/logs
	for corner in SS TT FF; do \
	  set -o pipefail; DESIGN=xbar_tile RESULTS_DIR=$(TILE_DIR) NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC) \
	    THREADS=$(LAYOUT_THREADS) ABSTRACT_DIR=$(ABSTRACT_DIR) CORNER=$$corner \
	    $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/tile/6_abstract.tcl \
	    2>&1 | tee $(ABSTRACT_DIR)/logs/xbar_tile_$$corner.log || exit 1; \
	done
layout-abstract: $(ABSTRACT_DIR)/xbar_tile.lef

# top stages, with the tile as a block
TOP_BLOCKS = BLOCK_LEFS=$(ABSTRACT_DIR)/xbar_tile.lef BLOCK_LIBS_SS=$(ABSTRACT_DIR)/xbar_tile_SS.lib
$(TOP_DIR)/1_floorplan.odb: $(call hashed,$(TOP_NETLIST) $(ABSTRACT_DIR)/xbar_tile.lef flow/top/1_floorplan.tcl flow/common.tcl $(TOP_SDC) constraints/xbar_top_ports.sdc)
	$(call run_stage,$(TOP_DIR),xbar_top,$(TOP_NETLIST),$(TOP_SDC),flow/top/1_floorplan.tcl,$(TOP_BLOCKS))
$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/1_floorplan.odb $(call hashed,flow/top/2_pdn.tcl)
	$(call run_stage,$(TOP_DIR),xbar_top,$(TOP_NETLIST),$(TOP_SDC),flow/top/2_pdn.tcl,$(TOP_BLOCKS))
$(TOP_DIR)/3_scan_swap.odb: $(TOP_DIR)/2_pdn.odb $(call hashed,flow/top/3_scan_swap.tcl flow/scan.tcl)
	$(call run_stage,$(TOP_DIR),xbar_top,$(TOP_NETLIST),$(TOP_SDC),flow/top/3_scan_swap.tcl,$(TOP_BLOCKS))
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_scan_swap.odb $(call hashed,flow/top/4_place.tcl)
	$(call run_stage,$(TOP_DIR),xbar_top,$(TOP_NETLIST),$(TOP_SDC),flow/top/4_place.tcl,$(TOP_BLOCKS))
$(TOP_DIR)/5_scan_stitch.odb: $(TOP_DIR)/4_place.odb $(call hashed,flow/top/5_scan_stitch.tcl flow/scan.tcl)
	$(call run_stage,$(TOP_DIR),xbar_top,$(TOP_NETLIST),$(TOP_SDC),flow/top/5_scan_stitch.tcl,$(TOP_BLOCKS))
layout-top: $(TOP_DIR)/5_scan_stitch.odb

layout-ci-top: layout-top
	$(call check_logs,$(TOP_DIR))
	$(LAYOUT_PYTHON) flow/check_floorplan.py --level xbar_top --def $(TOP_DIR)/5_scan_stitch.def \
	  --lef $(ABSTRACT_DIR)/xbar_tile.lef

# pictures of the placed DEFs, drawn by openroad
doc/img/xbar_tile_placed.png: flow/picture.tcl $(TILE_DIR)/5_scan_stitch.odb
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen DEF=$(TILE_DIR)/5_scan_stitch.def IMAGE=$@ $(OPENROAD) -no_init -exit -threads $(LAYOUT_THREADS) flow/picture.tcl
doc/img/xbar_top_placed.png: flow/picture.tcl $(TOP_DIR)/5_scan_stitch.odb
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/5_scan_stitch.def IMAGE=$@ BLOCK_LEFS=$(ABSTRACT_DIR)/xbar_tile.lef \
	  $(OPENROAD) -no_init -exit -threads $(LAYOUT_THREADS) flow/picture.tcl
layout-pictures: doc/img/xbar_tile_placed.png doc/img/xbar_top_placed.png

# congestion of the placed tile and top, by a global route that is not kept
$(TILE_DIR)/reports/congestion.rpt: $(TILE_DIR)/5_scan_stitch.odb $(call hashed,flow/congestion.tcl)
	$(call run_stage,$(TILE_DIR),xbar_tile,$(TILE_NETLIST),$(TILE_SDC),flow/congestion.tcl)
$(TOP_DIR)/reports/congestion.rpt: $(TOP_DIR)/5_scan_stitch.odb $(call hashed,flow/congestion.tcl)
	$(call run_stage,$(TOP_DIR),xbar_top,$(TOP_NETLIST),$(TOP_SDC),flow/congestion.tcl,$(TOP_BLOCKS))
.PHONY: layout-congestion
layout-congestion: $(TILE_DIR)/reports/congestion.rpt $(TOP_DIR)/reports/congestion.rpt

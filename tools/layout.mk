# Layout with laypnr, tile and top, from the floorplan to the final GDS.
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

# settings and scripts of every stage from the clock tree on
BACKEND = flow/common.tcl flow/backend.tcl flow/merge_gds.py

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

$(TILE_DIR)/6_cts.odb: $(TILE_DIR)/5_scan_stitch.odb $(call hashed,flow/tile/6_cts.tcl $(BACKEND))
	$(call run_stage,$(TILE_DIR),xbar_tile,$(TILE_NETLIST),$(TILE_SDC),flow/tile/6_cts.tcl)
$(TILE_DIR)/7_route.odb: $(TILE_DIR)/6_cts.odb $(call hashed,flow/tile/7_route.tcl $(BACKEND))
	$(call run_stage,$(TILE_DIR),xbar_tile,$(TILE_NETLIST),$(TILE_SDC),flow/tile/7_route.tcl)
$(TILE_DIR)/8_finish.odb: $(TILE_DIR)/7_route.odb $(call hashed,flow/tile/8_finish.tcl $(BACKEND))
	$(call run_stage,$(TILE_DIR),xbar_tile,$(TILE_NETLIST),$(TILE_SDC),flow/tile/8_finish.tcl)
$(TILE_DIR)/9_eco.odb: $(TILE_DIR)/8_finish.odb $(call hashed,flow/tile/9_eco.tcl tools/eco_effort.tcl $(BACKEND))
	$(call run_stage,$(TILE_DIR),xbar_tile,$(TILE_NETLIST),$(TILE_SDC),flow/tile/9_eco.tcl,ECO_HOOK=tools/eco_effort.tcl)

.PHONY: layout-tile layout-top layout-ci-tile layout-ci-top layout-pictures layout-abstract
.PHONY: layout-tile-placed layout-tile-routed signoff-xbar-tile
layout-tile-placed: $(TILE_DIR)/5_scan_stitch.odb
layout-tile-routed: $(TILE_DIR)/7_route.odb
layout-tile: $(TILE_DIR)/9_eco.odb

# Whole sign-off of the final tile, one run at a time. Each whole run
# writes its figures to runs/signoff.csv, which is committed with its record.
SIGNOFF_FLAGS ?= --record
signoff-xbar-tile: $(TILE_DIR)/9_eco.odb
	$(SIGNOFF) run signoff/xbar_tile.toml -j $(LAYOUT_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/xbar_tile_full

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

layout-ci-tile: layout-tile-placed
	$(call check_logs,$(TILE_DIR))
	$(LAYOUT_PYTHON) flow/check_floorplan.py --level xbar_tile --def $(TILE_DIR)/5_scan_stitch.def

# sign-off's early checks on the placed tile, from its DEF
.PHONY: early-xbar-tile-placed early-xbar-top-placed
early-xbar-tile-placed: $(TILE_DIR)/5_scan_stitch.odb
	$(SIGNOFF) run signoff/xbar_tile.toml -j $(LAYOUT_THREADS) --early $(TILE_DIR)/5_scan_stitch.def
early-xbar-top-placed: $(TOP_DIR)/5_scan_stitch.odb
	$(SIGNOFF) run signoff/xbar_top.toml -j $(LAYOUT_THREADS) --early $(TOP_DIR)/5_scan_stitch.def

# Placed tile netlist, without taps, and its functional copy without the scan
# outputs
PLACED_DIR ?= build/equiv_placed/xbar_tile
$(PLACED_DIR)/placed_func.v: $(TILE_DIR)/5_scan_stitch.odb $(call hashed,flow/tile/write_netlist.tcl flow/common.tcl)
	rm -f $(@D)/placed.v $(@D)/placed_func.v $(@D)/libraries.txt
	@mkdir -p $(@D)
	set -o pipefail; DESIGN=xbar_tile RESULTS_DIR=$(TILE_DIR) THREADS=$(LAYOUT_THREADS) NETLIST_DIR=$(@D) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/tile/write_netlist.tcl 2>&1 | tee $(@D)/write_netlist.log

# Equivalence of the placed tile with its RTL, with scan_en held at 0 and the
# scan outputs off both sides. As for synthesis, the checker runs in the real
# folder with its inputs in in/, and only exit 0 counts as a pass.
# PLACED_CANDIDATE and PLACED_CHECK_DIR take another netlist through the same
# recipe.
PLACED_CANDIDATE ?= $(PLACED_DIR)/placed_func.v
PLACED_CHECK_DIR ?= $(PLACED_DIR)/equiv
$(PLACED_CHECK_DIR)/passed: $(PLACED_CANDIDATE) $(PLACED_DIR)/placed_func.v $(SYNTH_DIR)/xbar_tile/synth.v \
    $(call hashed,tools/eqcheck/xbar_tile_placed.yaml $(wildcard rtl/*.sv))
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(GATESYN) ref --top xbar_tile --threads $(LAYOUT_THREADS) --remove-port scan_out \
	  `sed 's/^/--lib /' $(PLACED_DIR)/libraries.txt` \
	  -y rtl -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt rtl/xbar_pkg.sv rtl/xbar_tile.sv
	cp $(PLACED_CANDIDATE) $(@D)/in/placed.v
	cp -r $(SYNTH_DIR)/xbar_tile/stages $(@D)/in/stages
	sed "s|@LIBERTY@|[`sed "s/.*/'&'/" $(PLACED_DIR)/libraries.txt | paste -sd, -`]|" \
	  tools/eqcheck/xbar_tile_placed.yaml > $(@D)/job.yaml
	cd `realpath $(@D)` && $(EQCHECK) --config job.yaml > run.out 2>&1 \
	  || { status=$$?; tail -n 20 run.out; echo "equiv-tile-placed: exit $$status"; exit 1; }
	grep 'Verdict: EQUIVALENT (exit 0)' $(@D)/run.out
	touch $@

.PHONY: equiv-tile-placed
equiv-tile-placed: $(PLACED_CHECK_DIR)/passed

# Tile views for the top: abstract LEF, and one Liberty model per corner,
# each in a session of its own. They come from the final tile; a stage
# before it (TILE_ABSTRACT_SOURCE=5_scan_stitch) lets the top start early.
TILE_ABSTRACT_SOURCE ?= 9_eco
$(ABSTRACT_DIR)/xbar_tile.lef: $(TILE_DIR)/$(TILE_ABSTRACT_SOURCE).odb $(call hashed,flow/tile/10_abstract.tcl flow/abstract_lef.py $(BACKEND))
	@mkdir -p $(ABSTRACT_DIR)/logs
	for corner in SS TT FF; do \
	  set -o pipefail; DESIGN=xbar_tile RESULTS_DIR=$(TILE_DIR) NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC) \
	    THREADS=$(LAYOUT_THREADS) ABSTRACT_DIR=$(ABSTRACT_DIR) CORNER=$$corner ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) \
	    $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/tile/10_abstract.tcl \
	    2>&1 | tee $(ABSTRACT_DIR)/logs/xbar_tile_$$corner.log || exit 1; \
	done
layout-abstract: $(ABSTRACT_DIR)/xbar_tile.lef

# Top views for chip integration, as for the tile: abstract LEF and one
# Liberty model per corner, each in a session of its own.
TOP_ABSTRACT_DIR = $(LAYOUT_DIR)/abstract_top
$(TOP_ABSTRACT_DIR)/xbar_top.lef: $(TOP_DIR)/9_eco.odb $(call hashed,flow/top/10_abstract.tcl $(BACKEND))
	@mkdir -p $(TOP_ABSTRACT_DIR)/logs
	for corner in SS TT FF; do \
	  set -o pipefail; env DESIGN=xbar_top RESULTS_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
	    THREADS=$(LAYOUT_THREADS) ABSTRACT_DIR=$(TOP_ABSTRACT_DIR) CORNER=$$corner \
	    BLOCK_LEFS=$(ABSTRACT_DIR)/xbar_tile.lef "BLOCK_LIBS_$$corner=$(ABSTRACT_DIR)/xbar_tile_$$corner.lib" \
	    $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/top/10_abstract.tcl \
	    2>&1 | tee $(TOP_ABSTRACT_DIR)/logs/xbar_top_$$corner.log || exit 1; \
	done
.PHONY: layout-abstract-top
layout-abstract-top: $(TOP_ABSTRACT_DIR)/xbar_top.lef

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

# From the clock tree on, the top times the tiles at SS and FF, merges their
# GDS, keeps its clk trunk on M6 and sets two of its repairs, by hooks of
# laypnr's own.
TOP_BACK_BLOCKS = $(TOP_BLOCKS) BLOCK_LIBS_FF=$(ABSTRACT_DIR)/xbar_tile_FF.lib \
  BLOCK_GDS=$(TILE_DIR)/9_eco.gds TRUNK_HOOK=tools/trunk_layer.tcl REPAIR_HOOK=tools/repair_parts.tcl \
  ROW_BUS_HOOK=tools/row_bus_layers.tcl
$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/5_scan_stitch.odb $(call hashed,flow/top/6_cts.tcl tools/trunk_layer.tcl tools/repair_parts.tcl $(BACKEND) \
    $(ABSTRACT_DIR)/xbar_tile_SS.lib $(ABSTRACT_DIR)/xbar_tile_FF.lib)
	$(call run_stage,$(TOP_DIR),xbar_top,$(TOP_NETLIST),$(TOP_SDC),flow/top/6_cts.tcl,$(TOP_BACK_BLOCKS))
$(TOP_DIR)/7_route.odb: $(TOP_DIR)/6_cts.odb $(call hashed,flow/top/7_route.tcl tools/row_bus_layers.tcl flow/row_bus.tcl flow/row_bus_guides.py $(BACKEND))
	$(call run_stage,$(TOP_DIR),xbar_top,$(TOP_NETLIST),$(TOP_SDC),flow/top/7_route.tcl,$(TOP_BACK_BLOCKS))
$(TOP_DIR)/8_finish.odb: $(TOP_DIR)/7_route.odb $(TILE_DIR)/9_eco.odb $(call hashed,flow/top/8_finish.tcl $(BACKEND))
	$(call run_stage,$(TOP_DIR),xbar_top,$(TOP_NETLIST),$(TOP_SDC),flow/top/8_finish.tcl,$(TOP_BACK_BLOCKS))
$(TOP_DIR)/9_eco.odb: $(TOP_DIR)/8_finish.odb $(call hashed,flow/top/9_eco.tcl tools/row_bus_layers.tcl tools/eco_effort.tcl \
    flow/row_bus.tcl $(BACKEND))
	$(call run_stage,$(TOP_DIR),xbar_top,$(TOP_NETLIST),$(TOP_SDC),flow/top/9_eco.tcl,$(TOP_BACK_BLOCKS) ECO_HOOK=tools/eco_effort.tcl)

.PHONY: layout-top-placed signoff-xbar-top
layout-top-placed: $(TOP_DIR)/5_scan_stitch.odb
layout-top: $(TOP_DIR)/9_eco.odb

# whole sign-off of the final top, after the tile's own
signoff-xbar-top: $(TOP_DIR)/9_eco.odb
	$(SIGNOFF) run signoff/xbar_top.toml -j $(LAYOUT_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/xbar_top_full

layout-ci-top: layout-top-placed
	$(call check_logs,$(TOP_DIR))
	$(LAYOUT_PYTHON) flow/check_floorplan.py --level xbar_top --def $(TOP_DIR)/5_scan_stitch.def \
	  --lef $(ABSTRACT_DIR)/xbar_tile.lef

# pictures of the placed DEFs and the routed top, drawn by openroad
doc/img/xbar_tile_placed.png: flow/picture.tcl $(TILE_DIR)/5_scan_stitch.odb
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen DEF=$(TILE_DIR)/5_scan_stitch.def IMAGE=$@ $(OPENROAD) -no_init -exit -threads $(LAYOUT_THREADS) flow/picture.tcl
# The top's placed picture shows the spine's cells by their density, since
# each is a fraction of a pixel at this scale.
doc/img/xbar_top_placed.png: flow/density_picture.tcl $(TOP_DIR)/5_scan_stitch.odb
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/5_scan_stitch.def IMAGE=$@ BLOCK_LEFS=$(ABSTRACT_DIR)/xbar_tile.lef \
	  $(OPENROAD) -gui -no_init -threads $(LAYOUT_THREADS) flow/density_picture.tcl
doc/img/xbar_top_routed.png: flow/picture.tcl $(TOP_DIR)/9_eco.odb
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/9_eco.def IMAGE=$@ BLOCK_LEFS=$(ABSTRACT_DIR)/xbar_tile.lef \
	  $(OPENROAD) -no_init -exit -threads $(LAYOUT_THREADS) flow/picture.tcl
doc/img/xbar_tile_routed.png: flow/picture.tcl $(TILE_DIR)/9_eco.odb
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen DEF=$(TILE_DIR)/9_eco.def IMAGE=$@ $(OPENROAD) -no_init -exit -threads $(LAYOUT_THREADS) flow/picture.tcl
layout-pictures: doc/img/xbar_tile_placed.png doc/img/xbar_top_placed.png doc/img/xbar_tile_routed.png doc/img/xbar_top_routed.png

# congestion of the placed tile and top, by a global route that is not kept
$(TILE_DIR)/reports/congestion.rpt: $(TILE_DIR)/5_scan_stitch.odb $(call hashed,flow/congestion.tcl)
	$(call run_stage,$(TILE_DIR),xbar_tile,$(TILE_NETLIST),$(TILE_SDC),flow/congestion.tcl)
$(TOP_DIR)/reports/congestion.rpt: $(TOP_DIR)/5_scan_stitch.odb $(call hashed,flow/congestion.tcl)
	$(call run_stage,$(TOP_DIR),xbar_top,$(TOP_NETLIST),$(TOP_SDC),flow/congestion.tcl,$(TOP_BLOCKS))
.PHONY: layout-congestion
layout-congestion: $(TILE_DIR)/reports/congestion.rpt $(TOP_DIR)/reports/congestion.rpt

# Top cells of the final database by class, each class held to the stages
# at which its cells may first stand
CELL_ACCOUNT_STAGES = 1_floorplan 2_pdn 3_scan_swap 4_place 5_scan_stitch 6_cts 7_route 8_finish
$(TOP_DIR)/reports/cell_account.txt: $(TOP_DIR)/9_eco.odb $(call hashed,flow/cell_account.tcl flow/common.tcl)
	$(call run_stage,$(TOP_DIR),xbar_top,$(TOP_NETLIST),$(TOP_SDC),flow/cell_account.tcl)

# The account must stop on a copy of the final top with one hold buffer
# renamed, beside the real databases of the other stages.
CELL_ACCOUNT_BAD ?= build/checks/cell_account_bad
.PHONY: layout-cell-account layout-cell-account-bad-input
layout-cell-account: $(TOP_DIR)/reports/cell_account.txt
layout-cell-account-bad-input: $(TOP_DIR)/9_eco.odb
	rm -rf $(CELL_ACCOUNT_BAD)
	mkdir -p $(CELL_ACCOUNT_BAD)/reports
	for stage in $(CELL_ACCOUNT_STAGES); do ln -s $(abspath $(TOP_DIR))/$$stage.odb $(CELL_ACCOUNT_BAD)/; done
	SOURCE_DB=$(TOP_DIR)/9_eco.odb TARGET_DB=$(CELL_ACCOUNT_BAD)/9_eco.odb \
	  $(LAYPNR) -threads 1 -exit flow/cell_account_bad_input.tcl > $(CELL_ACCOUNT_BAD)/rename.log 2>&1
	@if DESIGN=xbar_top RESULTS_DIR=$(CELL_ACCOUNT_BAD) THREADS=1 $(LAYPNR) -threads 1 -exit flow/cell_account.tcl \
	    > $(CELL_ACCOUNT_BAD)/cell_account.log 2>&1; then \
	  echo "layout-cell-account-bad-input: the account passed a renamed cell"; exit 1; fi
	@grep -E 'match no class: .?spare_hold' $(CELL_ACCOUNT_BAD)/cell_account.log \
	  || { tail -n 5 $(CELL_ACCOUNT_BAD)/cell_account.log; echo "layout-cell-account-bad-input: the account failed for another reason"; exit 1; }
	@echo "layout-cell-account-bad-input: the account stopped on the renamed cell"

# No cell of the final tile may drive nothing. The top's cell account holds
# the top to the same rule.
$(TILE_DIR)/reports/load_free.txt: $(TILE_DIR)/9_eco.odb $(call hashed,flow/load_free.tcl flow/common.tcl)
	set -o pipefail; DESIGN=xbar_tile RESULTS_DIR=$(TILE_DIR) THREADS=1 DATABASE=$(TILE_DIR)/9_eco.odb REPORT=$@ \
	  $(LAYPNR) -threads 1 -exit flow/load_free.tcl 2>&1 | tee $(TILE_DIR)/logs/load_free.log
.PHONY: layout-load-free-tile layout-load-free-bad-input
layout-load-free-tile: $(TILE_DIR)/reports/load_free.txt

# Both checks must stop on a copy of the final database with one buffer
# added that drives nothing.
LOAD_FREE_BAD ?= build/checks/load_free_bad
layout-load-free-bad-input: $(TILE_DIR)/9_eco.odb $(TOP_DIR)/9_eco.odb
	rm -rf $(LOAD_FREE_BAD)
	mkdir -p $(LOAD_FREE_BAD)/xbar_tile $(LOAD_FREE_BAD)/xbar_top/reports
	DESIGN=xbar_tile RESULTS_DIR=$(LOAD_FREE_BAD)/xbar_tile THREADS=1 SOURCE_DB=$(TILE_DIR)/9_eco.odb \
	  TARGET_DB=$(LOAD_FREE_BAD)/xbar_tile/9_eco.odb $(LAYPNR) -threads 1 -exit flow/load_free_bad_input.tcl \
	  > $(LOAD_FREE_BAD)/xbar_tile/add.log 2>&1
	@if DESIGN=xbar_tile RESULTS_DIR=$(LOAD_FREE_BAD)/xbar_tile THREADS=1 DATABASE=$(LOAD_FREE_BAD)/xbar_tile/9_eco.odb \
	    REPORT=$(LOAD_FREE_BAD)/xbar_tile/load_free.txt $(LAYPNR) -threads 1 -exit flow/load_free.tcl \
	    > $(LOAD_FREE_BAD)/xbar_tile/load_free.log 2>&1; then \
	  echo "layout-load-free-bad-input: the tile check passed a load-free buffer"; exit 1; fi
	@grep -E 'load-free cells: 1 in ' $(LOAD_FREE_BAD)/xbar_tile/load_free.log \
	  || { tail -n 5 $(LOAD_FREE_BAD)/xbar_tile/load_free.log; echo "layout-load-free-bad-input: the tile check failed for another reason"; exit 1; }
	for stage in $(CELL_ACCOUNT_STAGES); do ln -s $(abspath $(TOP_DIR))/$$stage.odb $(LOAD_FREE_BAD)/xbar_top/; done
	DESIGN=xbar_top RESULTS_DIR=$(LOAD_FREE_BAD)/xbar_top THREADS=1 SOURCE_DB=$(TOP_DIR)/9_eco.odb \
	  TARGET_DB=$(LOAD_FREE_BAD)/xbar_top/9_eco.odb BLOCK_LEFS=$(ABSTRACT_DIR)/xbar_tile.lef \
	  $(LAYPNR) -threads 1 -exit flow/load_free_bad_input.tcl > $(LOAD_FREE_BAD)/xbar_top/add.log 2>&1
	@if DESIGN=xbar_top RESULTS_DIR=$(LOAD_FREE_BAD)/xbar_top THREADS=1 $(LAYPNR) -threads 1 -exit flow/cell_account.tcl \
	    > $(LOAD_FREE_BAD)/xbar_top/cell_account.log 2>&1; then \
	  echo "layout-load-free-bad-input: the cell account passed a load-free buffer"; exit 1; fi
	@grep -E 'cell account: 1 cells drive no load: hold999999 ' $(LOAD_FREE_BAD)/xbar_top/cell_account.log \
	  || { tail -n 5 $(LOAD_FREE_BAD)/xbar_top/cell_account.log; echo "layout-load-free-bad-input: the cell account failed for another reason"; exit 1; }
	@echo "layout-load-free-bad-input: both checks stopped on the added buffer"

# Map of the top's overflowed gcell edges after repair at global route, over
# the placement density, drawn by openroad
$(TOP_DIR)/reports/7_repaired_congestion.png: $(TOP_DIR)/7_route.odb $(call hashed,flow/congestion_map.tcl)
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/7_route.def REPORT=$(TOP_DIR)/reports/7_repaired_congestion.rpt IMAGE=$@ \
	  BLOCK_LEFS=$(ABSTRACT_DIR)/xbar_tile.lef $(OPENROAD) -gui -no_init -threads $(LAYOUT_THREADS) flow/congestion_map.tcl
.PHONY: layout-congestion-map
layout-congestion-map: $(TOP_DIR)/reports/7_repaired_congestion.png

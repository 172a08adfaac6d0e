# Power, IR drop and flat timing of the routed block, from the project's root.
# Poppy simulates the testbench on the netlists for activity, and laypnr runs
# the analysis scripts in checks/.

POPPY ?= poppy
LAYPNR ?= laypnr
PYTHON ?= python3
POWER_DIR ?= build/power
POWER_THREADS ?= 4
LAYOUT_DIR ?= build/layout

# Final databases of both levels, and the top's feed points. The top's
# placed stage (POWER_TOP_STAGE=5_scan_stitch) stands in until it is routed.
POWER_TILE_STAGE ?= 9_eco
POWER_TOP_STAGE ?= 9_eco
POWER_TILE_DEF = $(LAYOUT_DIR)/xbar_tile/$(POWER_TILE_STAGE).def
POWER_TOP_DEF = $(LAYOUT_DIR)/xbar_top/$(POWER_TOP_STAGE).def
POWER_BUMPS ?= $(LAYOUT_DIR)/xbar_top/reports/2_pdn_bumps.txt
POWER_TILE_LEF ?= $(LAYOUT_DIR)/abstract/xbar_tile.lef
POWER_TILE_LIBS = $(foreach corner,SS TT FF,BLOCK_LIBS_$(corner)=$(LAYOUT_DIR)/abstract/xbar_tile_$(corner).lib)
POWER_TOP_BLOCKS = BLOCK_LEFS=$(POWER_TILE_LEF) $(POWER_TILE_LIBS)

# Routed levels get extracted parasitics, a placed top estimated ones.
power_parasitics = $(if $(filter 5_% 4_% 3_%,$(1)),estimated,extracted)

POWER_RUNS := workload permutation partial idle
POWER_LINE_RATE_RUNS := workload permutation
POWER_PERIOD_NS := 1.0

.PHONY: power power-tiles ir-drop ir-maps flat-timing

# Netlist and parasitics of each level, for the simulator and flat timing
POWER_VIEWS = $(POWER_DIR)/views
POWER_TILE_NETLIST = $(POWER_VIEWS)/xbar_tile_$(POWER_TILE_STAGE).v
POWER_TOP_NETLIST = $(POWER_VIEWS)/xbar_top_$(POWER_TOP_STAGE).v
$(POWER_VIEWS)/xbar_tile_%.v: $(LAYOUT_DIR)/xbar_tile/%.def $(call hashed,checks/flat_timing.tcl flow/common.tcl)
	@mkdir -p $(@D)/logs
	set -o pipefail; DESIGN=xbar_tile RESULTS_DIR=$(@D) THREADS=$(POWER_THREADS) FLAT_STEP=views FLAT_OUT=$(@D) \
	  FLAT_DEF=$< FLAT_NETLIST=$@ FLAT_SPEF=$(@:.v=.spef) FLAT_PARASITICS=$(call power_parasitics,$*) \
	  $(LAYPNR) -threads $(POWER_THREADS) -exit checks/flat_timing.tcl 2>&1 | tee $(@D)/logs/xbar_tile_$*.log
$(POWER_VIEWS)/xbar_top_%.v: $(LAYOUT_DIR)/xbar_top/%.def $(POWER_TILE_LEF) $(call hashed,checks/flat_timing.tcl flow/common.tcl)
	@mkdir -p $(@D)/logs
	set -o pipefail; DESIGN=xbar_top RESULTS_DIR=$(@D) THREADS=$(POWER_THREADS) FLAT_STEP=views FLAT_OUT=$(@D) \
	  $(POWER_TOP_BLOCKS) FLAT_DEF=$< FLAT_NETLIST=$@ FLAT_SPEF=$(@:.v=.spef) FLAT_PARASITICS=$(call power_parasitics,$*) \
	  $(LAYPNR) -threads $(POWER_THREADS) -exit checks/flat_timing.tcl 2>&1 | tee $(@D)/logs/xbar_top_$*.log

# One variant of the power check: the simulator's inputs, a full run of
# each test that must pass and gives the traffic window, the activity of
# that window, and the power of each level for each run.
# $(1) results folder, $(2) netlists
define power_level
$(POWER_DIR)/$(1)/sim/files.f: $(2) $(POWER_TOP_DEF) $(call hashed,checks/power.py designs/xbar_top.json designs/xbar_tile.json $(BENCH_FILES))
	$(PYTHON) checks/power.py simulation $(foreach netlist,$(2),--netlist $(netlist)) \
	  --top-def $(POWER_TOP_DEF) --out $$(@D)

$(POWER_DIR)/$(1)/%/window: $(POWER_DIR)/$(1)/sim/files.f
	@mkdir -p $$(@D)
	$(POPPY) sim -f $$< --top xbar_tb --timescale 1ns/1ps --threads 2 --build-threads $(POWER_THREADS) \
	  --cache $(POWER_DIR)/$(1)/sim/cache +test=$$* +period_ns=$(POWER_PERIOD_NS) > $$(@D)/run.log 2>&1 \
	  || { tail -n 20 $$(@D)/run.log; echo "power: the $$* run failed on the netlist"; exit 1; }
	$(PYTHON) checks/power.py window --log $$(@D)/run.log > $$@.new
	mv $$@.new $$@

# The run stops at the window's end, and only a stop there counts.
$(POWER_DIR)/$(1)/%/activity.saif: $(POWER_DIR)/$(1)/%/window
	read start end < $$<; \
	$(POPPY) sim -f $(POWER_DIR)/$(1)/sim/files.f --top xbar_tb --timescale 1ns/1ps --threads 2 \
	  --build-threads $(POWER_THREADS) --cache $(POWER_DIR)/$(1)/sim/cache +test=$$* +period_ns=$(POWER_PERIOD_NS) \
	  --activity $$@.new --activity-from $$$$start -timeout $$$$end --status $$(@D)/activity.status --status-ended \
	  > $$(@D)/activity.log 2>&1; \
	status=$$$$?; \
	if [ $$$$status -ne 1 ] || ! grep -qx "timeout $$$$end" $$(@D)/activity.status; then \
	  tail -n 20 $$(@D)/activity.log; cat $$(@D)/activity.status; echo "power: the $$* activity run did not stop at $$$$end ps"; exit 1; fi
	mv $$@.new $$@

$(POWER_DIR)/$(1)/%/xbar_tile/done: $(POWER_DIR)/$(1)/%/activity.saif $(POWER_TILE_DEF) $(call hashed,checks/power.tcl flow/common.tcl constraints/xbar_tile_func.sdc constraints/xbar_tile_ports.sdc)
	@mkdir -p $$(@D)
	set -o pipefail; DESIGN=xbar_tile RESULTS_DIR=$$(@D) THREADS=$(POWER_THREADS) SDC=constraints/xbar_tile_func.sdc \
	  POWER_DEF=$(POWER_TILE_DEF) POWER_SAIF=$$< POWER_SCOPES=$(POWER_DIR)/$(1)/sim/scopes.txt POWER_OUT=$$(@D) \
	  POWER_PARASITICS=$(call power_parasitics,$(POWER_TILE_STAGE)) POWER_INSTANCES=$$(if $$(filter $(POWER_LINE_RATE_RUNS),$$*),1,0) \
	  $(LAYPNR) -threads $(POWER_THREADS) -exit checks/power.tcl 2>&1 | tee $$(@D)/power.log
	touch $$@

$(POWER_DIR)/$(1)/%/xbar_top/done: $(POWER_DIR)/$(1)/%/activity.saif $(POWER_TOP_DEF) $(call hashed,checks/power.tcl flow/common.tcl constraints/xbar_top_func.sdc constraints/xbar_top_ports.sdc)
	@mkdir -p $$(@D)
	set -o pipefail; DESIGN=xbar_top RESULTS_DIR=$$(@D) THREADS=$(POWER_THREADS) SDC=constraints/xbar_top_func.sdc \
	  $(POWER_TOP_BLOCKS) POWER_DEF=$(POWER_TOP_DEF) POWER_SAIF=$$< POWER_SCOPES=$(POWER_DIR)/$(1)/sim/scopes.txt \
	  POWER_OUT=$$(@D) POWER_PARASITICS=$(call power_parasitics,$(POWER_TOP_STAGE)) \
	  POWER_INSTANCES=$$(if $$(filter $(POWER_LINE_RATE_RUNS),$$*),1,0) \
	  $(LAYPNR) -threads $(POWER_THREADS) -exit checks/power.tcl 2>&1 | tee $$(@D)/power.log
	touch $$@
endef
# The block's activity comes from the top's netlist with the tiles'; the
# tiles' own check runs the top as RTL around them.
POWER_BLOCK = block_$(POWER_TOP_STAGE)
POWER_TILES = tiles_$(POWER_TILE_STAGE)
$(eval $(call power_level,$(POWER_BLOCK),$(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST)))
$(eval $(call power_level,$(POWER_TILES),$(POWER_TILE_NETLIST)))
.SECONDARY: $(foreach level,$(POWER_BLOCK) $(POWER_TILES),$(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(level)/$(run)/window \
  $(POWER_DIR)/$(level)/$(run)/activity.saif))

power_done = $(foreach run,$(POWER_RUNS),$(foreach level,$(2),$(POWER_DIR)/$(1)/$(run)/$(level)/done))

# The whole block: top and tiles, each tile with its own activity. The
# reports of each run and the summary go to the level's report folder.
POWER_LAYOUTS = --layout "xbar_tile $(POWER_TILE_STAGE)" --layout "xbar_top $(POWER_TOP_STAGE)"
power: $(call power_done,$(POWER_BLOCK),xbar_tile xbar_top)
	$(PYTHON) checks/power.py report --level block --results $(POWER_DIR)/$(POWER_BLOCK) \
	  --scopes $(POWER_DIR)/$(POWER_BLOCK)/sim/scopes.txt --out $(POWER_DIR)/$(POWER_BLOCK)/report $(POWER_LAYOUTS)

# the eight routed tiles alone, with the top simulated as RTL
power-tiles: $(call power_done,$(POWER_TILES),xbar_tile)
	$(PYTHON) checks/power.py report --level tiles --results $(POWER_DIR)/$(POWER_TILES) \
	  --scopes $(POWER_DIR)/$(POWER_TILES)/sim/scopes.txt --out $(POWER_DIR)/$(POWER_TILES)/report \
	  --layout "xbar_tile $(POWER_TILE_STAGE)"

# Static IR drop at full load and 1.25 times it: the tile with its most
# loaded instance's activity, fed along its M6 supply pins, and the top with
# every tile at its own power, fed at the bumps. Full load is the line-rate
# run that draws the most at the level whose power is taken; its name is kept
# in full_load there. The top needs the block's power; the tile can take the
# tiles' own check (IR_POWER_LEVEL=tiles_9_eco).
POWER_VOLTS = $(shell $(PYTHON) checks/power.py voltage --corner TT)
IR_DIR = $(POWER_DIR)/ir_$(POWER_TOP_STAGE)
IR_POWER_LEVEL ?= $(POWER_BLOCK)

$(POWER_DIR)/%/full_load: $(foreach run,$(POWER_LINE_RATE_RUNS),$(POWER_DIR)/%/$(run)/xbar_tile/done) \
    $(call hashed,checks/power.py)
	$(PYTHON) checks/power.py full-load --results $(@D) --scopes $(@D)/sim/scopes.txt > $@.new
	mv $@.new $@

# the top's part needs the top's power too
$(POWER_DIR)/$(POWER_BLOCK)/full_load: $(foreach run,$(POWER_LINE_RATE_RUNS),$(POWER_DIR)/$(POWER_BLOCK)/$(run)/xbar_top/done)

$(IR_DIR)/xbar_tile/done: $(POWER_DIR)/$(IR_POWER_LEVEL)/full_load $(call hashed,checks/ir_drop.tcl checks/ir_drop.py flow/common.tcl)
	@mkdir -p $(@D)
	run=$$(cat $<); \
	$(PYTHON) checks/ir_drop.py inputs --level xbar_tile --power $(POWER_DIR)/$(IR_POWER_LEVEL)/$$run \
	  --scopes $(POWER_DIR)/$(IR_POWER_LEVEL)/sim/scopes.txt --def $(POWER_TILE_DEF) --volts $(POWER_VOLTS) --out $(@D)
	set -o pipefail; run=$$(cat $<); DESIGN=xbar_tile RESULTS_DIR=$(@D) THREADS=$(POWER_THREADS) SDC=constraints/xbar_tile_func.sdc \
	  IR_DEF=$(POWER_TILE_DEF) IR_OUT=$(@D) IR_PARASITICS=$(call power_parasitics,$(POWER_TILE_STAGE)) \
	  IR_SAIF=$(POWER_DIR)/$(IR_POWER_LEVEL)/$$run/activity.saif IR_SCOPE="$$(cat $(@D)/scope.txt)" IR_VOLTS=$(POWER_VOLTS) \
	  IR_SOURCES_VDD=$(@D)/sources_VDD.csv IR_SOURCES_VSS=$(@D)/sources_VSS.csv \
	  $(LAYPNR) -threads $(POWER_THREADS) -exit checks/ir_drop.tcl 2>&1 | tee $(@D)/ir.log
	touch $@

$(IR_DIR)/xbar_top/done: $(POWER_DIR)/$(POWER_BLOCK)/full_load $(POWER_BUMPS) \
    $(call hashed,checks/ir_drop.tcl checks/ir_drop.py flow/common.tcl)
	@mkdir -p $(@D)
	run=$$(cat $<); \
	$(PYTHON) checks/ir_drop.py inputs --level xbar_top --power $(POWER_DIR)/$(POWER_BLOCK)/$$run \
	  --scopes $(POWER_DIR)/$(POWER_BLOCK)/sim/scopes.txt --bumps $(POWER_BUMPS) --volts $(POWER_VOLTS) --out $(@D)
	set -o pipefail; run=$$(cat $<); DESIGN=xbar_top RESULTS_DIR=$(@D) THREADS=$(POWER_THREADS) SDC=constraints/xbar_top_func.sdc \
	  $(POWER_TOP_BLOCKS) IR_DEF=$(POWER_TOP_DEF) IR_OUT=$(@D) IR_PARASITICS=$(call power_parasitics,$(POWER_TOP_STAGE)) \
	  IR_SAIF=$(POWER_DIR)/$(POWER_BLOCK)/$$run/activity.saif IR_SCOPE="$$(cat $(@D)/scope.txt)" IR_VOLTS=$(POWER_VOLTS) \
	  IR_BLOCK_POWER=$(@D)/block_power.txt IR_SOURCES_VDD=$(@D)/sources_VDD.csv IR_SOURCES_VSS=$(@D)/sources_VSS.csv \
	  $(LAYPNR) -threads $(POWER_THREADS) -exit checks/ir_drop.tcl 2>&1 | tee $(@D)/ir.log
	touch $@

ir-drop: $(IR_DIR)/xbar_tile/done $(IR_DIR)/xbar_top/done
	$(PYTHON) checks/ir_drop.py report --results $(IR_DIR) --volts $(POWER_VOLTS)

# Full-load maps of both nets at both levels, drawn by KLayout, and the
# worst spot of each named in maps/worst_spots.txt
IR_MAPS = $(IR_DIR)/maps
ir-maps: $(IR_DIR)/xbar_tile/done $(IR_DIR)/xbar_top/done
	$(PYTHON) checks/ir_drop.py maps --results $(IR_DIR) --volts $(POWER_VOLTS) \
	  --tile-def $(POWER_TILE_DEF) --top-def $(POWER_TOP_DEF) --out $(IR_MAPS)

# Flat timing of the whole block, one session for each mode and corner.
# Before the top is routed its clocks stay ideal (see checks/flat_timing.tcl).
FLAT_DIR = $(POWER_DIR)/flat_$(POWER_TOP_STAGE)
FLAT_TOP_TREE = $(if $(filter 5_% 4_% 3_%,$(POWER_TOP_STAGE)),0,1)
FLAT_RESULTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT_DIR)/$(mode)_$(corner).figures))

# Once the top's tree is built, each session takes its reference registers
# from the session of the top through the tile models.
flat_references = $(if $(filter 1,$(FLAT_TOP_TREE)),FLAT_REFERENCES=$(FLAT_DIR)/$(1).model)
$(FLAT_DIR)/%.figures: $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) $(if $(filter 1,$(FLAT_TOP_TREE)),$(FLAT_DIR)/%.model) \
    $(call hashed,checks/flat_timing.tcl flow/common.tcl \
    constraints/xbar_top_func.sdc constraints/xbar_top_shift.sdc constraints/xbar_top_ports.sdc)
	@mkdir -p $(@D)/logs
	rm -f $@
	set -o pipefail; DESIGN=xbar_top RESULTS_DIR=$(@D) THREADS=$(POWER_THREADS) FLAT_STEP=time FLAT_OUT=$(@D) \
	  $(call flat_references,$*) \
	  FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_TOP_TREE=$(FLAT_TOP_TREE) \
	  FLAT_TILE_NETLIST=$(POWER_TILE_NETLIST) FLAT_TOP_NETLIST=$(POWER_TOP_NETLIST) \
	  FLAT_TILE_SPEF=$(POWER_TILE_NETLIST:.v=.spef) FLAT_TOP_SPEF=$(POWER_TOP_NETLIST:.v=.spef) \
	  $(LAYPNR) -threads $(POWER_THREADS) -exit checks/flat_timing.tcl 2>&1 | tee $(@D)/logs/$*.log

flat-timing: $(FLAT_RESULTS)
	$(PYTHON) checks/flat_timing.py --results $(FLAT_DIR)

# The top timed through the tile's Liberty model, one session for each mode
# and corner, on the same top parasitics as flat timing. Each flat session
# leaves its slack at the tiles' pins beside its figures (.pins), and the
# comparison takes both.
FLAT_MODELS = $(FLAT_RESULTS:.figures=.model)
POWER_TILE_MODEL_LIBS = $(foreach corner,SS TT FF,$(LAYOUT_DIR)/abstract/xbar_tile_$(corner).lib)
$(FLAT_DIR)/%.model: $(POWER_TOP_DEF) $(POWER_TOP_NETLIST) $(POWER_TILE_LEF) $(POWER_TILE_MODEL_LIBS) \
    $(call hashed,checks/flat_timing.tcl flow/common.tcl constraints/xbar_top_func.sdc constraints/xbar_top_shift.sdc \
    constraints/xbar_top_ports.sdc)
	@mkdir -p $(@D)/logs
	rm -f $@
	set -o pipefail; env DESIGN=xbar_top RESULTS_DIR=$(@D) THREADS=$(POWER_THREADS) FLAT_STEP=model FLAT_OUT=$(@D) \
	  FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_TOP_TREE=$(FLAT_TOP_TREE) \
	  $(POWER_TOP_BLOCKS) FLAT_DEF=$(POWER_TOP_DEF) FLAT_TOP_SPEF=$(POWER_TOP_NETLIST:.v=.spef) \
	  $(LAYPNR) -threads $(POWER_THREADS) -exit checks/flat_timing.tcl 2>&1 | tee $(@D)/logs/$*.model.log

.PHONY: tile-model
tile-model: $(FLAT_RESULTS) $(FLAT_MODELS) $(call hashed,checks/tile_model.py checks/port_groups.tsv)
	$(PYTHON) checks/tile_model.py --results $(FLAT_DIR) --groups checks/port_groups.tsv

# The comparison must fail on a model whose hold slack at every tile input
# is 2 ps looser at FF in func mode, and on a model session that is missing.
TILE_MODEL_BAD = $(POWER_DIR)/bad_tile_model
.PHONY: tile-model-bad-input
tile-model-bad-input: $(FLAT_RESULTS) $(FLAT_MODELS)
	rm -rf $(TILE_MODEL_BAD)
	mkdir -p $(TILE_MODEL_BAD)/looser $(TILE_MODEL_BAD)/missing
	cp $(FLAT_RESULTS:.figures=.pins) $(FLAT_MODELS) $(TILE_MODEL_BAD)/looser/
	awk -F'\t' -v OFS='\t' '$$1 == "pin" && $$4 == "input" && $$6 != "none" { $$6 = sprintf("%.2f", $$6 + 2) } 1' \
	  $(FLAT_DIR)/func_FF.model > $(TILE_MODEL_BAD)/looser/func_FF.model
	@if $(PYTHON) checks/tile_model.py --results $(TILE_MODEL_BAD)/looser > $(TILE_MODEL_BAD)/looser.log 2>&1; then \
	  tail -n 3 $(TILE_MODEL_BAD)/looser.log; echo "tile-model-bad-input: the comparison passed a looser model"; exit 1; fi
	@grep -E '^tile model FAIL: stream_in func FF hold: the model is' $(TILE_MODEL_BAD)/looser.log \
	  || { tail -n 5 $(TILE_MODEL_BAD)/looser.log; echo "tile-model-bad-input: the looser model failed for another reason"; exit 1; }
	cp $(FLAT_RESULTS:.figures=.pins) $(filter-out %/shift_SS.model,$(FLAT_MODELS)) $(TILE_MODEL_BAD)/missing/
	@if $(PYTHON) checks/tile_model.py --results $(TILE_MODEL_BAD)/missing > $(TILE_MODEL_BAD)/missing.log 2>&1; then \
	  tail -n 3 $(TILE_MODEL_BAD)/missing.log; echo "tile-model-bad-input: the comparison passed without a model session"; exit 1; fi
	@grep -E '^tile model FAIL: shift SS: no tile pin slacks in ' $(TILE_MODEL_BAD)/missing.log \
	  || { tail -n 5 $(TILE_MODEL_BAD)/missing.log; echo "tile-model-bad-input: the missing session failed for another reason"; exit 1; }
	@echo "tile-model-bad-input: the comparison failed on a looser model and on a missing session"

# Each check fails on a bad input: the idle run's power taken from the
# full-load run, a tile's cell groups without its registers, the top's VDD
# drop at 1.25 times full load raised by 3% of the supply (so that both
# levels together are over 3% whatever the layout's own drop), a tile
# layout without its supply nets for the maps, one flat timing session's
# setup slack made negative, and the tile model's own bad inputs.
POWER_BAD = $(POWER_DIR)/bad
define power_expect_fail
	@mkdir -p $(POWER_BAD)
	@if $(1) > $(POWER_BAD)/$(2).log 2>&1; then \
	  tail -n 3 $(POWER_BAD)/$(2).log; echo "power-bad-inputs: $(2) passed a bad input"; exit 1; fi
	@grep -E '$(3)' $(POWER_BAD)/$(2).log \
	  || { tail -n 5 $(POWER_BAD)/$(2).log; echo "power-bad-inputs: $(2) failed for another reason"; exit 1; }
endef

.PHONY: power-bad-inputs
power-bad-inputs: $(call power_done,$(POWER_BLOCK),xbar_tile xbar_top) $(IR_DIR)/xbar_tile/done $(IR_DIR)/xbar_top/done \
    $(FLAT_RESULTS)
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/power $(POWER_BAD)/groups $(POWER_BAD)/flat
	cp -r $(POWER_DIR)/$(POWER_BLOCK)/workload $(POWER_DIR)/$(POWER_BLOCK)/permutation $(POWER_DIR)/$(POWER_BLOCK)/partial \
	  $(POWER_BAD)/power/
	cp -r $(POWER_DIR)/$(POWER_BLOCK)/$$(cat $(POWER_DIR)/$(POWER_BLOCK)/full_load) $(POWER_BAD)/power/idle
	$(call power_expect_fail,$(PYTHON) checks/power.py report --level block --results $(POWER_BAD)/power \
	  --scopes $(POWER_DIR)/$(POWER_BLOCK)/sim/scopes.txt,power,^power idle/full FAIL)
	for run in $(POWER_RUNS); do for level in xbar_tile xbar_top; do \
	  mkdir -p $(POWER_BAD)/groups/$$run/$$level; cp $(POWER_DIR)/$(POWER_BLOCK)/$$run/window $(POWER_BAD)/groups/$$run/; \
	  find $(POWER_DIR)/$(POWER_BLOCK)/$$run/$$level -maxdepth 1 -type f ! -name '*.instances.json' ! -name '*.spef' \
	    -exec cp {} $(POWER_BAD)/groups/$$run/$$level/ \; ; done; done
	sed -i '/^registers /d' $(POWER_BAD)/groups/workload/xbar_tile/tile3.groups
	$(call power_expect_fail,$(PYTHON) checks/power.py report --level block --results $(POWER_BAD)/groups \
	  --scopes $(POWER_DIR)/$(POWER_BLOCK)/sim/scopes.txt --out $(POWER_BAD)/groups/report,groups,^power FAIL: workload tile3: no registers)
	mkdir -p $(POWER_BAD)/ir/xbar_tile $(POWER_BAD)/ir/xbar_top
	cp $(IR_DIR)/xbar_tile/*.csv $(IR_DIR)/xbar_tile/scope.txt $(POWER_BAD)/ir/xbar_tile/
	cp $(IR_DIR)/xbar_top/*.csv $(POWER_BAD)/ir/xbar_top/
	awk -F, -v OFS=, 'NR > 1 { $$6 = sprintf("%.6f", $$6 - 0.03 * $(POWER_VOLTS)) } 1' $(IR_DIR)/xbar_top/VDD_scaled.csv \
	  > $(POWER_BAD)/ir/xbar_top/VDD_scaled.csv
	$(call power_expect_fail,$(PYTHON) checks/ir_drop.py report --results $(POWER_BAD)/ir --volts $(POWER_VOLTS),ir,^ir both levels VDD FAIL)
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(POWER_TILE_DEF) > $(POWER_BAD)/ir/xbar_tile.def
	$(call power_expect_fail,$(PYTHON) checks/ir_drop.py maps --results $(IR_DIR) --volts $(POWER_VOLTS) \
	  --tile-def $(POWER_BAD)/ir/xbar_tile.def --top-def $(POWER_TOP_DEF) --out $(POWER_BAD)/ir/maps,maps,^ir FAIL: .*no SPECIALNETS)
	cp $(FLAT_RESULTS) $(POWER_BAD)/flat/
	sed -i 's/^setup_ps .*/setup_ps -1.00/' $(POWER_BAD)/flat/func_SS.figures
	$(call power_expect_fail,$(PYTHON) checks/flat_timing.py --results $(POWER_BAD)/flat,flat,^flat timing func SS FAIL)
	$(MAKE) tile-model-bad-input
	@echo "power-bad-inputs: the power ratio, cell group, IR-drop, map, flat timing and tile model checks failed on their bad inputs"

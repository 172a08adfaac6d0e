# Own checks: scan shift, four-state reset and SLVT share, with laypnr and Poppy

CHECKS_PYTHON ?= python3 -B
CHECKS_THREADS ?= 4
CHECKS_DIR := build/checks
LAYPNR ?= laypnr
POPPY ?= poppy

CHECK_TILE_DIR := build/layout/xbar_tile
CHECK_TOP_DIR := build/layout/xbar_top
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LEFS := $(foreach vt,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MODELS := $(CHECKS_DIR)/models/asap7_cells.v
CHECK_RTL := rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Poppy compiles and runs in one call, and its cache stays in the build folder.
CHECK_SIMULATOR = $(POPPY) sim --top $(1) --threads 1 --build-threads $(CHECKS_THREADS) --cache $(CHECKS_DIR)/cache/$(2)

# The final stage of each level is the routed database once it exists, else the
# placed one with its chains stitched. The flow's own netlist of that stage
# is taken where it exists, and otherwise laypnr writes one from the database.
check_stage = $(if $(wildcard $(1)/9_eco.odb),9_eco,5_scan_stitch)
check_netlist = $(if $(wildcard $(1)/$(2).v),$(1)/$(2).v,$(CHECKS_DIR)/netlists/$(notdir $(1))_$(2).v)
TILE_CHECK_STAGE ?= $(call check_stage,$(CHECK_TILE_DIR))
TOP_CHECK_STAGE ?= $(call check_stage,$(CHECK_TOP_DIR))
TILE_CHECK_NETLIST ?= $(call check_netlist,$(CHECK_TILE_DIR),$(TILE_CHECK_STAGE))
TOP_CHECK_NETLIST ?= $(call check_netlist,$(CHECK_TOP_DIR),$(TOP_CHECK_STAGE))

# Netlists are written afresh on every call (well under a second), so that no
# check depends on a layout stage and so starts the flow.
.PHONY: checks-always
define write_check_netlist
	@mkdir -p $(@D)
	test -s $(1) || { echo "checks: no database $(1)"; exit 1; }
	DATABASE=$(1) NETLIST=$@ $(LAYPNR) -threads $(CHECKS_THREADS) -exit checks/write_netlist.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	test -s $@
endef
$(CHECKS_DIR)/netlists/xbar_tile_%.v: checks-always
	$(call write_check_netlist,$(CHECK_TILE_DIR)/$*.odb)
$(CHECKS_DIR)/netlists/xbar_top_%.v: checks-always
	$(call write_check_netlist,$(CHECK_TOP_DIR)/$*.odb)

$(CHECK_MODELS): checks/cell_models.py
	$(CHECKS_PYTHON) checks/cell_models.py --kit $(CHECK_KIT)/verilog/stdcell --out $@

.PHONY: checks check-scan check-scan-tile check-scan-top check-reset check-reset-rtl check-reset-synth \
  check-reset-layout check-slvt checks-bad-inputs
checks: check-scan check-reset check-slvt

# scan shift through every chain, resets held inactive, both clocks at the
# 10 ns shift clock
check-scan: check-scan-tile check-scan-top

check-scan-tile: $(CHECK_MODELS) $(TILE_CHECK_NETLIST)
	$(CHECKS_PYTHON) checks/scan_shift.py --top xbar_tile --netlist $(TILE_CHECK_NETLIST) --models $(CHECK_MODELS) \
	  --chain-report xbar_tile=$(CHECK_TILE_DIR)/reports/5_scan_chains.txt --clock clk --hold rst_n=1 \
	  --simulator "$(call CHECK_SIMULATOR,scan_shift_tb,scan_tile)" \
	  --work $(CHECKS_DIR)/scan/xbar_tile --report $(CHECKS_DIR)/scan_shift_xbar_tile.txt

check-scan-top: $(CHECK_MODELS) $(TOP_CHECK_NETLIST) $(TILE_CHECK_NETLIST)
	$(CHECKS_PYTHON) checks/scan_shift.py --top xbar_top --netlist $(TOP_CHECK_NETLIST) --netlist $(TILE_CHECK_NETLIST) \
	  --models $(CHECK_MODELS) --chain-report xbar_top=$(CHECK_TOP_DIR)/reports/5_scan_chains.txt \
	  --chain-report xbar_tile=$(CHECK_TILE_DIR)/reports/5_scan_chains.txt \
	  --clock clk --clock axil_clk --hold rst_n=1 --hold axil_rst_n=1 \
	  --simulator "$(call CHECK_SIMULATOR,scan_shift_tb,scan_top)" \
	  --work $(CHECKS_DIR)/scan/xbar_top --report $(CHECKS_DIR)/scan_shift_xbar_top.txt

# Four-state runs of xbar_top from X: the RTL, the synthesized netlists and
# the final layout netlists. The netlists are taken as they stand, without
# rebuilding them.
check-reset: check-reset-rtl check-reset-synth check-reset-layout

check-reset-rtl:
	$(CHECKS_PYTHON) checks/reset_xstate.py --label rtl --work $(CHECKS_DIR)/reset/rtl \
	  --simulator "$(call CHECK_SIMULATOR,reset_xstate_tb,reset_rtl)" \
	  tb/cells/icg_cell_model.sv $(CHECK_RTL) checks/reset_xstate_tb.sv

check-reset-synth: $(CHECK_MODELS)
	$(CHECKS_PYTHON) checks/reset_xstate.py --label synthesis --work $(CHECKS_DIR)/reset/synth \
	  --simulator "$(call CHECK_SIMULATOR,reset_xstate_tb,reset_synth)" \
	  $(CHECK_MODELS) build/synth/xbar_top/synth.v build/synth/xbar_tile/synth.v checks/reset_xstate_tb.sv

check-reset-layout: $(CHECK_MODELS) $(TOP_CHECK_NETLIST) $(TILE_CHECK_NETLIST)
	$(CHECKS_PYTHON) checks/reset_xstate.py --label layout --work $(CHECKS_DIR)/reset/layout \
	  --simulator "$(call CHECK_SIMULATOR,reset_xstate_tb,reset_layout)" \
	  $(CHECK_MODELS) $(TOP_CHECK_NETLIST) $(TILE_CHECK_NETLIST) checks/reset_xstate_tb.sv

# SLVT share of the final DEF of each level and of the whole block
check-slvt:
	$(CHECKS_PYTHON) checks/slvt_share.py --limit 32 $(CHECK_CELL_LEFS:%=--lef %) \
	  --level xbar_tile=$(CHECK_TILE_DIR)/$(TILE_CHECK_STAGE).def \
	  --level xbar_top=$(CHECK_TOP_DIR)/$(TOP_CHECK_STAGE).def \
	  --report $(CHECKS_DIR)/slvt_share.txt

# Each check on a broken copy of its input must fail with its own FAIL line:
# a chain tied low halfway in each level, a tile clock gate whose test enable
# is tied low (which only the simulation sees), an X on one output, the write
# response's error bit without its reset, and a tile with 40% SLVT cells.
# The RTL copy drops a reset whose loss shows. Where the next value does not
# depend on the old one (s_axil_bvalid with bready high), an unknown reset
# takes the else branch in RTL and hides the loss.
CHECK_BAD := $(CHECKS_DIR)/bad
define expect_fail
	@mkdir -p $(CHECK_BAD)
	@if $(1) > $(CHECK_BAD)/$(2).log 2>&1; then \
	  tail -n 3 $(CHECK_BAD)/$(2).log; echo "checks-bad-inputs: $(2) passed a bad input"; exit 1; fi
	@grep -E ': FAIL, ' $(CHECK_BAD)/$(2).log | grep -v 'cannot run' \
	  || { tail -n 5 $(CHECK_BAD)/$(2).log; echo "checks-bad-inputs: $(2) failed for another reason"; exit 1; }
endef

checks-bad-inputs: $(CHECK_MODELS) $(TILE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	$(CHECKS_PYTHON) checks/bad_inputs.py break-chain --netlist $(TILE_CHECK_NETLIST) --top xbar_tile --chain 2 \
	  --out $(CHECK_BAD)/xbar_tile_broken.v
	$(call expect_fail,$(CHECKS_PYTHON) checks/scan_shift.py --top xbar_tile --netlist $(CHECK_BAD)/xbar_tile_broken.v \
	  --models $(CHECK_MODELS) --chain-report xbar_tile=$(CHECK_TILE_DIR)/reports/5_scan_chains.txt \
	  --clock clk --hold rst_n=1 --simulator "$(call CHECK_SIMULATOR,scan_shift_tb,bad_scan_tile)" \
	  --work $(CHECK_BAD)/scan_tile --report $(CHECK_BAD)/scan_tile.txt,scan_tile)
	$(CHECKS_PYTHON) checks/bad_inputs.py close-gate --netlist $(TILE_CHECK_NETLIST) --out $(CHECK_BAD)/xbar_tile_gate.v
	$(call expect_fail,$(CHECKS_PYTHON) checks/scan_shift.py --top xbar_tile --netlist $(CHECK_BAD)/xbar_tile_gate.v \
	  --models $(CHECK_MODELS) --chain-report xbar_tile=$(CHECK_TILE_DIR)/reports/5_scan_chains.txt \
	  --clock clk --hold rst_n=1 --simulator "$(call CHECK_SIMULATOR,scan_shift_tb,bad_scan_gate)" \
	  --work $(CHECK_BAD)/scan_gate --report $(CHECK_BAD)/scan_gate.txt,scan_gate)
	$(CHECKS_PYTHON) checks/bad_inputs.py break-chain --netlist $(TOP_CHECK_NETLIST) --netlist $(TILE_CHECK_NETLIST) \
	  --top xbar_top --chain 7 --out $(CHECK_BAD)/xbar_top_broken.v
	$(call expect_fail,$(CHECKS_PYTHON) checks/scan_shift.py --top xbar_top --netlist $(CHECK_BAD)/xbar_top_broken.v \
	  --netlist $(TILE_CHECK_NETLIST) --models $(CHECK_MODELS) \
	  --chain-report xbar_top=$(CHECK_TOP_DIR)/reports/5_scan_chains.txt \
	  --chain-report xbar_tile=$(CHECK_TILE_DIR)/reports/5_scan_chains.txt \
	  --clock clk --clock axil_clk --hold rst_n=1 --hold axil_rst_n=1 \
	  --simulator "$(call CHECK_SIMULATOR,scan_shift_tb,bad_scan_top)" \
	  --work $(CHECK_BAD)/scan_top --report $(CHECK_BAD)/scan_top.txt,scan_top)
	$(call expect_fail,$(CHECKS_PYTHON) checks/reset_xstate.py --label rtl --plusarg force_x=s_axil_bvalid \
	  --work $(CHECK_BAD)/reset_forced --simulator "$(call CHECK_SIMULATOR,reset_xstate_tb,reset_rtl)" \
	  tb/cells/icg_cell_model.sv $(CHECK_RTL) checks/reset_xstate_tb.sv,reset_forced)
	@mkdir -p $(CHECK_BAD)/rtl
	sed "0,/write_error_q <= 1'b0;/s///" rtl/xbar_axil_slave.sv > $(CHECK_BAD)/rtl/xbar_axil_slave.sv
	! cmp -s rtl/xbar_axil_slave.sv $(CHECK_BAD)/rtl/xbar_axil_slave.sv
	$(call expect_fail,$(CHECKS_PYTHON) checks/reset_xstate.py --label rtl --work $(CHECK_BAD)/reset_unreset \
	  --simulator "$(call CHECK_SIMULATOR,reset_xstate_tb,bad_reset)" tb/cells/icg_cell_model.sv \
	  $(patsubst rtl/xbar_axil_slave.sv,$(CHECK_BAD)/rtl/xbar_axil_slave.sv,$(CHECK_RTL)) checks/reset_xstate_tb.sv,reset_unreset)
	$(CHECKS_PYTHON) checks/bad_inputs.py slvt --def $(CHECK_TILE_DIR)/$(TILE_CHECK_STAGE).def $(CHECK_CELL_LEFS:%=--lef %) \
	  --share 40 --out $(CHECK_BAD)/xbar_tile_slvt.def
	$(call expect_fail,$(CHECKS_PYTHON) checks/slvt_share.py --limit 32 $(CHECK_CELL_LEFS:%=--lef %) \
	  --level xbar_tile=$(CHECK_BAD)/xbar_tile_slvt.def --level xbar_top=$(CHECK_TOP_DIR)/$(TOP_CHECK_STAGE).def,slvt)
	@echo "checks-bad-inputs: every check failed on its bad input"

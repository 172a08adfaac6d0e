# Synthesis, equivalence and early sign-off of both levels, from the project root

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SIGNOFF ?= signoff

SYNTH_DIR := build/synth
SYNTH_LEVELS := xbar_tile xbar_top

# the tile is a black box at the top
SYNTH_BOXES_xbar_tile :=
SYNTH_BOXES_xbar_top := --blackbox xbar_tile

.PHONY: synth synth-equiv synth-early
synth: $(SYNTH_LEVELS:%=$(SYNTH_DIR)/%/synth.v)
synth-equiv: synth-equiv-tile synth-equiv-top
synth-early: synth-early-tile synth-early-top

# netlist
$(SYNTH_DIR)/%/synth.v: $(call hashed,tools/synth.tcl constraints/%_func.sdc constraints/%_ports.sdc $(wildcard rtl/*.sv))
	@mkdir -p $(@D)
	$(GATESYN) --run-record $(@D)/run.json tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(@D)/synth.log; exit 1; }
	@grep FLOW-040 $(@D)/synth.log || true
	@cat $(@D)/counts.txt

# Equivalence with the RTL. The checker refuses paths through a link and
# inputs in its own folder, so it runs in the real folder with its inputs in
# in/. Only exit 0 counts as a pass.
$(SYNTH_DIR)/%/equiv/passed: $(SYNTH_DIR)/%/synth.v $(call hashed,tools/eqcheck/%.yaml)
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(GATESYN) ref --top $* $(SYNTH_BOXES_$*) `sed 's/^/--lib /' $(SYNTH_DIR)/$*/libraries.txt` \
	  -y rtl -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt rtl/xbar_pkg.sv rtl/$*.sv
	cp $< $(@D)/in/synth.v
	cp -r $(SYNTH_DIR)/$*/stages $(@D)/in/stages
	sed "s|@LIBERTY@|[`sed "s/.*/'&'/" $(SYNTH_DIR)/$*/libraries.txt | paste -sd, -`]|" tools/eqcheck/$*.yaml > $(@D)/job.yaml
	cd `realpath $(@D)` && $(EQCHECK) --config job.yaml > run.out 2>&1 \
	  || { tail -n 20 run.out; exit 1; }
	@grep Verdict $(@D)/run.out
	touch $@

.PHONY: synth-equiv-tile synth-equiv-top
synth-equiv-tile: $(SYNTH_DIR)/xbar_tile/equiv/passed
synth-equiv-top: $(SYNTH_DIR)/xbar_top/equiv/passed

# constraints of every mode against the netlist, before placement
.PHONY: synth-early-tile synth-early-top
synth-early-tile: $(SYNTH_DIR)/xbar_tile/synth.v
	$(SIGNOFF) run signoff/xbar_tile.toml --early $<
synth-early-top: $(SYNTH_DIR)/xbar_top/synth.v
	$(SIGNOFF) run signoff/xbar_top.toml --early $<

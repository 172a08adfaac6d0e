# Hand-off views of both levels for chip integration, from the project's root.
# The parasitics are the sign-off's own, so make signoff must have signed off
# both levels first. laypnr lists each level's nets for their check, writes
# its constraints from the final database, and reads every view back, one
# level, mode and corner a session.

LAYPNR ?= laypnr
LAYOUT_DIR ?= build/layout
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_STAGE = 9_eco
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_READ_CORNERS = SS TT FF
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
# make signoff writes the sign-off's figures into runs/signoff.csv, and
# that change alone does not make the views differ from the commit.
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain -- . ':!runs/signoff.csv'),-dirty)

HANDOFF_SCRIPTS = flow/handoff.tcl flow/common.tcl
HANDOFF_PARASITICS = flow/handoff_parasitics.py
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_GROUP_TABLE = checks/port_groups.tsv
HANDOFF_CHECK = checks/handoff_readback.tcl flow/common.tcl $(HANDOFF_GROUP_TABLE)

# The top is read with the tile's hand-off views.
HANDOFF_TILE = $(HANDOFF_DIR)/xbar_tile
HANDOFF_TILE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/xbar_tile_$(corner).lib)
HANDOFF_BLOCKS_xbar_tile =
HANDOFF_BLOCKS_xbar_top = BLOCK_LEFS=$(HANDOFF_TILE)/xbar_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),BLOCK_LIBS_$(corner)=$(HANDOFF_TILE)/xbar_tile_$(corner).lib)
HANDOFF_BLOCK_VIEWS_xbar_tile =
HANDOFF_BLOCK_VIEWS_xbar_top = $(HANDOFF_TILE)/xbar_tile.lef $(HANDOFF_TILE_LIBS)

# A sign-off's report, parasitics and timing facts that are missing stop the
# hand-off with a message of our own rather than make's.
HANDOFF_SIGNOFF_FILES = $(foreach level,xbar_tile xbar_top,$(HANDOFF_SIGNOFF_DIR)/$(level)_full/report.json \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF_DIR)/$(level)_full/parasitics/$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SIGNOFF_DIR)/$(level)_full/timing/$(mode)/$(corner)/sta.tsv)))
$(HANDOFF_SIGNOFF_FILES):
	@echo "handoff: no $@. The hand-off ships the parasitics that each level was signed off with, and its budgets count from the sign-off's reference registers, so make signoff must run before make handoff."
	@exit 1

# One level: copies of the final database, DEF, GDS and netlist, of the
# abstract LEF and Liberty and of the sign-off's parasitics, then
# constraints and read-back.
# $(1) level, $(2) abstract folder
define handoff_level
HANDOFF_VIEWS_$(1) = $(foreach suffix,odb def gds v lef,$(HANDOFF_DIR)/$(1)/$(1).$(suffix)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))

$(foreach suffix,odb def gds v,$(HANDOFF_DIR)/$(1)/$(1).$(suffix)): $(HANDOFF_DIR)/$(1)/$(1).%: $(LAYOUT_DIR)/$(1)/$(HANDOFF_STAGE).odb
	@mkdir -p $$(@D)
	cp $(LAYOUT_DIR)/$(1)/$(HANDOFF_STAGE).$$* $$@

# The abstract views must come from the same stage, as their logs show.
$(HANDOFF_DIR)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) &: $(2)/$(1).lef
	@mkdir -p $$(@D)
	for corner in $(HANDOFF_CORNERS); do \
	  grep -q '^read \S*/$(1)/$(HANDOFF_STAGE)\.odb ' $(2)/logs/$(1)_$$$$corner.log \
	    || { echo "handoff: the $$$$corner view in $(2) is not from $(HANDOFF_STAGE)"; exit 1; }; \
	  cp $(2)/$(1)_$$$$corner.lib $$(@D)/$(1)_$$$$corner.lib; \
	done
	cp $(2)/$(1).lef $$(@D)/$(1).lef

# The sign-off's SPEF of each corner, once it is shown to belong to the final
# database
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) &: \
    $(foreach suffix,odb def,$(LAYOUT_DIR)/$(1)/$(HANDOFF_STAGE).$(suffix)) \
    $(filter $(HANDOFF_SIGNOFF_DIR)/$(1)_full/%,$(HANDOFF_SIGNOFF_FILES)) $(call hashed,$(HANDOFF_SCRIPTS) $(HANDOFF_PARASITICS))
	@mkdir -p $(HANDOFF_LOGS)/$(1) $(HANDOFF_DIR)/work
	rm -f $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
	set -o pipefail; env DESIGN=$(1) RESULTS_DIR=$(HANDOFF_LOGS)/$(1) THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_STEP=nets HANDOFF_DATABASE=$(LAYOUT_DIR)/$(1)/$(HANDOFF_STAGE).odb HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_NETS=$(HANDOFF_DIR)/work/$(1)_nets.txt \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)/nets.log
	set -o pipefail; $(PYTHON) $(HANDOFF_PARASITICS) --design $(1) --signoff $(HANDOFF_SIGNOFF_DIR)/$(1)_full \
	  --layout-def $(LAYOUT_DIR)/$(1)/$(HANDOFF_STAGE).def --nets $(HANDOFF_DIR)/work/$(1)_nets.txt \
	  --corners $(HANDOFF_CORNERS) --out $(HANDOFF_DIR)/$(1) 2>&1 | tee $(HANDOFF_LOGS)/$(1)/parasitics.log

# one mode and corner a session, from the stem MODE_CORNER, with the
# reference registers from the sign-off's timing facts of that mode and corner
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) $(LAYOUT_DIR)/$(1)/$(HANDOFF_STAGE).odb \
    $(filter $(HANDOFF_SIGNOFF_DIR)/$(1)_full/timing/%,$(HANDOFF_SIGNOFF_FILES)) \
    $(HANDOFF_BLOCK_VIEWS_$(1)) $(call hashed,$(HANDOFF_SCRIPTS) $(wildcard constraints/$(1)_*.sdc))
	@mkdir -p $(HANDOFF_LOGS)/$(1)
	set -o pipefail; env DESIGN=$(1) RESULTS_DIR=$(HANDOFF_LOGS)/$(1) THREADS=$(HANDOFF_THREADS) $(HANDOFF_BLOCKS_$(1)) \
	  HANDOFF_STEP=constraints HANDOFF_DATABASE=$(LAYOUT_DIR)/$(1)/$(HANDOFF_STAGE).odb HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) HANDOFF_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  HANDOFF_SDC_DIR=constraints HANDOFF_WORK=$(HANDOFF_DIR)/work \
	  HANDOFF_SIGNOFF_TIMING=$(HANDOFF_SIGNOFF_DIR)/$(1)_full/timing/$$(word 1,$$(subst _, ,$$*))/$$(word 2,$$(subst _, ,$$*))/sta.tsv \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)/$$*.log

# Read-back of the views alone, into MODE_CORNER figures, the whole level's
# and each port group's; files are kept only if their session passed.
$(HANDOFF_DIR)/readback/$(1)_%.txt $(HANDOFF_DIR)/readback/$(1)_%.groups.tsv: $$(HANDOFF_VIEWS_$(1)) \
    $(HANDOFF_BLOCK_VIEWS_$(1)) $(call hashed,$(HANDOFF_CHECK))
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/readback
	rm -f $(HANDOFF_DIR)/readback/$(1)_$$*.txt* $(HANDOFF_DIR)/readback/$(1)_$$*.groups.tsv*
	set -o pipefail; env DESIGN=$(1) RESULTS_DIR=$(HANDOFF_LOGS)/readback THREADS=$(HANDOFF_THREADS) $(HANDOFF_BLOCKS_$(1)) \
	  HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) HANDOFF_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  HANDOFF_READ_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$*.sdc HANDOFF_FIGURES=$(HANDOFF_DIR)/readback/$(1)_$$*.txt.new \
	  HANDOFF_GROUPS=$(HANDOFF_GROUP_TABLE) HANDOFF_GROUP_FIGURES=$(HANDOFF_DIR)/readback/$(1)_$$*.groups.tsv.new \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit checks/handoff_readback.tcl 2>&1 | tee $(HANDOFF_LOGS)/readback/$(1)_$$*.log
	mv $(HANDOFF_DIR)/readback/$(1)_$$*.groups.tsv.new $(HANDOFF_DIR)/readback/$(1)_$$*.groups.tsv
	mv $(HANDOFF_DIR)/readback/$(1)_$$*.txt.new $(HANDOFF_DIR)/readback/$(1)_$$*.txt
endef
$(eval $(call handoff_level,xbar_tile,$(ABSTRACT_DIR)))
$(eval $(call handoff_level,xbar_top,$(TOP_ABSTRACT_DIR)))

HANDOFF_READBACK = $(foreach level,xbar_tile xbar_top,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_READ_CORNERS),$(HANDOFF_DIR)/readback/$(level)_$(mode)_$(corner).txt)))

$(HANDOFF_DIR)/readback.txt: $(HANDOFF_READBACK)
	{ printf 'level\tmode\tcorner\tsetup_ps\thold_ps\n'; cat $^; } > $@.new
	test `wc -l < $@.new` -eq `expr 1 + $(words $^)`
	mv $@.new $@

# Worst slack of each port group in the read-back against the sign-off's
# own figures, at SS and FF in both modes
HANDOFF_COMPARE_CORNERS = SS FF
HANDOFF_COMPARE = checks/handoff_slack.py
HANDOFF_GROUP_FIGURES = $(foreach level,xbar_tile xbar_top,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_DIR)/readback/$(level)_$(mode)_$(corner).groups.tsv)))

$(HANDOFF_DIR)/port_slack.tsv: $(HANDOFF_GROUP_FIGURES) $(call hashed,$(HANDOFF_COMPARE) $(HANDOFF_GROUP_TABLE)) \
    $(wildcard $(HANDOFF_SIGNOFF_DIR)/xbar_*_full/report.json $(HANDOFF_SIGNOFF_DIR)/xbar_*_full/timing/*/*/*.tsv)
	rm -f $@ $@.new
	$(PYTHON) $(HANDOFF_COMPARE) --groups $(HANDOFF_GROUP_TABLE) --signoff $(HANDOFF_SIGNOFF_DIR) \
	  --levels xbar_tile xbar_top --modes $(HANDOFF_MODES) --corners $(HANDOFF_COMPARE_CORNERS) --out $@.new \
	  $(HANDOFF_GROUP_FIGURES)
	mv $@.new $@

# The manifest is written on every call, so that it names the checkout at
# hand.
.PHONY: handoff
handoff: $(HANDOFF_DIR)/readback.txt $(HANDOFF_DIR)/port_slack.tsv
	cd $(HANDOFF_DIR) && { printf 'file\tsha256\tbytes\tstage\tcommit\n'; \
	  find xbar_tile xbar_top readback.txt port_slack.tsv -type f | LC_ALL=C sort | while read -r file; do \
	    printf '%s\t%s\t%s\t%s\t%s\n' "$$file" "$$(sha256sum "$$file" | cut -d ' ' -f 1)" "$$(stat -c %s "$$file")" \
	      $(HANDOFF_STAGE) $(HANDOFF_COMMIT); \
	  done; } > manifest.tsv.new
	mv $(HANDOFF_DIR)/manifest.tsv.new $(HANDOFF_DIR)/manifest.tsv
	cat $(HANDOFF_DIR)/readback.txt

# The read-back fails on a bad input: the tile's func SS constraints without
# the late output delay of tile_idle, and with a misspelt port. The copy of
# the parasitics fails on a sign-off folder without them, on a sign-off of
# another layout, and on a SPEF with one net renamed. The tile's func FF
# constraints are not written from sign-off timing facts without a reference
# register, or with one that the database lacks.
HANDOFF_BAD = $(HANDOFF_DIR)/bad
define handoff_expect_fail
	@if env DESIGN=xbar_tile RESULTS_DIR=$(HANDOFF_BAD) THREADS=$(HANDOFF_THREADS) \
	    HANDOFF_VIEWS=$(HANDOFF_TILE) HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_READ_SDC=$(HANDOFF_BAD)/$(1).sdc \
	    HANDOFF_FIGURES=$(HANDOFF_BAD)/$(1).txt HANDOFF_GROUPS=$(HANDOFF_GROUP_TABLE) HANDOFF_GROUP_FIGURES=$(HANDOFF_BAD)/$(1).groups.tsv \
	    $(LAYPNR) -threads $(HANDOFF_THREADS) -exit checks/handoff_readback.tcl \
	    > $(HANDOFF_BAD)/$(1).log 2>&1; then \
	  tail -n 3 $(HANDOFF_BAD)/$(1).log; echo "handoff-bad-inputs: $(1) passed a bad input"; exit 1; fi
	@grep -E '$(2)' $(HANDOFF_BAD)/$(1).log \
	  || { tail -n 5 $(HANDOFF_BAD)/$(1).log; echo "handoff-bad-inputs: $(1) failed for another reason"; exit 1; }
endef

define handoff_parasitics_fail
	@if $(PYTHON) $(HANDOFF_PARASITICS) --design xbar_tile --signoff $(HANDOFF_BAD)/$(1) \
	    --layout-def $(LAYOUT_DIR)/xbar_tile/$(HANDOFF_STAGE).def --nets $(HANDOFF_DIR)/work/xbar_tile_nets.txt \
	    --corners $(HANDOFF_CORNERS) --out $(HANDOFF_BAD)/$(1)/views > $(HANDOFF_BAD)/$(1).log 2>&1; then \
	  cat $(HANDOFF_BAD)/$(1).log; echo "handoff-bad-inputs: $(1) passed a bad input"; exit 1; fi
	@grep -E '$(2)' $(HANDOFF_BAD)/$(1).log \
	  || { cat $(HANDOFF_BAD)/$(1).log; echo "handoff-bad-inputs: $(1) failed for another reason"; exit 1; }
	@test ! -e $(HANDOFF_BAD)/$(1)/views || { echo "handoff-bad-inputs: $(1) left views behind"; exit 1; }
endef

define handoff_reference_fail
	mkdir -p $(HANDOFF_BAD)/$(1)/views
	ln -s $(abspath $(HANDOFF_TILE)/xbar_tile_FF.spef) $(HANDOFF_BAD)/$(1)/views/
	@if env DESIGN=xbar_tile RESULTS_DIR=$(HANDOFF_BAD)/$(1) THREADS=$(HANDOFF_THREADS) HANDOFF_STEP=constraints \
	    HANDOFF_DATABASE=$(LAYOUT_DIR)/xbar_tile/$(HANDOFF_STAGE).odb HANDOFF_OUT=$(HANDOFF_BAD)/$(1)/views \
	    HANDOFF_MODE=func HANDOFF_CORNER=FF HANDOFF_SDC_DIR=constraints HANDOFF_WORK=$(HANDOFF_BAD)/$(1) \
	    HANDOFF_SIGNOFF_TIMING=$(HANDOFF_BAD)/$(1)/sta.tsv \
	    $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl > $(HANDOFF_BAD)/$(1).log 2>&1; then \
	  tail -n 3 $(HANDOFF_BAD)/$(1).log; echo "handoff-bad-inputs: $(1) passed a bad input"; exit 1; fi
	@grep -E '$(2)' $(HANDOFF_BAD)/$(1).log \
	  || { tail -n 5 $(HANDOFF_BAD)/$(1).log; echo "handoff-bad-inputs: $(1) failed for another reason"; exit 1; }
	@test ! -e $(HANDOFF_BAD)/$(1)/views/xbar_tile_func_FF.sdc || { echo "handoff-bad-inputs: $(1) left constraints behind"; exit 1; }
endef

HANDOFF_TILE_FACTS = $(HANDOFF_SIGNOFF_DIR)/xbar_tile_full/timing/func/FF/sta.tsv

.PHONY: handoff-bad-inputs
handoff-bad-inputs: $(HANDOFF_VIEWS_xbar_tile) $(HANDOFF_TILE_FACTS) \
    $(call hashed,$(HANDOFF_CHECK) $(HANDOFF_SCRIPTS) $(HANDOFF_PARASITICS) checks/bad_inputs.py)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	grep -v '^set_output_delay .* -max .*\[get_ports {tile_idle}\]$$' $(HANDOFF_TILE)/xbar_tile_func_SS.sdc > $(HANDOFF_BAD)/no_delay.sdc
	test `diff $(HANDOFF_TILE)/xbar_tile_func_SS.sdc $(HANDOFF_BAD)/no_delay.sdc | grep -c '^<'` -eq 1
	$(call handoff_expect_fail,no_delay,^handoff read-back FAIL: check_setup: .*output port missing)
	sed 's/\[get_ports {tile_idle}\]/[get_ports {tile_idel}]/' $(HANDOFF_TILE)/xbar_tile_func_SS.sdc > $(HANDOFF_BAD)/bad_port.sdc
	! cmp -s $(HANDOFF_TILE)/xbar_tile_func_SS.sdc $(HANDOFF_BAD)/bad_port.sdc
	$(call handoff_expect_fail,bad_port,^handoff read-back FAIL: read_sdc .*not found)
	@echo "handoff-bad-inputs: the read-back failed on both bad inputs"
	mkdir -p $(HANDOFF_BAD)/no_signoff
	$(call handoff_parasitics_fail,no_signoff,^handoff FAIL: no .*/report.json\. The hand-off ships)
	mkdir -p $(HANDOFF_BAD)/other_layout
	ln -s $(abspath $(HANDOFF_SIGNOFF_DIR)/xbar_tile_full/parasitics) $(HANDOFF_BAD)/other_layout/parasitics
	$(PYTHON) checks/bad_inputs.py other-layout --report $(HANDOFF_SIGNOFF_DIR)/xbar_tile_full/report.json \
	  --out $(HANDOFF_BAD)/other_layout/report.json
	$(call handoff_parasitics_fail,other_layout,^handoff FAIL: the sign-off in \S+ read \S+/9_eco\.def with digest 000000000000)
	mkdir -p $(HANDOFF_BAD)/renamed_net/parasitics
	cp $(HANDOFF_SIGNOFF_DIR)/xbar_tile_full/report.json $(HANDOFF_BAD)/renamed_net/
	$(PYTHON) checks/bad_inputs.py renamed-net --spef $(HANDOFF_SIGNOFF_DIR)/xbar_tile_full/parasitics/SS.spef \
	  --out $(HANDOFF_BAD)/renamed_net/parasitics/SS.spef
	for corner in TT FF; do \
	  ln -s $(abspath $(HANDOFF_SIGNOFF_DIR)/xbar_tile_full/parasitics)/$$corner.spef $(HANDOFF_BAD)/renamed_net/parasitics/; done
	$(call handoff_parasitics_fail,renamed_net,^handoff FAIL: \S+/SS\.spef does not fit the database\. It has 1 nets)
	rm $(HANDOFF_BAD)/renamed_net/parasitics/SS.spef
	@echo "handoff-bad-inputs: the copy of the parasitics failed on all three bad inputs"
	$(PYTHON) checks/bad_inputs.py no-reference --facts $(HANDOFF_TILE_FACTS) --out $(HANDOFF_BAD)/no_reference/sta.tsv
	$(call handoff_reference_fail,no_reference,names no reference register for clock clk)
	$(PYTHON) checks/bad_inputs.py missing-register --facts $(HANDOFF_TILE_FACTS) --out $(HANDOFF_BAD)/missing_register/sta.tsv
	$(call handoff_reference_fail,missing_register,reference register for clock clk. missing_\S+ is not in the database)
	@echo "handoff-bad-inputs: the constraints failed on both bad timing facts"

# The slack comparison fails on a bad input: the tile's func SS constraints
# with every output delay on its optimistic side, -max counted back from the
# reference register's late clock arrival and -min from its early one, and
# 2 ps further, which undoes the rounding to whole picoseconds and the 1 ps
# margin (35.4 ps in all at SS, run 015). Only failures on output groups
# count, so the hand-off's own constraints are compared first and must fail
# none.
HANDOFF_BAD_BUDGETS = $(HANDOFF_DIR)/bad_budgets
HANDOFF_BAD_COMPARE = $(PYTHON) $(HANDOFF_COMPARE) --groups $(HANDOFF_GROUP_TABLE) --signoff $(HANDOFF_SIGNOFF_DIR) \
  --levels xbar_tile --modes func --corners SS

.PHONY: handoff-bad-budgets
handoff-bad-budgets: $(HANDOFF_VIEWS_xbar_tile) $(HANDOFF_DIR)/readback/xbar_tile_func_SS.groups.tsv \
    $(call hashed,$(HANDOFF_CHECK) $(HANDOFF_COMPARE) checks/bad_inputs.py)
	rm -rf $(HANDOFF_BAD_BUDGETS)
	mkdir -p $(HANDOFF_BAD_BUDGETS)
	$(HANDOFF_BAD_COMPARE) --out $(HANDOFF_BAD_BUDGETS)/good.tsv $(HANDOFF_DIR)/readback/xbar_tile_func_SS.groups.tsv \
	  > $(HANDOFF_BAD_BUDGETS)/good.log 2>&1 || true
	test -s $(HANDOFF_BAD_BUDGETS)/good.tsv
	! grep -E '^handoff-slack FAIL: .* \(output\) ' $(HANDOFF_BAD_BUDGETS)/good.log
	$(PYTHON) checks/bad_inputs.py optimistic-outputs --sdc $(HANDOFF_TILE)/xbar_tile_func_SS.sdc \
	  --out $(HANDOFF_BAD_BUDGETS)/xbar_tile_func_SS.sdc
	env DESIGN=xbar_tile RESULTS_DIR=$(HANDOFF_BAD_BUDGETS) THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_VIEWS=$(HANDOFF_TILE) HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_READ_SDC=$(HANDOFF_BAD_BUDGETS)/xbar_tile_func_SS.sdc \
	  HANDOFF_FIGURES=$(HANDOFF_BAD_BUDGETS)/xbar_tile_func_SS.txt HANDOFF_GROUPS=$(HANDOFF_GROUP_TABLE) \
	  HANDOFF_GROUP_FIGURES=$(HANDOFF_BAD_BUDGETS)/xbar_tile_func_SS.groups.tsv \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit checks/handoff_readback.tcl > $(HANDOFF_BAD_BUDGETS)/readback.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_BAD_BUDGETS)/readback.log; echo "handoff-bad-budgets: the read-back of the bad input failed"; exit 1; }
	@if $(HANDOFF_BAD_COMPARE) --out $(HANDOFF_BAD_BUDGETS)/port_slack.tsv $(HANDOFF_BAD_BUDGETS)/xbar_tile_func_SS.groups.tsv \
	    > $(HANDOFF_BAD_BUDGETS)/compare.log 2>&1; then \
	  cat $(HANDOFF_BAD_BUDGETS)/compare.log; echo "handoff-bad-budgets: the comparison passed a bad input"; exit 1; fi
	@grep -E '^handoff-slack FAIL: xbar_tile func SS \S+ \(output\) ' $(HANDOFF_BAD_BUDGETS)/compare.log \
	  || { tail -n 5 $(HANDOFF_BAD_BUDGETS)/compare.log; echo "handoff-bad-budgets: the comparison failed for another reason"; exit 1; }
	@echo "handoff-bad-budgets: the comparison failed on output delays on their optimistic side"

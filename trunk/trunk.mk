# Release 1.3: the trunk drivers turned to face their gates, on the routed release 1.2 database

TRUNK_BUILD := build/trunk
TRUNK_MOVES := trunk/moves.tsv
TRUNK_BRANCHES := trunk/branches.tsv
TRUNK_VARIANT := $(VARIANT)_trunk
TRUNK_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/colobus_spg/$(TRUNK_VARIANT)
TRUNK_LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/colobus_spg/$(TRUNK_VARIANT)
TRUNK_OUT ?= build/colobus_spg_trunk
TRUNK_SIGNOFF := signoff/colobus_spg_trunk.toml
TRUNK_ENV = TRUNK_START=$(SPARE_RESULTS)/6_final.odb TRUNK_SDC=$(SPARE_RESULTS)/6_1_fill.sdc \
    TRUNK_MOVES=$(TRUNK_MOVES) TRUNK_SLOW_LIBS="$(SYNTH_LIBS)" TRUNK_FAST_LIBS="$(ECO_FAST_LIBS)" \
    TRUNK_PLATFORM=$(PLATFORM_DIR) TRUNK_FILL_CELLS="$(ECO_FILL_CELLS)"

.PHONY: trunk-scratch trunk-layout trunk-signoff trunk-own-routed trunk-handoff

# Route the moved pairs' nets alone on a copy of the release 1.2 database, and read the hops there
trunk-scratch: spare-layout
	@rm -rf $(TRUNK_BUILD)/scratch && mkdir -p $(TRUNK_BUILD)/scratch
	$(TRUNK_ENV) TRUNK_RESULT=$(TRUNK_BUILD)/scratch/unused.odb TRUNK_SCRATCH_DEF=$(TRUNK_BUILD)/scratch/final.def \
	    $(LAYOUT_RUN) -log $(TRUNK_BUILD)/scratch/scratch.log tools/trunk_layout.tcl > /dev/null \
	    || { grep -h "trunk_layout:\|ERROR\|Error" $(TRUNK_BUILD)/scratch/scratch.log | tail -20; exit 1; }
	@grep "^trunk_layout:" $(TRUNK_BUILD)/scratch/scratch.log
	-$(MAKE) --no-print-directory trunk-report DESIGN_OUT=$(TRUNK_BUILD)/scratch > $(TRUNK_BUILD)/scratch/trunk_report.log 2>&1
	@grep "^trunk_report: \(hop\|FAIL\|PASS\|longest\)" $(TRUNK_BUILD)/scratch/trunk_report.log

# Turn the drivers on the routed release 1.2 database, then write the final views as the flow does
$(TRUNK_BUILD)/layout.sha256: FORCE $(SPARE_RESULTS)/6_final.def
	@mkdir -p $(TRUNK_BUILD)
	@$(call update_stamp,$@,$(TRUNK_MOVES) tools/trunk_layout.tcl flow/eco_route.tcl flow/clock_pairs.tcl $(SPARE_RESULTS)/6_final.odb)

$(TRUNK_RESULTS)/6_final.def: $(TRUNK_BUILD)/layout.sha256
	@rm -rf $(TRUNK_RESULTS) $(TRUNK_LOGS) && mkdir -p $(TRUNK_RESULTS) $(TRUNK_LOGS)
	@echo "trunk: turning the trunk drivers on the routed release 1.2 database"
	$(TRUNK_ENV) TRUNK_RESULT=$(TRUNK_RESULTS)/6_1_fill.odb \
	    $(LAYOUT_RUN) -log $(TRUNK_LOGS)/6_0_trunk.log tools/trunk_layout.tcl > /dev/null \
	    || { grep -h "trunk_layout:\|ERROR\|Error" $(TRUNK_LOGS)/6_0_trunk.log | tail -20; exit 1; }
	@grep "^trunk_layout:" $(TRUNK_LOGS)/6_0_trunk.log | tail -30
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(TRUNK_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(TRUNK_VARIANT) do-6_report do-gds > $(TRUNK_LOGS)/6_trunk_final.log 2>&1 \
	    || { tail -20 $(TRUNK_LOGS)/6_trunk_final.log; exit 1; }

trunk-layout: spare-layout $(TRUNK_RESULTS)/6_final.def
	@mkdir -p $(TRUNK_OUT)
	cp $(ECO_SYNTH) $(TRUNK_OUT)/synth.v
	cp $(TRUNK_RESULTS)/6_final.def $(TRUNK_OUT)/final.def
	cp $(TRUNK_RESULTS)/6_final.gds $(TRUNK_OUT)/final.gds
	cp $(TRUNK_RESULTS)/6_final.v $(TRUNK_OUT)/final.v
	@echo "trunk: wrote $(TRUNK_OUT)/synth.v, final.def, final.gds and final.v"

# Judge release 1.3 with its own sign-off configuration
trunk-signoff: trunk-layout
	signoff run $(TRUNK_SIGNOFF) -j $(FLOW_THREADS)

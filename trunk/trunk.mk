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

.PHONY: trunk-scratch trunk-layout trunk-signoff trunk-own-routed trunk-handoff trunk-picture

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

# See the clock report fail on a branch outside its range, on a branch that the layout lacks and on
# a line that it cannot read
CLOCK_SELFTEST_DIR = $(TRUNK_OUT)/clock_selftest

.PHONY: clock-branch-selftest
clock-branch-selftest:
	@test -f $(TRUNK_OUT)/final.def || { echo "clock-branch-selftest: FAIL, no layout at $(TRUNK_OUT)/final.def"; exit 1; }
	@rm -rf $(CLOCK_SELFTEST_DIR) && mkdir -p $(CLOCK_SELFTEST_DIR)
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "u_cg_bin.u_cell" { $$2 = sprintf("%.4f", $$2 + 0.1) } { print }' \
	    $(TRUNK_BRANCHES) > $(CLOCK_SELFTEST_DIR)/branches.tsv
	@printf 'u_cg_absent.u_cell\t2.0\t-0.025\t+0.005\nu_cg_bin.u_cell\ttwo\t-0.025\t+0.005\n' >> $(CLOCK_SELFTEST_DIR)/branches.tsv
	@echo "clock-branch-selftest: clock report on $(TRUNK_OUT)/final.def with a damaged branch table"
	@if $(MAKE) --no-print-directory clock-report DESIGN_OUT=$(TRUNK_OUT) \
	    CLOCK_BRANCH_EXPECT=$(CLOCK_SELFTEST_DIR)/branches.tsv > $(CLOCK_SELFTEST_DIR)/report.log 2>&1; then \
	    echo "clock-branch-selftest: FAIL, the report passed on the damaged table"; exit 1; \
	fi
	@grep "^clock_report: FAIL ." $(CLOCK_SELFTEST_DIR)/report.log | tee $(CLOCK_SELFTEST_DIR)/failures.txt
	@grep -q "FAIL branch u_cg_bin.u_cell: insertion .* outside" $(CLOCK_SELFTEST_DIR)/failures.txt \
	    && grep -q "FAIL branch u_cg_absent.u_cell: in the branch table but not found" $(CLOCK_SELFTEST_DIR)/failures.txt \
	    && grep -q "FAIL branch table: cannot read 'u_cg_bin.u_cell.two" $(CLOCK_SELFTEST_DIR)/failures.txt \
	    && [ "$$(wc -l < $(CLOCK_SELFTEST_DIR)/failures.txt)" -eq 3 ] \
	    && echo "clock-branch-selftest: PASS, the report fails on the shifted branch, the absent one and the unread line alone" \
	    || { echo "clock-branch-selftest: FAIL, the report should fail on those three alone"; exit 1; }

# The project's own checks on the release 1.3 layout
trunk-own-routed: trunk-layout
	@status=0; \
	$(MAKE) --no-print-directory clock-report DESIGN_OUT=$(TRUNK_OUT) CLOCK_BRANCH_EXPECT=$(TRUNK_BRANCHES) \
	    || { echo "trunk-own-routed: clock-report FAILED"; echo "release 1.3: clock-report" >> $(OWN_FAILED); status=1; }; \
	for target in clock-branch-selftest trunk-report trunk-report-selftest; do \
	    $(MAKE) --no-print-directory $$target DESIGN_OUT=$(TRUNK_OUT) TRUNK_HOP_SELFTEST=u_cg_bin.gclk \
	        || { echo "trunk-own-routed: $$target FAILED"; echo "release 1.3: $$target" >> $(OWN_FAILED); status=1; }; \
	done; \
	for target in spare-report spare-report-selftest; do \
	    $(MAKE) --no-print-directory $$target SPARE_OUT=$(TRUNK_OUT) SPARE_MOVED=$(TRUNK_MOVES) \
	        || { echo "trunk-own-routed: $$target FAILED"; echo "release 1.3: $$target" >> $(OWN_FAILED); status=1; }; \
	done; \
	$(MAKE) --no-print-directory equiv-routed-selftest EQUIV_NEEDS= EQUIV_ROUTED_DATABASE=$(TRUNK_RESULTS)/6_final.odb \
	    DESIGN_OUT=$(TRUNK_OUT) EQUIV_RTL_FILES="$(ECO_RTL_FILES)" EQUIV_ROUTED_BUILD=$(TRUNK_BUILD)/equiv_routed \
	    || { echo "trunk-own-routed: equiv-routed FAILED"; echo "release 1.3: equiv-routed" >> $(OWN_FAILED); status=1; }; \
	$(MAKE) --no-print-directory own-checks CHECKS_DEF=$(TRUNK_OUT)/final.def CHECKS_BUILD=build/checks/trunk \
	    CHECKS_SIGNOFF=$(TRUNK_SIGNOFF) RESET_RTL_ROOT=$(ECO_SRC) IDLE_POWER_DESIGN=eco/design.json \
	    || { echo "trunk-own-routed: own-checks FAILED"; echo "release 1.3: own-checks" >> $(OWN_FAILED); status=1; }; \
	exit $$status

# Hand-off views of the release 1.3 layout, and their check
trunk-handoff: trunk-layout
	@$(MAKE) --no-print-directory handoff DESIGN_OUT=$(TRUNK_OUT) IDLE_POWER_DESIGN=eco/design.json
	@$(MAKE) --no-print-directory spare-report SPARE_OUT=$(TRUNK_OUT) SPARE_MOVED=$(TRUNK_MOVES)
	@cp $(TRUNK_OUT)/reports/spare_table.rst $(TRUNK_OUT)/handoff/colobus_spg_spares.rst
	@cp $(TRUNK_OUT)/reports/spare_clusters.csv $(TRUNK_OUT)/handoff/colobus_spg_spare_clusters.csv
	@cd $(TRUNK_OUT)/handoff && sha256sum colobus_spg* > SHA256SUMS && echo "trunk-handoff: spare table added to the views"
	@$(MAKE) --no-print-directory view-check DESIGN_OUT=$(TRUNK_OUT)
	@$(MAKE) --no-print-directory view-check-selftest DESIGN_OUT=$(TRUNK_OUT)

# Draw the gate cluster of releases 1.2 and 1.3 side by side, with the hops and trunks
trunk-picture: doc/trunk_hops.png

doc/trunk_hops.png: $(SPARE_OUT)/final.def $(TRUNK_OUT)/final.def scripts/trunk_picture.py
	klayout -zz -rd panels="release_1.2=$(SPARE_OUT)/final.def release_1.3=$(TRUNK_OUT)/final.def" \
	    -rd lefs="$(SYNTH_LEFS)" -rd box="852 542 884 573" -rd png=$@ -rd image_width=900 -r scripts/trunk_picture.py

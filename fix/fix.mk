# Release 1.4: DISCARDS stops at 15, as a metal-only fix on the spares of the routed release 1.3 database

FIX_BUILD := build/fix
FIX_SRC := $(FIX_BUILD)/src
FIX_PATCHES := $(wildcard fix/rtl.patch fix/model.patch fix/bench.patch)
FIX_RTL_FILES = $(addprefix $(FIX_SRC)/,$(RTL_FILES))
FIX_SYNTH := $(FIX_BUILD)/flow/synth/lanes$(LANES)/colobus_spg.v

.PHONY: fix-src fix-model-check fix-synth

# Copy release 1.1's sources and apply release 1.4's patches on top
$(FIX_BUILD)/src.sha256: FORCE $(ECO_SRC)/applied
	@$(call update_stamp,$@,$(ECO_PATCHES) $(ECO_COPIED) $(FIX_PATCHES))

$(FIX_SRC)/applied: $(FIX_BUILD)/src.sha256
	@rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	@cp -r $(ECO_SRC)/. $(FIX_SRC)/ && rm -f $(FIX_SRC)/applied
	@for patch in $(FIX_PATCHES); do \
	    patch -d $(FIX_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $$patch \
	        || { echo "fix: $$patch does not apply"; exit 1; }; \
	done
	@echo "fix: release 1.1's sources patched for release 1.4 in $(FIX_SRC)"
	@touch $@

fix-src: $(FIX_SRC)/applied

# Check the patched model as the 1.0 one is checked
fix-model-check: fix-src
	cd $(FIX_SRC) && python3 model/check_model.py

# Synthesize release 1.4's RTL with the frozen settings
fix-synth: fix-src
	@$(MAKE) --no-print-directory flow-synth FLOW_BUILD=$(FIX_BUILD)/flow RTL_FILES="$(FIX_RTL_FILES)"

# The fix on the routed release 1.3 database
FIX_MAPPING := fix/mapping.tsv
FIX_VARIANT := $(VARIANT)_fix
FIX_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/colobus_spg/$(FIX_VARIANT)
FIX_LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/colobus_spg/$(FIX_VARIANT)
FIX_OUT ?= build/colobus_spg_fix
FIX_SIGNOFF := signoff/colobus_spg_discards.toml

# Margin that the fix may lose: release 1.3's +0.5822 ns of setup and +0.0592 ns of hold still round
# to +0.582 and +0.059 ns after a loss of 0.7 ps
FIX_MARGIN_LOSS := 0.0007

.PHONY: fix-layout fix-signoff fix-own-routed fix-handoff

# Move the mapped pins on the routed release 1.3 database, then write the final views as the flow does
$(FIX_BUILD)/layout.sha256: FORCE $(TRUNK_RESULTS)/6_final.def
	@mkdir -p $(FIX_BUILD)
	@$(call update_stamp,$@,$(FIX_MAPPING) tools/fix_layout.tcl flow/eco_route.tcl $(TRUNK_RESULTS)/6_final.odb)

$(FIX_RESULTS)/6_final.def: $(FIX_BUILD)/layout.sha256
	@rm -rf $(FIX_RESULTS) $(FIX_LOGS) && mkdir -p $(FIX_RESULTS) $(FIX_LOGS)
	@echo "fix: moving the mapped pins on the routed release 1.3 database"
	FIX_START=$(TRUNK_RESULTS)/6_final.odb FIX_SDC=$(TRUNK_RESULTS)/6_1_fill.sdc FIX_MAPPING=$(FIX_MAPPING) \
	FIX_SLOW_LIBS="$(SYNTH_LIBS)" FIX_FAST_LIBS="$(ECO_FAST_LIBS)" FIX_PLATFORM=$(PLATFORM_DIR) \
	FIX_MARGIN_LOSS=$(FIX_MARGIN_LOSS) FIX_RESULT=$(FIX_RESULTS)/6_1_fill.odb \
	    $(LAYOUT_RUN) -log $(FIX_LOGS)/6_0_fix.log tools/fix_layout.tcl > /dev/null \
	    || { grep -h "fix_layout:\|ERROR\|Error" $(FIX_LOGS)/6_0_fix.log | tail -20; exit 1; }
	@grep "^fix_layout:" $(FIX_LOGS)/6_0_fix.log | tail -40
	cp $(TRUNK_RESULTS)/6_1_fill.sdc $(FIX_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(FIX_VARIANT) do-6_report do-gds > $(FIX_LOGS)/6_fix_final.log 2>&1 \
	    || { tail -20 $(FIX_LOGS)/6_fix_final.log; exit 1; }

fix-layout: trunk-layout fix-synth $(FIX_RESULTS)/6_final.def
	@mkdir -p $(FIX_OUT)
	cp $(FIX_SYNTH) $(FIX_OUT)/synth.v
	cp $(FIX_RESULTS)/6_final.def $(FIX_OUT)/final.def
	cp $(FIX_RESULTS)/6_final.gds $(FIX_OUT)/final.gds
	cp $(FIX_RESULTS)/6_final.v $(FIX_OUT)/final.v
	@echo "fix: wrote $(FIX_OUT)/synth.v, final.def, final.gds and final.v"

# Judge release 1.4 with its own sign-off configuration
fix-signoff: fix-layout
	signoff run $(FIX_SIGNOFF) -j $(FLOW_THREADS)

# Compare the GDS layers of releases 1.3 and 1.4, and the power grids of their DEFs
FIX_LAYER_NAMES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
FIX_METAL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
FIX_LAYERS_SELFTEST_DIR = $(FIX_OUT)/layers_selftest

.PHONY: fix-layers fix-layers-selftest

fix-layers: fix-layout
	@mkdir -p $(FIX_OUT)/reports
	python3 scripts/gds_layers.py $(TRUNK_OUT)/final.gds $(FIX_OUT)/final.gds --names $(FIX_LAYER_NAMES) \
	    --allowed $(FIX_METAL_LAYERS) --defs $(TRUNK_OUT)/final.def $(FIX_OUT)/final.def \
	    --out $(FIX_OUT)/reports/gds_layers.tsv

# See the comparison fail on release 1.3's moved cells and on a changed power grid
fix-layers-selftest:
	@rm -rf $(FIX_LAYERS_SELFTEST_DIR) && mkdir -p $(FIX_LAYERS_SELFTEST_DIR)
	@awk '/^SPECIALNETS/ { grid = 1 } grid && !done && /ROUTED Metal5/ { sub(/ROUTED Metal5 [0-9]+/, "ROUTED Metal5 4000"); done = 1 } \
	    { print }' $(FIX_OUT)/final.def > $(FIX_LAYERS_SELFTEST_DIR)/grid.def
	@cmp -s $(FIX_OUT)/final.def $(FIX_LAYERS_SELFTEST_DIR)/grid.def \
	    && { echo "fix-layers-selftest: FAIL, no Metal5 strap found to widen"; exit 1; } || true
	@echo "fix-layers-selftest: releases 1.2 and 1.3, Activ and GatPoly, with a widened Metal5 strap in the DEF"
	@if python3 scripts/gds_layers.py $(SPARE_OUT)/final.gds $(TRUNK_OUT)/final.gds --names $(FIX_LAYER_NAMES) \
	    --allowed $(FIX_METAL_LAYERS) --layers Activ GatPoly --defs $(FIX_OUT)/final.def $(FIX_LAYERS_SELFTEST_DIR)/grid.def \
	    > $(FIX_LAYERS_SELFTEST_DIR)/report.log 2>&1; then \
	    echo "fix-layers-selftest: FAIL, the comparison passed"; exit 1; \
	fi
	@grep "^gds_layers: FAIL ." $(FIX_LAYERS_SELFTEST_DIR)/report.log | tee $(FIX_LAYERS_SELFTEST_DIR)/failures.txt
	@grep -q "FAIL the power grid (SPECIALNETS)" $(FIX_LAYERS_SELFTEST_DIR)/failures.txt \
	    && grep -q "FAIL 1/0 Activ.drawing differs" $(FIX_LAYERS_SELFTEST_DIR)/failures.txt \
	    && grep -q "FAIL 5/0 GatPoly.drawing differs" $(FIX_LAYERS_SELFTEST_DIR)/failures.txt \
	    && [ "$$(wc -l < $(FIX_LAYERS_SELFTEST_DIR)/failures.txt)" -eq 3 ] \
	    && echo "fix-layers-selftest: PASS, the comparison fails on the grid and on both base layers alone" \
	    || { echo "fix-layers-selftest: FAIL, the comparison should fail on those three alone"; exit 1; }

# The project's own checks on the release 1.4 layout
# The equivalence proof's second self-test turns the spare that decodes the full count into a NAND,
# so that the proof is seen to reach the new logic.
FIX_EQUIV_DAMAGE := s/sg13g2_nor2_1 spare_c08_nor1 /sg13g2_nand2_1 spare_c08_nor1 /

fix-own-routed: fix-layout
	@status=0; \
	$(MAKE) --no-print-directory clock-report DESIGN_OUT=$(FIX_OUT) CLOCK_BRANCH_EXPECT=$(TRUNK_BRANCHES) \
	    || { echo "fix-own-routed: clock-report FAILED"; echo "release 1.4: clock-report" >> $(OWN_FAILED); status=1; }; \
	$(MAKE) --no-print-directory clock-branch-selftest TRUNK_OUT=$(FIX_OUT) \
	    || { echo "fix-own-routed: clock-branch-selftest FAILED"; echo "release 1.4: clock-branch-selftest" >> $(OWN_FAILED); status=1; }; \
	for target in trunk-report trunk-report-selftest; do \
	    $(MAKE) --no-print-directory $$target DESIGN_OUT=$(FIX_OUT) TRUNK_HOP_SELFTEST=u_cg_bin.gclk \
	        || { echo "fix-own-routed: $$target FAILED"; echo "release 1.4: $$target" >> $(OWN_FAILED); status=1; }; \
	done; \
	for target in spare-report spare-report-selftest; do \
	    $(MAKE) --no-print-directory $$target SPARE_OUT=$(FIX_OUT) SPARE_MOVED=$(TRUNK_MOVES) SPARE_MAPPING=$(FIX_MAPPING) \
	        || { echo "fix-own-routed: $$target FAILED"; echo "release 1.4: $$target" >> $(OWN_FAILED); status=1; }; \
	done; \
	for target in fix-layers fix-layers-selftest; do \
	    $(MAKE) --no-print-directory $$target \
	        || { echo "fix-own-routed: $$target FAILED"; echo "release 1.4: $$target" >> $(OWN_FAILED); status=1; }; \
	done; \
	$(MAKE) --no-print-directory equiv-routed-selftest EQUIV_NEEDS= EQUIV_ROUTED_DATABASE=$(FIX_RESULTS)/6_final.odb \
	    DESIGN_OUT=$(FIX_OUT) EQUIV_RTL_FILES="$(FIX_RTL_FILES)" EQUIV_ROUTED_BUILD=$(FIX_BUILD)/equiv_routed \
	    EQUIV_EXTRA_DAMAGE="$(FIX_EQUIV_DAMAGE)" \
	    || { echo "fix-own-routed: equiv-routed FAILED"; echo "release 1.4: equiv-routed" >> $(OWN_FAILED); status=1; }; \
	$(MAKE) --no-print-directory own-checks CHECKS_DEF=$(FIX_OUT)/final.def CHECKS_BUILD=build/checks/fix \
	    CHECKS_SIGNOFF=$(FIX_SIGNOFF) RESET_RTL_ROOT=$(FIX_SRC) IDLE_POWER_DESIGN=fix/design.json \
	    || { echo "fix-own-routed: own-checks FAILED"; echo "release 1.4: own-checks" >> $(OWN_FAILED); status=1; }; \
	exit $$status

# Hand-off views of the release 1.4 layout, and their check
fix-handoff: fix-layout
	@$(MAKE) --no-print-directory handoff DESIGN_OUT=$(FIX_OUT) IDLE_POWER_DESIGN=fix/design.json
	@$(MAKE) --no-print-directory spare-report SPARE_OUT=$(FIX_OUT) SPARE_MOVED=$(TRUNK_MOVES) SPARE_MAPPING=$(FIX_MAPPING)
	@cp $(FIX_OUT)/reports/spare_table.rst $(FIX_OUT)/handoff/colobus_spg_spares.rst
	@cp $(FIX_OUT)/reports/spare_clusters.csv $(FIX_OUT)/handoff/colobus_spg_spare_clusters.csv
	@cp $(FIX_MAPPING) $(FIX_OUT)/handoff/colobus_spg_spare_mapping.tsv
	@cd $(FIX_OUT)/handoff && sha256sum colobus_spg* > SHA256SUMS && echo "fix-handoff: spare table and mapping added to the views"
	@$(MAKE) --no-print-directory view-check DESIGN_OUT=$(FIX_OUT)
	@$(MAKE) --no-print-directory view-check-selftest DESIGN_OUT=$(FIX_OUT)

# Check the macro enables, clock-gate enables and pass lengths on the release 1.4 sources
.PHONY: fix-activity-check
fix-activity-check: fix-src
	@cd $(FIX_SRC) && ACTIVITY_WORK=$(abspath $(FIX_BUILD))/activity ACTIVITY_THREADS=$(CHECKS_THREADS) tb/activity_check.sh

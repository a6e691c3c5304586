# Release 1.2: spare cell clusters on the routed release 1.1 database

SPARE_BUILD := build/spare
SPARE_PLAN := spare/spares.json
SPARE_VARIANT := $(VARIANT)_spare
SPARE_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/colobus_spg/$(SPARE_VARIANT)
SPARE_LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/colobus_spg/$(SPARE_VARIANT)
SPARE_OUT ?= build/colobus_spg_spare
SPARE_SIGNOFF := signoff/colobus_spg_spare.toml

.PHONY: spare-sites spare-layout spare-signoff spare-own-routed spare-handoff

# Choose the cluster sites in the free sites of release 1.1
$(SPARE_BUILD)/sites.sha256: FORCE $(ECO_RESULTS)/6_final.def
	@$(call update_stamp,$@,$(ECO_RESULTS)/6_final.def $(SPARE_PLAN) scripts/spare_sites.py)

$(SPARE_BUILD)/spares.tsv: $(SPARE_BUILD)/sites.sha256
	python3 scripts/spare_sites.py --def $(ECO_RESULTS)/6_final.def --lef $(SYNTH_LEFS) \
	    --plan $(SPARE_PLAN) --out $@

spare-sites: $(SPARE_BUILD)/spares.tsv

# Add the clusters to the routed release 1.1 database, then write the final views as the flow does
$(SPARE_BUILD)/layout.sha256: FORCE $(SPARE_BUILD)/spares.tsv $(ECO_RESULTS)/6_final.def
	@$(call update_stamp,$@,$(SPARE_BUILD)/spares.tsv tools/spare_layout.tcl flow/eco_route.tcl $(ECO_RESULTS)/6_final.odb)

$(SPARE_RESULTS)/6_final.def: $(SPARE_BUILD)/layout.sha256
	@rm -rf $(SPARE_RESULTS) $(SPARE_LOGS) && mkdir -p $(SPARE_RESULTS) $(SPARE_LOGS)
	@echo "spare: adding the clusters to the routed release 1.1 database"
	SPARE_START=$(ECO_RESULTS)/6_final.odb SPARE_SDC=$(ECO_RESULTS)/6_1_fill.sdc SPARE_SITES=$(SPARE_BUILD)/spares.tsv \
	SPARE_SLOW_LIBS="$(SYNTH_LIBS)" SPARE_FAST_LIBS="$(ECO_FAST_LIBS)" SPARE_PLATFORM=$(PLATFORM_DIR) \
	SPARE_FILL_CELLS="$(ECO_FILL_CELLS)" SPARE_RESULT=$(SPARE_RESULTS)/6_1_fill.odb \
	    $(LAYOUT_RUN) -log $(SPARE_LOGS)/6_0_spare.log tools/spare_layout.tcl > /dev/null \
	    || { grep -h "spare_layout:\|ERROR\|Error" $(SPARE_LOGS)/6_0_spare.log | tail -20; exit 1; }
	@grep "^spare_layout:" $(SPARE_LOGS)/6_0_spare.log | tail -20
	cp $(ECO_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) do-6_report do-gds > $(SPARE_LOGS)/6_spare_final.log 2>&1 \
	    || { tail -20 $(SPARE_LOGS)/6_spare_final.log; exit 1; }

spare-layout: eco-layout $(SPARE_RESULTS)/6_final.def
	@mkdir -p $(SPARE_OUT)
	cp $(ECO_SYNTH) $(SPARE_OUT)/synth.v
	cp $(SPARE_RESULTS)/6_final.def $(SPARE_OUT)/final.def
	cp $(SPARE_RESULTS)/6_final.gds $(SPARE_OUT)/final.gds
	cp $(SPARE_RESULTS)/6_final.v $(SPARE_OUT)/final.v
	@echo "spare: wrote $(SPARE_OUT)/synth.v, final.def, final.gds and final.v"

# Judge release 1.2 with its own sign-off configuration
spare-signoff: spare-layout
	signoff run $(SPARE_SIGNOFF) -j $(FLOW_THREADS)

# The project's own checks on the release 1.2 layout
spare-own-routed: spare-layout
	@status=0; \
	for target in clock-report trunk-report trunk-report-selftest; do \
	    $(MAKE) --no-print-directory $$target DESIGN_OUT=$(SPARE_OUT) \
	        || { echo "spare-own-routed: $$target FAILED"; echo "release 1.2: $$target" >> $(OWN_FAILED); status=1; }; \
	done; \
	for target in spare-report spare-report-selftest; do \
	    $(MAKE) --no-print-directory $$target \
	        || { echo "spare-own-routed: $$target FAILED"; echo "release 1.2: $$target" >> $(OWN_FAILED); status=1; }; \
	done; \
	$(MAKE) --no-print-directory equiv-routed-selftest EQUIV_NEEDS= EQUIV_ROUTED_DATABASE=$(SPARE_RESULTS)/6_final.odb \
	    DESIGN_OUT=$(SPARE_OUT) EQUIV_RTL_FILES="$(ECO_RTL_FILES)" EQUIV_ROUTED_BUILD=$(SPARE_BUILD)/equiv_routed \
	    || { echo "spare-own-routed: equiv-routed FAILED"; echo "release 1.2: equiv-routed" >> $(OWN_FAILED); status=1; }; \
	$(MAKE) --no-print-directory own-checks CHECKS_DEF=$(SPARE_OUT)/final.def CHECKS_BUILD=build/checks/spare \
	    CHECKS_SIGNOFF=$(SPARE_SIGNOFF) RESET_RTL_ROOT=$(ECO_SRC) IDLE_POWER_DESIGN=eco/design.json \
	    || { echo "spare-own-routed: own-checks FAILED"; echo "release 1.2: own-checks" >> $(OWN_FAILED); status=1; }; \
	exit $$status

# Hand-off views of the release 1.2 layout, and their check
spare-handoff: spare-layout
	@$(MAKE) --no-print-directory handoff DESIGN_OUT=$(SPARE_OUT) IDLE_POWER_DESIGN=eco/design.json
	@$(MAKE) --no-print-directory spare-report
	@cp $(SPARE_OUT)/reports/spare_table.rst $(SPARE_OUT)/handoff/colobus_spg_spares.rst
	@cp $(SPARE_OUT)/reports/spare_clusters.csv $(SPARE_OUT)/handoff/colobus_spg_spare_clusters.csv
	@cd $(SPARE_OUT)/handoff && sha256sum colobus_spg* > SHA256SUMS && echo "spare-handoff: spare table added to the views"
	@$(MAKE) --no-print-directory view-check DESIGN_OUT=$(SPARE_OUT)
	@$(MAKE) --no-print-directory view-check-selftest DESIGN_OUT=$(SPARE_OUT)

include spare/report.mk

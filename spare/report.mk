# Spare-cell report of release 1.2

SPARE_OUT ?= build/colobus_spg_spare
SPARE_BASE ?= build/colobus_spg_sat/final.def
SPARE_PLAN ?= spare/spares.json
SPARE_SELFTEST_DIR = $(SPARE_OUT)/spare_selftest
# SPARE_MOVED lists base cells that a later release moves on purpose (release 1.3: trunk/moves.tsv)
SPARE_MOVED ?=
# SPARE_MAPPING holds the pin moves of a metal-only fix on the spares (release 1.4: fix/mapping.tsv)
SPARE_MAPPING ?=
SPARE_REPORT = python3 scripts/spare_report.py --base $(SPARE_BASE) --lef $(SYNTH_LEFS) --plan $(SPARE_PLAN) \
    $(if $(SPARE_MOVED),--moved $(SPARE_MOVED)) $(if $(SPARE_MAPPING),--mapping $(SPARE_MAPPING))
SPARE_DAMAGED = floating no_cluster $(if $(SPARE_MAPPING),mapping floating_used)

.PHONY: spare-report spare-report-selftest

# Check the spare clusters of the layout against the plan
spare-report:
	@test -f $(SPARE_OUT)/final.def || { echo "spare-report: FAIL, no layout at $(SPARE_OUT)/final.def"; exit 1; }
	@mkdir -p $(SPARE_OUT)/reports
	@$(SPARE_REPORT) --def $(SPARE_OUT)/final.def --table $(SPARE_OUT)/reports/spare_table.rst \
	    --clusters $(SPARE_OUT)/reports/spare_clusters.csv

# See the report fail on a floating spare input and on a missing cluster, and with a mapping on a mapped input
# moved back and on a floating input of a used spare
spare-report-selftest:
	@test -f $(SPARE_OUT)/final.def || { echo "spare-report-selftest: FAIL, no layout at $(SPARE_OUT)/final.def"; exit 1; }
	@rm -rf $(SPARE_SELFTEST_DIR) && mkdir -p $(SPARE_SELFTEST_DIR)
	@python3 scripts/damage_spare_def.py $(SPARE_OUT)/final.def $(SPARE_SELFTEST_DIR) --plan $(SPARE_PLAN) \
	    $(if $(SPARE_MAPPING),--mapping $(SPARE_MAPPING))
	@echo "spare-report-selftest: report on the layout"
	@$(SPARE_REPORT) --def $(SPARE_OUT)/final.def > $(SPARE_SELFTEST_DIR)/layout.log 2>&1; \
	grep -q "^spare_report: \(PASS\|FAIL\)$$" $(SPARE_SELFTEST_DIR)/layout.log \
	    || { echo "spare-report-selftest: FAIL, no verdict on the layout"; exit 1; }; \
	grep "^spare_report: FAIL ." $(SPARE_SELFTEST_DIR)/layout.log > $(SPARE_SELFTEST_DIR)/layout_failures.txt; \
	status=0; \
	for copy in $(SPARE_DAMAGED); do \
	    echo "spare-report-selftest: report on $$copy.def"; \
	    $(SPARE_REPORT) --def $(SPARE_SELFTEST_DIR)/$$copy.def > $(SPARE_SELFTEST_DIR)/$$copy.log 2>&1; \
	    code=$$?; \
	    grep "^spare_report: FAIL ." $(SPARE_SELFTEST_DIR)/$$copy.log \
	        | grep -v -x -F -f $(SPARE_SELFTEST_DIR)/layout_failures.txt > $(SPARE_SELFTEST_DIR)/$$copy.new; \
	    sed 's/^/    /' $(SPARE_SELFTEST_DIR)/$$copy.new; \
	    if [ $$code -eq 1 ] && grep -q "^spare_report: FAIL$$" $(SPARE_SELFTEST_DIR)/$$copy.log \
	        && grep -q -x -F "spare_report: FAIL $$(cat $(SPARE_SELFTEST_DIR)/$$copy.txt)" $(SPARE_SELFTEST_DIR)/$$copy.new; then \
	        echo "spare-report-selftest: $$copy.def fails as it must, on $$(cat $(SPARE_SELFTEST_DIR)/$$copy.txt)"; \
	    else \
	        echo "spare-report-selftest: FAIL, the report (exit $$code) should fail on $$(cat $(SPARE_SELFTEST_DIR)/$$copy.txt)"; \
	        status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "spare-report-selftest: PASS"; else echo "spare-report-selftest: FAIL"; fi; \
	exit $$status

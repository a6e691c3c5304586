# colobus_spg

include tools/flow.mk

.PHONY: synth synth-counts floorplan place ci-flow cts route gds layout signoff

# Synthesize at LANES (8 unless given)
synth: flow-synth

# Count cells at LANES 8, 9 and 10
synth-counts: flow-synth-counts

# Count cells by unit, with the units kept apart in a synthesis of their own
.PHONY: synth-units cell-census
synth-units: flow-synth-units

# Count the cells that placement and routing add, by the step that adds them
cell-census: flow-ci $(DESIGN_OUT)/final.def
	python3 scripts/cell_census.py --synth $(SYNTH_NETLIST) $(PLACED_DEF) $(DESIGN_OUT)/final.def

# Lay out through the floorplan and the power grid
floorplan: flow-floorplan

# Lay out through detailed placement
place: flow-place

# Place and check the layout for CI, and write the placed DEF
ci-flow: flow-ci

# Build the clock tree and repair timing behind it
cts: flow-cts

# Route, repair antennas and fill
route: flow-route

# Write the final DEF and the merged GDS into build/colobus_spg
gds layout: flow-layout

# Build release 1.0 from RTL, releases 1.1 to 1.4 from the routed databases before them and release
# 2.0 from its own sources, then judge the six layouts. The six sign-offs run in the background,
# SIGNOFF_PARALLEL at a time on SIGNOFF_THREADS threads each, while the project's own checks run on
# the six layouts one after the other; release 2.0's sign-off starts first. Every step runs to the end, the own checks that failed are
# listed last, and any failure fails the target.
OWN_FAILED ?= build/own_failed.txt
SIGNOFF_PARALLEL ?= 3
SIGNOFF_THREADS ?= 4
SIGNOFF_CONFIGS = $(R20_SIGNOFF) signoff/colobus_spg.toml signoff/colobus_spg_sat.toml $(SPARE_SIGNOFF) \
    $(TRUNK_SIGNOFF) $(FIX_SIGNOFF)

signoff: flow-layout eco-layout spare-layout trunk-layout fix-layout r20-layout
	@mkdir -p $(dir $(OWN_FAILED)) build/signoff && rm -f $(OWN_FAILED) && touch $(OWN_FAILED); \
	echo "signoff: $(words $(SIGNOFF_CONFIGS)) sign-offs in the background, $(SIGNOFF_PARALLEL) at a time"; \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_PARALLEL) -I {} sh -c \
	    'name=$$(basename {} .toml); signoff run {} -j $(SIGNOFF_THREADS) --out build/signoff/$$name \
	        > build/signoff/$$name.log 2>&1; code=$$?; echo "signoff: $$name exit $$code, $$(tail -1 build/signoff/$$name.log)"; exit $$code' \
	    > build/signoff/verdicts.txt 2>&1 & signoffs=$$!; \
	status=0; \
	$(MAKE) --no-print-directory own-routed || status=1; \
	$(MAKE) --no-print-directory eco-own-routed || status=1; \
	$(MAKE) --no-print-directory spare-own-routed || status=1; \
	$(MAKE) --no-print-directory trunk-own-routed || status=1; \
	$(MAKE) --no-print-directory fix-own-routed || status=1; \
	$(MAKE) --no-print-directory r20-own-routed || status=1; \
	echo "signoff: own checks done, waiting for the sign-offs"; \
	wait $$signoffs || status=1; \
	cat build/signoff/verdicts.txt; \
	[ "$$(grep -c "exit 0, SIGNOFF \(PASS\|OPEN\)" build/signoff/verdicts.txt)" -eq $(words $(SIGNOFF_CONFIGS)) ] || status=1; \
	if [ -s $(OWN_FAILED) ]; then \
	    echo "signoff: own checks that failed:"; sed 's/^/    /' $(OWN_FAILED); \
	else \
	    echo "signoff: every own check passed on the six layouts"; \
	fi; \
	exit $$status

# The project's own checks on the routed design
.PHONY: own-routed
own-routed: $(DESIGN_OUT)/final.def
	@status=0; \
	for target in clock-report trunk-report trunk-report-selftest layout-targets layout-targets-selftest equiv-routed equiv-routed-selftest; do \
	    $(MAKE) --no-print-directory $$target || { echo "own-routed: $$target FAILED"; echo "release 1.0: $$target" >> $(OWN_FAILED); status=1; }; \
	done; \
	$(MAKE) --no-print-directory own-checks CHECKS_DEF=$(DESIGN_OUT)/final.def CHECKS_BUILD=build/checks/routed \
	    || { echo "own-routed: own-checks FAILED"; echo "release 1.0: own-checks" >> $(OWN_FAILED); status=1; }; \
	exit $$status

# Reports on the routed design
REPORT_ENV = REPORT_DEF=$(DESIGN_OUT)/final.def REPORT_LEFS="$(SYNTH_LEFS)" REPORT_LIBS="$(SYNTH_LIBS)" \
    REPORT_SDC=$(FLOW_SDC) REPORT_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REPORT_DIR=$(DESIGN_OUT)/reports
LAYOUT_RUN = $(CHECK_PNR)
# OpenROAD runs the steps that scale the extracted RC to a corner, which the layout tool lacks
OPENROAD_RUN = openroad -exit -no_splash -threads $(FLOW_THREADS)

.PHONY: clock-report trunk-report picture

$(DESIGN_OUT)/final.def $(DESIGN_OUT)/final.gds:
	$(MAKE) flow-layout

# Check clock insertion, skew and SRAM capture skew at the slow corner
clock-report: $(DESIGN_OUT)/final.def
	$(REPORT_ENV) $(OPENROAD_RUN) scripts/clock_report.tcl

# Check that the clock trunks run on Metal4 and Metal5 at double width and double spacing
trunk-report: $(DESIGN_OUT)/final.def
	$(REPORT_ENV) $(LAYOUT_RUN) scripts/trunk_report.tcl

# See the trunk report fail on a signal wire put at single spacing beside a trunk, and on no other wire,
# on a root taper stretched past the pin reach and, where TRUNK_HOP_SELFTEST names a hop, on that hop
# carried past the pin reach
TRUNK_SELFTEST_DIR ?= $(DESIGN_OUT)/trunk_selftest

.PHONY: trunk-report-selftest
trunk-report-selftest: $(DESIGN_OUT)/final.def
	@rm -rf $(TRUNK_SELFTEST_DIR) && mkdir -p $(TRUNK_SELFTEST_DIR)
	@python3 scripts/damage_trunk_def.py $(DESIGN_OUT)/final.def $(TRUNK_SELFTEST_DIR)/damaged.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --expect $(TRUNK_SELFTEST_DIR)/expected.txt
	@echo "trunk-report-selftest: report on the routed DEF"
	@$(REPORT_ENV) $(LAYOUT_RUN) scripts/trunk_report.tcl > $(TRUNK_SELFTEST_DIR)/routed.log 2>&1; \
	grep -q "^trunk_report: \(PASS\|FAIL$$\)" $(TRUNK_SELFTEST_DIR)/routed.log \
	    || { echo "trunk-report-selftest: FAIL, no verdict on the routed DEF"; exit 1; }
	@echo "trunk-report-selftest: report on the damaged DEF"
	@if $(REPORT_ENV) REPORT_DEF=$(TRUNK_SELFTEST_DIR)/damaged.def $(LAYOUT_RUN) scripts/trunk_report.tcl \
	    > $(TRUNK_SELFTEST_DIR)/damaged.log 2>&1; then \
	    echo "trunk-report-selftest: FAIL, the report passed on the damaged DEF"; exit 1; \
	fi
	@cd $(TRUNK_SELFTEST_DIR) && grep "^trunk_report: FAIL ." routed.log > routed_failures.txt; \
	grep "^trunk_report: FAIL ." damaged.log | grep -v -x -F -f routed_failures.txt > new_failures.txt; \
	cat new_failures.txt; \
	if [ "$$(wc -l < new_failures.txt)" -eq 1 ] && grep -q -F -f expected.txt new_failures.txt; then \
	    echo "trunk-report-selftest: the report fails on the damaged trunk wire alone"; \
	else \
	    echo "trunk-report-selftest: FAIL, the report should fail on $$(cat expected.txt) alone"; exit 1; \
	fi
	@echo "trunk-report-selftest: report on a DEF with the root's taper stretched past the pin reach"
	@python3 scripts/damage_trunk_taper.py $(DESIGN_OUT)/final.def $(TRUNK_SELFTEST_DIR)/stretched.def \
	    --stretch clock_root_trunk --length 12 > $(TRUNK_SELFTEST_DIR)/stretch.log 2>&1 \
	    || { cat $(TRUNK_SELFTEST_DIR)/stretch.log; echo "trunk-report-selftest: FAIL, no stretched copy"; exit 1; }
	@if $(REPORT_ENV) REPORT_DEF=$(TRUNK_SELFTEST_DIR)/stretched.def $(LAYOUT_RUN) scripts/trunk_report.tcl \
	    > $(TRUNK_SELFTEST_DIR)/stretched.log 2>&1; then \
	    echo "trunk-report-selftest: FAIL, the report passed on the stretched taper"; exit 1; \
	fi
	@if grep "^trunk_report: FAIL .*taper of .* on clock_root_trunk, over the .* pin reach" $(TRUNK_SELFTEST_DIR)/stretched.log; then \
	    echo "trunk-report-selftest: PASS, the report fails on the damaged trunk wire and on the stretched taper"; \
	else \
	    echo "trunk-report-selftest: FAIL, the report did not name the stretched taper"; exit 1; \
	fi
	@if [ -n "$(TRUNK_HOP_SELFTEST)" ]; then \
	    echo "trunk-report-selftest: report on a DEF with the hop $(TRUNK_HOP_SELFTEST) lengthened past the pin reach"; \
	    python3 scripts/damage_trunk_taper.py $(DESIGN_OUT)/final.def $(TRUNK_SELFTEST_DIR)/long_hop.def \
	        --lengthen-hop $(TRUNK_HOP_SELFTEST) --length 10 > $(TRUNK_SELFTEST_DIR)/long_hop_damage.log 2>&1 \
	        || { cat $(TRUNK_SELFTEST_DIR)/long_hop_damage.log; echo "trunk-report-selftest: FAIL, no lengthened hop"; exit 1; }; \
	    if $(REPORT_ENV) REPORT_DEF=$(TRUNK_SELFTEST_DIR)/long_hop.def $(LAYOUT_RUN) scripts/trunk_report.tcl \
	        > $(TRUNK_SELFTEST_DIR)/long_hop.log 2>&1; then \
	        echo "trunk-report-selftest: FAIL, the report passed on the lengthened hop"; exit 1; \
	    fi; \
	    if grep "^trunk_report: FAIL hop .*: $(TRUNK_HOP_SELFTEST) runs .* on Metal3 .* beyond the .* pin reach" \
	        $(TRUNK_SELFTEST_DIR)/long_hop.log; then \
	        echo "trunk-report-selftest: PASS, the report fails on the lengthened hop too"; \
	    else \
	        echo "trunk-report-selftest: FAIL, the report did not name the lengthened hop"; exit 1; \
	    fi; \
	fi

# Hand-off views of the routed block, each timing corner in a session of its own
# Each corner entry: corner, the SRAMs' view of it, sign-off's capacitance scale, role.
HANDOFF_DIR := $(DESIGN_OUT)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow_1p08V_125C:slow_1p08V_125C:1.12:slow typ_1p20V_25C:typ_1p20V_25C:1.0:typical \
                   fast_1p32V_m40C:fast_1p32V_m55C:0.88:fast
HANDOFF_RUN = openroad -exit -no_splash -threads 1
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(DESIGN_OUT)/final.def HANDOFF_LEFS="$(SYNTH_LEFS)" \
    HANDOFF_ROOT=$(CURDIR) HANDOFF_PINS=flow/colobus_spg.pins HANDOFF_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: handoff view-check view-check-selftest
handoff: $(DESIGN_OUT)/final.def $(DESIGN_OUT)/final.gds
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	@echo "handoff: abstract, netlist, pin table and scan chains"
	@$(HANDOFF_ENV) HANDOFF_VIEW=layout $(LAYOUT_RUN) scripts/handoff.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/layout.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/layout.log
	@echo "handoff: parasitics, timing views and constraints, three corners side by side"
	@pids=""; for entry in $(HANDOFF_CORNERS); do \
	    set -- $$(echo $$entry | tr : ' '); corner=$$1; sram=$$2; factor=$$3; role=$$4; \
	    libs="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$corner.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$$sram.lib)"; \
	    ( export $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_ROLE=$$role; \
	      HANDOFF_VIEW=timing HANDOFF_MODE=func HANDOFF_RC_FACTOR=$$factor HANDOFF_SDC=$(FLOW_SDC) \
	          $(HANDOFF_RUN) scripts/handoff.tcl > $(HANDOFF_WORK)/$$corner.log 2>&1 || exit 1; \
	      for mode in func shift; do \
	          HANDOFF_VIEW=constraints HANDOFF_MODE=$$mode HANDOFF_SDC=flow/constraints/colobus_spg_$$mode.sdc \
	              $(HANDOFF_RUN) scripts/handoff.tcl > $(HANDOFF_WORK)/$${mode}_$$corner.log 2>&1 || exit 1; \
	      done ) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^handoff:\|^Error" $(HANDOFF_WORK)/*_1p*.log; exit $$status
	@echo "handoff: clock trunk segments"
	@$(REPORT_ENV) TRUNK_TABLE=$(HANDOFF_DIR)/colobus_spg_trunks.csv $(LAYOUT_RUN) scripts/trunk_report.tcl \
	    > $(HANDOFF_WORK)/trunks.log 2>&1; true
	@grep "^trunk_report: .*rows written" $(HANDOFF_WORK)/trunks.log \
	    || { tail -5 $(HANDOFF_WORK)/trunks.log; echo "handoff: FAIL, no trunk table written"; exit 1; }
	@grep "^trunk_report: \(PASS\|FAIL$$\)" $(HANDOFF_WORK)/trunks.log > $(HANDOFF_DIR)/colobus_spg_trunk_verdict.txt \
	    && cat $(HANDOFF_DIR)/colobus_spg_trunk_verdict.txt || { echo "handoff: FAIL, the trunk report gave no verdict"; exit 1; }
	@echo "handoff: idle power"
	@$(MAKE) --no-print-directory idle-power CHECKS_DEF=$(DESIGN_OUT)/final.def CHECKS_BUILD=$(HANDOFF_WORK)/checks \
	    CHECKS_THREADS=4 > $(HANDOFF_WORK)/idle_power.log 2>&1 || { tail -5 $(HANDOFF_WORK)/idle_power.log; exit 1; }
	@grep "^idle_power:" $(HANDOFF_WORK)/idle_power.log > $(HANDOFF_DIR)/colobus_spg_idle_power.txt
	@grep -q "^idle_power: PASS" $(HANDOFF_DIR)/colobus_spg_idle_power.txt \
	    || { echo "handoff: FAIL, the idle-power check gave no figure"; exit 1; }
	@tail -1 $(HANDOFF_DIR)/colobus_spg_idle_power.txt
	cp $(DESIGN_OUT)/final.gds $(HANDOFF_DIR)/colobus_spg.gds
	@cd $(HANDOFF_DIR) && ls colobus_spg* && sha256sum colobus_spg* > SHA256SUMS

# Check the hand-off views as the chip team reads them, three copies side by side
VIEW_CHECK_ARGS = --handoff $(HANDOFF_DIR) --def $(DESIGN_OUT)/final.def --pins flow/colobus_spg.pins \
    --lefs $(SYNTH_LEFS) --platform $(PLATFORM_DIR) --sram-dir $(SRAM_DIR) --srams $(SRAMS)

view-check:
	@python3 scripts/view_check.py $(VIEW_CHECK_ARGS) --work $(HANDOFF_WORK)/view_check

# See the view check fail on a pin swap in the abstract and on a view of the wrong corner
view-check-selftest:
	@python3 scripts/view_check.py $(VIEW_CHECK_ARGS) --work $(HANDOFF_WORK)/view_check --selftest

# Release 1.1 ECO
include eco/eco.mk
include spare/spare.mk
include trunk/trunk.mk
include fix/fix.mk
include r20/r20.mk

# Draw the routed release 1.4 layout with its spare clusters, the ones that the fix uses, and the
# clock trunks
picture: doc/layout.png

doc/layout.png: $(FIX_OUT)/final.def $(FIX_MAPPING) scripts/layout_picture.py
	klayout -zz -rd def_file=$(FIX_OUT)/final.def -rd lefs="$(SYNTH_LEFS)" -rd mapping=$(FIX_MAPPING) -rd png=$@ \
	    -rd image_width=560 -r scripts/layout_picture.py

# CI checks
include tools/checks.mk
include scripts/checks.mk
include scripts/checks_own.mk

.PHONY: ci model-check cases-check signoff-function

# Check the reference model against exact arithmetic
model-check:
	python3 model/check_model.py

# Check that the committed vectors are what the generator writes
cases-check:
	python3 tests/cases/gen_cases.py
	python3 tests/cases/config_reset/gen_cases.py
	git diff --exit-code --stat -- tests/cases && echo "cases-check: PASS" || { echo "cases-check: FAIL, regenerated vectors differ"; exit 1; }

# Sign off function: lock, design, bench, coverage and mutants
signoff-function:
	signoff run signoff/colobus_spg.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# Sign off the function of release 1.1: lock, design and bench on the patched sources
.PHONY: signoff-function-sat
signoff-function-sat: eco-src
	signoff run signoff/colobus_spg_sat.toml --only lock,design,bench -j 6 --out build/signoff/function_sat

# Sign off lock and design of release 1.2, whose sources are those of release 1.1
.PHONY: signoff-function-spare
signoff-function-spare: eco-src
	signoff run $(SPARE_SIGNOFF) --only lock,design -j 6 --out build/signoff/function_spare

# Sign off lock and design of release 1.3, whose sources are those of release 1.1
.PHONY: signoff-function-trunk
signoff-function-trunk: eco-src
	signoff run $(TRUNK_SIGNOFF) --only lock,design -j 6 --out build/signoff/function_trunk

# Sign off lock and design of release 1.4 on its patched sources
.PHONY: signoff-function-discards
signoff-function-discards: fix-src
	signoff run $(FIX_SIGNOFF) --only lock,design -j 6 --out build/signoff/function_discards

# Run every CI check
# Release 2.0's flow through placement, with its equivalence, layout targets and early sign-off
# (ci-r20), takes the place of release 1.0's in CI, which then ran about 20 minutes; release 1.0
# still builds to GDS in make signoff.
ci: model-check cases-check signoff-function eco-model-check eco-cases-check signoff-function-sat signoff-function-spare signoff-function-trunk fix-model-check signoff-function-discards eco-activity-check fix-activity-check activity-check activity-check-selftest r20-activity-check r20-activity-check-selftest r20-config-reset r20-config-reset-selftest ci-r20

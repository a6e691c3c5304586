# Release 1.1: saturation status as a functional ECO on the routed 1.0 database

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.sh model/*.py tests/cases/*.*))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH := $(ECO_BUILD)/flow/synth/lanes$(LANES)/colobus_spg.v
ECO_VARIANT := $(VARIANT)_sat
ECO_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/colobus_spg/$(ECO_VARIANT)
ECO_LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/colobus_spg/$(ECO_VARIANT)
ECO_OUT := build/colobus_spg_sat
ECO_SIGNOFF := signoff/colobus_spg_sat.toml
ECO_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
ECO_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

.PHONY: eco eco-src eco-synth eco-netlist eco-layout eco-signoff eco-own-routed eco-cases-check eco-model-check

# Copy the sources and apply the patches
$(ECO_BUILD)/src.sha256: FORCE
	@$(call update_stamp,$@,$(ECO_PATCHES) $(ECO_COPIED))

$(ECO_SRC)/applied: $(ECO_BUILD)/src.sha256
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $$patch \
	        || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco: sources patched in $(ECO_SRC)"
	@touch $@

eco-src: $(ECO_SRC)/applied

# Check the patched model and the patched vectors as the 1.0 ones are checked
eco-model-check: eco-src
	cd $(ECO_SRC) && python3 model/check_model.py

eco-cases-check: eco-src
	@cd $(ECO_SRC) && cp -r tests/cases ../cases_committed && python3 tests/cases/gen_cases.py \
	    && diff -r --brief ../cases_committed tests/cases && echo "eco-cases-check: PASS" \
	    || { echo "eco-cases-check: FAIL, regenerated vectors differ from the patch"; exit 1; }; \
	status=$$?; rm -rf ../cases_committed; exit $$status

# Synthesize the changed RTL with the frozen settings
# The synthesis stamps its inputs' content, so this redoes it only for changed sources.
eco-synth: eco-src
	@$(MAKE) --no-print-directory flow-synth FLOW_BUILD=$(ECO_BUILD)/flow RTL_FILES="$(ECO_RTL_FILES)"

# Give the changed netlist the scan chains of the routed 1.0 design
$(ECO_BUILD)/layout_1p0.v: $(DESIGN_OUT)/final.def
	@mkdir -p $(@D)
	@NETLIST_LEFS="$(SYNTH_LEFS)" NETLIST_DEF=$< NETLIST_VERILOG=$@ \
	    $(LAYOUT_RUN) scripts/def_netlist.tcl > $(ECO_BUILD)/layout_1p0.log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/layout_1p0.log; exit 1; }

$(ECO_BUILD)/colobus_spg_scan.v: eco-synth $(ECO_BUILD)/layout_1p0.v eco/scan_netlist.py
	python3 eco/scan_netlist.py --synth $(ECO_SYNTH) --layout $(ECO_BUILD)/layout_1p0.v \
	    --def $(DESIGN_OUT)/final.def --out $@ --report $(ECO_BUILD)/changes.txt

eco-netlist: $(ECO_BUILD)/colobus_spg_scan.v

# Apply the ECO to the routed 1.0 database, then write the final views as the flow does
$(ECO_BUILD)/layout.sha256: FORCE $(ECO_BUILD)/colobus_spg_scan.v
	@$(call update_stamp,$@,$(ECO_BUILD)/colobus_spg_scan.v tools/eco_layout.tcl flow/eco_route.tcl $(RESULTS)/6_final.odb)

$(ECO_RESULTS)/6_final.def: $(ECO_BUILD)/layout.sha256
	@rm -rf $(ECO_RESULTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	@echo "eco: changing the routed 1.0 database"
	ECO_START=$(RESULTS)/6_final.odb ECO_SDC=$(RESULTS)/6_final.sdc ECO_NETLIST=$(ECO_BUILD)/colobus_spg_scan.v \
	ECO_SLOW_LIBS="$(SYNTH_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" ECO_PLATFORM=$(PLATFORM_DIR) \
	ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_RESULT=$(ECO_RESULTS)/6_1_fill.odb \
	    $(LAYOUT_RUN) -log $(ECO_LOGS)/6_0_eco.log tools/eco_layout.tcl > /dev/null \
	    || { grep -h "eco_layout:\|ERROR\|Error" $(ECO_LOGS)/6_0_eco.log | tail -20; exit 1; }
	@grep "^eco_layout:" $(ECO_LOGS)/6_0_eco.log | grep -v "^eco_layout: new " | tail -40
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > $(ECO_LOGS)/6_eco_final.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/6_eco_final.log; exit 1; }

eco-layout eco: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(ECO_OUT)
	cp $(ECO_SYNTH) $(ECO_OUT)/synth.v
	cp $(ECO_RESULTS)/6_final.def $(ECO_OUT)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/final.gds
	@echo "eco: wrote $(ECO_OUT)/synth.v, final.def and final.gds"

# The project's own checks on the ECO layout
eco-own-routed: eco-layout
	@status=0; \
	for target in clock-report trunk-report trunk-report-selftest; do \
	    $(MAKE) --no-print-directory $$target DESIGN_OUT=$(ECO_OUT) || { echo "eco-own-routed: $$target FAILED"; echo "release 1.1: $$target" >> $(OWN_FAILED); status=1; }; \
	done; \
	$(MAKE) --no-print-directory equiv-routed-selftest EQUIV_NEEDS= EQUIV_ROUTED_DATABASE=$(ECO_RESULTS)/6_final.odb \
	    DESIGN_OUT=$(ECO_OUT) EQUIV_RTL_FILES="$(ECO_RTL_FILES)" EQUIV_ROUTED_BUILD=$(ECO_BUILD)/equiv_routed \
	    || { echo "eco-own-routed: equiv-routed FAILED"; echo "release 1.1: equiv-routed" >> $(OWN_FAILED); status=1; }; \
	$(MAKE) --no-print-directory own-checks CHECKS_DEF=$(ECO_OUT)/final.def CHECKS_BUILD=build/checks/eco \
	    CHECKS_SIGNOFF=$(ECO_SIGNOFF) RESET_RTL_ROOT=$(ECO_SRC) IDLE_POWER_DESIGN=eco/design.json \
	    || { echo "eco-own-routed: own-checks FAILED"; echo "release 1.1: own-checks" >> $(OWN_FAILED); status=1; }; \
	exit $$status

# Judge the ECO with its own sign-off configuration
eco-signoff: eco-layout
	signoff run $(ECO_SIGNOFF) -j $(FLOW_THREADS)

# Hand-off views of the ECO layout, and their check
.PHONY: eco-handoff
eco-handoff: eco-layout
	@$(MAKE) --no-print-directory handoff DESIGN_OUT=$(ECO_OUT) IDLE_POWER_DESIGN=eco/design.json
	@$(MAKE) --no-print-directory view-check DESIGN_OUT=$(ECO_OUT)
	@$(MAKE) --no-print-directory view-check-selftest DESIGN_OUT=$(ECO_OUT)

# Check the macro enables, clock-gate enables and pass lengths on the release 1.1 sources
.PHONY: eco-activity-check
eco-activity-check: eco-src
	@cd $(ECO_SRC) && ACTIVITY_WORK=$(abspath $(ECO_BUILD))/activity ACTIVITY_THREADS=$(CHECKS_THREADS) tb/activity_check.sh

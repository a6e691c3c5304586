# colobus_spg own checks of targets that sign-off does not measure

include tools/gate_sim.mk

CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_SIGNOFF ?= signoff/colobus_spg.toml

# Layout whose netlist the checks read: the placed DEF now, build/colobus_spg/final.def once routed
CHECKS_DEF ?= $(PLACED_DEF)

CHECKS_TYPICAL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
CHECKS_SRAM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)
CHECKS_MODE_SDC = flow/constraints/colobus_spg_func.sdc

.PHONY: scan-shift scan-shift-selftest reset-outputs derate-check idle-power idle-power-selftest own-checks
.PHONY: idle-power-listed-selftest
.PHONY: activity-check activity-check-selftest

# Shift a pattern through every scan chain of the layout's netlist
scan-shift:
	@SCAN_DEF=$(CHECKS_DEF) SCAN_LEFS="$(SYNTH_LEFS)" SCAN_WORK=$(CHECKS_BUILD)/scan \
	SCAN_SRAM_MODELS="$(CHECKS_SRAM_MODELS)" scripts/scan_shift.sh

# See the scan shift fail on a copy of the netlist with chain 3 cut
scan-shift-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@SCAN_DEF=$(CHECKS_DEF) SCAN_LEFS="$(SYNTH_LEFS)" SCAN_WORK=$(CHECKS_BUILD)/scan_cut \
	SCAN_SRAM_MODELS="$(CHECKS_SRAM_MODELS)" SCAN_BREAK_CHAIN=3 scripts/scan_shift.sh \
	    > $(CHECKS_BUILD)/scan_shift_cut.log 2>&1; \
	code=$$?; grep "cut at\|ERROR chain 3\|^scan_shift: PASS\|^scan_shift: FAIL" $(CHECKS_BUILD)/scan_shift_cut.log | head -4; \
	if [ $$code -ne 0 ] && grep -q "^scan_shift: ERROR chain 3 " $(CHECKS_BUILD)/scan_shift_cut.log; then \
	    echo "scan-shift-selftest: PASS, the shift fails on the cut chain"; \
	else \
	    echo "scan-shift-selftest: FAIL, the shift did not fail on the cut chain"; exit 1; \
	fi

# Check that no control output of the RTL is unknown after reset
reset-outputs:
	@RESET_WORK=$(CHECKS_BUILD)/reset tools/reset_outputs.sh

# Check derates, transition limits and uncertainty at every corner and mode
derate-check:
	@python3 scripts/derate_check.py --config $(CHECKS_SIGNOFF) --layout $(CHECKS_DEF) \
	    --lefs $(SYNTH_LEFS) --platform $(PLATFORM_DIR) --sram-dir $(SRAM_DIR) \
	    --work $(CHECKS_BUILD)/derate --threads $(CHECKS_THREADS)

# Compare idle standard-cell power with full load on the layout's netlist
IDLE_POWER_DESIGN ?= design.json
# A release whose own power goal signoff/pending lists as missed is held to the full-load figure
# that the row gives, under the key NAME.own_full_load_power of its sign-off name.
IDLE_POWER_RELEASE = $(basename $(notdir $(CHECKS_SIGNOFF)))
IDLE_POWER_ARGS = --design $(IDLE_POWER_DESIGN) --layout $(CHECKS_DEF) --lefs $(SYNTH_LEFS) --libs $(CHECKS_TYPICAL_LIBS) \
    --sram-models $(CHECKS_SRAM_MODELS) --sdc $(CHECKS_MODE_SDC) --set-rc $(PLATFORM_DIR)/setRC.tcl \
    --rc-rules $(PLATFORM_DIR)/rcx_patterns.rules --threads $(CHECKS_THREADS) --release $(IDLE_POWER_RELEASE)

idle-power:
	@python3 scripts/idle_power.py $(IDLE_POWER_ARGS) --work $(CHECKS_BUILD)/power

# See the idle-power check fail with every clock gate held open
idle-power-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/idle_power.py $(IDLE_POWER_ARGS) --work $(CHECKS_BUILD)/power_open --open-gates \
	    > $(CHECKS_BUILD)/idle_power_open.log 2>&1; \
	code=$$?; grep "^idle_power: self-test\|^idle_power: hand-off\|^idle_power: PASS\|^idle_power: FAIL" \
	    $(CHECKS_BUILD)/idle_power_open.log; \
	if [ $$code -ne 0 ] && grep -q "^idle_power: FAIL in .* by the layout tool's power analysis, over the limit" \
	    $(CHECKS_BUILD)/idle_power_open.log; then \
	    echo "idle-power-selftest: PASS, the check fails with the clock gates held open"; \
	else \
	    echo "idle-power-selftest: FAIL, the check did not fail on its idle figure"; exit 1; \
	fi

# See the listed figure fail the check: on a copy of signoff/pending whose row for this release gives
# 1 uW less than the layout's full load, and on one whose row gives no figure
IDLE_POWER_LOWERED = $(CHECKS_BUILD)/pending_lowered
IDLE_POWER_BLANK = $(CHECKS_BUILD)/pending_blank

idle-power-listed-selftest:
	@python3 -c 'import json, re, sys; \
	    release, work, pending, lowered, blank = sys.argv[1:]; \
	    burst = json.load(open(work + "/figures.json"))["burst_mw"]; \
	    key = release + ".own_full_load_power"; \
	    rows = [line for line in open(pending) if line.split(None, 1)[:1] != [key]]; \
	    open(lowered, "w").writelines(rows + [f"{key}  goal missed: {burst - 0.001:.3f} mW of standard-cell power at full load\n"]); \
	    open(blank, "w").writelines(rows + [f"{key}  goal missed, with no figure\n"])' \
	    $(IDLE_POWER_RELEASE) $(CHECKS_BUILD)/power signoff/pending $(IDLE_POWER_LOWERED) $(IDLE_POWER_BLANK)
	@status=0; \
	python3 scripts/idle_power.py $(IDLE_POWER_ARGS) --work $(CHECKS_BUILD)/power --judge-only \
	    --pending $(IDLE_POWER_LOWERED) > $(CHECKS_BUILD)/idle_power_lowered.log 2>&1; \
	code=$$?; grep "^idle_power: listed figure" $(CHECKS_BUILD)/idle_power_lowered.log; \
	if [ $$code -ne 0 ] && grep -q "^idle_power: listed figure: .* over the" $(CHECKS_BUILD)/idle_power_lowered.log; then \
	    echo "idle-power-listed-selftest: PASS, the check fails with a listed figure 1 uW under the full load"; \
	else \
	    echo "idle-power-listed-selftest: FAIL, the check did not fail on the lowered figure"; status=1; \
	fi; \
	python3 scripts/idle_power.py $(IDLE_POWER_ARGS) --work $(CHECKS_BUILD)/power --judge-only \
	    --pending $(IDLE_POWER_BLANK) > $(CHECKS_BUILD)/idle_power_blank.log 2>&1; \
	code=$$?; \
	if [ $$code -ne 0 ] && grep -q "gives no figure" $(CHECKS_BUILD)/idle_power_blank.log; then \
	    echo "idle-power-listed-selftest: PASS, the check fails on a listed miss that gives no figure"; \
	else \
	    echo "idle-power-listed-selftest: FAIL, the check did not fail on the row without a figure"; status=1; \
	fi; \
	exit $$status

# Run the four checks and the self-tests
# Check the macro enables, the idle clock-gate enables and the pass lengths with probes on the RTL
activity-check:
	@ACTIVITY_WORK=$(CHECKS_BUILD)/activity ACTIVITY_THREADS=$(CHECKS_THREADS) tb/activity_check.sh

# See the activity check fail with the loader's clock gate held open in a copy of the RTL
activity-check-selftest:
	@rm -rf $(CHECKS_BUILD)/activity_damaged && mkdir -p $(CHECKS_BUILD)/activity_damaged
	@cp -r rtl $(CHECKS_BUILD)/activity_damaged/
	@sed -i 's/loader_enable <= loader_busy || transform_running;/loader_enable <= 1'"'"'b1;/' \
	    $(CHECKS_BUILD)/activity_damaged/rtl/spg_control.sv
	@grep -q "loader_enable <= 1'b1;" $(CHECKS_BUILD)/activity_damaged/rtl/spg_control.sv \
	    || { echo "activity-check-selftest: FAIL, the damage was not applied"; exit 1; }
	@if ACTIVITY_RTL_ROOT=$(abspath $(CHECKS_BUILD)/activity_damaged) ACTIVITY_WORK=$(CHECKS_BUILD)/activity_damaged/work \
	    ACTIVITY_THREADS=$(CHECKS_THREADS) tb/activity_check.sh > $(CHECKS_BUILD)/activity_damaged/check.log 2>&1; then \
	    echo "activity-check-selftest: FAIL, the check passed with the loader's clock gate held open"; exit 1; \
	else \
	    grep -m 3 "FAIL" $(CHECKS_BUILD)/activity_damaged/check.log; \
	    echo "activity-check-selftest: PASS, the check fails with the loader's clock gate held open"; \
	fi

own-checks: scan-shift scan-shift-selftest reset-outputs derate-check idle-power idle-power-listed-selftest \
    idle-power-selftest

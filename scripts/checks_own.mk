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
IDLE_POWER_ARGS = --design $(IDLE_POWER_DESIGN) --layout $(CHECKS_DEF) --lefs $(SYNTH_LEFS) --libs $(CHECKS_TYPICAL_LIBS) \
    --sram-models $(CHECKS_SRAM_MODELS) --sdc $(CHECKS_MODE_SDC) --set-rc $(PLATFORM_DIR)/setRC.tcl \
    --rc-rules $(PLATFORM_DIR)/rcx_patterns.rules --threads $(CHECKS_THREADS)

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

own-checks: scan-shift scan-shift-selftest reset-outputs derate-check idle-power idle-power-selftest

# colobus_spg own checks of targets that sign-off does not measure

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

.PHONY: scan-shift reset-outputs derate-check idle-power own-checks

# Shift a pattern through every scan chain of the layout's netlist
scan-shift:
	@SCAN_DEF=$(CHECKS_DEF) SCAN_LEFS="$(SYNTH_LEFS)" SCAN_WORK=$(CHECKS_BUILD)/scan \
	SCAN_LIBERTY=$(firstword $(CHECKS_TYPICAL_LIBS)) SCAN_SRAM_MODELS="$(CHECKS_SRAM_MODELS)" \
	SCAN_THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh

# Check that no control output of the RTL is unknown after reset
reset-outputs:
	@RESET_WORK=$(CHECKS_BUILD)/reset tools/reset_outputs.sh

# Check derates, transition limits and uncertainty at every corner and mode
derate-check:
	@python3 scripts/derate_check.py --config $(CHECKS_SIGNOFF) --layout $(CHECKS_DEF) \
	    --lefs $(SYNTH_LEFS) --platform $(PLATFORM_DIR) --sram-dir $(SRAM_DIR) \
	    --work $(CHECKS_BUILD)/derate --threads $(CHECKS_THREADS)

# Compare idle standard-cell power with full load on the layout's netlist
idle-power:
	@python3 scripts/idle_power.py --layout $(CHECKS_DEF) --lefs $(SYNTH_LEFS) --libs $(CHECKS_TYPICAL_LIBS) \
	    --model-liberty $(firstword $(CHECKS_TYPICAL_LIBS)) --sram-models $(CHECKS_SRAM_MODELS) \
	    --sdc $(CHECKS_MODE_SDC) --set-rc $(PLATFORM_DIR)/setRC.tcl --rc-rules $(PLATFORM_DIR)/rcx_patterns.rules \
	    --work $(CHECKS_BUILD)/power --threads $(CHECKS_THREADS)

# Run all four
own-checks: scan-shift reset-outputs derate-check idle-power

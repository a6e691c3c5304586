# colobus_spg CI checks with the tools

EQCHECK ?= eqcheck
EQUIV_BUILD ?= $(FLOW_BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_SECONDS ?= 1200
EQUIV_DATABASE ?= $(RESULTS)/3_place.odb
EQUIV_CANDIDATE ?=
EQUIV_RTL_FILES ?= $(RTL_FILES)
EQUIV_NEEDS ?= flow-place

# Prove the placed, scan-stitched netlist against the RTL
# Scan is held off as in function, and scan_out, which the RTL ties low, is left out on both sides.
.PHONY: equiv
equiv: $(EQUIV_NEEDS)
	@EQUIV_WORK=$(EQUIV_BUILD) EQUIV_TOP=colobus_spg EQUIV_PARAMETERS="LANES=$(LANES)" \
	EQUIV_RTL="$(abspath $(EQUIV_RTL_FILES))" EQUIV_LIBS="$(SYNTH_LIBS)" \
	EQUIV_DATABASE=$(EQUIV_DATABASE) EQUIV_CANDIDATE=$(EQUIV_CANDIDATE) \
	EQUIV_CLOCKS="clk ring_clk" EQUIV_CONSTANTS="scan_en=0" EQUIV_DROP_PORTS=scan_out \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) \
	GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) \
	$(FLOW_TOOLS)/equiv.sh

# Export the floorplan database for the layout targets
FLOORPLAN_DEF := $(abspath $(FLOW_BUILD))/floorplan.def

$(FLOORPLAN_DEF): $(RESULTS)/2_floorplan.odb
	@echo "flow: writing $@"
	@DEF_DATABASE=$< DEF_FILE=$@ $(LAYPNR) -exit -no_splash -threads $(EQUIV_THREADS) \
	    -log $(LOGS)/2_floorplan_def.log $(abspath scripts/database_def.tcl) > /dev/null

# Prove the routed netlist against the RTL
# The sign-off's own comparison leaves some lane product registers to random simulation; this
# proves the whole routed netlist, with scan held off as in function.
EQUIV_ROUTED_BUILD ?= $(FLOW_BUILD)/equiv_routed
EQUIV_ROUTED_DATABASE ?= $(RESULTS)/6_final.odb

.PHONY: equiv-routed equiv-routed-selftest
equiv-routed: $(DESIGN_OUT)/final.def
	@$(MAKE) --no-print-directory equiv EQUIV_DATABASE=$(EQUIV_ROUTED_DATABASE) EQUIV_BUILD=$(EQUIV_ROUTED_BUILD)

# See the proof fail with one AND gate of the routed netlist turned into an OR gate, and with a
# second damage that a caller gives as a sed script for a change that the first does not reach
EQUIV_EXTRA_DAMAGE ?=

equiv-routed-selftest: equiv-routed
	@sed '0,/sg13g2_and2_1 /s//sg13g2_or2_1 /' $(EQUIV_ROUTED_BUILD)/in/net.v > $(EQUIV_ROUTED_BUILD)/damaged.v
	@! cmp -s $(EQUIV_ROUTED_BUILD)/in/net.v $(EQUIV_ROUTED_BUILD)/damaged.v \
	    || { echo "equiv-routed-selftest: FAIL, the damage was not applied"; exit 1; }
	@if $(MAKE) --no-print-directory equiv EQUIV_CANDIDATE=$(abspath $(EQUIV_ROUTED_BUILD))/damaged.v \
	    EQUIV_BUILD=$(EQUIV_ROUTED_BUILD)_damaged > $(EQUIV_ROUTED_BUILD)/damaged.log 2>&1; then \
	    echo "equiv-routed-selftest: FAIL, the proof passed on the damaged netlist"; exit 1; \
	else \
	    grep -m 1 "Verdict" $(EQUIV_ROUTED_BUILD)/damaged.log | sed 's/.*Verdict/equiv-routed-selftest: verdict/'; \
	    echo "equiv-routed-selftest: PASS, the proof fails on the damaged netlist"; \
	fi
	@if [ -n "$(EQUIV_EXTRA_DAMAGE)" ]; then \
	    sed '$(EQUIV_EXTRA_DAMAGE)' $(EQUIV_ROUTED_BUILD)/in/net.v > $(EQUIV_ROUTED_BUILD)/damaged_extra.v; \
	    if cmp -s $(EQUIV_ROUTED_BUILD)/in/net.v $(EQUIV_ROUTED_BUILD)/damaged_extra.v; then \
	        echo "equiv-routed-selftest: FAIL, the second damage ($(EQUIV_EXTRA_DAMAGE)) was not applied"; exit 1; \
	    fi; \
	    if $(MAKE) --no-print-directory equiv EQUIV_CANDIDATE=$(abspath $(EQUIV_ROUTED_BUILD))/damaged_extra.v \
	        EQUIV_BUILD=$(EQUIV_ROUTED_BUILD)_damaged_extra > $(EQUIV_ROUTED_BUILD)/damaged_extra.log 2>&1; then \
	        echo "equiv-routed-selftest: FAIL, the proof passed on the second damaged netlist"; exit 1; \
	    fi; \
	    grep -m 1 "Verdict" $(EQUIV_ROUTED_BUILD)/damaged_extra.log | sed 's/.*Verdict/equiv-routed-selftest: verdict/'; \
	    echo "equiv-routed-selftest: PASS, the proof fails on the second damaged netlist ($(EQUIV_EXTRA_DAMAGE))"; \
	fi

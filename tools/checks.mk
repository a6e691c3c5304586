# colobus_spg CI checks with the tools

EQCHECK ?= eqcheck
EQUIV_BUILD ?= $(FLOW_BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_SECONDS ?= 1200
EQUIV_DATABASE ?= $(RESULTS)/3_place.odb
EQUIV_CANDIDATE ?=

# Prove the placed, scan-stitched netlist against the RTL
# Scan is held off as in function, and scan_out, which the RTL ties low, is left out on both sides.
.PHONY: equiv
equiv: flow-place
	@EQUIV_WORK=$(EQUIV_BUILD) EQUIV_TOP=colobus_spg EQUIV_PARAMETERS="LANES=$(LANES)" \
	EQUIV_RTL="$(abspath $(RTL_FILES))" EQUIV_LIBS="$(SYNTH_LIBS)" \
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

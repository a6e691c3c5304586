# colobus_spg tool flow

FLOW_THREADS := 8
LANES ?= 8
FLOW_BUILD ?= build/flow
FLOW_TOOLS := $(abspath tools)
FLOW_LAYOUT := $(abspath flow)

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

# The layout tool that the own scripts run for netlists, timing and power
export LAYOUT_TOOL := $(LAYPNR)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := $(FLOW_LAYOUT)/constraints/colobus_spg.sdc
CONSTRAINTS := $(addprefix $(FLOW_LAYOUT)/constraints/,colobus_spg.sdc colobus_spg_ports.sdc colobus_spg_setup.sdc)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
              $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate*

.PHONY: FORCE
FORCE:

# Content stamps
# A stamp holds the hash of its inputs and is rewritten only when that hash changes, so a rule
# that depends on it runs again for new content and never for a new date alone.
update_stamp = sum=$$(cat $(2) | sha256sum | cut -c1-64); \
    if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$sum" ]; then \
        mkdir -p $(dir $(1)); echo $$sum > $(1); echo "flow: new inputs for $(1)"; \
    fi

# Synthesis, one folder for each LANES
synth_dir = $(FLOW_BUILD)/synth/lanes$(1)
SYNTH_NETLIST := $(call synth_dir,$(LANES))/colobus_spg.v

.PRECIOUS: $(FLOW_BUILD)/synth/lanes%/inputs.sha256
$(FLOW_BUILD)/synth/lanes%/inputs.sha256: FORCE
	@$(call update_stamp,$@,$(RTL_FILES) $(CONSTRAINTS) $(FLOW_TOOLS)/synth.tcl)

$(FLOW_BUILD)/synth/lanes%/colobus_spg.v: $(FLOW_BUILD)/synth/lanes%/inputs.sha256
	@mkdir -p $(@D)
	@echo "flow: synthesizing LANES=$* into $(@D)"
	SYNTH_TOP=colobus_spg SYNTH_PARAMS="LANES=$*" SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$(abspath $@) SYNTH_REPORTS=$(abspath $(@D)) \
	$(GATESYN) --run-record $(abspath $(@D))/run_record.json $(FLOW_TOOLS)/synth.tcl > $(@D)/synth.log 2>&1 \
	|| { tail -20 $(@D)/synth.log; exit 1; }
	@grep "^synth:" $(@D)/synth.log | tail -1

.PHONY: flow-synth flow-synth-counts
flow-synth: $(SYNTH_NETLIST)

flow-synth-counts: $(foreach lanes,8 9 10,$(call synth_dir,$(lanes))/colobus_spg.v)
	@head -1 $(FLOW_BUILD)/synth/lanes8/synth_counts.txt
	@for lanes in 8 9 10; do tail -1 $(FLOW_BUILD)/synth/lanes$$lanes/synth_counts.txt; done

# Count cells by unit at LANES, with the units kept apart
# The layout's netlist is flat; this count is only for the plan's size table.
SYNTH_UNITS := spg_lane spg_lane_array spg_loader spg_raw_store spg_transform spg_bin_buffer spg_output spg_ring spg_control
UNITS_DIR := $(FLOW_BUILD)/synth/units$(LANES)

.PHONY: flow-synth-units
flow-synth-units:
	@mkdir -p $(UNITS_DIR)
	@echo "flow: synthesizing LANES=$(LANES) with the units kept into $(UNITS_DIR)"
	@SYNTH_TOP=colobus_spg SYNTH_PARAMS="LANES=$(LANES)" SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(FLOW_SDC) SYNTH_KEEP="$(SYNTH_UNITS)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$(abspath $(UNITS_DIR))/colobus_spg.v SYNTH_REPORTS=$(abspath $(UNITS_DIR)) \
	$(GATESYN) $(FLOW_TOOLS)/synth.tcl > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	@grep "^synth:" $(UNITS_DIR)/synth.log | tail -1
	@python3 scripts/unit_counts.py $(UNITS_DIR)/colobus_spg.v --top colobus_spg

# Layout through ORFS
# make -o tells ORFS that its own synthesis results are current, so it never runs Yosys, and
# that the global route scripts are old, so only their stamp below redoes that stage.
# laypnr takes OpenROAD's place as OPENROAD_EXE.
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
VARIANT := lanes$(LANES)
RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/colobus_spg/$(VARIANT)
LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/colobus_spg/$(VARIANT)
REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/colobus_spg/$(VARIANT)
FLOW_CONFIG ?= $(FLOW_LAYOUT)/config.mk
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(VARIANT) \
        NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(LAYPNR) \
        SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
        -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc \
        -o $(FLOW_LAYOUT)/fastroute.tcl -o $(FLOW_LAYOUT)/route_setup.tcl

# Hand the netlist to ORFS as its own synthesis result
# The SDC is sourced from the repository, since it reads its neighbours by path.
$(RESULTS)/constraints.sha256: FORCE
	@$(call update_stamp,$@,$(CONSTRAINTS))

$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(RESULTS)/constraints.sha256
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $@
	echo "source $(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc

# Drop each stage whose own scripts have changed since it was made
# Each stage keeps the hash of its scripts beside its database. ORFS then redoes the dropped
# stage and, by its own dates, every later one.
STAGE_SCRIPTS ?= \
    2_1_floorplan.odb:config.mk,core_size.tcl,floorplan.tcl,colobus_spg.pins,scan_replace.tcl,regions.tcl,make_tracks.tcl,fastroute.tcl \
    2_3_floorplan_tapcell.odb:tapcell.tcl \
    2_4_floorplan_pdn.odb:pdn.tcl \
    3_3_place_gp.odb:global_place_start.tcl,global_place_finish.tcl,scan_stitch.tcl,scan_procs.tcl,fanout_tree.tcl,reset_tree.tcl \
    3_5_place_dp.odb:place_finish.tcl \
    4_1_cts.odb:clock_tree.tcl,clock_repair.tcl \
    5_1_grt.odb:route_setup.tcl \
    5_2_route.odb:route_repair.tcl

.PHONY: flow-stale
flow-stale: $(RESULTS)/1_2_yosys.v
	@for entry in $(STAGE_SCRIPTS); do \
	    stage=$(RESULTS)/$${entry%%:*}; \
	    scripts=$$(echo $${entry#*:} | tr , '\n' | sed 's|^|$(FLOW_LAYOUT)/|'); \
	    sum=$$(cat $$scripts | sha256sum | cut -c1-64); \
	    stamp=$$stage.sha256; \
	    if [ -f $$stage ] && [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then \
	        echo "flow: scripts of $$(basename $$stage) changed, redoing it and later stages"; \
	        rm -f $$stage; \
	    fi; \
	    echo $$sum > $$stamp; \
	done

.PHONY: flow-floorplan flow-place flow-cts flow-grt flow-route flow-final
flow-floorplan: flow-stale
	$(ORFS) floorplan

flow-place: flow-stale
	$(ORFS) place

flow-cts: flow-stale
	$(ORFS) cts

flow-grt: flow-stale
	$(ORFS) grt

flow-route: flow-stale
	$(ORFS) route

flow-final: flow-stale
	$(ORFS) finish

# Checks for CI, run on the placed design
PLACED_DEF := $(abspath $(FLOW_BUILD))/placed.def
CHECK_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
    SLOW_LIB_FILES="$(SYNTH_LIBS)" PLACED_DEF=$(PLACED_DEF) \
    FAST_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)"
CHECK_PNR = $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS)

.PHONY: flow-ci
flow-ci: flow-place
	@echo "flow: checking the placed design"
	$(CHECK_ENV) CHECK_SDC=$(FLOW_SDC) CHECK_LAYOUT=1 \
	    $(CHECK_PNR) -log $(LOGS)/3_place_checks.log $(FLOW_LAYOUT)/place_checks.tcl
	for mode in func shift; do \
	    $(CHECK_ENV) CHECK_SDC=$(FLOW_LAYOUT)/constraints/colobus_spg_$$mode.sdc \
	        $(CHECK_PNR) -log $(LOGS)/3_place_checks_$$mode.log $(FLOW_LAYOUT)/place_checks.tcl || exit 1; \
	done
	@grep -H "Elapsed time" $(LOGS)/2_*.log $(LOGS)/3_*.log | sed "s|^$(LOGS)/|flow: |; s|.log:Elapsed time:| |; s|.h:.min:sec.*||" || true

# Layout results for sign-off
# signoff reads the final DEF, since OpenROAD cannot read laypnr's database.
DESIGN_OUT := build/colobus_spg

.PHONY: flow-layout
flow-layout: flow-final
	@mkdir -p $(DESIGN_OUT)
	cp $(SYNTH_NETLIST) $(DESIGN_OUT)/synth.v
	cp $(RESULTS)/6_final.def $(DESIGN_OUT)/final.def
	cp $(RESULTS)/6_final.gds $(DESIGN_OUT)/final.gds
	@grep -H "Elapsed time" $(LOGS)/[2-6]_*.log | sed "s|^$(LOGS)/|flow: |; s|.log:Elapsed time:| |; s|.h:.min:sec.*||" || true
	@echo "flow: wrote $(DESIGN_OUT)/synth.v, final.def and final.gds"

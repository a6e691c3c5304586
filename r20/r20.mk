# Release 2.0: release 1.4's function laid out again from its sources, with clock gates on the banks
# that hold, the spare clusters and the facing trunk drivers made by the flow, and the configuration
# reset mend put in as an ECO on that routed database

R20_BUILD ?= build/r20
R20_SRC = $(R20_BUILD)/src
R20_PATCHES := r20/rtl.patch r20/ring.patch
R20_RTL_FILES = $(addprefix $(R20_SRC)/,$(RTL_FILES))
R20_OUT ?= build/colobus_spg_2
R20_SIGNOFF := signoff/colobus_spg_2.toml
R20_FLOW_CONFIG ?= $(abspath flow/r20/config.mk)
R20_FLOW_BUILD = $(R20_BUILD)/flow
R20_RESULTS = $(abspath $(R20_FLOW_BUILD))/orfs/results/ihp-sg13g2/colobus_spg/$(VARIANT)
R20_LOGS = $(abspath $(R20_FLOW_BUILD))/orfs/logs/ihp-sg13g2/colobus_spg/$(VARIANT)
R20_REPORTS = $(abspath $(R20_FLOW_BUILD))/orfs/reports/ihp-sg13g2/colobus_spg/$(VARIANT)

# The sources that the flow lays out: release 1.4's with r20/rtl.patch alone
R20_BASE_SRC = $(R20_BUILD)/base_src
R20_BASE_PATCHES := r20/rtl.patch
R20_BASE_RTL_FILES = $(addprefix $(R20_BASE_SRC)/,$(RTL_FILES))

# The ECO: release 2.0's RTL synthesized, the routed design's chains given to it, and the routed
# database changed to match
R20_ECO_BUILD = $(R20_BUILD)/eco
R20_ECO_SYNTH = $(R20_ECO_BUILD)/synth/lanes$(LANES)/colobus_spg.v
R20_ECO_VARIANT = $(VARIANT)_ring
R20_ECO_RESULTS = $(abspath $(R20_FLOW_BUILD))/orfs/results/ihp-sg13g2/colobus_spg/$(R20_ECO_VARIANT)
R20_ECO_LOGS = $(abspath $(R20_FLOW_BUILD))/orfs/logs/ihp-sg13g2/colobus_spg/$(R20_ECO_VARIANT)
R20_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
R20_HOLD_MARGIN := 0.1

# Stage scripts of release 2.0, for the stamps that redo a stage when its scripts change
R20_STAGE_SCRIPTS := \
    2_1_floorplan.odb:config.mk,r20/config.mk,core_size.tcl,r20/core_size.tcl,floorplan.tcl,colobus_spg.pins,scan_replace.tcl,regions.tcl,make_tracks.tcl,fastroute.tcl \
    2_3_floorplan_tapcell.odb:tapcell.tcl \
    2_4_floorplan_pdn.odb:pdn.tcl \
    3_3_place_gp.odb:global_place_start.tcl,r20/global_place_start.tcl,r20/spare_sites.tcl,../r20/spares.tsv,../r20/spare_moves.tsv,global_place_finish.tcl,scan_stitch.tcl,scan_procs.tcl,fanout_tree.tcl,reset_tree.tcl \
    3_5_place_dp.odb:place_finish.tcl,r20/place_finish.tcl,r20/spares.tcl,r20/spare_sites.tcl,../r20/spares.tsv,../r20/spare_moves.tsv \
    4_1_cts.odb:clock_tree.tcl,clock_pairs.tcl,r20/clock_tree.tcl,clock_repair.tcl \
    5_1_grt.odb:route_setup.tcl \
    5_2_route.odb:route_repair.tcl

# Release 1.4's outline holds release 2.0's smaller netlist below the starting utilization of 52%, a
# miss that signoff/pending lists and the layout targets report
R20_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(R20_FLOW_BUILD) RTL_FILES="$(R20_BASE_RTL_FILES)" \
    FLOW_CONFIG=$(R20_FLOW_CONFIG) STAGE_SCRIPTS="$(R20_STAGE_SCRIPTS)" DESIGN_OUT=$(R20_OUT) \
    SIGNOFF_CONFIG=$(R20_SIGNOFF) LAYOUT_TARGET_CORE_SCRIPT=flow/r20/core_size.tcl \
    LAYOUT_TARGET_LISTED_MISS=colobus_spg_2.starting_utilization

.PHONY: r20-src r20-base-src r20-synth r20-place r20-ci r20-cts r20-grt r20-base-layout r20-eco-synth r20-layout
.PHONY: r20-signoff r20-early r20-equiv r20-own-routed r20-handoff r20-census r20-power-roles signoff-function-r20

# Copy release 1.4's sources and apply a list of release 2.0's patches: $(1) folder, $(2) stamp, $(3) patches
define r20_sources
$(2): FORCE $(FIX_SRC)/applied
	@$$(call update_stamp,$$@,$(FIX_BUILD)/src.sha256 $(3))

$(1)/applied: $(2)
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r $(FIX_SRC)/. $(1)/ && rm -f $(1)/applied
	@for patch in $(3); do \
	    patch -d $(1) -p1 --quiet --no-backup-if-mismatch --forward < $$$$patch \
	        || { echo "r20: $$$$patch does not apply"; exit 1; }; \
	done
	@sed 's|build/fix/src/|$(1)/|g' fix/design.json > $(1)/design.json
	@echo "r20: release 1.4's sources patched with $(3) in $(1)"
	@touch $$@
endef
$(eval $(call r20_sources,$(R20_SRC),$(R20_BUILD)/src.sha256,$(R20_PATCHES)))
$(eval $(call r20_sources,$(R20_BASE_SRC),$(R20_BUILD)/base_src.sha256,$(R20_BASE_PATCHES)))

r20-src: $(R20_SRC)/applied
r20-base-src: $(R20_BASE_SRC)/applied

# Run the locked bench of release 1.4 on release 2.0's RTL
signoff-function-r20: r20-src
	signoff run signoff/colobus_spg_2_rtl.toml --only lock,design,bench -j 6 --out build/signoff/function_r20

# Lay out the base stage by stage
r20-synth: r20-base-src
	@$(R20_FLOW) flow-synth

r20-place: r20-base-src
	@$(R20_FLOW) flow-place

r20-ci: r20-base-src
	@$(R20_FLOW) flow-ci

r20-cts: r20-base-src
	@$(R20_FLOW) flow-cts

r20-grt: r20-base-src
	@$(R20_FLOW) flow-grt

r20-base-layout: r20-base-src
	@$(R20_FLOW) flow-final

# Synthesize release 2.0's RTL with the frozen settings
r20-eco-synth: r20-src
	@$(MAKE) --no-print-directory flow-synth FLOW_BUILD=$(R20_ECO_BUILD) RTL_FILES="$(R20_RTL_FILES)"

# Give the synthesized netlist the routed base's chains and carry its spares over
# Each new register joins its chain between two registers of its own unit, whose outputs hold still
# in function, rather than beside a busy register of another unit.
$(R20_ECO_BUILD)/layout_base.v: $(R20_RESULTS)/6_final.def
	@mkdir -p $(@D)
	@NETLIST_LEFS="$(SYNTH_LEFS)" NETLIST_DEF=$< NETLIST_VERILOG=$@ \
	    $(LAYOUT_RUN) scripts/def_netlist.tcl > $(R20_ECO_BUILD)/layout_base.log 2>&1 \
	    || { tail -5 $(R20_ECO_BUILD)/layout_base.log; exit 1; }

$(R20_ECO_BUILD)/colobus_spg_scan.v: $(R20_ECO_SYNTH) $(R20_ECO_BUILD)/layout_base.v eco/scan_netlist.py
	python3 eco/scan_netlist.py --synth $(R20_ECO_SYNTH) --layout $(R20_ECO_BUILD)/layout_base.v \
	    --def $(R20_RESULTS)/6_final.def --out $@ --report $(R20_ECO_BUILD)/changes.txt --carry spare_ --same-unit

# Change the routed base to the scan netlist, take back the hold delay that it does not need, then
# write the final views as the flow does
$(R20_ECO_BUILD)/layout.sha256: FORCE $(R20_ECO_BUILD)/colobus_spg_scan.v
	@$(call update_stamp,$@,$(R20_ECO_BUILD)/colobus_spg_scan.v tools/eco_layout.tcl tools/hold_recovery.tcl \
	    flow/eco_route.tcl $(R20_RESULTS)/6_final.odb)

R20_ECO_ENV = ECO_SLOW_LIBS="$(SYNTH_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" ECO_PLATFORM=$(PLATFORM_DIR) \
    ECO_FILL_CELLS="$(R20_FILL_CELLS)" ECO_START_NAME=base

$(R20_ECO_RESULTS)/6_final.def: $(R20_ECO_BUILD)/layout.sha256
	@rm -rf $(R20_ECO_RESULTS) $(R20_ECO_LOGS) && mkdir -p $(R20_ECO_RESULTS) $(R20_ECO_LOGS)
	@echo "r20: changing the routed base database"
	$(R20_ECO_ENV) ECO_START=$(R20_RESULTS)/6_final.odb ECO_SDC=$(R20_RESULTS)/6_final.sdc \
	ECO_NETLIST=$(R20_ECO_BUILD)/colobus_spg_scan.v ECO_RESULT=$(R20_ECO_RESULTS)/6_0_eco.odb \
	    $(LAYOUT_RUN) -log $(R20_ECO_LOGS)/6_0_eco.log tools/eco_layout.tcl > /dev/null \
	    || { grep -h "eco_layout:\|ERROR\|Error" $(R20_ECO_LOGS)/6_0_eco.log | tail -20; exit 1; }
	@grep "^eco_layout:" $(R20_ECO_LOGS)/6_0_eco.log | grep -v "^eco_layout: new " | tail -40
	HOLD_SLOW_LIBS="$(SYNTH_LIBS)" HOLD_FAST_LIBS="$(ECO_FAST_LIBS)" HOLD_PLATFORM=$(PLATFORM_DIR) \
	HOLD_FILL_CELLS="$(R20_FILL_CELLS)" HOLD_MARGIN=$(R20_HOLD_MARGIN) HOLD_START=$(R20_ECO_RESULTS)/6_0_eco.odb \
	HOLD_SDC=$(R20_RESULTS)/6_final.sdc HOLD_RESULT=$(R20_ECO_RESULTS)/6_1_fill.odb \
	    $(LAYOUT_RUN) -log $(R20_ECO_LOGS)/6_0_hold.log tools/hold_recovery.tcl > /dev/null \
	    || { grep -h "hold_recovery:\|ERROR\|Error" $(R20_ECO_LOGS)/6_0_hold.log | tail -20; exit 1; }
	@grep "^hold_recovery:" $(R20_ECO_LOGS)/6_0_hold.log
	cp $(R20_RESULTS)/6_final.sdc $(R20_ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(R20_ECO_VARIANT) do-6_report do-gds > $(R20_ECO_LOGS)/6_eco_final.log 2>&1 \
	    || { tail -20 $(R20_ECO_LOGS)/6_eco_final.log; exit 1; }

.PHONY: r20-eco-final
r20-eco-final: $(R20_ECO_RESULTS)/6_final.def

# Lay out the base, put the mend in, and write the results for sign-off
r20-layout: r20-src r20-base-src
	@$(R20_FLOW) flow-final
	@$(MAKE) --no-print-directory r20-eco-synth
	@$(R20_FLOW) r20-eco-final
	@mkdir -p $(R20_OUT)
	cp $(R20_ECO_SYNTH) $(R20_OUT)/synth.v
	cp $(R20_ECO_RESULTS)/6_final.def $(R20_OUT)/final.def
	cp $(R20_ECO_RESULTS)/6_final.gds $(R20_OUT)/final.gds
	cp $(R20_ECO_RESULTS)/6_final.v $(R20_OUT)/final.v
	@echo "r20: wrote $(R20_OUT)/synth.v, final.def, final.gds and final.v"

# Judge the placed design's constraints and prove its netlist before routing
r20-early: r20-ci
	@$(R20_FLOW) layout-targets layout-targets-selftest signoff-early SIGNOFF_EARLY_OUT=build/signoff/early_r20

r20-equiv: r20-ci
	@$(R20_FLOW) equiv EQUIV_RTL_FILES="$(R20_BASE_RTL_FILES)"

# Prove the routed netlist after the ECO against release 2.0's RTL
.PHONY: r20-equiv-routed
r20-equiv-routed: r20-layout
	@$(MAKE) --no-print-directory equiv-routed EQUIV_NEEDS= EQUIV_ROUTED_DATABASE=$(R20_ECO_RESULTS)/6_final.odb \
	    DESIGN_OUT=$(R20_OUT) EQUIV_RTL_FILES="$(R20_RTL_FILES)" EQUIV_ROUTED_BUILD=$(R20_BUILD)/equiv_routed

# Judge release 2.0 with its own sign-off configuration
r20-signoff: r20-layout
	signoff run $(R20_SIGNOFF) -j $(FLOW_THREADS)

# Count the cells by step and sort the power by role
# The cells that the ECO adds carry the names of release 2.0's synthesized netlist or of the ECO
r20-census: r20-layout
	python3 scripts/cell_census.py --synth $(R20_FLOW_BUILD)/synth/lanes$(LANES)/colobus_spg.v --synth $(R20_ECO_SYNTH) \
	    $(abspath $(R20_FLOW_BUILD))/placed.def $(R20_RESULTS)/6_final.def $(R20_OUT)/final.def

r20-power-roles:
	python3 scripts/power_roles.py --instances build/signoff/colobus_spg_2/power/instances.tsv \
	    --netlist $(R20_OUT)/final.v --top 12

# The project's own checks on the release 2.0 layout
# The spare report compares the layout with a copy of itself without the spares, since release 2.0
# places its spares inside the flow and has no earlier layout without them.
R20_SPARE_BASE = $(R20_BUILD)/spare_base.def

$(R20_SPARE_BASE): $(R20_OUT)/final.def scripts/strip_spares.py
	python3 scripts/strip_spares.py $< $@

r20-own-routed: r20-layout $(R20_SPARE_BASE)
	@status=0; \
	for target in clock-report trunk-report trunk-report-selftest; do \
	    $(MAKE) --no-print-directory $$target DESIGN_OUT=$(R20_OUT) TRUNK_HOP_SELFTEST=u_cg_bin.gclk \
	        || { echo "r20-own-routed: $$target FAILED"; echo "release 2.0: $$target" >> $(OWN_FAILED); status=1; }; \
	done; \
	for target in spare-report spare-report-selftest; do \
	    $(MAKE) --no-print-directory $$target SPARE_OUT=$(R20_OUT) SPARE_BASE=$(R20_SPARE_BASE) \
	        || { echo "r20-own-routed: $$target FAILED"; echo "release 2.0: $$target" >> $(OWN_FAILED); status=1; }; \
	done; \
	$(R20_FLOW) layout-targets layout-targets-selftest \
	    || { echo "r20-own-routed: layout-targets FAILED"; echo "release 2.0: layout-targets" >> $(OWN_FAILED); status=1; }; \
	$(MAKE) --no-print-directory r20-census \
	    || { echo "r20-own-routed: cell census FAILED"; echo "release 2.0: cell-census" >> $(OWN_FAILED); status=1; }; \
	$(MAKE) --no-print-directory equiv-routed-selftest EQUIV_NEEDS= EQUIV_ROUTED_DATABASE=$(R20_ECO_RESULTS)/6_final.odb \
	    DESIGN_OUT=$(R20_OUT) EQUIV_RTL_FILES="$(R20_RTL_FILES)" EQUIV_ROUTED_BUILD=$(R20_BUILD)/equiv_routed \
	    || { echo "r20-own-routed: equiv-routed FAILED"; echo "release 2.0: equiv-routed" >> $(OWN_FAILED); status=1; }; \
	$(MAKE) --no-print-directory own-checks CHECKS_DEF=$(R20_OUT)/final.def CHECKS_BUILD=build/checks/r20 \
	    CHECKS_SIGNOFF=$(R20_SIGNOFF) RESET_RTL_ROOT=$(R20_SRC) IDLE_POWER_DESIGN=fix/design.json \
	    || { echo "r20-own-routed: own-checks FAILED"; echo "release 2.0: own-checks" >> $(OWN_FAILED); status=1; }; \
	exit $$status

# The activity check on release 2.0's RTL
# The probes of r20/probes.patch tell the six root-level gates, which the bench checks, from the 30 bank
# gates, which they count on their own clocks and bound in the workload run. The check runs in a copy of
# release 2.0's sources whose design file names its files from that copy, with the bench's own cases.
R20_ACTIVITY = $(R20_BUILD)/activity

# Copy release 2.0's sources into $(1), apply the probes and keep the runs named in $(2) (all if empty)
define r20_activity_copy
	@rm -rf $(1) && mkdir -p $(1)/src && cp -r $(R20_SRC)/. $(1)/src/
	@patch -d $(1)/src -p1 --quiet --no-backup-if-mismatch --forward < r20/probes.patch \
	    || { echo "r20-activity-check: r20/probes.patch does not apply"; exit 1; }
	@sed -i 's|$(R20_SRC)/||g; s| +cases=[^"]*||g' $(1)/src/design.json
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); keep = sys.argv[2:]; \
	    d["bench"]["plusargs"] = [p for p in d["bench"]["plusargs"] if not keep or p in keep]; \
	    assert d["bench"]["plusargs"], "no runs kept"; json.dump(d, open(sys.argv[1], "w"), indent=2)' \
	    $(1)/src/design.json $(2)
endef

# Damage file $(2) of the copy in $(1) with the sed expression in variable $(3), and see it changed
define r20_activity_damage
	@sed -i '$($(3))' $(1)/src/$(2) && ! cmp -s $(R20_SRC)/$(2) $(1)/src/$(2) \
	    || { echo "r20-activity-check-selftest: FAIL: the damage was not applied to $(2)"; exit 1; }
endef

.PHONY: r20-activity-check r20-activity-check-selftest
r20-activity-check: r20-src
	$(call r20_activity_copy,$(R20_ACTIVITY))
	@cd $(R20_ACTIVITY)/src && ACTIVITY_WORK=$(abspath $(R20_ACTIVITY))/work ACTIVITY_THREADS=$(CHECKS_THREADS) \
	    tb/activity_check.sh; status=$$?; \
	grep -h "^- bank gate" $(abspath $(R20_ACTIVITY))/work/run.test=workload.log | sed 's/^- /activity_check: workload: /'; \
	exit $$status

# See the check fail with the loader's root-level gate held open, and with every lane's hold gate open
R20_DAMAGE_ROOT := s/loader_enable <= loader_busy || transform_running;/loader_enable <= 1'"'"'b1;/
R20_DAMAGE_BANK := s/\.enable    (hold_load),/.enable    (1'"'"'b1),/

r20-activity-check-selftest: r20-src
	$(call r20_activity_copy,$(R20_ACTIVITY)_root,+test=workload)
	$(call r20_activity_damage,$(R20_ACTIVITY)_root,rtl/spg_control.sv,R20_DAMAGE_ROOT)
	@if cd $(R20_ACTIVITY)_root/src && ACTIVITY_WORK=$(abspath $(R20_ACTIVITY))_root/work ACTIVITY_THREADS=$(CHECKS_THREADS) \
	    tb/activity_check.sh > ../check.log 2>&1; then \
	    echo "r20-activity-check-selftest: FAIL, the check passed with the loader's root-level gate held open"; exit 1; \
	fi; \
	grep -m 1 "clock gate colobus_spg_tb.dut.u_cg_loader.* in the idle stretch" $(abspath $(R20_ACTIVITY))_root/work/run.test=workload.log \
	    || { echo "r20-activity-check-selftest: FAIL, the check failed but not on the loader's gate"; exit 1; }; \
	echo "r20-activity-check-selftest: PASS, the check fails with the loader's root-level gate held open"
	$(call r20_activity_copy,$(R20_ACTIVITY)_bank,+test=workload)
	$(call r20_activity_damage,$(R20_ACTIVITY)_bank,rtl/spg_lane.sv,R20_DAMAGE_BANK)
	@if cd $(R20_ACTIVITY)_bank/src && ACTIVITY_WORK=$(abspath $(R20_ACTIVITY))_bank/work ACTIVITY_THREADS=$(CHECKS_THREADS) \
	    tb/activity_check.sh > ../check.log 2>&1; then \
	    echo "r20-activity-check-selftest: FAIL, the check passed with every lane's hold gate held open"; exit 1; \
	fi; \
	grep -m 1 "BENCH FAIL bank gate .*u_cg_hold.* more than 1 in 8" $(abspath $(R20_ACTIVITY))_bank/work/run.test=workload.log \
	    || { echo "r20-activity-check-selftest: FAIL, the check failed but not on the bank gates' bound"; exit 1; }; \
	echo "r20-activity-check-selftest: PASS, the check fails with every lane's hold gate held open"

# Standard-cell power with the cells' typical delays against the zero-delay figure, over one bin period
# of the workload's burst at full load (2,304 cycles from cycle 4,690), and its self-test with one
# instance renamed in the delays, over a short window
R20_GLITCH_ARGS = --design fix/design.json --layout $(R20_OUT)/final.def --lefs $(SYNTH_LEFS) \
    --libs $(CHECKS_TYPICAL_LIBS) --sram-models $(CHECKS_SRAM_MODELS) --sdc $(CHECKS_MODE_SDC) \
    --set-rc $(PLATFORM_DIR)/setRC.tcl --rc-rules $(PLATFORM_DIR)/rcx_patterns.rules --threads $(CHECKS_THREADS)

.PHONY: r20-glitch-power r20-glitch-power-selftest
R20_GLITCH_WINDOW ?=

r20-glitch-power: r20-layout
	@python3 scripts/glitch_power.py $(R20_GLITCH_ARGS) $(R20_GLITCH_WINDOW) --work build/checks/r20/glitch

r20-glitch-power-selftest: r20-layout
	@mkdir -p build/checks/r20
	@python3 scripts/glitch_power.py $(R20_GLITCH_ARGS) --work build/checks/r20/glitch_damaged --damage-sdf \
	    --from-cycle 100 --cycles 20 > build/checks/r20/glitch_damaged.log 2>&1; \
	code=$$?; grep "^glitch_power: self-test\|gate_sim: FAIL\|^glitch_power: FAIL" build/checks/r20/glitch_damaged.log; \
	if [ $$code -ne 0 ] && grep -q "gate_sim: FAIL: the delays did not reach every cell" build/checks/r20/glitch_damaged.log; then \
	    echo "r20-glitch-power-selftest: PASS, the measurement fails with one instance renamed in the delays"; \
	else \
	    echo "r20-glitch-power-selftest: FAIL, the measurement did not fail on the renamed instance"; exit 1; \
	fi

# Hand-off views of the release 2.0 layout, and their check
r20-handoff: r20-layout $(R20_SPARE_BASE)
	@$(MAKE) --no-print-directory handoff DESIGN_OUT=$(R20_OUT) IDLE_POWER_DESIGN=fix/design.json
	@$(MAKE) --no-print-directory spare-report SPARE_OUT=$(R20_OUT) SPARE_BASE=$(R20_SPARE_BASE)
	@cp $(R20_OUT)/reports/spare_table.rst $(R20_OUT)/handoff/colobus_spg_spares.rst
	@cp $(R20_OUT)/reports/spare_clusters.csv $(R20_OUT)/handoff/colobus_spg_spare_clusters.csv
	@cd $(R20_OUT)/handoff && sha256sum colobus_spg* > SHA256SUMS && echo "r20-handoff: spare table added to the views"
	@$(MAKE) --no-print-directory view-check DESIGN_OUT=$(R20_OUT)
	@$(MAKE) --no-print-directory view-check-selftest DESIGN_OUT=$(R20_OUT)

# Read the full-load and idle power of the design after the tree, before routing
R20_CTS_DEF = $(abspath $(R20_FLOW_BUILD))/cts.def

.PHONY: r20-cts-power
r20-cts-power: r20-cts
	@DEF_DATABASE=$(R20_RESULTS)/4_1_cts.odb DEF_FILE=$(R20_CTS_DEF) $(LAYPNR) -exit -no_splash -threads 4 \
	    -log $(R20_LOGS)/4_cts_def.log $(abspath scripts/database_def.tcl) > /dev/null
	@$(MAKE) --no-print-directory idle-power CHECKS_DEF=$(R20_CTS_DEF) CHECKS_BUILD=$(R20_BUILD)/checks_cts \
	    IDLE_POWER_DESIGN=fix/design.json

# Continuous integration of release 2.0: lock and design of its configuration, the base's flow through
# placement, the placed netlist proved against the base's RTL, the early sign-off of the placed design,
# then the base routed, the ECO, and the routed netlist proved against release 2.0's RTL
.PHONY: ci-r20
ci-r20: r20-src
	signoff run $(R20_SIGNOFF) --only lock,design -j 6 --out build/signoff/lock_r20
	@$(MAKE) --no-print-directory r20-equiv
	@$(MAKE) --no-print-directory r20-early
	@$(MAKE) --no-print-directory r20-equiv-routed

# Draw the routed release 2.0 layout with its spare clusters and clock trunks
.PHONY: r20-picture
r20-picture: doc/layout_2.png

doc/layout_2.png: $(R20_OUT)/final.def scripts/layout_picture.py
	klayout -zz -rd def_file=$(R20_OUT)/final.def -rd lefs="$(SYNTH_LEFS)" -rd png=$@ \
	    -rd image_width=560 -r scripts/layout_picture.py

# The configuration reset testbench on release 2.0's RTL, and on the same RTL without r20/ring.patch,
# where the runs of the three cases that the patch mends must fail
R20_CONFIG_RESET_OLD = $(R20_BUILD)/config_reset_old

.PHONY: r20-config-reset r20-config-reset-selftest
r20-config-reset: r20-src
	@CONFIG_RESET_DESIGN=$(R20_SRC)/design.json CONFIG_RESET_WORK=$(R20_BUILD)/config_reset \
	    CONFIG_RESET_THREADS=$(CHECKS_THREADS) tb/config_reset_check.sh

r20-config-reset-selftest: r20-src
	@rm -rf $(R20_CONFIG_RESET_OLD) && mkdir -p $(R20_CONFIG_RESET_OLD)/src
	@cp -r $(R20_SRC)/. $(R20_CONFIG_RESET_OLD)/src/
	@patch -R -d $(R20_CONFIG_RESET_OLD)/src -p1 --quiet --no-backup-if-mismatch < r20/ring.patch \
	    || { echo "r20-config-reset-selftest: FAIL, r20/ring.patch does not come off"; exit 1; }
	@sed -i 's|$(R20_SRC)/|$(R20_CONFIG_RESET_OLD)/src/|g' $(R20_CONFIG_RESET_OLD)/src/design.json
	@if CONFIG_RESET_DESIGN=$(R20_CONFIG_RESET_OLD)/src/design.json CONFIG_RESET_WORK=$(R20_CONFIG_RESET_OLD)/work \
	    CONFIG_RESET_THREADS=$(CHECKS_THREADS) tb/config_reset_check.sh > $(R20_CONFIG_RESET_OLD)/check.log 2>&1; then \
	    echo "r20-config-reset-selftest: FAIL, the bench passed without r20/ring.patch"; exit 1; \
	fi; \
	status=0; \
	for run in k_change shift_change handshake; do \
	    { grep "FAIL test=$$run:" $(R20_CONFIG_RESET_OLD)/check.log \
	        && grep -q "^BENCH FAIL" $(R20_CONFIG_RESET_OLD)/work/run.test=$$run.log; } \
	        || { echo "r20-config-reset-selftest: FAIL, test=$$run passed without r20/ring.patch"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "r20-config-reset-selftest: PASS, the runs fail without r20/ring.patch"; \
	exit $$status

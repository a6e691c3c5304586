# colobus_spg CI checks on the placed design

SIGNOFF_CONFIG ?= signoff/colobus_spg.toml
SIGNOFF_EARLY_OUT ?= $(FLOW_BUILD)/signoff_early
CHECK_THREADS ?= 4
LAYOUT_TARGET_CORE_SCRIPT ?= flow/core_size.tcl
LAYOUT_TARGET_LISTED_MISS ?=
LAYOUT_TARGET_ARGS = --floorplan $(FLOORPLAN_DEF) --lef $(SYNTH_LEFS) --flow flow --core-script $(LAYOUT_TARGET_CORE_SCRIPT) \
    $(if $(LAYOUT_TARGET_LISTED_MISS),--listed-miss $(LAYOUT_TARGET_LISTED_MISS))

.PHONY: layout-targets layout-targets-selftest signoff-early

# Hold the placed design and the flow settings to the floorplan and scan targets
layout-targets: flow-ci $(FLOORPLAN_DEF)
	@python3 scripts/layout_targets.py $(PLACED_DEF) $(LAYOUT_TARGET_ARGS)

# See the layout targets fail on damaged copies of the placed design
layout-targets-selftest: flow-ci $(FLOORPLAN_DEF)
	@python3 scripts/damage_placed_def.py $(PLACED_DEF) --out $(FLOW_BUILD)/damaged $(LAYOUT_TARGET_ARGS)

# Judge the constraints on the placed design before routing
signoff-early: flow-ci
	@echo "signoff-early: $(SIGNOFF_CONFIG) on $(FLOW_BUILD)/placed.def"
	@signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def -j $(CHECK_THREADS) --out $(SIGNOFF_EARLY_OUT) \
	    && echo "signoff-early: PASS" || { echo "signoff-early: FAIL"; exit 1; }

# colobus_spg

include tools/flow.mk

.PHONY: synth synth-counts floorplan place ci-flow

# Synthesize at LANES (8 unless given)
synth: flow-synth

# Count cells at LANES 8, 9 and 10
synth-counts: flow-synth-counts

# Lay out through the floorplan and the power grid
floorplan: flow-floorplan

# Lay out through detailed placement
place: flow-place

# Place and check the layout for CI, and write the placed DEF
ci-flow: flow-ci

include tools/checks.mk
include scripts/checks.mk

.PHONY: ci

# Place the design and run every CI check on it
ci: ci-flow equiv layout-targets layout-targets-selftest signoff-early

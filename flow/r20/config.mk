# colobus_spg release 2.0 layout settings

R20_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(R20_FLOW_DIR)/../config.mk

# Keep release 1.4's outline
export PRE_FLOORPLAN_TCL = $(R20_FLOW_DIR)/core_size.tcl

# Hold the spare sites free through placement
export PRE_GLOBAL_PLACE_TCL = $(R20_FLOW_DIR)/global_place_start.tcl

# Add the spare clusters after detailed placement
export POST_DETAIL_PLACE_TCL = $(R20_FLOW_DIR)/place_finish.tcl

# Face the trunk drivers to their gates before the tree is built
export PRE_CTS_TCL = $(R20_FLOW_DIR)/clock_tree.tcl

# Let the tree builder spread branches further before it pads them
# Below each unit's branch buffer it made 6 to 15 levels to hold 0.2 ns, and 287 of its inner cells
# drive a single cell. The own clock report allows 0.6 ns.
export CTS_MAX_SKEW = 0.35

# Keep setup margin for later metal-only fixes
# A fix on spares runs through size-1 cells and up to 150 um of wire to its cluster.
export SETUP_SLACK_MARGIN = 0.25

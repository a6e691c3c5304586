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

# Space the tree's cells further apart
# At 150 um the tree had 1,448 cells on release 1.4's outline, many of them repeaters on the long
# runs from the gates at the centre to the units' far corners. At 300 um it has 985, the slew at the
# registers stays (198.6 against 201.6 ps at the tree builder's corner), insertion falls from
# 1.73-2.08 to 1.26-1.55 ns, and the own full-load power after the tree by 0.58 mW (run r28). At
# 450 um the tree had fewer but larger cells and took 0.40 mW more. The skew bound stays release
# 1.0's 0.2 ns: with 300 um, 0.35 ns took 0.46 mW more (r28).
export CTS_BUF_DISTANCE = 300

# Setup margin
# Repair keeps no setup in hand, as in releases 1.0 to 1.4; the margin for later metal-only fixes is
# the sign-off's goal of 0.25 ns (signoff/colobus_spg_2.toml). With 0.25 ns kept at repair, the
# placement and the tree step read 0.66 mW more at the same tree settings, with 198 more timing
# repair cells and 215 more hold cells, and the routed slack came out the same (+0.585 ns in r27,
# +0.552 ns without the margin in r28).

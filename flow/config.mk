# colobus_spg layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = colobus_spg
export DESIGN_NICKNAME = colobus_spg
export PLATFORM = ihp-sg13g2

# Design
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_DIR)/constraints/colobus_spg.sdc

# Macros
# The 512x32 views lie only in the kit, so every SRAM is taken from there.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACE_HALO = 5 5

# Placement
# The ports are buffered by the global placement hook, inside the regions of their pins.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_start.tcl
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_finish.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_finish.tcl

# Leave room under the transition and load limits
# After extraction of the routed design, six pins were up to 0.09 ns over the 0.8 ns limit.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# Clock tree
# The trunk script builds the root, the gate drivers, the trunks and the SRAM branches. It sets
# CTS_ARGS for the tree builder from CTS_CLUSTER_SIZE, CTS_BUF_DISTANCE and CTS_MAX_SKEW, the last
# a setting of this flow's own.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 150
export CTS_MAX_SKEW = 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1

# Global route
# At 30 rounds the overflow was still falling by a tenth every few rounds.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Detailed route and fill
# The route is extracted and repaired once more before fill. Decap cells break M1.b on this kit,
# so rows are filled with plain fill cells.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

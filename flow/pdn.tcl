# Power grid

# Connect the cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and the TopMetal1 straps
# The TopMetal1 straps are the block's supply pins; TopMetal2 is left to the level above.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6

# Keep the rail via stacks two cuts wide
# At the strap's full width of 2.2 um the stacks, one on every rail, closed five tracks of Metal2
# and of Metal4 under each TopMetal1 strap, and global routing saw a third fewer vertical tracks
# in those gcells. Two cuts carry a rail's current many times over.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2

# Run Metal5 straps across the core
# Each strap is centred on a rail of its own net (VSS rails lie on even row edges), since one over the
# other net's rail would short that rail's via stacks to TopMetal1. In the rail grid itself pdngen
# takes the straps for gaps between rails and stops, so they form a grid of their own.
define_pdn_grid -name strap_grid -voltage_domains CORE
add_pdn_stripe -grid strap_grid -layer Metal5 -width 2.0 -pitch 75.6 -offset 22.68 -spacing 32.02
add_pdn_connect -grid strap_grid -layers {Metal5 TopMetal1}

# Cross the SRAM supply pins with Metal5
# VDD! covers only 39 um at the pin edge, so a pair of straps every 30 um lands on it; a pitch
# of 15 um took Metal5 that the wires over the SRAMs need.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 30.24 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

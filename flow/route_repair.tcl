# Repair behind the router

# Time the routed wires as extracted
# The estimates before routing missed the coupling on long nets in the crowded bands, and after
# extraction some of those nets were a quarter or more over the 0.8 ns transition limit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
read_spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
set_propagated_clock [all_clocks]

# Repair transitions and loads, then place and route what changed
# The margin covers the extraction corner that sign-off uses, about 11% over this one.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
detailed_placement
global_route -end_incremental

# Route the changes with the flow's own router arguments
detailed_route {*}$::all_args

# Report what is left
report_check_types -max_slew -max_capacitance -violators

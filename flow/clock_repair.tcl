# Timing behind the clock tree

set reports $::env(REPORTS_DIR)

# Count the port budgets from the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints colobus_spg.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree as built
report_clock_latency -corner slow -digits 3 > $reports/4_tree_latency.rpt
report_clock_skew -corner slow -digits 3 >> $reports/4_tree_latency.rpt
report_wns -digits 3
report_tns -digits 3

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement

# Report setup at the slow corner and hold at the fast one
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $reports/4_cts_slow_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/4_cts_fast_hold.rpt
report_checks -corner slow -path_delay min -group_path_count 5 -digits 3 > $reports/4_cts_slow_hold.rpt
report_wns -digits 3
report_tns -digits 3

# Placement finish

set reports $::env(REPORTS_DIR)

# Connect the supplies of cells added since the power grid
global_connect

# Report setup at the slow corner and hold at the fast one, derates included
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $reports/3_place_slow_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/3_place_fast_hold.rpt
report_wns -digits 3
report_tns -digits 3

# Report the SRAM read paths apart from the rest
# A read takes 6.4 to 7.25 ns of the 8.33 ns clock at the slow corner, so these paths bind first.
report_checks -corner slow -path_delay max -from [get_cells {*u_raw_store?u_bank*?u_macro}] \
    -group_path_count 4 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $reports/3_place_raw_read.rpt
report_checks -corner slow -path_delay max -from [get_cells {*u_output?u_reorder?u_macro}] \
    -group_path_count 4 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $reports/3_place_reorder_read.rpt

# Print the worst slack of each report
foreach name {slow_setup fast_hold raw_read reorder_read} {
    set in [open $reports/3_place_$name.rpt]
    set slacks [regexp -all -line -inline {^\s*-?[\d.]+(?=\s+slack)} [read $in]]
    close $in
    set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    puts "place_finish: worst $name slack $worst ns"
}

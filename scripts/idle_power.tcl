# Power of one activity window

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]

# Read the functional constraints at the power corner
foreach name {SIGNOFF_CORNER SIGNOFF_ROLE SIGNOFF_MODE} {
    set ::$name $::env($name)
}
set here [pwd]
cd $::env(POWER_ROOT)
foreach sdc $::env(POWER_SDC) {
    uplevel #0 [list source $sdc]
}
cd $here

# Extract a routed layout, estimate a placed one
# Before the clock tree the clocks stay ideal, since one net then drives thousands of clock pins.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # Extract once and share the SPEF
    # Every report of the check reads the same file, so the two power analyses differ only in their own
    # arithmetic. The extraction alone does not reach the timer either: without read_spef the loads
    # would be pin capacitance only.
    if {![file exists $::env(POWER_SPEF)]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(POWER_RC_RULES)
        write_spef $::env(POWER_SPEF)
        puts "idle_power: routed layout, parasitics extracted into $::env(POWER_SPEF)"
    }
    read_spef $::env(POWER_SPEF)
    set_propagated_clock [all_clocks]
    puts "idle_power: parasitics read from $::env(POWER_SPEF)"
} else {
    source $::env(POWER_SET_RC)
    estimate_parasitics -placement
    puts "idle_power: placed layout, parasitics estimated from placement"
}

# Annotate the window's activity and report
read_saif -scope design $::env(POWER_SAIF)
report_activity_annotation
report_power
report_power -format json -digits 6 > $::env(POWER_JSON)

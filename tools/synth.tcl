# colobus_spg synthesis

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top [need SYNTH_TOP]
set netlist [need SYNTH_NETLIST]
set reports [need SYNTH_REPORTS]
file mkdir $reports [file dirname $netlist]
set_thread_count [need SYNTH_THREADS]
puts "synth: $top with [need SYNTH_PARAMS] on [need SYNTH_THREADS] threads"

# Read the slow libraries, macros last
read_liberty {*}[need SYNTH_LIBS]
read_lef {*}[need SYNTH_LEFS]

# Keep flip-flops plain and the scan twins for layout
# Layout swaps every flip-flop for its scan twin, so synthesis must not pick one.
set_dont_use [need SYNTH_DONT_USE]

# Read the design
set parameters {}
foreach parameter [need SYNTH_PARAMS] {
    lappend parameters -parameter $parameter
}
read_rtl -top $top -ignore_assertions {*}$parameters {*}[need SYNTH_FILES]

# Keep the units apart for a count by unit
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# Keep every register of the source
# Registers that are constant or equal from reset on would else be dropped or joined, and the
# register-by-register check against the RTL cannot follow that.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Tie each constant output on its own
# The scan stitch replaces the ties on scan_out one by one.
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read the flow constraints
read_sdc -read_dir /opt/signoff [need SYNTH_SDC]

# Keep the clock gates that the RTL places
set_dont_touch [get_cells {u_cg_*}]

# Build the netlist
synthesize
report_results
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_netlist $netlist

# Count cells with and without buffers and ties
# The SRAMs are counted as cells but kept out of the standard-cell areas.
array set count {all 0 logic 0}
array set area {cells 0.0 logic 0.0 macros 0.0}
set in [open $reports/synth_stat.txt]
foreach line [split [read $in] \n] {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(sg13g2_\S+|RM_IHPSG13\S+)\s*$} $line -> number cell_area cell]} {
        continue
    }
    incr count(all) $number
    if {[string match RM_* $cell]} {
        set area(macros) [expr {$area(macros) + $cell_area}]
        incr count(logic) $number
        continue
    }
    set area(cells) [expr {$area(cells) + $cell_area}]
    if {![regexp {^sg13g2_(buf_|tiehi|tielo)} $cell]} {
        incr count(logic) $number
        set area(logic) [expr {$area(logic) + $cell_area}]
    }
}
close $in
set out [open $reports/synth_counts.txt w]
puts $out [format "%-8s %-10s %-22s %-16s %-26s %s" parameters cells cells_no_buffers_ties cell_area_um2 cell_area_no_buffers_ties macro_area_um2]
puts $out [format "%-8s %-10d %-22d %-16.0f %-26.0f %.0f" [need SYNTH_PARAMS] $count(all) $count(logic) \
    $area(cells) $area(logic) $area(macros)]
close $out
puts [format "synth: %d cells, %d without buffers and ties, %.0f um2 of standard cells" \
    $count(all) $count(logic) $area(cells)]

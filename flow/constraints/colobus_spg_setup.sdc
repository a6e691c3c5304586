# colobus_spg long-life set-up

# Find the corner of this session
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set timing_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(CORNERS)]} {
    set timing_corner [lindex $::env(CORNERS) 0]
} else {
    set timing_corner slow
}

# Derate for on-chip variation
set late_cell_derate 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Add six percent of aging at the slow corner
# OpenSTA cannot derate setup alone, so hold at this corner sees the aged cells too.
if {[string match slow* $timing_corner]} {
    set late_cell_derate 1.113
}
set_timing_derate -late -cell_delay $late_cell_derate

# Limit transitions
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# Name the clock trunk rule
# The clock script creates it at twice the width and spacing of Metal4 and Metal5.
set clock_trunk_rule clock_trunk
set clock_trunk_layers {Metal4 Metal5}

# Core size of release 2.0: release 1.4's outline

# The base script sizes the core from the netlist. Release 2.0's netlist is smaller (the clock
# gates took the hold multiplexers out), so it would give a core 11.5 um narrower and 11.3 um lower,
# whose top grid stripe then meets the top row's rail. Release 2.0 keeps release 1.4's outline and
# pins, so the sizes from the netlist are reported and then replaced.
source [file join [file dirname [file dirname [info script]]] core_size.tcl]

set core_width 1687.20
set core_height 1353.24
set margin_x [expr {50 * $site_width}]
set margin_y [expr {3 * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
puts [format "core_size: release 1.4's outline kept, core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.1f%%" \
    $core_width $core_height [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}] \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

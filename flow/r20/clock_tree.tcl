# Clock trunk with drivers facing their gates

set trunk_dir [file normalize [file join [file dirname [info script]] ..]]

# Build the trunk as release 1.0 does
source [file join $trunk_dir clock_tree.tcl]
source [file join $trunk_dir clock_pairs.tcl]

# Stand the root buffer's output under the root-level gates' clock inputs
# The base script centres the root on the clk pin, 8 to 9 um east of the column of gate clock
# inputs that the root trunk climbs to. The router then joined the output to the trunk by a
# 9.08 um Metal3 jog, over the 7.5 um pin reach (run r29). The root keeps its row and slides west
# until the left end of its output pin lies under the mean of the gates' clock inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [$block findInst clock_root]
set clock_inputs {}
foreach unit {loader transform bin lanes_west lanes_east output} {
    set box [[[$block findInst u_cg_$unit.u_cell] findITerm CLK] getBBox]
    lappend clock_inputs [expr {([$box xMin] + [$box xMax]) / 2.0}]
}
set target [expr {([tcl::mathop::+ {*}$clock_inputs]) / [llength $clock_inputs]}]
set output_left [expr {[[[$root findITerm X] getBBox] xMin] - [[$root getBBox] xMin]}]
set site_width [[[$root getMaster] getSite] getWidth]
set core [$block getCoreArea]
set root_x [expr {[$core xMin] + round(($target - $output_left - [$core xMin]) / double($site_width)) * $site_width}]
set root_from [[$root getBBox] xMin]
$root setPlacementStatus PLACED
$root setLocation $root_x [[$root getBBox] yMin]
$root setPlacementStatus FIRM
detailed_placement
puts [format "clock_tree: root buffer from %.2f to %.2f um, output from %.2f um, gate clock inputs at %.2f um" \
    [expr {$root_from / double($dbu)}] [expr {$root_x / double($dbu)}] \
    [expr {[[[$root findITerm X] getBBox] xMin] / double($dbu)}] [expr {$target / double($dbu)}]]

# Turn each driver to face its gate and slide the gate up to it
# The trunk script has legalized by now, so a gate slides only over empty sites and stops against
# the first cell in its way. The cells are freed for the move, since odb will not move a FIRM one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pairs {}
foreach unit {loader transform bin lanes_west lanes_east output free} {
    set gate_name [expr {$unit eq "free" ? "clock_free_gate" : "u_cg_$unit.u_cell"}]
    set gate [$block findInst $gate_name]
    set driver [$block findInst clock_${unit}_driver]
    if {$gate eq "NULL" || $driver eq "NULL"} {
        error "clock_tree: no $gate_name or clock_${unit}_driver"
    }
    set input [$driver findITerm A]
    set output ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set orient [$driver getOrient]
    set input_x [expr {[[$input getBBox] xMin] / double($dbu)}]
    $gate setPlacementStatus PLACED
    $driver setPlacementStatus PLACED
    face_driver_to_gate $gate $driver A
    set moved [slide_gate_to_driver $gate $driver {}]
    $gate setPlacementStatus FIRM
    $driver setPlacementStatus FIRM
    puts [format "clock_tree: %-10s driver %-4s to %-4s input %.2f to %.2f um, %s slid %.2f um" $unit \
        $orient [$driver getOrient] $input_x [expr {[[$input getBBox] xMin] / double($dbu)}] \
        $gate_name [expr {$moved / double($dbu)}]]
    lappend pairs $unit $output $input
}

# Report the hop from each gate's output to its driver's input
foreach {unit output input} $pairs {
    set from [$output getBBox]
    set to [$input getBBox]
    set gap [expr {max([$to xMin] - [$from xMax], [$from xMin] - [$to xMax], 0)}]
    set centres [expr {abs([$to xMin] + [$to xMax] - [$from xMin] - [$from xMax]) / 2.0}]
    puts [format "clock_tree: hop %-10s %s to A, %.2f um between edges, %.2f um between centres" $unit \
        [[$output getMTerm] getName] [expr {$gap / double($dbu)}] [expr {$centres / double($dbu)}]]
}

check_placement
puts "clock_tree: placement legal after the pair moves"

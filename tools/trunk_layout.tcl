# Trunk driver arrangement on the routed release 1.2 database (release 1.3)

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "trunk_layout: $name is not set"
    }
    return $::env($name)
}

# Read the routed design at both corners
define_corners slow fast
foreach lib [need TRUNK_SLOW_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [need TRUNK_FAST_LIBS] {
    read_liberty -corner fast $lib
}
read_db [need TRUNK_START]
read_sdc [need TRUNK_SDC]
source [need TRUNK_PLATFORM]/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "trunk_layout: [llength [$block getInsts]] cells in [need TRUNK_START]"

# Read the routing settings of the stages on a routed block, and the pair arrangement
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir eco_route.tcl]
source [file join $flow_dir clock_pairs.tcl]

# Read the cells that the plan lets move
set planned [dict create]
set file [open [need TRUNK_MOVES]]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [split $line \t] name how
    dict set planned $name $how
}
close $file

# Record every cell's place and hold it
set start [dict create]
set fill_masters [need TRUNK_FILL_CELLS]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] $master]
    if {$master ni $fill_masters} {
        $inst setPlacementStatus LOCKED
    }
}

# Time the release 1.2 design as routed
extract_parasitics -for_timing -ext_model_file [need TRUNK_PLATFORM]/rcx_patterns.rules
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "trunk_layout: release 1.2 setup %.4f ns, hold %.4f ns" $start_setup $start_hold]

# Hold every net and every cell of release 1.2
foreach net [$block getNets] {
    $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} {
        $inst setDoNotTouch 1
    }
}

# Open the edit session and take the fill out
follow_edits
remove_fillers

# Find the root-level gates and their strong drivers from the clk port, as the trunk report does
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
set root_loads [input_loads [[$block findBTerm clk] getNet]]
if {[llength $root_loads] != 1} {
    error "trunk_layout: clk drives [llength $root_loads] cells, not one root buffer"
}
set root [[lindex $root_loads 0] getInst]
set pairs {}
foreach iterm [input_loads [output_net $root]] {
    set gate [$iterm getInst]
    set drivers [input_loads [output_net $gate]]
    if {[llength $drivers] != 1} {
        error "trunk_layout: [$gate getName] drives [llength $drivers] cells, not one strong buffer"
    }
    lappend pairs $gate [lindex $drivers 0]
}
puts "trunk_layout: [expr {[llength $pairs] / 2}] gate and driver pairs"

# Turn each driver so that its input faces the gate, and slide a gate that stands apart up to it
# A gate is slid only over fill, so no other cell moves.
set touched {}
foreach {gate iterm} $pairs {
    set driver [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set before [[$iterm getBBox] xMin]
    $driver setPlacementStatus PLACED
    $gate setPlacementStatus PLACED
    if {[face_driver_to_gate $gate $driver $pin]} {
        puts [format "trunk_layout: turned %-26s to %-5s input from %.2f to %.2f um" [$driver getName] \
            [$driver getOrient] [expr {double($before) / $dbu}] [expr {double([[$iterm getBBox] xMin]) / $dbu}]]
        lappend touched $driver
    }
    if {[dict exists $planned [$gate getName]]} {
        set moved [slide_gate_to_driver $gate $driver $fill_masters]
        if {$moved} {
            puts [format "trunk_layout: slid   %-26s %.2f um towards its driver" [$gate getName] \
                [expr {double($moved) / $dbu}]]
            lappend touched $gate
        }
    }
}
foreach {gate iterm} $pairs {
    foreach inst [list $gate [$iterm getInst]] {
        if {$inst ni $touched} {
            $inst setPlacementStatus LOCKED
        }
    }
}
foreach inst $touched {
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

# Report the gap between each gate's output and its driver's input
foreach {gate iterm} $pairs {
    set out ""
    foreach candidate [$gate getITerms] {
        if {[$candidate isOutputSignal]} {
            set out $candidate
        }
    }
    set a [$out getBBox]
    set b [$iterm getBBox]
    set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], 0)}]
    puts [format "trunk_layout: hop %-26s to %-26s pins %.2f um apart" [$gate getName] \
        [[$iterm getInst] getName] [expr {double($gap) / $dbu}]]
}
check_placement

# Route the touched nets, first globally, then in detail
set extract_args [list -ext_model_file [need TRUNK_PLATFORM]/rcx_patterns.rules]
set result [follow_edits]
puts "trunk_layout: global route $result"
set result [follow_edits -detailed -route_args $eco_detailed_route_args -extract_args $extract_args]
puts "trunk_layout: routed $result"
report_worst_slack -max
report_worst_slack -min

# Stop here for a scratch route of the clock nets alone
if {[info exists ::env(TRUNK_SCRATCH_DEF)] && $::env(TRUNK_SCRATCH_DEF) ne ""} {
    write_def $::env(TRUNK_SCRATCH_DEF)
    puts "trunk_layout: scratch route written to $::env(TRUNK_SCRATCH_DEF)"
    exit 0
}

# Repair only where the wires cost release 1.2 margin
# The moved cells and every other release 1.2 cell stay where they are, so repair may only add
# buffers. Release 1.2 quotes its hold slack at three decimals, so hold is repaired only below half
# a picosecond under its figure, as in the release 1.2 stage.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set hold_floor [expr {$start_hold - 0.0005}]
puts [format "trunk_layout: routed setup %.4f ns, hold %.4f ns" $setup $hold]
if {$setup < $start_setup || $hold < $hold_floor} {
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    if {$setup < $start_setup} {
        repair_timing -setup -setup_margin $start_setup -skip_pin_swap
    }
    if {$hold < $hold_floor} {
        repair_timing -hold -hold_margin $hold_floor
    }
    set result [follow_edits -detailed -route_args $eco_detailed_route_args -extract_args $extract_args]
    puts "trunk_layout: routed again $result"
}

# Fill the sites left free
filler_placement $fill_masters
check_placement

# Check that only the planned cells moved and that none changed or went
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        continue
    }
    lassign [dict get $start $name] x y orient master
    if {$master in $fill_masters} {
        continue
    }
    lassign [$inst getLocation] now_x now_y
    if {[[$inst getMaster] getName] ne $master} {
        puts "trunk_layout: FAIL $name changed from $master"
        incr changed
    } elseif {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        if {[dict exists $planned $name]} {
            puts [format "trunk_layout: moved %-26s from %.2f %.2f %s to %.2f %.2f %s" $name \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient \
                [expr {double($now_x) / $dbu}] [expr {double($now_y) / $dbu}] [$inst getOrient]]
        } else {
            puts "trunk_layout: FAIL $name moved, which the plan does not name"
            incr changed
        }
    }
    $inst setPlacementStatus PLACED
}
dict for {name place} $start {
    if {[$block findInst $name] eq "NULL" && [lindex $place 3] ni $fill_masters} {
        puts "trunk_layout: FAIL $name removed"
        incr changed
    }
}
if {$changed} {
    error "trunk_layout: $changed release 1.2 cells moved outside the plan, changed or removed"
}

# Count the new cells
set added 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $start [$inst getName]] && $master ni $fill_masters} {
        incr added
        $inst setPlacementStatus PLACED
    }
}
puts "trunk_layout: added $added repair cells"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# Release the holds
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

write_db [need TRUNK_RESULT]
puts "trunk_layout: wrote [need TRUNK_RESULT]"

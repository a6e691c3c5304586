# Hold delay taken back on a routed database
#
# Hold repair before routing sized its delay cells on estimated wires. On the extracted routed
# design many of those paths hold more than the margin, and each delay cell switches with its
# data. A delay cell goes to the next smaller one, or the one below, where the hold slack through
# it stays at or above the margin at both corners; the touched nets are routed again and the whole
# block is extracted before the result is judged.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_recovery: $name is not set"
    }
    return $::env($name)
}

define_corners slow fast
foreach lib [need HOLD_SLOW_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [need HOLD_FAST_LIBS] {
    read_liberty -corner fast $lib
}
read_db [need HOLD_START]
read_sdc [need HOLD_SDC]
source [need HOLD_PLATFORM]/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin [need HOLD_MARGIN]
set fill_masters [need HOLD_FILL_CELLS]

source [file join [file dirname [info script]] .. flow eco_route.tcl]
set route_args $eco_detailed_route_args
set extract_args [list -ext_model_file [need HOLD_PLATFORM]/rcx_patterns.rules]

extract_parasitics -for_timing {*}$extract_args
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "hold_recovery: start setup %.3f ns, hold %.3f ns, margin %.3f ns" $start_setup $start_hold $margin]

# Hold every cell in place: only the masters of delay cells change
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] getName] ni $fill_masters} {
        $inst setPlacementStatus LOCKED
    }
}
follow_edits

# Smaller delay cells, tried from the smallest
set smaller {
    sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
    sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1}
}
proc through_slack {name} {
    set slack [get_property [get_pins $name/X] slack_min]
    foreach pin {A} {
        set slack [expr {min($slack, [get_property [get_pins $name/$pin] slack_min])}]
    }
    return $slack
}

set swapped [dict create]
set tried 0
foreach inst [lsort [get_cells -quiet hold*]] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![dict exists $smaller $master]} {
        continue
    }
    incr tried
    if {[through_slack $name] < $margin} {
        continue
    }
    foreach candidate [dict get $smaller $master] {
        replace_cell $inst $candidate
        if {[through_slack $name] >= $margin && [get_property [get_pins $name/X] slack_max] >= $start_setup} {
            dict set swapped $name [list $master $candidate]
            break
        }
        replace_cell $inst $master
    }
}
set counts [dict create]
dict for {name change} $swapped {
    dict incr counts [join $change " to "]
}
puts "hold_recovery: [dict size $swapped] of $tried delay cells made smaller"
dict for {change count} $counts {
    puts "hold_recovery:   $count $change"
}

# Route the touched nets again and judge the extracted block
# Routed wires land on the new pins a little differently: a cell that then holds less than the
# margin takes its old master back, and the nets are routed again.
for {set round 1} {$round <= 3} {incr round} {
    set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
    puts "hold_recovery: routed $result"
    extract_parasitics -for_timing {*}$extract_args
    set undone 0
    dict for {name change} $swapped {
        if {[through_slack $name] < $margin} {
            replace_cell [get_cells $name] [lindex $change 0]
            dict unset swapped $name
            incr undone
        }
    }
    puts "hold_recovery: round $round, $undone cells under the margin after routing take their old master back"
    if {!$undone} {
        break
    }
}
set end_setup [sta::worst_slack -max]
set end_hold [sta::worst_slack -min]
puts [format "hold_recovery: end setup %.3f ns, hold %.3f ns, %d delay cells made smaller" $end_setup $end_hold [dict size $swapped]]
report_worst_slack -max
report_worst_slack -min
set failed 0
if {$undone} {
    puts "hold_recovery: FAIL cells still under the margin after three rounds"
    incr failed
}
if {$end_hold < min($start_hold, $margin) - 0.001 || $end_setup < $start_setup - 0.005} {
    puts "hold_recovery: FAIL the worst slack fell"
    incr failed
}
if {[dict get $result violations] > 0} {
    puts "hold_recovery: FAIL [dict get $result violations] routing violations"
    incr failed
}

# Fill the sites that the smaller cells left, and check that no cell moved
filler_placement $fill_masters
check_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $fill_masters || ![dict exists $start $name]} {
        continue
    }
    lassign [dict get $start $name] x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        puts "hold_recovery: FAIL $name moved"
        incr moved
    }
    $inst setPlacementStatus PLACED
}
if {$failed || $moved} {
    error "hold_recovery: [expr {$failed + $moved}] failures"
}
write_db [need HOLD_RESULT]
puts "hold_recovery: wrote [need HOLD_RESULT]"

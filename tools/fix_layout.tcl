# Metal-only fix on the spares of the routed release 1.3 database (release 1.4)

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "fix_layout: $name is not set"
    }
    return $::env($name)
}

# Read the routed design at both corners
define_corners slow fast
foreach lib [need FIX_SLOW_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [need FIX_FAST_LIBS] {
    read_liberty -corner fast $lib
}
read_db [need FIX_START]
read_sdc [need FIX_SDC]
source [need FIX_PLATFORM]/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "fix_layout: [llength [$block getInsts]] cells in [need FIX_START]"

# Read the routing settings of the stages on a routed block
source [file join [file dirname [info script]] .. flow eco_route.tcl]

# Read the mapping table
# Each row moves one pin from the net that it is on to another net, which is made if it is new.
set rows {}
set file [open [need FIX_MAPPING]]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
        error "fix_layout: mapping line '$line' has [llength $fields] fields, not 4"
    }
    lappend rows $fields
}
close $file
puts "fix_layout: [llength $rows] pins to move in [need FIX_MAPPING]"

# Record every cell, fill included, and hold it
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
        [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    $net setDoNotTouch 1
}

# Time release 1.3 as routed
extract_parasitics -for_timing -ext_model_file [need FIX_PLATFORM]/rcx_patterns.rules
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "fix_layout: release 1.3 setup %.4f ns, hold %.4f ns" $start_setup $start_hold]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# Open the edit session before the pins move
follow_edits

# Move each pin as the table says
# A pin found on another net than the table's first one stops the stage, since the table was
# written for the release 1.3 netlist.
set touched {}
foreach row $rows {
    lassign $row inst_name pin from_name to_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "fix_layout: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "fix_layout: $inst_name has no pin $pin"
    }
    set from [$iterm getNet]
    set from_now [expr {$from eq "NULL" ? "-" : [$from getName]}]
    if {$from_now ne $from_name} {
        error "fix_layout: $inst_name/$pin is on $from_now, not $from_name"
    }
    $inst setDoNotTouch 0
    set to [$block findNet $to_name]
    if {$to eq "NULL"} {
        set to [odb::dbNet_create $block $to_name]
        $to setSigType SIGNAL
        puts "fix_layout: new net $to_name"
    }
    $to setDoNotTouch 0
    if {$from ne "NULL"} {
        $from setDoNotTouch 0
        $iterm disconnect
        lappend touched $from
    }
    $iterm connect $to
    lappend touched $to
    puts [format "fix_layout: %-22s %-3s from %-34s to %s" $inst_name $pin $from_name $to_name]
}
set touched [lsort -unique $touched]
foreach net $touched {
    $net setDoNotTouch 0
}
puts "fix_layout: [llength $touched] nets touched"

# Route the touched nets, first globally, then in detail
set extract_args [list -ext_model_file [need FIX_PLATFORM]/rcx_patterns.rules]
set result [follow_edits]
puts "fix_layout: global route $result"
set result [follow_edits -detailed -route_args $eco_detailed_route_args -extract_args $extract_args]
puts "fix_layout: routed $result"
if {[dict exists $result violations] && [dict get $result violations] != 0} {
    error "fix_layout: [dict get $result violations] router violations"
}

# Extract the whole block again, as at the start, so that both margins come from the same extraction
extract_parasitics -for_timing {*}$extract_args
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# Report the worst paths through the new logic
foreach net {fix_discards_full fix_discards_hold} {
    report_checks -path_delay max -corner slow -through [get_nets $net] -format full_clock_expanded
    report_checks -path_delay min -corner fast -through [get_nets $net] -format full_clock_expanded
}

# Judge the margins against release 1.3's
# No cell may be added here, so a loss beyond the allowance stops the stage. It is mended by a
# spare buffer or inverter pair written into the mapping table.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set allowed [need FIX_MARGIN_LOSS]
puts [format "fix_layout: routed setup %.4f ns, hold %.4f ns, %.4f ns of loss allowed" $setup $hold $allowed]
if {$setup < $start_setup - $allowed || $hold < $start_hold - $allowed} {
    error [format "fix_layout: setup %.4f ns or hold %.4f ns lost more than %.4f ns against %.4f and %.4f ns" \
        $setup $hold $allowed $start_setup $start_hold]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Check that no cell was added, moved, changed or removed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        puts "fix_layout: FAIL $name added"
        incr changed
        continue
    }
    lassign [dict get $start $name] x y orient master status
    lassign [$inst getLocation] now_x now_y
    if {[[$inst getMaster] getName] ne $master} {
        puts "fix_layout: FAIL $name changed from $master"
        incr changed
    } elseif {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        puts "fix_layout: FAIL $name moved"
        incr changed
    }
}
dict for {name place} $start {
    if {[$block findInst $name] eq "NULL"} {
        puts "fix_layout: FAIL $name removed"
        incr changed
    }
}
if {$changed} {
    error "fix_layout: $changed cells added, moved, changed or removed"
}
puts "fix_layout: every cell and fill cell of release 1.3 kept in place"

# Release the holds
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [lindex [dict get $start [$inst getName]] 4]
}

write_db [need FIX_RESULT]
puts "fix_layout: wrote [need FIX_RESULT]"

# Spare cells on the routed database

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare_layout: $name is not set"
    }
    return $::env($name)
}

# Read the routed design at both corners
define_corners slow fast
foreach lib [need SPARE_SLOW_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [need SPARE_FAST_LIBS] {
    read_liberty -corner fast $lib
}
read_db [need SPARE_START]
read_sdc [need SPARE_SDC]
source [need SPARE_PLATFORM]/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spare_layout: [llength [$block getInsts]] cells in [need SPARE_START]"

# Record every cell's place and hold it
set start [dict create]
set fill_masters [need SPARE_FILL_CELLS]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] $master]
    if {$master ni $fill_masters} {
        $inst setPlacementStatus LOCKED
    }
}

# Read the routing settings of the stages on a routed block (layers and resources, with reasons)
source [file join [file dirname [info script]] .. flow eco_route.tcl]

# Time the release 1.1 design as routed
extract_parasitics -for_timing -ext_model_file [need SPARE_PLATFORM]/rcx_patterns.rules
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "spare_layout: release 1.1 setup %.4f ns, hold %.4f ns" $start_setup $start_hold]

# Hold every net and every cell of release 1.1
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

# Add the clusters in the sites chosen for them
set clusters 0
set cells 0
set ties 0
set file [open [need SPARE_SITES]]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cluster {
            incr clusters
        }
        cell {
            lassign $fields - name master_name x y orient
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare_layout: no cell $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr cells
        }
        tie {
            lassign $fields - net_name tie_name tie_master
            set net [odb::dbNet_create $block $net_name]
            set tie [$block findInst $tie_name]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            incr ties
        }
        load {
            lassign $fields - net_name inst_name pin
            [[$block findInst $inst_name] findITerm $pin] connect [$block findNet $net_name]
        }
        default {
            error "spare_layout: cannot read '$line'"
        }
    }
}
close $file
global_connect
puts "spare_layout: $clusters clusters, $cells cells with $ties tie nets"

# Check that every spare stands on free sites
check_placement

# Route the tie nets and check the timing of what the new wires passed
set route_args $eco_detailed_route_args
set extract_args [list -ext_model_file [need SPARE_PLATFORM]/rcx_patterns.rules]
set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
puts "spare_layout: routed $result"
report_worst_slack -max
report_worst_slack -min

# Repair only where the wires cost release 1.1 margin
# The spares and every release 1.1 cell stay as they are, so repair may only add buffers on nets
# that the router moved. Release 1.1 quotes its hold slack at three decimals, and many endpoints
# sit at the flow's own hold margin, so hold is repaired only below half a picosecond under the
# release 1.1 figure; aiming at the figure itself buffered some 400 endpoints for a loss of 0.4 ps.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set hold_floor [expr {$start_hold - 0.0005}]
puts [format "spare_layout: routed setup %.4f ns, hold %.4f ns" $setup $hold]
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
    set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
    puts "spare_layout: routed again $result"
}

# Fill the sites left free
filler_placement $fill_masters
check_placement

# Check that no release 1.1 cell moved or changed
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
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        puts "spare_layout: FAIL $name moved or changed"
        incr changed
    }
    $inst setPlacementStatus PLACED
}
dict for {name place} $start {
    if {[$block findInst $name] eq "NULL" && [lindex $place 3] ni $fill_masters} {
        puts "spare_layout: FAIL $name removed"
        incr changed
    }
}
if {$changed} {
    error "spare_layout: $changed release 1.1 cells moved, changed or removed"
}

# Count the new cells
set added [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $start [$inst getName]] && $master ni $fill_masters} {
        dict incr added [expr {[string match spare_* [$inst getName]] ? "spare" : "repair"}]
        $inst setPlacementStatus PLACED
    }
}
puts "spare_layout: added $added"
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

write_db [need SPARE_RESULT]
puts "spare_layout: wrote [need SPARE_RESULT]"

# Functional ECO on the routed database

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_layout: $name is not set"
    }
    return $::env($name)
}

# Read the routed design at both corners
define_corners slow fast
foreach lib [need ECO_SLOW_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [need ECO_FAST_LIBS] {
    read_liberty -corner fast $lib
}
read_db [need ECO_START]
read_sdc [need ECO_SDC]
source [need ECO_PLATFORM]/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco_layout: [llength [$block getInsts]] cells in [need ECO_START]"

# Record every cell's place and hold the logic in it
# Fill cells stay movable, so that the placer can take their sites for the new cells.
set start [dict create]
set fill_masters [need ECO_FILL_CELLS]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] $master]
    if {$master ni $fill_masters} {
        $inst setPlacementStatus LOCKED
    }
}

# Read the routing settings of the stages on a routed block (layers and resources, with reasons)
source [file join [file dirname [info script]] .. flow eco_route.tcl]

# Time the start design as routed (release 1.0 unless ECO_START_NAME names another)
# Repair later aims every changed path at this slack, so that the ECO costs no margin of the start.
set start_name [expr {[info exists ::env(ECO_START_NAME)] ? $::env(ECO_START_NAME) : "1.0"}]
extract_parasitics -for_timing -ext_model_file [need ECO_PLATFORM]/rcx_patterns.rules
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "eco_layout: %s design setup %.3f ns, hold %.3f ns" $start_name $start_setup $start_hold]

# Record each net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}

# Open the edit session, then take on the scan netlist of the changed RTL
follow_edits
set changed_nets [update_netlist [need ECO_NETLIST]]
puts "eco_layout: $changed_nets nets have other pins"

# Sort the cells into new, removed and kept
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend new_insts $inst
    }
}
set removed {}
dict for {name place} $start {
    if {[$block findInst $name] eq "NULL" && [lindex $place 3] ni $fill_masters} {
        lappend removed $name
    }
}
puts "eco_layout: [llength $new_insts] cells added, [llength $removed] logic cells removed"
foreach name $removed {
    puts "eco_layout: removed $name ([lindex [dict get $start $name] 3])"
}

# Follow a net up through buffers and inverters to the root of its tree
# The clock trees are built of inverters, so each net's polarity from the root is kept as well.
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}
proc tree_root {net} {
    set parity 0
    for {set step 0} {$step < 40} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return [list $net $parity]
        }
        set parity [expr {$parity ^ [is_inverter [$driver getInst]]}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "eco_layout: no root above [$net getName]"
}

# List the nets of a tree that drive a pin of this name on a register, with polarity and load count
proc tree_leaves {root pin} {
    set leaves {}
    set stack [list $root 0]
    while {[llength $stack]} {
        lassign [lrange $stack end-1 end] net parity
        set stack [lrange $stack 0 end-2]
        set sinks 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set output [expr {[is_inverter $inst] ? "Y" : "X"}]
                lappend stack [[$inst findITerm $output] getNet] [expr {$parity ^ [is_inverter $inst]}]
            } elseif {[[$iterm getMTerm] getName] eq $pin && [$inst findITerm SCD] ne "NULL"} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $net $parity $loads
        }
    }
    return $leaves
}

# Hang a new register's pin on the leaf of its tree, of the same polarity, whose pins lie nearest
# A leaf takes eight loads at most, and a clock leaf driven by a size-1 cell five. A clock leaf takes
# two new flip-flops at most, so that its transition stays near what the tree builder left.
set ::leaves_taken {}
proc hang_on_leaf {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    lassign [tree_root $net] root polarity
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach {leaf parity loads} [tree_leaves $root $pin] {
        if {$parity != $polarity} {
            continue
        }
        if {$leaf eq $net} {
            incr loads -1
        }
        set limit 7
        if {$pin eq "CLK" && [string match *_1 [[[[net_driver $leaf] getInst] getMaster] getName]]} {
            set limit 4
        }
        if {$loads > $limit || ($pin eq "CLK" && [llength [lsearch -all $::leaves_taken [$leaf getName]]] >= 2)} {
            continue
        }
        set distance ""
        foreach other [$leaf getITerms] {
            if {[$other getInst] eq $inst || [$other isOutputSignal]} {
                continue
            }
            lassign [[$other getInst] getLocation] ox oy
            set span [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance eq "" || $span < $distance} {
                set distance $span
                set near [list $ox $oy]
            }
        }
        if {$distance ne "" && ($best eq "" || $distance < $best_distance)} {
            set best $leaf
            set best_distance $distance
            set best_near $near
        }
    }
    if {$best eq ""} {
        error "eco_layout: no leaf with room for [$inst getName]/$pin under [$root getName]"
    }
    if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
    }
    if {$pin eq "CLK"} {
        lappend ::leaves_taken [$best getName]
        $inst setLocation {*}$best_near
    }
    puts [format "eco_layout: %s/%s on %s, %.1f um from its nearest pin" [$inst getName] $pin [$best getName] \
        [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Start each new cell at the centre of the pins that it connects to
# The netlist update puts new cells near some connection, which in the crowded south band can be a
# macro's far edge. Clock, reset, scan and high-fanout nets do not pull.
proc pull_pins {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
            continue
        }
        set others [$net getITerms]
        if {[llength $others] > 16} {
            continue
        }
        foreach other $others {
            if {[$other getInst] eq $inst} {
                continue
            }
            set box [$other getBBox]
            lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return $points
}
proc pull_cells {insts} {
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $insts {
        set points [pull_pins $inst]
        if {![llength $points]} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach {px py} $points {
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set count [expr {[llength $points] / 2}]
        $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    }
  }
}
pull_cells $new_insts

# Hang each new flip-flop on a clock leaf with room, beside that leaf's nearest register, then its
# reset and scan enable on the leaves nearest to it there, and pull the new logic after it
set new_logic {}
foreach inst $new_insts {
    if {[$inst findITerm SCD] eq "NULL"} {
        lappend new_logic $inst
        continue
    }
    foreach pin {CLK RESET_B SCE} {
        hang_on_leaf $inst $pin
    }
}
pull_cells $new_logic


# Hold every cell of the start and every net that the ECO left as it was
# Repair then sizes and buffers only the new cells and the nets that gained or lost a pin.
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
        $net setDoNotTouch 1
    } else {
        incr touched
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [[$inst getMaster] getName] ni $fill_masters} {
        $inst setDoNotTouch 1
    }
}
puts "eco_layout: $touched nets new or changed, every other net and every $start_name cell held"

# Place and route globally what changed, and repair its transitions and loads
# Setup repair waits for the extracted wires, since the global route's estimate reads setup about
# 0.6 ns worse and would buffer paths that meet.
set result [follow_edits]
puts "eco_layout: global route $result"
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15

# Route and extract, repair setup against the start slack and hold, then route again
set route_args $eco_detailed_route_args
set extract_args [list -ext_model_file [need ECO_PLATFORM]/rcx_patterns.rules]
set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
puts "eco_layout: routed $result"
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $start_setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
puts "eco_layout: routed again $result"
report_worst_slack -max
report_worst_slack -min

# Fill the sites left free
filler_placement $fill_masters
check_placement

# Check that no kept cell moved
set moved 0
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
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        puts "eco_layout: FAIL $name moved"
        incr moved
    }
    $inst setPlacementStatus PLACED
}
if {$moved} {
    error "eco_layout: $moved kept cells moved"
}

# List the new cells with their places
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && [[$inst getMaster] getName] ni $fill_masters} {
        incr added
        lassign [$inst getLocation] x y
        puts [format "eco_layout: new %-48s %-20s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
puts "eco_layout: $added logic cells added"

# Report the new registers' paths at both corners
set new_pins {}
foreach inst $new_insts {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend new_pins [get_pins [$inst getName]/D] [get_pins [$inst getName]/SCD]
    }
}
if {[llength $new_pins]} {
    report_checks -to $new_pins -path_delay max -group_path_count 5 -format end
    report_checks -to $new_pins -path_delay min -group_path_count 5 -format end
}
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

write_db [need ECO_RESULT]
puts "eco_layout: wrote [need ECO_RESULT]"

# Clock trunk report

# Read the limits
set trunk_layers {Metal4 Metal5}
set width_factor 2.0
set spacing_factor 2.0
set pin_reach [expr {[info exists ::env(TRUNK_PIN_REACH)] ? $::env(TRUNK_PIN_REACH) : 10.0}]
set longest_hop 20.0
set search_reach 5.0

# Read the routed design
puts "trunk_report: reading $::env(REPORT_DEF)"
foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
read_def $::env(REPORT_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set started [clock milliseconds]

# Find the net on an instance's output and the instances that a net drives
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}
proc loads {net} {
    set insts {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend insts [$iterm getInst]
        }
    }
    return $insts
}

# Follow the trunk from the clk port
# The root buffer's net runs to the root-level gates and the free branch's stand-in. Each of these
# drives only the strong buffer beside it, whose net is the gate's trunk to its unit's first
# branch point. The hop from a gate to its buffer is checked for length, and its spacing is
# listed and judged like that of the trunks.
set root [loads [[$block findBTerm clk] getNet]]
if {[llength $root] != 1} {
    puts "trunk_report: FAIL clk drives [llength $root] cells, not one root buffer"
    exit 1
}
set root_net [output_net $root]
set segments [list "root [$root getName]" $root_net]
set hops {}
foreach gate [loads $root_net] {
    set gate_net [output_net $gate]
    lappend hops [$gate getName] $gate_net
    foreach driver [loads $gate_net] {
        lappend segments "gate [$gate getName]" [output_net $driver]
    }
}
puts "trunk_report: [expr {[llength $segments] / 2}] trunk segments found"

# Tell whether a box lies within reach of one of its net's pins
proc near_pin {net box reach} {
    lassign $box x0 y0 x1 y1
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        if {$x0 >= [$pin xMin] - $reach && $x1 <= [$pin xMax] + $reach &&
            $y0 >= [$pin yMin] - $reach && $y1 <= [$pin yMax] + $reach} {
            return 1
        }
    }
    return 0
}

# List the wire shapes of a net as layer, width and run in microns, with the shape's box
proc wire_shapes {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                continue
            }
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            lappend shapes [list [[$shape getTechLayer] getName] [expr {min($dx, $dy)}] \
                [expr {double(max($dx, $dy)) / $dbu}] \
                [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
    return $shapes
}

# List the patches of a net that the router writes as rectangles
# The path walk above passes over them, so they are found as the net's metal that no path covers.
proc rect_patches {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set walked {}
    foreach shape [wire_shapes $net] {
        dict set walked [list [lindex $shape 0] {*}[lindex $shape 3]] 1
    }
    set patches {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $walked [list $layer {*}$box]]} {
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            lappend patches [list $layer [expr {min($dx, $dy)}] [expr {double(max($dx, $dy)) / $dbu}] $box]
        }
    }
    return $patches
}

# Keep a net's wires and rectangle patches for the spacing check
proc keep_wires {label net reach} {
    global wires
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach shape [wire_shapes $net] {
        lassign $shape layer width run box
        set kind [expr {$run * $dbu <= 2 * $width ? "patch" : "wire"}]
        lappend wires [list $label $net $layer $width $run $box $kind [near_pin $net $box $reach]]
    }
    foreach shape [rect_patches $net] {
        lassign $shape layer width run box
        lappend wires [list $label $net $layer $width $run $box rect [near_pin $net $box $reach]]
    }
}

# Give the spacing that the technology LEF asks of a wire, the width table included
proc lef_spacing {layer width run} {
    set spacing [$layer getSpacing]
    if {[$layer hasV55SpacingRules]} {
        set spacing [expr {max($spacing, [$layer findV55Spacing $width $run])}]
    }
    return $spacing
}

# Measure each segment's wires by layer and width
# Wires off the trunk layers or at a narrower width pass only as the short tapers and jogs that
# reach a pin, within TRUNK_PIN_REACH microns of it. A square patch of the router's, no longer
# than twice its width, is no wire.
set failures {}
set reach [expr {round($pin_reach * $dbu)}]
set patches 0
set rules [dict create]
set wires {}
puts [format "trunk_report: %-36s %-24s %9s %9s %9s %s" segment net Metal4_um Metal5_um access_um rule]
foreach {segment net} $segments {
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
        lappend failures "$segment: [$net getName] is not routed"
        continue
    }
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    dict set rules $segment $rule_name
    keep_wires $segment $net $reach
    array set length {Metal4 0.0 Metal5 0.0 access 0.0}
    foreach shape $shapes {
        lassign $shape layer width run box
        set least [expr {$width_factor * [[$tech findLayer $layer] getWidth]}]
        if {$run * $dbu <= 2 * $width} {
            incr patches
        } elseif {$layer in $trunk_layers && $width >= $least} {
            set length($layer) [expr {$length($layer) + $run}]
        } elseif {[near_pin $net $box $reach]} {
            set length(access) [expr {$length(access) + $run}]
        } else {
            lappend failures [format "%s: %.1f um on %s at %.2f um wide, off the trunk layers or narrow" \
                $segment $run $layer [expr {double($width) / $dbu}]]
        }
    }
    if {$rule_name eq "none"} {
        lappend failures "$segment: [$net getName] has no non-default rule"
    }
    if {$length(Metal4) + $length(Metal5) == 0.0} {
        lappend failures "$segment: [$net getName] has no double-width wire on Metal4 or Metal5"
    }
    puts [format "trunk_report: %-36s %-24s %9.1f %9.1f %9.1f %s" $segment [$net getName] \
        $length(Metal4) $length(Metal5) $length(access) $rule_name]
}
puts "trunk_report: $patches square patches left out of the lengths"

# Add the hops' wires
foreach {gate net} $hops {
    set rule [$net getNonDefaultRule]
    dict set rules "hop $gate" [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    keep_wires "hop $gate" $net $reach
}

# Set the spacing each wire needs
# Trunk and hop wires on the trunk layers need twice the layer's spacing, or more where the width
# table asks for it. Tapers and jogs within reach of a pin, and wires off the trunk layers, need
# the technology LEF's spacing alone.
set count [llength $wires]
set bin_size [expr {10 * $dbu}]
set grow [expr {round($search_reach * $dbu)}]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $wires $index] segment net layer width run box kind near
    set tech_layer [$tech findLayer $layer]
    set single [lef_spacing $tech_layer $width [expr {round($run * $dbu)}]]
    if {$near || $layer ni $trunk_layers} {
        set required($index) $single
        set class($index) [expr {$near ? "pin" : "off"}]
    } else {
        set required($index) [expr {max(round($spacing_factor * [$tech_layer getSpacing]), $single)}]
        set class($index) trunk
    }
    set wire_net($index) [$net getName]
    set wire_box($index) $box
    set nearest($index) ""
    set neighbour($index) ""
    set wanted($layer) 1
    lassign $box x0 y0 x1 y1
    for {set x [expr {($x0 - $grow) / $bin_size}]} {$x <= ($x1 + $grow) / $bin_size} {incr x} {
        for {set y [expr {($y0 - $grow) / $bin_size}]} {$y <= ($y1 + $grow) / $bin_size} {incr y} {
            lappend bins($layer,$x,$y) $index
        }
    }
}

# Keep the nearest shape of another net for each wire that shares a bin with it
proc measure {layer x0 y0 x1 y1 net owner} {
    global wanted bins bin_size wire_net wire_box nearest neighbour grow looked
    if {![info exists wanted($layer)]} {
        return
    }
    incr looked
    for {set x [expr {$x0 / $bin_size}]} {$x <= $x1 / $bin_size} {incr x} {
        for {set y [expr {$y0 / $bin_size}]} {$y <= $y1 / $bin_size} {incr y} {
            if {![info exists bins($layer,$x,$y)]} {
                continue
            }
            foreach index $bins($layer,$x,$y) {
                if {$wire_net($index) eq $net} {
                    continue
                }
                lassign $wire_box($index) a0 b0 a1 b1
                set dx [expr {max($a0 - $x1, $x0 - $a1, 0)}]
                set dy [expr {max($b0 - $y1, $y0 - $b1, 0)}]
                set distance [expr {hypot($dx, $dy)}]
                if {$distance <= $grow && ($nearest($index) eq "" || $distance < $nearest($index))} {
                    set nearest($index) $distance
                    set neighbour($index) $owner
                }
            }
        }
    }
}

# Give a via's metal by layer, relative to its origin
proc via_boxes {via} {
    global via_cache
    if {![info exists via_cache($via)]} {
        set via_cache($via) {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                lappend via_cache($via) [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $via_cache($via)
}
proc measure_via {via x y net owner} {
    foreach box [via_boxes $via] {
        lassign $box layer x0 y0 x1 y1
        measure $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $net $owner
    }
}

# Look at the wires and vias of every net
puts "trunk_report: measuring the spacing of $count wires to other shapes within $search_reach um"
set looked 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                measure_via $via $x $y $name $name
            } else {
                measure [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                    $name $name
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                measure_via $via $x $y $name "$name special"
            } else {
                measure [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    $name "$name special"
            }
        }
    }
}

# Look at the block's pins, blockages and fill
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            measure [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                $name "pin [$bterm getName]"
        }
    }
}
foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    measure [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "" "routing blockage"
}
foreach fill [$block getFills] {
    set box [$fill getRect]
    measure [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "" "fill"
}

# Look at the pins and obstructions of the cells and macros
# A master's shapes are kept only on the layers that hold measured wires, so most standard cells,
# whose pins and obstructions are on Metal1, are passed over at once.
proc master_shapes {master} {
    global wanted master_cache
    if {[info exists master_cache($master)]} {
        return $master_cache($master)
    }
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list $box [$mterm getName]]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend boxes [list $box ""]
    }
    set kept {}
    foreach entry $boxes {
        lassign $entry box term
        if {[$box isVia]} {
            lassign [$box getViaXY] x y
            foreach metal [via_boxes [$box getTechVia]] {
                lassign $metal layer x0 y0 x1 y1
                if {[info exists wanted($layer)]} {
                    lappend kept [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $term]
                }
            }
        } elseif {[info exists wanted([[$box getTechLayer] getName])]} {
            lappend kept [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $term]
        }
    }
    set master_cache($master) $kept
    return $kept
}
set rect [odb::Rect]
foreach inst [$block getInsts] {
    set kept [master_shapes [$inst getMaster]]
    if {![llength $kept]} {
        continue
    }
    set transform [$inst getTransform]
    set name [$inst getName]
    foreach entry $kept {
        lassign $entry layer x0 y0 x1 y1 term
        $rect init $x0 $y0 $x1 $y1
        $transform apply $rect
        if {$term eq ""} {
            set net ""
            set owner "$name obstruction"
        } else {
            set iterm [$inst findITerm $term]
            set net [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
            set owner "$name/$term"
        }
        measure $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $net $owner
    }
}
puts [format "trunk_report: %d shapes on the measured layers looked at in %.1f s" $looked \
    [expr {([clock milliseconds] - $started) / 1000.0}]]

# List every wire with its spacing
# Class trunk is held to twice the spacing. Class pin, the tapers and jogs within reach of a pin,
# and class off, the wires off the trunk layers, are listed but held to the single spacing only.
proc um {value} {
    if {$value eq ""} {
        return "none"
    }
    return [format "%.3f" [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
proc box_text {box} {
    lassign $box x0 y0 x1 y1
    return "([um $x0] [um $y0]) ([um $x1] [um $y1])"
}
puts "trunk_report: spacing of each wire in um; pin-access tapers and jogs within $pin_reach um of a pin\
    and wires off [join $trunk_layers " and "] need the single spacing only, and are not failed at it"
puts [format "trunk_report: %-36s %-24s %-7s %-38s %-11s %6s %8s %8s  %s" \
    segment net layer box class width distance required nearest]
set closest [dict create]
set checked [dict create]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $wires $index] segment net layer width run box kind near
    set distance [um $nearest($index)]
    set label $class($index)
    if {$kind ne "wire"} {
        append label ",$kind"
    }
    puts [format "trunk_report: %-36s %-24s %-7s %-38s %-11s %6s %8s %8s  %s" $segment $wire_net($index) \
        $layer [box_text $box] $label [um $width] $distance [um $required($index)] $neighbour($index)]
    if {$nearest($index) ne "" && $nearest($index) < $required($index)} {
        lappend failures [format "%s: spacing of %s on %s at %s, %s um wide, %s um from %s, %s um required" \
            $segment $wire_net($index) $layer [box_text $box] [um $width] $distance $neighbour($index) \
            [um $required($index)]]
    }
    set key [list $class($index) $layer]
    dict incr checked $key
    if {$nearest($index) eq ""} {
        continue
    }
    set margin [expr {double($nearest($index)) / $required($index)}]
    if {![dict exists $closest $key] || $margin < [lindex [dict get $closest $key] 0]} {
        dict set closest $key [list $margin $nearest($index) $required($index) $wire_net($index) $neighbour($index)]
    }
}

# Sum up the spacing by class and layer, at the wire with the least margin
foreach key [lsort [dict keys $checked]] {
    lassign $key label layer
    if {[dict exists $closest $key]} {
        lassign [dict get $closest $key] margin distance need net owner
        puts [format "trunk_report: %-5s %-7s %3d wires, least %s um against %s required, %.2f times (%s to %s)" \
            $label $layer [dict get $checked $key] [um $distance] [um $need] $margin $net $owner]
    } else {
        puts [format "trunk_report: %-5s %-7s %3d wires, no other shape within %s um" \
            $label $layer [dict get $checked $key] $search_reach]
    }
}

# List the hops' wires and check that each gate sits beside its strong buffer
puts [format "trunk_report: hop %-30s %-24s %-7s %8s %9s %8s %8s" gate net layer width_um length_um distance required]
foreach {gate net} $hops {
    set hop_length($gate) 0.0
}
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $wires $index] segment net layer width run box kind near
    lassign $segment level gate
    if {$level ne "hop" || $kind eq "rect"} {
        continue
    }
    puts [format "trunk_report: hop %-30s %-24s %-7s %8s %9.2f %8s %8s" $gate $wire_net($index) \
        $layer [um $width] $run [um $nearest($index)] [um $required($index)]]
    set hop_length($gate) [expr {$hop_length($gate) + $run}]
}
foreach {gate net} $hops {
    set hop $hop_length($gate)
    puts [format "trunk_report: hop %-30s %-24s %9.1f um to its strong buffer" $gate [$net getName] $hop]
    if {$hop > $longest_hop} {
        lappend failures [format "%s: %.1f um to its strong buffer, over %.0f" $gate $hop $longest_hop]
    }
}

# Write the segments and hops by layer, width and required spacing when a table is asked for
# Unlike the lengths in the log, those in the table include the rectangle patches.
if {[info exists ::env(TRUNK_TABLE)]} {
    set rows [dict create]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $wires $index] segment net layer width run box kind near
        set key [list {*}$segment $layer $width $required($index)]
        if {![dict exists $rows $key]} {
            dict set rows $key [list 0.0 ""]
        }
        lassign [dict get $rows $key] total distance
        set total [expr {$total + $run}]
        if {$nearest($index) ne "" && ($distance eq "" || $nearest($index) < $distance)} {
            set distance $nearest($index)
        }
        dict set rows $key [list $total $distance]
    }
    set table {}
    dict for {key row} $rows {
        lassign $key level driver layer width need
        lassign $row total distance
        lappend table [format "%s,%s,%s,%.2f,%.1f,%s,%s,%s" $level $driver $layer [expr {double($width) / $dbu}] \
            $total [dict get $rules "$level $driver"] [string map {none ""} [um $distance]] [um $need]]
    }
    set stream [open $::env(TRUNK_TABLE) w]
    puts $stream "level,driver,layer,width_um,length_um,rule,least_distance_um,required_um"
    puts $stream [join [lsort $table] "\n"]
    close $stream
    puts "trunk_report: [llength $table] rows written to $::env(TRUNK_TABLE)"
}

# Give the verdict
puts [format "trunk_report: done in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
foreach failure $failures {
    puts "trunk_report: FAIL $failure"
}
if {[llength $failures]} {
    puts "trunk_report: FAIL"
    exit 1
}
puts "trunk_report: PASS (every trunk wire on [join $trunk_layers " or "] at $width_factor times the width\
    and $spacing_factor times the spacing, but pin access within $pin_reach um)"

# Clock trunk report

# Read the limits
set trunk_layers {Metal4 Metal5}
set width_factor 2.0
set pin_reach [expr {[info exists ::env(TRUNK_PIN_REACH)] ? $::env(TRUNK_PIN_REACH) : 10.0}]
set longest_hop 20.0

# Read the routed design
puts "trunk_report: reading $::env(REPORT_DEF)"
foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
read_def $::env(REPORT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
# branch point. The hop from a gate to its buffer is checked for length alone.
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

# Tell whether a shape lies within reach of one of its net's pins
proc near_pin {net box reach} {
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        if {[$box xMin] >= [$pin xMin] - $reach && [$box xMax] <= [$pin xMax] + $reach &&
            [$box yMin] >= [$pin yMin] - $reach && [$box yMax] <= [$pin yMax] + $reach} {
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
                [expr {double(max($dx, $dy)) / $dbu}] [$shape getBox]]
        }
    }
    return $shapes
}

# Measure each segment's wires by layer and width
# Wires off the trunk layers or at a narrower width pass only as the short tapers and jogs that
# reach a pin, within TRUNK_PIN_REACH microns of it. A square patch of the router's, no longer
# than twice its width, is no wire.
set tech [[ord::get_db] getTech]
set failures {}
set reach [expr {round($pin_reach * $dbu)}]
set patches 0
set table {}
puts [format "trunk_report: %-36s %-24s %9s %9s %9s %s" segment net Metal4_um Metal5_um access_um rule]
foreach {segment net} $segments {
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
        lappend failures "$segment: [$net getName] is not routed"
        continue
    }
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    array set length {Metal4 0.0 Metal5 0.0 access 0.0}
    set by_width [dict create]
    foreach shape $shapes {
        lassign $shape layer width run box
        dict set by_width $layer,$width [expr {[dict exists $by_width $layer,$width] ? [dict get $by_width $layer,$width] + $run : $run}]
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
    dict for {key run} $by_width {
        lassign [split $key ,] layer width
        lappend table [format "%s,%s,%s,%.2f,%.1f,%s" [lindex $segment 0] [lindex $segment 1] $layer \
            [expr {double($width) / $dbu}] $run $rule_name]
    }
}

puts "trunk_report: $patches square patches left out"

# Write the segments by layer and width when a table is asked for
if {[info exists ::env(TRUNK_TABLE)]} {
    set stream [open $::env(TRUNK_TABLE) w]
    puts $stream "level,driver,layer,width_um,length_um,rule"
    puts $stream [join [lsort $table] "\n"]
    close $stream
    puts "trunk_report: [llength $table] rows written to $::env(TRUNK_TABLE)"
}

# Check that each gate sits beside its strong buffer
foreach {gate net} $hops {
    set hop 0.0
    foreach shape [wire_shapes $net] {
        set hop [expr {$hop + [lindex $shape 2]}]
    }
    puts [format "trunk_report: hop %-32s %-24s %9.1f um to its strong buffer" $gate [$net getName] $hop]
    if {$hop > $longest_hop} {
        lappend failures [format "%s: %.1f um to its strong buffer, over %.0f" $gate $hop $longest_hop]
    }
}

# Give the verdict
foreach failure $failures {
    puts "trunk_report: FAIL $failure"
}
if {[llength $failures]} {
    puts "trunk_report: FAIL"
    exit 1
}
puts "trunk_report: PASS (every trunk wire on [join $trunk_layers " or "] at $width_factor times the width, but pin access within $pin_reach um)"

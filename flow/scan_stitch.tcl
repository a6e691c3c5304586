# Scan chains by location

source [file join [file dirname [info script]] fanout_tree.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set clk_chains 8

# Sort the scan flip-flops by clock
set domain(clk) {}
set domain(ring_clk) {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists domain($port)]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', on no scan clock"
    }
    lappend domain($port) $inst
}

# Group flip-flops into units that stay together in a chain
# Each synchronizer's first stage is followed by its own second stage, so in shift as in function it
# feeds that stage alone and never ends a chain.
proc chain_units {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set partner_of {}
    foreach inst $flops {
        set partner [first_stage_partner $inst]
        if {$partner ne ""} {
            dict set partner_of $inst $partner
        }
    }
    set seconds [dict values $partner_of]
    set units {}
    foreach inst $flops {
        if {$inst in $seconds} {
            continue
        }
        set members [list $inst]
        if {[dict exists $partner_of $inst]} {
            lappend members [dict get $partner_of $inst]
        }
        set x 0.0
        set y 0.0
        foreach member $members {
            set box [$member getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $members]}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $members]}]
        }
        lappend units [list $x $y $members]
    }
    return $units
}

# Order units in a snake of bands, up or down
proc snake {units upward} {
    set band 15.12
    set order {}
    set rows [lsort -real -index 1 -increasing $units]
    if {!$upward} {
        set rows [lreverse $rows]
    }
    set current {}
    set current_band ""
    set forward 1
    foreach unit $rows {
        set this_band [expr {int(floor([lindex $unit 1] / $band))}]
        if {$current_band ne "" && $this_band != $current_band} {
            lappend order {*}[lsort -real -index 0 [expr {$forward ? "-increasing" : "-decreasing"}] $current]
            set current {}
            set forward [expr {!$forward}]
        }
        set current_band $this_band
        lappend current $unit
    }
    lappend order {*}[lsort -real -index 0 [expr {$forward ? "-increasing" : "-decreasing"}] $current]
    return $order
}

# Cut an ordered list of units into pieces of nearly equal flip-flop count
proc cut_units {units pieces} {
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set result {}
    set piece {}
    set done 0
    set index 1
    foreach unit $units {
        lappend piece $unit
        incr done [llength [lindex $unit 2]]
        if {$index < $pieces && $done >= round(double($total) * $index / $pieces)} {
            lappend result $piece
            set piece {}
            incr index
        }
    }
    lappend result $piece
    return $result
}

# Run each clk chain up the west half of its stripe and back down the east half
# Both ends of every chain then lie at the south end of its stripe, nearest the scan pins.
set chains {}
set stripes [cut_units [lsort -real -index 0 [chain_units $domain(clk)]] $clk_chains]
foreach stripe $stripes {
    lassign [cut_units [lsort -real -index 0 $stripe] 2] west east
    set flops {}
    foreach unit [concat [snake $west 1] [snake $east 0]] {
        lappend flops {*}[lindex $unit 2]
    }
    lappend chains $flops
}

# Snake the ring_clk chain
set flops {}
foreach unit [snake [chain_units $domain(ring_clk)] 1] {
    lappend flops {*}[lindex $unit 2]
}
lappend chains $flops

# Find or make the net of a port
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Find or make the net on an output pin
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Stitch the chains
set scan_en [port_net scan_en]
set buffer [$db findMaster sg13g2_buf_2]
set core [$block getCoreArea]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]

    # Buffer scan_in at its pin
    # The ports were buffered before the chains existed, when scan_in still drove nothing.
    set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_buffer_net_$chain"]
    [$in_buffer findITerm X] connect $previous
    set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    $in_buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$buffer getWidth], [$pin_box xMin]))}] \
        [expr {max([$core yMin], min([$core yMax] - [$buffer getHeight], [$pin_box yMin]))}]
    $in_buffer setPlacementStatus PLACED

    foreach inst $flops {
        [$inst findITerm SCE] connect $scan_en
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }

    # Replace the tie on scan_out by a buffer from the last flip-flop
    # The buffer keeps the port's load off the last functional net.
    set out [port_net "scan_out\[$chain\]"]
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm X] connect $out
    set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
    set pin_box [$pin getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$buffer getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$buffer getHeight], [$pin_box yMin]))}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    puts [format "scan_stitch: chain %d on %s, %d flip-flops, %s to %s" $chain \
        [expr {$chain < $clk_chains ? "clk" : "ring_clk"}] [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Give scan_en a tree of its own
# Left to repair, its thousands of loads end up on a long chain of small buffers.
build_fanout_tree $scan_en sg13g2_buf_4 8 scan_en_buffer

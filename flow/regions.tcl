# Placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Name the region of a register's unit
# The transform's row shifts in at bit 319, so the words that bin 4 writes are the first ones and
# sit beside bin 4. Only the word coming in and the word going on to bin 3 then cross bin row 4.
# The rest of the transform, from the read sequencer to the fold, joins the loader, whose raw
# banks it reads.
proc register_region {name} {
    if {[regexp {^u_(loader|raw_store)\.} $name]} {
        return loader
    }
    if {[regexp {^u_(output|ring|rst_sync|ring_rst_sync)\.} $name]} {
        return south
    }
    if {[regexp {^u_transform\.row\\?\[(\d+)\\?\]} $name -> bit]} {
        return [expr {$bit >= 256 ? "south" : ""}]
    }
    if {[regexp {^u_transform\.} $name]} {
        return loader
    }
    return ""
}

# Name the region of an SRAM's pin edge
proc sram_region {name} {
    if {[string match u_raw_store.* $name]} {
        return loader
    }
    if {[string match u_bin_buffer.u_slice4.* $name] || [string match u_output.* $name]} {
        return south
    }
    return ""
}

# Label the registers by region
set label [dict create]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lappend cells $inst
    if {[string match sg13g2_*df* [$master getName]]} {
        dict set label $inst [register_region [$inst getName]]
    }

    # Keep each SRAM's tie cells in the band of its pins
    if {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [[[$inst findITerm [expr {[string match *tiehi [$master getName]] ? "L_HI" : "L_LO"}]] getNet] getITerms] {
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                dict set label $inst [sram_region [$load getName]]
            }
        }
    }
}

# Give each gate the region that most of its neighbours have
# Flat synthesis keeps the unit only in register names, so the label spreads out from the
# registers over nets of modest fanout until every reachable gate has one.
for {set round 0} {$round < 40} {incr round} {
    set found {}
    foreach inst $cells {
        if {[dict exists $label $inst]} {
            continue
        }
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set neighbours [$net getITerms]
            if {[llength $neighbours] > 24} {
                continue
            }
            foreach other $neighbours {
                set other [$other getInst]
                if {$other ne $inst && [dict exists $label $other]} {
                    dict incr votes [dict get $label $other]
                }
            }
        }
        if {[dict size $votes]} {
            lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
    }
    if {![llength $found]} {
        break
    }
    dict for {inst name} $found {
        dict set label $inst $name
    }
}

# Find the loader band with the channel below it, and the room south of bin row 4
proc sram_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "regions: no SRAM $name"
    }
    return [$inst getBBox]
}
set raw0 [sram_box u_raw_store.u_bank0.u_macro]
set raw2 [sram_box u_raw_store.u_bank2.u_macro]
set raw3 [sram_box u_raw_store.u_bank3.u_macro]
set bin0 [sram_box u_bin_buffer.u_slice0.u_macro]
set bin2 [sram_box u_bin_buffer.u_slice2.u_macro]
set bin3 [sram_box u_bin_buffer.u_slice3.u_macro]
set bin4 [sram_box u_bin_buffer.u_slice4.u_macro]
set reorder [sram_box u_output.u_reorder.u_macro]
set boxes(loader) [list \
    [list [$core xMin] [$raw2 yMax] [$core xMax] [$raw0 yMin]] \
    [list [$raw2 xMax] [$bin0 yMin] [$raw3 xMin] [$raw2 yMax]]]
set boxes(south) [list \
    [list [$core xMin] [$bin4 yMax] [$bin4 xMax] [$bin2 yMin]] \
    [list [$bin4 xMax] [$core yMin] [$reorder xMin] [$bin2 yMin]] \
    [list [$reorder xMin] [$reorder yMax] [$core xMax] [$bin3 yMin]]]

# Keep each unit in its band
# The placer keeps cells out of a region that they do not belong to, so control, the bin buffer's
# logic and the lanes, which have no region, all stay in the lane band. Left free, the placer
# spilled three lanes south of bin row 4, and their 320-bit row and their sums then needed twice
# the tracks of the channel between bin 2 and bin 3. The loader region takes in the channel
# between raw row 2 and bin row 3, where the transform's fold leaves for the south, and the 44,000
# um2 of the transform then leave the lane band, which was 79% full with them.
foreach name [lsort [array names boxes]] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set room 0.0
    foreach box $boxes($name) {
        odb::dbBox_create $region {*}$box
        lassign $box x1 y1 x2 y2
        set room [expr {$room + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    }
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    set count 0
    dict for {inst unit} $label {
        if {$unit eq $name} {
            $group addInst $inst
            incr count
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    puts [format "regions: %-6s %5d cells of %6.0f um2 in %6.0f um2" $name $count $area $room]
}

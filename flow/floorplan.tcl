# Floorplan

source [file join [file dirname [info script]] scan_replace.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Find the SRAMs by master and instance name
proc find_sram {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

set raw RM_IHPSG13_1P_512x64_c2_bm_bist
set bin RM_IHPSG13_1P_256x64_c2_bm_bist
set reorder RM_IHPSG13_1P_512x32_c2_bm_bist
foreach bank {0 1 2 3} {
    set sram(raw$bank) [find_sram $raw "*u_raw_store?u_bank$bank?u_macro"]
}
foreach slice {0 1 2 3 4} {
    set sram(bin$slice) [find_sram $bin "*u_bin_buffer?u_slice$slice?u_macro"]
}
set sram(reorder) [find_sram $reorder "*u_output?u_reorder?u_macro"]

# Read the macro sizes
set master [[ord::get_db] findMaster $raw]
set raw_width [expr {double([$master getWidth]) / $dbu}]
set raw_height [expr {double([$master getHeight]) / $dbu}]
set master [[ord::get_db] findMaster $bin]
set bin_height [expr {double([$master getHeight]) / $dbu}]
set master [[ord::get_db] findMaster $reorder]
set reorder_width [expr {double([$master getWidth]) / $dbu}]

# Share the height left by the macro rows among the bands
# The loader band carries the write data to both raw rows and the bank outputs towards the centre,
# and at 80 of 510 parts it was the most crowded band in global routing, so it takes 105.
# Raw row 2 and bin row 3 stand back to back with a small gap and no cells between them.
set back_gap [expr {2 * $row_height}]
set stack [expr {3 * $raw_height + 2 * $bin_height + $back_gap}]
set free_height [expr {$core_uy - $core_ly - $stack}]
set loader_band [expr {$free_height * 105.0 / 510.0}]
set slice_band [expr {$free_height * 40.0 / 510.0}]
set lane_band [expr {$free_height - $loader_band - $slice_band}]
if {$loader_band < 40.0 || $slice_band < 20.0 || $lane_band < 200.0} {
    error [format "floorplan: bands of %.1f, %.1f and %.1f um are too thin" $loader_band $lane_band $slice_band]
}

# Stack the rows from the south edge
# Each row starts on a cell row, so the rails and the macro edges line up.
proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}
set row5_y $core_ly
set row4_y [snap_up [expr {$row5_y + $raw_height + $slice_band}] $core_ly $row_height]
set row3_y [snap_up [expr {$row4_y + $bin_height + $lane_band}] $core_ly $row_height]
set row2_y [snap_up [expr {$row3_y + $bin_height + $back_gap}] $core_ly $row_height]
set row1_y [expr {$core_ly + floor(($core_uy - $raw_height - $core_ly) / $row_height) * $row_height}]
set west_x $core_lx
set east_x [expr {$core_lx + floor(($core_ux - $raw_width - $core_lx) / $site_width) * $site_width}]
set reorder_x [expr {$core_lx + floor(($core_ux - $reorder_width - $core_lx) / $site_width) * $site_width}]

# Place each SRAM with its pins toward its band
proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-3s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}
place_sram $sram(raw0) $west_x $row1_y R0
place_sram $sram(raw1) $east_x $row1_y R0
place_sram $sram(raw2) $west_x $row2_y MX
place_sram $sram(raw3) $east_x $row2_y MX
place_sram $sram(bin0) $west_x $row3_y R0
place_sram $sram(bin1) $east_x $row3_y R0
place_sram $sram(bin2) $west_x $row4_y MX
place_sram $sram(bin3) $east_x $row4_y MX
place_sram $sram(bin4) $west_x $row5_y MX
place_sram $sram(reorder) $reorder_x $row5_y MX

# Share the tie cells along each SRAM's pin edge
# The flow gives every constant pin a tie cell of its own, about 2,000 on the ten SRAMs, and they
# crowd the capture rows beside the pins. Neighbouring pins of one value share a tie, up to the
# library's fanout limit of 8 and within 60 um of the group's first pin. The shared nets are
# dont_touch, since the repairs would otherwise give each pin its own tie again.
set tie_span [expr {round(60.0 * $dbu)}]
set ties_before 0
set shared_nets {}
foreach name [lsort [array names sram]] {
    set tied [dict create]
    foreach iterm [$sram($name) getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            continue
        }
        foreach other [$net getITerms] {
            set tie [$other getInst]
            if {$other ne $iterm && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
                set pin_box [$iterm getBBox]
                dict lappend tied [[$tie getMaster] getName] [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $iterm $tie]
            }
        }
    }
    dict for {master pins} $tied {
        set count 0
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin x iterm tie
            incr ties_before
            if {$count == 0 || $count == 8 || $x - $first_x > $tie_span} {
                set shared [$iterm getNet]
                lappend shared_nets $shared
                set first_x $x
                set count 1
                continue
            }
            set net [$iterm getNet]
            $iterm disconnect
            $iterm connect $shared
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr count
        }
    }
}
foreach net $shared_nets {
    $net setDoNotTouch 1
}
puts "floorplan: $ties_before SRAM tie cells shared as [llength $shared_nets]"

# Put each read capture register next to its SRAM pin
# A read takes 6.4 to 7.25 ns of the 8.33 ns clock at the slow corner, which leaves no time for a
# long wire, so each register on an A_DOUT net is fixed in one of the two rows beside the pin edge.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set core_ly_dbu [$core yMin]
set row_dbu [$site getHeight]
foreach row [$block getRows] {
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
set captured 0
foreach name [lsort [array names sram]] {
    set inst $sram($name)
    set box [$inst getBBox]
    set captures {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
                lappend captures [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$load getInst]]
            }
        }
    }
    if {[$inst getOrient] eq "R0"} {
        set near [expr {$core_ly_dbu + (([$box yMin] - round($halo_y * $dbu) - $core_ly_dbu) / $row_dbu - 1) * $row_dbu}]
        set rows [list $near [expr {$near - $row_dbu}]]
    } else {
        set near [expr {$core_ly_dbu + (([$box yMax] + round($halo_y * $dbu) - $core_ly_dbu + $row_dbu - 1) / $row_dbu) * $row_dbu}]
        set rows [list $near [expr {$near + $row_dbu}]]
    }
    set free [dict create [lindex $rows 0] -1 [lindex $rows 1] -1]
    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x flop
        set width [[$flop getMaster] getWidth]
        set step [$site getWidth]
        set want [expr {[$core xMin] + round(double($pin_x - $width / 2 - [$core xMin]) / $step) * $step}]
        set best ""
        foreach y $rows {
            set x [expr {max($want, [dict get $free $y])}]
            if {$best eq "" || $x < [lindex $best 0]} {
                set best [list $x $y]
            }
        }
        lassign $best x y
        $flop setOrient $row_orient($y)
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        dict set free $y [expr {$x + $width}]
        incr captured
    }
    if {[tcl::mathfunc::max {*}[dict values $free]] > [$core xMax]} {
        error "floorplan: the capture registers of [$inst getName] run off the core"
    }
}
puts "floorplan: $captured read capture registers fixed beside their SRAM pins"

# Hold the central channels for the clock trunk and the buses between bands
# Soft blockages keep global placement out, while buffers may still be legalized there. The
# channel between raw row 2 and bin row 3 is left open, since the loader region takes it in.
set channel_x1 [expr {$west_x + $raw_width}]
set channel_x2 $east_x
foreach {y1 y2} [list $row1_y [expr {$row1_y + $raw_height}] $row4_y [expr {$row4_y + $bin_height}]] {
    create_blockage -region [list $channel_x1 $y1 $channel_x2 $y2] -soft
}

# Thin out the cells where the channel below the lane band opens into it
# About 220 nets come up that channel and turn east and west there, and at the lane band's 72%
# global routing ran a track short on the gcells just above it. A band of 160 um at 40% kept the
# cells that had piled up against the channel's mouth out of the way.
set mouth_y [expr {$row4_y + $bin_height}]
create_blockage -region [list $channel_x1 $mouth_y $channel_x2 [expr {$mouth_y + 160.0}]] -max_density 40

puts [format "floorplan: bands %.1f, %.1f and %.1f um, channel %.1f um" \
    [expr {$row1_y - $row2_y - $raw_height}] [expr {$row3_y - $row4_y - $bin_height}] \
    [expr {$row4_y - $row5_y - $raw_height}] [expr {$channel_x2 - $channel_x1}]]

# Place a column of pins on one edge
proc place_column {names layer x y_center pitch} {
    set y [expr {$y_center - ([llength $names] - 1) * $pitch / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]

# Read the pin order, which the hand-off view check reads too
set pin_edges [dict create west {} east {} south {}]
set pin_layers [dict create]
set pin_file [open [file join [file dirname [info script]] colobus_spg.pins]]
foreach line [split [read $pin_file] "\n"] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
    }
    lassign $line edge layer name
    if {![dict exists $pin_edges $edge] || [llength $line] != 3} {
        error "floorplan: cannot read pin order line '$line'"
    }
    dict lappend pin_edges $edge $name
    dict set pin_layers $edge $layer
}
close $pin_file
set port_count [llength [[ord::get_db_block] getBTerms]]
set listed [expr {[llength [dict get $pin_edges west]] + [llength [dict get $pin_edges east]] + [llength [dict get $pin_edges south]]}]
if {$listed != $port_count} {
    error "floorplan: the pin order lists $listed ports, the design has $port_count"
}

# Put the response link on the west edge beside the loader band
set loader_center [expr {($row1_y + $row2_y + $raw_height) / 2.0}]
place_column [dict get $pin_edges west] [dict get $pin_layers west] $die_lx $loader_center 1.26

# Put the solver link on the east edge beside the slice band
set slice_center [expr {($row4_y + $row5_y + $raw_height) / 2.0}]
place_column [dict get $pin_edges east] [dict get $pin_layers east] $die_ux $slice_center 0.84

# Put clock, reset, ring and scan on the south edge, clk in the middle
set south_pins [dict get $pin_edges south]
set south_layer [dict get $pin_layers south]
set clk_index [lsearch -exact $south_pins clk]
set west_pins [lreverse [lrange $south_pins 0 [expr {$clk_index - 1}]]]
set east_pins [lrange $south_pins [expr {$clk_index + 1}] end]
set middle_x1 [expr {$west_x + $raw_width + 10.0}]
set middle_x2 [expr {$reorder_x - 10.0}]
set clk_x [expr {($core_lx + $core_ux) / 2.0}]
set clk_x [expr {max($middle_x1 + [llength $west_pins] * 4.8, min($middle_x2 - [llength $east_pins] * 4.8, $clk_x))}]
set clk_x [expr {floor($clk_x / 0.48) * 0.48}]
place_pin -pin_name clk -layer $south_layer -location [list $clk_x $die_ly] -force_to_die_boundary
set x $clk_x
foreach name $west_pins {
    set x [expr {$x - 4.8}]
    place_pin -pin_name $name -layer $south_layer -location [list $x $die_ly] -force_to_die_boundary
}
set x $clk_x
foreach name $east_pins {
    set x [expr {$x + 4.8}]
    place_pin -pin_name $name -layer $south_layer -location [list $x $die_ly] -force_to_die_boundary
}
puts [format "floorplan: clk pin at x %.2f of a %.2f um die" $clk_x [expr {$die_ux - $die_lx}]]

# Keep each unit in its band
source [file join [file dirname [info script]] regions.tcl]

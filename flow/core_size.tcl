# Core size from the netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the cell area with every flip-flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
        set master [[ord::get_db] findMaster sg13g2_s$flop]
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the core for 52% of the room the macros leave, at 1.25 to 1
set utilization 0.52
set aspect 1.25
set core_area [expr {$cell_area / $utilization + $macro_area}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_area / $core_width}]

# Stop where the outline cannot hold the macro rows
# The core is never grown past the starting utilization, so a netlist that leaves too little room
# for the floorplan stops the flow here. A macro row holds a 784.48 um SRAM on either side and
# needs a 90 um channel between them for the clock trunk. The five macro rows and the back-to-back
# gap take 819 um of the height, and the bands need 360 um of what is left.
set wide_sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set macro_row_width [expr {2.0 * [$wide_sram getWidth] / $dbu}]
set raw_height [expr {double([$wide_sram getHeight]) / $dbu}]
set bin_height [expr {double([[[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getHeight]) / $dbu}]
if {$core_width < $macro_row_width + 90.0} {
    error [format "core_size: a core %.1f um wide leaves less than a 90 um channel" $core_width]
}
if {$core_height < 3 * $raw_height + 2 * $bin_height + 2 * $row_height + 360.0} {
    error [format "core_size: a core %.1f um high leaves less than 360 um for the bands" $core_height]
}

# Snap the core to sites and rows
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Leave 24 um of margin at the sides and about 11 um at the bottom and top
# The margins keep the core on the site and track grids, and the rows start with a VSS rail.
# The SRAMs stand flush with the core's side edges, and scan links, bin 4's row and the entry
# stream pass them in the side margins. At 10 um these overflowed in global routing, and closed
# off they sent those nets through the central channel on wires long enough to break the slew limit.
set margin_x [expr {50 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]

puts [format "core_size: %d flip-flops, cells %.0f um2 with scan, macros %.0f um2" $flops $cell_area $macro_area]
puts [format "core_size: starting utilization %.1f%%" [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts [format "core_size: core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um, channel %.1f um" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_width $die_height \
    [expr {$core_width - $macro_row_width}]]

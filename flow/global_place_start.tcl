# Global placement start

set block [ord::get_db_block]

# Pad the first-level operand muxes
# Each lane's operand muxes start with about 860 a22oi cells beside the row bits, five pins in
# 2.9 um, and they piled up where the bin rows' pins face the lane band.
set_placement_padding -masters sg13g2_a22oi_1 -right 1

# Buffer the ports here rather than in the flow
# The flow buffers them after this hook, outside every region, so the response link's input
# buffers landed in the lane band and their nets took the die's west margin back up to the loader.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before $inst 1
}
buffer_ports

# Put each port buffer in the region of its pin, and keep it through the buffer removal
proc region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] - 50000 && $x <= [$box xMax] + 50000 &&
                $y >= [$box yMin] - 50000 && $y <= [$box yMax] + 50000} {
                return $region
            }
        }
    }
    return ""
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $before $inst]} {
        continue
    }
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![llength [$net getBTerms]]} {
            continue
        }
        set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set region [region_at [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
                              [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        if {$region ne ""} {
            [lindex [$region getGroups] 0] addInst $inst
            dict incr placed [$region getName]
        }
    }
}
puts "global_place_start: port buffers by region [dict get [dict merge {loader 0 south 0} $placed]]"

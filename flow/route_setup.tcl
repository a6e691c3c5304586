# Global route set-up

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep the clock trunks on Metal4 and Metal5
# The layer range for clocks covers the nets that reach no register or SRAM clock pin, which are
# the trunks and the upper levels of the tree.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Hold Metal2 back for pin access only where the cells stand
# The channel between bin 2 and bin 3 carries every signal between the lane band and the south,
# and with two thirds of Metal2 held back it had 345 tracks for about 300 nets. The thinned area
# where that channel opens into the lane band keeps the channel's share too, since its nets turn
# there. A region's cut comes on top of the layer's, so it is set for the share that remains.
proc sram_box {name} {
    return [[[ord::get_db_block] findInst $name] getBBox]
}
set mouth {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        set box [$blockage getBBox]
        if {![llength $mouth]} {
            set mouth [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $mouth x1 y1 x2 y2
        set mouth [list [expr {max($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                        [expr {min($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
}
set bands {}
foreach {y1 y2} [list [$core yMin] [[sram_box u_bin_buffer.u_slice2.u_macro] yMin] \
                      [[sram_box u_bin_buffer.u_slice2.u_macro] yMax] [[sram_box u_bin_buffer.u_slice0.u_macro] yMin] \
                      [[sram_box u_raw_store.u_bank2.u_macro] yMax] [[sram_box u_raw_store.u_bank0.u_macro] yMin]] {
    if {[llength $mouth] && $y1 == [lindex $mouth 1]} {
        lassign $mouth mouth_x1 - mouth_x2 mouth_y2
        lappend bands [$core xMin] $y1 $mouth_x1 $mouth_y2
        lappend bands $mouth_x2 $y1 [$core xMax] $mouth_y2
        set y1 $mouth_y2
    }
    lappend bands [$core xMin] $y1 [$core xMax] $y2
}
set_global_routing_layer_adjustment Metal2 0.15
foreach {x1 y1 x2 y2} $bands {
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $dbu}}]
    set_global_routing_region_adjustment $box -layer Metal2 -adjustment [expr {1.0 - 0.35 / 0.85}]
}

# Hold back less of Metal3
# The lane band's 320-bit row fans out to eight lanes, and with half of Metal3 held back it
# overflowed north of bin 2 and bin 3. At 30% a gcell keeps 12 of its 17 tracks, and the nets
# turning west out of the channel below the lane band still ran one track short; 20% keeps 13.
set_global_routing_layer_adjustment Metal3 0.2

# Hold back less of Metal4 and Metal5
# No pin lies on either, and at 15% held back the lane band ran one track short on a few gcell
# edges where the row bits cross its middle and where the channel below opens into it.
set_global_routing_layer_adjustment Metal4-Metal5 0.05

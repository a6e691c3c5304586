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
# and with two thirds of Metal2 held back it had 345 tracks for about 300 nets. A region's cut
# comes on top of the layer's, so it is set for the share that remains.
proc sram_box {name} {
    return [[[ord::get_db_block] findInst $name] getBBox]
}
proc band_box {y1 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    return [list [expr {double([$core xMin]) / $dbu}] [expr {double($y1) / $dbu}] \
                 [expr {double([$core xMax]) / $dbu}] [expr {double($y2) / $dbu}]]
}
set_global_routing_layer_adjustment Metal2 0.15
foreach {y1 y2} [list [$core yMin] [[sram_box u_bin_buffer.u_slice2.u_macro] yMin] \
                      [[sram_box u_bin_buffer.u_slice2.u_macro] yMax] [[sram_box u_bin_buffer.u_slice0.u_macro] yMin] \
                      [[sram_box u_raw_store.u_bank2.u_macro] yMax] [[sram_box u_raw_store.u_bank0.u_macro] yMin]] {
    set_global_routing_region_adjustment [band_box $y1 $y2] -layer Metal2 -adjustment [expr {1.0 - 0.35 / 0.85}]
}

# Hold back less of Metal3
# The lane band's 320-bit row fans out to eight lanes, and with half of Metal3 held back it
# overflowed north of bin 2 and bin 3. The kit's tracks, moved onto the cell grid, need only 30%.
set_global_routing_layer_adjustment Metal3 0.3

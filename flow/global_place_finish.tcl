# Global placement finish

set flow_dir [file dirname [info script]]

# Release the regions
# The placer has split the units by now. Left in place, the regions would also shut the tree
# builder and the repairs out of the bands where their buffers are needed.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Move each port buffer beside its pin and free it for sizing
# The placer left some output buffers 500 um from their pins, where hold repair later turned
# them into delay cells driving the long wire and the port's load, over the 0.8 ns limit.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
    if {![string match input* [$inst getName]] && ![string match output* [$inst getName]]} {
        continue
    }
    unset_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![llength [$net getBTerms]]} {
            continue
        }
        set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set master [$inst getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
        $inst setLocation $x $y
        incr moved
    }
}
puts "global_place_finish: $moved port buffers moved beside their pins"

# Stitch the scan chains
source [file join $flow_dir scan_stitch.tcl]

# Give the synchronized resets trees of their own
source [file join $flow_dir reset_tree.tcl]

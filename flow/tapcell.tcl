# Rows around macros

# Lift the placed cells while the rows are cut
# cut_rows keeps whole any row that holds a placed cell, and the fixed capture
# registers above bin 4 sit in two rows that also run under the reorder macro.
set lifted {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        lappend lifted $inst [$inst getPlacementStatus]
        $inst setPlacementStatus NONE
    }
}

# Cut the rows under the SRAMs and their halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10

# Put the lifted cells back
foreach {inst status} $lifted {
    $inst setPlacementStatus $status
}

# Spare sites of release 1.2

# Read the clusters that release 2.0 moves, as a dictionary of cluster name to x and y shift
set ::spare_moves_path [file normalize [file join [file dirname [info script]] .. .. r20 spare_moves.tsv]]
proc spare_moves {} {
    set path $::spare_moves_path
    set moves [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} {
            continue
        }
        lassign [split $line \t] cluster dx dy
        if {![string is integer -strict $dx] || ![string is integer -strict $dy]} {
            error "spare_sites: cannot read '$line' in $path"
        }
        dict set moves $cluster [list $dx $dy]
    }
    close $file
    return $moves
}

# Shift a spare cell's site by its cluster's move
proc spare_moved_site {moves name x y} {
    if {[regexp {^(spare_c\d+)_} $name -> cluster] && [dict exists $moves $cluster]} {
        lassign [dict get $moves $cluster] dx dy
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
    }
    return [list $x $y]
}

# Read the cell lines of the site table as boxes, one site wider on each side
# Release 1.2 left a free site beside each spare where it could, so the box keeps that gap.
proc spare_site_boxes {path} {
    set block [ord::get_db_block]
    set boxes {}
    set moves [spare_moves]
    set file [open $path]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "cell"} {
            continue
        }
        lassign $fields - name master_name x y
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL" || ![string is integer -strict $x] || ![string is integer -strict $y]} {
            error "spare_sites: cannot read '$line'"
        }
        lassign [spare_moved_site $moves $name $x $y] x y
        set site [[$master getSite] getWidth]
        lappend boxes [list $name [expr {$x - $site}] $y [expr {$x + [$master getWidth] + $site}] \
            [expr {$y + [$master getHeight]}]]
    }
    close $file
    return $boxes
}

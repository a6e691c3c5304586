# Spare sites of release 1.2

# Read the cell lines of the site table as boxes, one site wider on each side
# Release 1.2 left a free site beside each spare where it could, so the box keeps that gap.
proc spare_site_boxes {path} {
    set block [ord::get_db_block]
    set boxes {}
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
        set site [[$master getSite] getWidth]
        lappend boxes [list $name [expr {$x - $site}] $y [expr {$x + [$master getWidth] + $site}] \
            [expr {$y + [$master getHeight]}]]
    }
    close $file
    return $boxes
}

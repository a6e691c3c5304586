# Global placement start, release 2.0

source [file join [file dirname [info script]] .. global_place_start.tcl]
source [file join [file dirname [info script]] spare_sites.tcl]

# Hold release 1.2's spare sites free through placement
# The spares go in after detailed placement. Chosen then from the free sites, the rule found no
# room for a cluster at the west end of the loader band, which the placer had packed past 90%.
set spare_table [file normalize [file join [file dirname [info script]] .. .. r20 spares.tsv]]
set block [ord::get_db_block]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set reserved 0
set taken 0
foreach box [spare_site_boxes $spare_table] {
    lassign $box name x1 y1 x2 y2
    set clear 1
    foreach cell $fixed {
        lassign $cell cx1 cy1 cx2 cy2
        if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $y2 && $cy2 > $y1} {
            set clear 0
            break
        }
    }
    if {$clear} {
        odb::dbBlockage_create $block $x1 $y1 $x2 $y2
        incr reserved
    } else {
        incr taken
    }
}
puts "global_place_start: $reserved spare sites held free, $taken taken by fixed cells"

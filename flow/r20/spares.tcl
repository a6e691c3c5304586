# Spare cell clusters

set block [ord::get_db_block]
set repository [file normalize [file join [file dirname [info script]] .. ..]]

source [file join [file dirname [info script]] spare_sites.tcl]

# Free the sites held since global placement
set spare_sites [file join $repository r20 spares.tsv]
set held [dict create]
foreach box [spare_site_boxes $spare_sites] {
    dict set held [lrange $box 1 end] 1
}
set freed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $held $key]} {
        odb::dbBlockage_destroy $blockage
        incr freed
    }
}
puts "spares: $freed of [dict size $held] held sites freed"

# Create the clusters, their tie nets and the tied inputs
set fields_of {cluster 5 cell 6 tie 4 load 4}
set moves [spare_moves]
set orients {N R0 FS MX}
set clusters 0
set created [dict create]
set tie_nets [dict create]
set file [open $spare_sites]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {![dict exists $fields_of $kind] || [llength $fields] != [dict get $fields_of $kind]} {
        error "spares: cannot read '$line'"
    }
    switch $kind {
        cluster {
            incr clusters
        }
        cell {
            lassign $fields - name master_name x y orient
            if {![string is integer -strict $x] || ![string is integer -strict $y]
                    || ![dict exists $orients $orient]} {
                error "spares: cannot read '$line'"
            }
            lassign [spare_moved_site $moves $name $x $y] x y
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name in the libraries"
            }
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                error "spares: $name is in the design already"
            }
            $inst setOrient [dict get $orients $orient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set created $name $inst
        }
        tie {
            lassign $fields - net_name tie_name tie_master
            set tie [expr {[dict exists $created $tie_name] ? [dict get $created $tie_name] : "NULL"}]
            if {$tie eq "NULL" || [[$tie getMaster] getName] ne $tie_master} {
                error "spares: no tie cell $tie_name ($tie_master) for $net_name"
            }
            set net [odb::dbNet_create $block $net_name]
            if {$net eq "NULL"} {
                error "spares: $net_name is in the design already"
            }
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            dict set tie_nets $net_name $tie_name
        }
        load {
            lassign $fields - net_name inst_name pin
            if {![dict exists $tie_nets $net_name] || ![dict exists $created $inst_name]} {
                error "spares: no spare $inst_name or tie net $net_name"
            }
            set iterm [[dict get $created $inst_name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "spares: $inst_name has no pin $pin"
            }
            $iterm connect [$block findNet $net_name]
        }
    }
}
close $file
set ties [lsort -unique [dict values $tie_nets]]
set spares {}
foreach name [dict keys $created] {
    if {$name ni $ties} {
        lappend spares $name
    }
}
puts "spares: $clusters clusters, [llength $spares] spares and [llength $ties] ties"

# Legalize the spares whose site a fixed cell has taken, every other cell held
# The read capture registers are fixed beside their SRAM pins at the floorplan, and a few stand
# where release 1.2 found free sites.
set others {}
foreach inst [$block getInsts] {
    if {![dict exists $created [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend others $inst
    }
}
set before [dict create]
dict for {name inst} $created {
    dict set before $name [$inst getLocation]
}
detailed_placement
set moved 0
dict for {name inst} $created {
    if {[$inst getLocation] ne [dict get $before $name]} {
        lassign [dict get $before $name] x0 y0
        lassign [$inst getLocation] x1 y1
        puts [format "spares: %s moved %.2f um from its release 1.2 site" $name \
            [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]]
        incr moved
    }
    $inst setPlacementStatus FIRM
}
foreach inst $others {
    $inst setPlacementStatus PLACED
}
puts "spares: $moved spares moved off taken sites, [expr {[dict size $created] - $moved}] on release 1.2's sites"

# Check that every spare input, flip-flop clocks included, sits on a tie net
foreach name $spares {
    foreach iterm [[dict get $created $name] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
            error "spares: $name [[$iterm getMTerm] getName] is on no tie net"
        }
    }
}
puts "spares: every input of [llength $spares] spares on one of [dict size $tie_nets] tie nets"

# Connect the supplies of the new cells
# global_connect skips cells under dont_touch, so it comes first.
global_connect
dict for {name inst} $created {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "spares: $name [[$iterm getMTerm] getName] has no supply"
        }
    }
}
puts "spares: supplies of [dict size $created] new cells connected"

# Hold the logic spares and the ties against buffer removal and repair
# A flip-flop under dont_touch stops the clock tree builder, so the spare flip-flops stay free.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set flops {}
set held $ties
foreach name $spares {
    if {[dict exists $registers $name]} {
        lappend flops $name
    } else {
        lappend held $name
    }
}
set_dont_touch [get_cells $held]
puts "spares: dont_touch on [expr {[llength $held] - [llength $ties]}] logic spares and\
    [llength $ties] ties, none on [llength $flops] flip-flops"

check_placement
puts "spares: placement legal with [dict size $created] new cells"

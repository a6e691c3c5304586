# Spare cell clusters

set block [ord::get_db_block]
set repository [file normalize [file join [file dirname [info script]] .. ..]]

# Write the detailed placement for the site script
set spare_def [file join $::env(RESULTS_DIR) 3_5_spare_input.def]
write_def $spare_def
puts "spares: wrote $spare_def"

# Choose the cluster sites
# The site script reads only the rows and the placed components, and skips fill, so the placed
# DEF serves as the routed one did in release 1.2. It runs for over a minute.
set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
set spare_sites [file join $::env(RESULTS_DIR) spares.tsv]
set started [clock seconds]
if {[catch {exec python3 [file join $repository scripts spare_sites.py] --def $spare_def --lef {*}$lefs \
        --plan [file join $repository spare spares.json] --out $spare_sites 2>@1} output]} {
    error "spares: the site script failed\n$output"
}
puts $output
puts "spares: sites chosen in [expr {[clock seconds] - $started}] s"

# Create the clusters, their tie nets and the tied inputs
set fields_of {cluster 5 cell 6 tie 4 load 4}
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
            $inst setPlacementStatus FIRM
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
puts "spares: $clusters clusters, [llength $spares] spares and [llength $ties] ties in free sites"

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

# Port timing of the flat block or of the harness

set mode $::env(VIEW_MODE)
set result [open $::env(VIEW_RESULT) w]
puts $result "kind\tport\tclock\tedge\tvalue"

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}

# Read the flat routed block with one mode's resolved constraints
# Drivers, port delays, uncertainty and exceptions are left out, as in the timing views, and
# every port changes at its clock's rising edge at the block's own clock pin.
if {$mode eq "flat"} {
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
    read_def $::env(VIEW_DEF)
    read_spef $::env(VIEW_SPEF)
    set hold_free {}
    foreach command {set_driving_cell set_input_delay set_output_delay set_clock_uncertainty set_max_delay set_false_path} {
        rename $command view_$command
        proc $command {args} {}
    }

    # Keep the ports whose hold check the constraints cut without one, as the views do
    proc set_false_path {args} {
        set from [lsearch -exact $args -from]
        if {"-hold" in $args && $from >= 0} {
            foreach object [lindex $args [expr {$from + 1}]] {
                if {[sta::object_type $object] eq "Port"} {
                    lappend ::hold_free [get_full_name $object]
                }
            }
        }
    }
    source $::env(VIEW_SDC)
    foreach command {set_driving_cell set_input_delay set_output_delay set_clock_uncertainty set_max_delay set_false_path} {
        rename $command {}
        rename view_$command $command
    }
    read_spef $::env(VIEW_SPEF)
    set instances {""}
}

# Read three copies of the abstract side by side
if {$mode eq "harness"} {
    set hold_free {}
    read_liberty -max $::env(VIEW_LATE)
    read_liberty -min $::env(VIEW_EARLY)
    read_verilog $::env(VIEW_HARNESS)
    link_design harness

    # Check that every instance has its abstract and its timing view
    set unresolved 0
    foreach inst [get_cells *] {
        if {[get_lib_cells -quiet -of_objects $inst] eq ""} {
            puts "view_check: FAIL [get_full_name $inst] has no timing view"
            incr unresolved
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "colobus_spg"} {
            puts "view_check: FAIL [$inst getName] is not a colobus_spg"
            incr unresolved
        }
    }
    puts $result "unresolved\t-\t-\t-\t$unresolved"
    puts $result "instances\t-\t-\t-\t[llength [get_cells *]]"

    # Dump the abstract as the database holds it
    set master [[ord::get_db] findMaster colobus_spg]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set shapes [open $::env(VIEW_SHAPES) w]
    puts $shapes "kind\tname\tuse\tlayer\tx1\ty1\tx2\ty2"
    puts $shapes "size\tcolobus_spg\t-\t-\t0\t0\t[$master getWidth]\t[$master getHeight]"
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                puts $shapes "pin\t[$mterm getName]\t[$mterm getSigType]\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
            }
        }
    }
    foreach box [$master getObstructions] {
        puts $shapes "obs\t-\t-\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
    close $shapes

    # Place the copies in a row, each turned R0, at the pitch the integration notes give
    set width [$master getWidth]
    set pitch [expr {$width + round($::env(VIEW_SPACING) * $dbu)}]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
        $inst setOrient R0
        $inst setLocation [expr {$index * $pitch}] 0
        $inst setPlacementStatus PLACED
        incr index
    }
    set placed [lmap inst [[ord::get_db_block] getInsts] { $inst getBBox }]
    foreach a $placed {
        foreach b $placed {
            if {$a ne $b && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin]} {
                puts "view_check: FAIL two copies overlap"
                incr unresolved
            }
        }
    }

    # Clock the harness and give every port a delay against its own clocks
    foreach {clock period} $::env(VIEW_CLOCKS) {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    foreach {port clocks} $::env(VIEW_PORT_CLOCKS) {
        set add ""
        foreach clock $clocks {
            set_input_delay 0 -clock $clock {*}$add [get_ports $port]
            set add -add_delay
        }
    }
    foreach {port clock} $::env(VIEW_OUTPUT_CLOCKS) {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1

    # Check that nothing is left untimed
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -multiple_clock}
    set complaints [llength [regexp -all -inline {\n\S} "\n[string trim $text]"]]
    if {[string trim $text] ne ""} {
        puts "view_check: harness check_setup reports:\n$text"
    }
    puts $result "setup_complaints\t-\t-\t-\t$complaints"
    set instances {0 1 2}
    foreach {port clocks} $::env(VIEW_PORT_CLOCKS) {
        unset_input_delay [get_ports $port]
    }
}

# Find each clock and period
set clocks {}
foreach clock [all_clocks] {
    dict set clocks [get_name $clock] [get_property $clock period]
}

# Measure each output at the check loads
proc measure_outputs {names} {
    foreach load $::env(VIEW_LOADS) {
        set_load $load [all_outputs]
        if {$::mode eq "flat"} {
            read_spef $::env(VIEW_SPEF)
        }
        foreach name $names {
            set pin [sta::get_port_pin [get_ports $name]]
            foreach limit {max min} side {late early} {
                foreach edge {rise fall} {
                    set value [get_property $pin arrival_${limit}_$edge]
                    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
                        puts $::result "missing\t$name\t-\t$edge\t${side}_$load"
                        continue
                    }
                    puts $::result "${side}_$load\t$name\t-\t$edge\t$value"
                }
            }
        }
    }
}

# Measure setup and hold of each input against each clock
proc measure_inputs {names} {
    dict for {clock period} $::clocks {
        set_input_delay 0 -clock $clock [get_ports $names]
        foreach name $names {
            foreach edge {rise fall} {
                foreach limit {max min} {
                    if {$limit eq "min" && $name in $::hold_free} {
                        continue
                    }
                    set worst ""
                    foreach path [find_timing_paths -${edge}_from [get_ports $name] -to [get_clocks $clock] -path_delay $limit] {
                        if {![$path is_unconstrained] && ($worst eq "" || [$path slack] < [$worst slack])} {
                            set worst $path
                        }
                    }
                    if {$worst eq ""} {
                        continue
                    }
                    set slack [sta::time_sta_ui [$worst slack]]
                    set value [expr {$limit eq "max" ? $period - $slack : -$slack}]
                    puts $::result "[expr {$limit eq "max" ? "setup" : "hold"}]\t$name\t$clock\t$edge\t$value"
                }
            }
        }
        unset_input_delay -clock $clock [get_ports $names]
    }
}

# Measure the ports that this session compares
# The timer's graph is built by a first search, ahead of any arrival being read.
find_timing_paths -path_delay max
foreach instance $instances {
    set inputs {}
    set outputs {}
    foreach pattern $::env(VIEW_PORTS) {
        foreach port [get_ports -quiet [expr {$mode eq "flat" ? $pattern : "c${instance}_$pattern"}]] {
            set name [get_full_name $port]
            if {[dict exists $clocks $name]} {
                continue
            }
            if {[get_property $port direction] eq "input"} {
                lappend inputs $name
            } else {
                lappend outputs $name
            }
        }
    }
    measure_outputs $outputs
    measure_inputs $inputs
    puts "view_check: $mode [llength $inputs] inputs and [llength $outputs] outputs measured"
}
close $result

# Hand-off views of the routed block

set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
file mkdir $out

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
if {$view ne "layout"} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Layout views: abstract, netlist, pin table and scan chains
if {$view eq "layout"} {

    # Read the pin order
    set order {}
    set pin_file [open $::env(HANDOFF_PINS)]
    foreach line [split [read $pin_file] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 3} {
            error "handoff: cannot read pin order line '$line'"
        }
        lappend order [lindex $line 2]
    }
    close $pin_file

    # Write the abstract with the routing layers obstructed
    set raw $out/work/abstract_raw.lef
    file mkdir [file dirname $raw]
    write_abstract_lef -bloat_occupied_layers $raw
    set stream [open $raw]
    set text [read $stream]
    close $stream

    # Split it into head, pins, obstructions and tail
    set pin_start [string first "\n  PIN " $text]
    set obs_start [string first "\n  OBS\n" $text]
    set obs_end [string first "\n  END\n" $text $obs_start]
    if {$pin_start < 0 || $obs_start < 0 || $obs_end < 0} {
        error "handoff: the abstract has no pins or no obstructions"
    }
    set head [string range $text 0 $pin_start]
    set tail [string range $text [expr {$obs_end + 1}] end]
    set pins [dict create]
    foreach {whole name} [regexp -all -inline {  PIN (\S+)\n.*?\n  END \1\n} [string range $text [expr {$pin_start + 1}] $obs_start]] {
        dict set pins $name $whole
    }

    # List the supply pins first, then the signal pins in the pin order
    # Every signal pin must stand in the pin order, and every listed port in the abstract.
    set written [list VDD VSS {*}$order]
    set missing [lmap name $written { expr {[dict exists $pins $name] ? [continue] : $name} }]
    set extra [lmap name [dict keys $pins] { expr {$name in $written ? [continue] : $name} }]
    if {[llength $missing] || [llength $extra]} {
        error "handoff: abstract and pin order differ, missing [lrange $missing 0 4], not listed [lrange $extra 0 4]"
    }

    # Keep TopMetal1 obstructed only between the supply straps
    # The straps are the supply pins, and an obstruction over them would hide them from the chip's
    # router. TopMetal2 stays free for the chip's straps.
    set straps {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    error "handoff: supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
                }
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $straps]} {
        error "handoff: no supply strap found"
    }
    set straps [lsort -integer -index 0 $straps]
    set gaps {}
    set x [$die xMin]
    foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {$x1 > $x} {
            lappend gaps [list $x [$die yMin] $x1 [$die yMax]]
        }
        if {$y1 > [$die yMin]} {
            lappend gaps [list $x1 [$die yMin] $x2 $y1]
        }
        if {$y2 < [$die yMax]} {
            lappend gaps [list $x1 $y2 $x2 [$die yMax]]
        }
        set x $x2
    }
    if {$x < [$die xMax]} {
        lappend gaps [list $x [$die yMin] [$die xMax] [$die yMax]]
    }
    set obs "  OBS\n"
    foreach {whole layer shape} [regexp -all -inline {    LAYER (\S+) ;\n(     RECT [^\n]*\n)} [string range $text $obs_start $obs_end]] {
        if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
            error "handoff: the abstract obstructs $layer"
        }
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        append obs "    LAYER $layer ;\n     RECT  [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;\n"
    }
    append obs "    LAYER TopMetal1 ;\n"
    foreach gap $gaps {
        append obs "     RECT  [join [lmap value $gap { microns $value }] " "] ;\n"
    }

    set stream [open $out/colobus_spg.lef w]
    puts -nonewline $stream "# written by scripts/handoff.tcl from the routed DEF\n"
    puts -nonewline $stream [regsub {^#[^\n]*\n} $head ""]
    foreach name $written {
        puts -nonewline $stream [dict get $pins $name]
    }
    puts -nonewline $stream $obs
    puts -nonewline $stream $tail
    close $stream
    puts "handoff: abstract with [llength $written] pins and [llength $gaps] TopMetal1 obstructions between the straps"

    # Write the routed netlist, scan chains stitched, without the fill cells
    set fillers [lsort -unique [lmap inst [$block getInsts] {
        expr {[string match sg13g2_fill_* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}
    }]]
    write_verilog -remove_cells $fillers $out/colobus_spg.v

    # Write the pin table: name, direction, edge, layer and centre in um
    set stream [open $out/colobus_spg_pins.csv w]
    puts $stream "pin,direction,edge,layer,x_um,y_um"
    set count 0
    foreach name $order {
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                               south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
                set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
                puts $stream [format "%s,%s,%s,%s,%s,%s" $name [string tolower [$bterm getIoType]] \
                    $edge [[$box getTechLayer] getName] [microns $x] [microns $y]]
                incr count
            }
        }
    }
    close $stream
    puts "handoff: pin table with $count signal pins"

    # Trace the scan chains
    # From each scan_in port the chain runs through buffers and inverters to the next flip-flop's
    # SCD pin, and from its Q pin onwards, until it reaches the scan_out port of the same index.
    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }
    proc repeater {inst} {
        return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
    }
    proc output_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
        return NULL
    }
    proc next_link {net target} {
        set found {}
        set reached 0
        set inversions 0
        set queue [list [list $net 0]]
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net inverted
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $target} {
                    set reached 1
                    set inversions $inverted
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found [list $inst $inverted]
                } elseif {[repeater $inst] && [output_net $inst] ne "NULL"} {
                    set flip [string match sg13g2_inv* [[$inst getMaster] getName]]
                    lappend queue [list [output_net $inst] [expr {$inverted ^ $flip}]]
                }
            }
        }
        return [list $found $reached $inversions]
    }
    proc shift_clock {flop} {
        set net [[$flop findITerm CLK] getNet]
        for {set depth 0} {$depth < 64} {incr depth} {
            if {[llength [$net getBTerms]]} {
                return [[lindex [$net getBTerms] 0] getName]
            }
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[repeater $inst]} {
                set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
            } elseif {[$inst findITerm CLK] ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
                set input [$inst findITerm CLK]
            } else {
                break
            }
            set net [$input getNet]
        }
        error "handoff: cannot trace the clock of [$flop getName] to a port"
    }

    # Name instances as the netlist does, without the DEF's escapes
    proc plain_name {inst} {
        return [string map [list "\\" ""] [$inst getName]]
    }

    set chains [open $out/colobus_spg_scan.csv w]
    puts $chains "chain,scan_in,scan_out,shift_clock,length,first,last"
    set cells [open $out/colobus_spg_scan_order.csv w]
    puts $cells "chain,position,instance,cell"
    set total 0
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set scan_in "scan_in\[$chain\]"
        set scan_out "scan_out\[$chain\]"
        set net [[$block findBTerm $scan_in] getNet]
        set flops {}
        while {1} {
            lassign [next_link $net $scan_out] found reached inversions
            if {[llength $found] > 1 || ([llength $found] && $reached)} {
                error "handoff: chain $chain forks after [llength $flops] flip-flops"
            }
            if {![llength $found]} {
                if {!$reached} {
                    error "handoff: chain $chain breaks after [llength $flops] flip-flops"
                }
                break
            }
            lassign [lindex $found 0] flop inverted
            if {$inverted || $inversions} {
                error "handoff: chain $chain inverts before [$flop getName]"
            }
            lappend flops $flop
            set net [[$flop findITerm Q] getNet]
            if {[llength $flops] > 100000 || $net eq "NULL"} {
                error "handoff: chain $chain does not end at $scan_out"
            }
        }
        set clocks [lsort -unique [lmap flop $flops { shift_clock $flop }]]
        if {[llength $clocks] != 1} {
            error "handoff: chain $chain shifts on [join $clocks " and "]"
        }
        set position 0
        foreach flop $flops {
            puts $cells "$chain,[incr position],[plain_name $flop],[[$flop getMaster] getName]"
        }
        puts $chains "$chain,$scan_in,$scan_out,[lindex $clocks 0],[llength $flops],[plain_name [lindex $flops 0]],[plain_name [lindex $flops end]]"
        puts "handoff: scan chain $chain, [llength $flops] flip-flops on [lindex $clocks 0]"
        incr total [llength $flops]
    }
    close $chains
    close $cells
    if {$chain == 0} {
        error "handoff: no scan_in port"
    }
    puts "handoff: $chain scan chains with $total flip-flops"
    exit 0
}

# Sign-off's variables for the corner and mode
set corner $::env(HANDOFF_CORNER)
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $::env(HANDOFF_ROLE)
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
set spef $out/colobus_spg_$corner.spef

# Read a mode's constraints as sign-off does
proc constrain {sdc} {
    set here [pwd]
    cd $::env(HANDOFF_ROOT)
    uplevel #0 [list source $sdc]
    cd $here
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# Resolved constraints of one mode at this corner
# write_sdc leaves out the derates, so each derate is recorded as the constraints set it and
# added to the written file.
if {$view eq "constraints"} {
    set ::recorded {}
    rename set_timing_derate handoff_set_timing_derate
    proc set_timing_derate {args} {
        if {[llength [lsearch -all -not -regexp $args {^(-[a-z_]+|[0-9.]+)$}]]} {
            error "handoff: cannot record set_timing_derate $args"
        }
        lappend ::recorded "set_timing_derate $args"
        handoff_set_timing_derate {*}$args
    }
    read_spef $spef
    constrain $::env(HANDOFF_SDC)
    read_spef $spef
    set written $out/colobus_spg_$::env(HANDOFF_MODE)_$corner.sdc
    write_sdc -no_timestamp -digits 4 $written.tmp
    set stream [open $written.tmp]
    set text [read $stream]
    close $stream
    file delete $written.tmp
    set stream [open $written w]
    puts $stream "# $::env(HANDOFF_MODE) mode at $corner, resolved from the sign-off constraints by scripts/handoff.tcl"
    puts -nonewline $stream $text
    puts $stream "# Derates\n[join $::recorded "\n"]"
    close $stream
    puts "handoff: $::env(HANDOFF_MODE) constraints at $corner written with [llength $::recorded] derates"
    exit 0
}

# One corner's parasitics and timing model
# The kit's extraction rules are nominal, so the coupling and ground capacitance are scaled to the
# corner as sign-off scales them.
set factor $::env(HANDOFF_RC_FACTOR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $spef
read_spef $spef

# Read the constraints without port drivers, port delays, uncertainty or exceptions
# The model holds the block's own arcs, and the chip applies its drivers, budgets and margins.
# write_timing_model would count a clock port's driving cell into every arc. The ports whose hold
# check the constraints cut stay without a hold arc.
set ::hold_free {}
set muted {set_driving_cell set_input_delay set_output_delay set_clock_uncertainty set_max_delay set_false_path}
foreach command $muted {
    rename $command handoff_$command
    proc $command {args} {}
}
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
constrain $::env(HANDOFF_SDC)
foreach command $muted {
    rename $command {}
    rename handoff_$command $command
}
read_spef $spef

# Find each clock's port and period
set clock_ports {}
foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    dict set clock_ports [get_full_name $source] [list [get_name $clock] [get_property $clock period]]
}

# Measure clock to output at each load
# Arrivals count from the clock's rising edge at its port, late for the late view and early
# for the early one, with the sign-off derates of this corner. The parasitics are read again after
# each new load, since the timer otherwise keeps the nets' reduced models of the last load.
set loads {0.001 0.005 0.01 0.02 0.05 0.1 0.2}
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
set output_clock [dict create]
foreach name $outputs {
    set path [lindex [find_timing_paths -to [get_ports $name] -path_delay max -unconstrained] 0]
    set clock [expr {$path eq "" ? "" : [get_property $path startpoint_clock]}]
    if {$clock eq ""} {
        error "handoff: $name is driven by no clocked register"
    }
    dict set output_clock $name [get_name $clock]
}
set delays [dict create]
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $spef
    foreach name $outputs {
        set pin [sta::get_port_pin [get_ports $name]]
        foreach side {late early} limit {max min} {
            foreach edge {rise fall} {
                dict lappend delays $name,$side,$edge [get_property $pin arrival_${limit}_$edge]
                dict lappend delays $name,$side,${edge}_slew [get_property $pin slew_${limit}_$edge]
            }
        }
    }
}
set_load 0 [all_outputs]
read_spef $spef

# Measure setup and hold at each input against each clock
# The input changes at the clock's rising edge at its port, so setup is the period less the
# slack and hold the negative hold slack.
set inputs [lsort [lmap port [all_inputs] { expr {[dict exists $clock_ports [get_full_name $port]] ? [continue] : [get_full_name $port]} }]]
set checks [dict create]
foreach clock_port [dict keys $clock_ports] {
    lassign [dict get $clock_ports $clock_port] clock period
    set_input_delay 0 -clock $clock [get_ports $inputs]
    foreach name $inputs {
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
                set role [$worst check_role]
                set value [expr {$limit eq "max" ? $period - $slack : -$slack}]
                dict set checks $name $clock $limit $edge [list $value $role]
            }
        }
    }
    unset_input_delay -clock $clock [get_ports $inputs]
}

# Find the capacitance at each port
proc port_capacitance {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    with_output_to_variable text [list report_net -digits 5 [$net getName]]
    # Take the larger of a range such as 0.01739-0.01802
    if {![regexp {Total capacitance:\s*([0-9.]+)(-[0-9.]+)?} $text -> low high]} {
        error "handoff: no capacitance reported for $name"
    }
    return [expr {$high eq "" ? $low : -$high}]
}

# Write the late and the early view
proc clock_port_of {clock} {
    dict for {port entry} $::clock_ports {
        if {[lindex $entry 0] eq $clock} {
            return $port
        }
    }
    error "handoff: no port for clock $clock"
}
proc values {numbers} {
    return [join [lmap number $numbers { format %.5f $number }] ", "]
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set index [values $loads]
set buses [dict create]
foreach name [concat $inputs $outputs [dict keys $clock_ports]] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
    }
}
set temperature [expr {[regexp {_(m?)(\d+)C$} $corner -> sign degrees] ? ($sign eq "m" ? -$degrees : $degrees) : 25}]
regexp {_(\d)p(\d+)V_} $corner -> volts fraction

foreach side {late early} {
    set name colobus_spg_${corner}_$side
    set lib [open $out/$name.lib w]
    puts $lib "/* $side view of colobus_spg at $corner, measured on the routed design by scripts/handoff.tcl */"
    puts $lib "library ($name) \{"
    puts $lib "  delay_model : table_lookup;"
    puts $lib "  time_unit : \"1ns\";"
    puts $lib "  voltage_unit : \"1V\";"
    puts $lib "  current_unit : \"1uA\";"
    puts $lib "  pulling_resistance_unit : \"1kohm\";"
    puts $lib "  leakage_power_unit : \"1nW\";"
    puts $lib "  capacitive_load_unit (1, pf);"
    foreach key {input_threshold_pct output_threshold_pct} {
        puts $lib "  ${key}_rise : 50;\n  ${key}_fall : 50;"
    }
    puts $lib "  slew_lower_threshold_pct_rise : 20;\n  slew_lower_threshold_pct_fall : 20;"
    puts $lib "  slew_upper_threshold_pct_rise : 80;\n  slew_upper_threshold_pct_fall : 80;"
    puts $lib "  nom_process : 1.0;\n  nom_temperature : $temperature;\n  nom_voltage : $volts.$fraction;"
    puts $lib "  lu_table_template (output_load) \{\n    variable_1 : total_output_net_capacitance;\n    index_1 (\"$index\");\n  \}"
    dict for {bus bits} $buses {
        set bits [lsort -integer $bits]
        puts $lib "  type (${bus}_type) \{\n    base_type : array;\n    data_type : bit;\n    bit_width : [llength $bits];"
        puts $lib "    bit_from : [lindex $bits end];\n    bit_to : [lindex $bits 0];\n    downto : true;\n  \}"
    }
    puts $lib "  cell (colobus_spg) \{"
    puts $lib "    area : [format %.3f $die_area];"
    puts $lib "    interface_timing : true;"
    puts $lib "    dont_touch : true;\n    dont_use : true;"

    # Write the ports, a bus at a time
    set done {}
    foreach port [concat [dict keys $clock_ports] $inputs $outputs] {
        set bus $port
        regexp {^(\w+)\[\d+\]$} $port -> bus
        if {$bus in $done} {
            continue
        }
        lappend done $bus
        set members [lsort -dictionary [lmap other [concat $inputs $outputs] { expr {[string match "$bus\\\[*" $other] ? $other : [continue]} }]]
        set indent "    "
        if {$bus ne $port} {
            set direction [expr {[lindex $members 0] in $outputs ? "output" : "input"}]
            puts $lib "    bus ($bus) \{\n      bus_type : ${bus}_type;\n      direction : $direction;"
            set indent "      "
        } else {
            set members [list $port]
        }
        foreach member $members {
            puts $lib "$indent  pin (\"$member\") \{"
            if {[dict exists $clock_ports $member]} {
                puts $lib "$indent    direction : input;\n$indent    clock : true;"
                puts $lib "$indent    capacitance : [format %.5f [port_capacitance $member]];"
            } elseif {$member in $inputs} {
                puts $lib "$indent    direction : input;"
                puts $lib "$indent    capacitance : [format %.5f [port_capacitance $member]];"
                if {[dict exists $checks $member]} {
                    dict for {clock limits} [dict get $checks $member] {
                        dict for {limit edges} $limits {
                            set role [lindex [dict get $edges rise] 1]
                            set type [expr {$limit eq "max" ? ($role eq "recovery" ? "recovery_rising" : "setup_rising") \
                                                            : ($role eq "removal" ? "removal_rising" : "hold_rising")}]
                            set clock_port [clock_port_of $clock]
                            puts $lib "$indent    timing () \{\n$indent      related_pin : \"$clock_port\";"
                            puts $lib "$indent      timing_type : $type;"
                            foreach edge {rise fall} {
                                if {[dict exists $edges $edge]} {
                                    puts $lib "$indent      ${edge}_constraint (scalar) \{\n$indent        values (\"[values [lindex [dict get $edges $edge] 0]]\");\n$indent      \}"
                                }
                            }
                            puts $lib "$indent    \}"
                        }
                    }
                }
            } else {
                set clock [dict get $output_clock $member]
                set clock_port [clock_port_of $clock]
                puts $lib "$indent    direction : output;"
                puts $lib "$indent    timing () \{\n$indent      related_pin : \"$clock_port\";\n$indent      timing_type : rising_edge;"
                foreach table {cell_rise rise_transition cell_fall fall_transition} key {rise rise_slew fall fall_slew} {
                    puts $lib "$indent      $table (output_load) \{\n$indent        index_1 (\"$index\");"
                    puts $lib "$indent        values (\"[values [dict get $delays $member,$side,$key]]\");\n$indent      \}"
                }
                puts $lib "$indent    \}"
            }
            puts $lib "$indent  \}"
        }
        if {$bus ne $port} {
            puts $lib "    \}"
        }
    }
    puts $lib "  \}\n\}"
    close $lib
}
puts "handoff: $corner parasitics and late and early views written, RC scaled by $factor, [llength $inputs] inputs and [llength $outputs] outputs, no hold arc for [join $::hold_free ", "]"

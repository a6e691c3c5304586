# Placement checks

set failures {}
set reports $::env(REPORTS_DIR)
set sdc_file $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc_file]]
puts "place_checks: $mode"

# Load the placed design
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Note each query of the SDC that matches nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::sdc_COMMAND -quiet {*}$args]
        if {$found eq "" && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::sdc_$command ::$command
}
foreach query $::unmatched {
    lappend failures "$mode: SDC query matches nothing: $query"
}

# Look for gaps in the constraints
estimate_parasitics -placement
check_setup -verbose > $reports/3_place_check_setup_$mode.rpt
set in [open $reports/3_place_check_setup_$mode.rpt]
set report [string trim [read $in]]
close $in
# Spare flip-flops (spare_c*, release 2.0 places them with the design) have their clocks tied on
# purpose: their pins are taken out of the report, and a warning left with no pin goes too.
set gaps {}
set warning {}
set items {}
set spare_pins 0
foreach line [concat [split $report \n] [list "Warning: end"]] {
    if {[regexp {^\S} $line]} {
        if {$warning ne "" && ([llength $items] || !$spare_pins)} {
            lappend gaps $warning {*}$items
        }
        set warning $line
        set items {}
        set spare_pins 0
    } elseif {[regexp {^\s+spare_c\d+_} $line]} {
        incr spare_pins
    } elseif {[string trim $line] ne ""} {
        lappend items $line
    }
}
set gaps [join $gaps \n]
if {$gaps ne ""} {
    lappend failures "$mode: check_setup reports gaps, see 3_place_check_setup_$mode.rpt"
    puts $gaps
}
report_checks -unconstrained -path_delay max -format end -group_path_count 20 \
    > $reports/3_place_unconstrained_$mode.rpt

if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT)} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]

    # Check that the SRAMs are fixed, upright or mirrored, inside the core and apart
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] != 10} {
        lappend failures "layout: [llength $macros] macros, not 10"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend failures "layout: $name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend failures "layout: $name is turned [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "layout: $name leaves the core"
        }
        foreach other $macros {
            set next [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
                [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                lappend failures "layout: $name overlaps [$other getName]"
            }
        }
    }

    # Check that each SRAM's pin edge faces a band
    foreach inst $macros {
        set box [$inst getBBox]
        set reach [expr {10 * [$block getDbUnitsPerMicron]}]
        if {[$inst getOrient] eq "R0"} {
            set strip [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
        } else {
            set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
        }
        lassign $strip x1 y1 x2 y2
        if {$y1 < [$core yMin] || $y2 > [$core yMax]} {
            lappend failures "layout: [$inst getName] has its pins on the core edge"
        }
        foreach other $macros {
            set next [$other getBBox]
            if {$other ne $inst && $x1 < [$next xMax] && [$next xMin] < $x2 && $y1 < [$next yMax] && [$next yMin] < $y2} {
                lappend failures "layout: [$inst getName] has its pins against [$other getName]"
            }
        }
    }

    # Check the cells
    if {[catch {check_placement -verbose -report_file_name $reports/3_place_check_placement.rpt} result]} {
        lappend failures "layout: check_placement: $result"
    }

    # Check that every supply pin has its net and each net its grid
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_pins
                if {$open_pins <= 10} {
                    puts "place_checks: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open_pins} {
        lappend failures "layout: $open_pins supply pins without a net"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $reports/3_place_grid_$net.rpt} result]} {
            lappend failures "layout: $net grid: $result"
        }
    }

    # Check that a via lands on every shape of every SRAM supply pin
    foreach net {VDD VSS} {
        set vias($net) {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "Metal4"} {
                    lappend vias($net) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    set bare 0
    set shapes 0
    foreach inst $macros {
        set transform [$inst getTransform]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    set box [odb::Rect]
                    $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    $transform apply $box
                    set landed 0
                    incr shapes
                    foreach via $vias($net) {
                        lassign $via x1 y1 x2 y2
                        if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
                            set landed 1
                            break
                        }
                    }
                    if {!$landed} {
                        incr bare
                    }
                }
            }
        }
    }
    puts "place_checks: [expr {$shapes - $bare}] of $shapes SRAM supply pin shapes have a via"
    if {$bare} {
        lappend failures "layout: $bare SRAM supply pin shapes without a via"
    }

    # Trace each scan chain from scan_in to scan_out through buffers and inverter pairs
    source [file join [file dirname [info script]] scan_procs.tcl]
    set chained 0
    set lengths {}
    for {set chain 0} {$chain < 9} {incr chain} {
        set clock [expr {$chain < 8 ? "clk" : "ring_clk"}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set last ""
        set length 0
        while {$net ne "NULL"} {
            set nets [list $net 0]
            set next {}
            set ended 0
            while {[llength $nets]} {
                set nets [lassign $nets current inverted]
                foreach bterm [$current getBTerms] {
                    if {[$bterm getName] eq "scan_out\[$chain\]"} {
                        set ended 1
                        set end_inverted $inverted
                    }
                }
                foreach iterm [$current getITerms] {
                    set inst [$iterm getInst]
                    set pin [[$iterm getMTerm] getName]
                    set master [[$inst getMaster] getName]
                    if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
                        lappend nets [[$inst findITerm X] getNet] $inverted
                    } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
                        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
                    } elseif {$pin eq "SCD"} {
                        lappend next $inst $inverted
                    }
                }
            }
            if {$ended || [llength $next] != 2} {
                if {!$ended || [llength $next]} {
                    lappend failures "scan: chain $chain breaks after $length flip-flops"
                } elseif {$end_inverted} {
                    lappend failures "scan: chain $chain inverts before scan_out"
                }
                break
            }
            lassign $next last inverted
            incr length
            if {$inverted} {
                lappend failures "scan: chain $chain inverts before [$last getName]"
            }
            if {[clock_port [[$last findITerm CLK] getNet]] ne $clock} {
                lappend failures "scan: chain $chain leaves $clock at [$last getName]"
            }
            set net [[$last findITerm Q] getNet]
        }
        if {$last ne "" && [first_stage_partner $last] ne ""} {
            lappend failures "scan: chain $chain ends on the first stage [$last getName]"
        }
        incr chained $length
        lappend lengths $length
    }
    set flops 0
    foreach inst [$block getInsts] {
        # Spare flip-flops stand apart from the chains on tied nets (release 2.0)
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_c* [$inst getName]]} {
            incr flops
        }
    }
    set clk_lengths [lrange $lengths 0 7]
    if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
        lappend failures "scan: clk chains of unequal length $clk_lengths"
    }
    if {$chained != $flops} {
        lappend failures "scan: $chained of $flops scan flip-flops on chains"
    }
    puts "place_checks: scan chains of $lengths flip-flops"

    write_def $::env(PLACED_DEF)
    puts "place_checks: wrote $::env(PLACED_DEF)"
}

foreach failure $failures {
    puts "place_checks: FAIL $failure"
}
puts "place_checks: $mode [expr {[llength $failures] ? "failed" : "passed"}]"
if {[llength $failures]} {
    exit 1
}

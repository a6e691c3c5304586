# Clock insertion and skew

# Read the limits
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 3.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 0.6}]
set max_macro_skew [expr {[info exists ::env(CLOCK_MAX_MACRO_SKEW)] ? $::env(CLOCK_MAX_MACRO_SKEW) : 0.15}]
set max_macro_lead [expr {[info exists ::env(CLOCK_MAX_MACRO_LEAD)] ? $::env(CLOCK_MAX_MACRO_LEAD) : 0.4}]
set max_transition [expr {[info exists ::env(CLOCK_MAX_TRANSITION)] ? $::env(CLOCK_MAX_TRANSITION) : 0.4}]
set work $::env(REPORT_DIR)
file mkdir $work

# Read the routed design at the slow corner
puts "clock_report: reading $::env(REPORT_DEF)"
foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_def $::env(REPORT_DEF)

# Read the constraints as the tree has built them
# The set-up file takes the aging derate from the corner name, so the slow corner is named.
set ::env(SIGNOFF_CORNER) slow
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

# Extract the parasitics
puts "clock_report: extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(REPORT_RC_RULES)

# Scale the capacitance to the slow corner's maximum
# The kit's rules are nominal only, and sign-off takes its maximum as 1.12 times their capacitance.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $work/clock_report.spef
read_spef $work/clock_report.spef
set_propagated_clock [all_clocks]

# Find the late and early arrival of the rising edge at each clock sink
# The SRAM clock pins count among the registers, and the clock gates do not.
set failures {}
set table [open $work/clock_sinks.tsv w]
puts $table "clock\tpin\tlate_ns\tearly_ns\ttransition_ns"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set worst_transition 0.0
    set worst_transition_pin ""
    set macros 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set transition [get_property $pin slew_max]
        if {$arrival eq "" || $arrival eq "INF"} {
            lappend failures "$name: no arrival at [get_full_name $pin]"
            continue
        }
        dict set late [get_full_name $pin] $arrival
        if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr macros
        }
        if {$transition > $worst_transition} {
            set worst_transition $transition
            set worst_transition_pin [get_full_name $pin]
        }
        puts $table [format "%s\t%s\t%.4f\t%.4f\t%.4f" $name [get_full_name $pin] $arrival $early $transition]
    }
    set sorted [lsort -real -stride 2 -index 1 $late]
    lassign [lrange $sorted 0 1] first_pin first
    lassign [lrange $sorted end-1 end] last_pin last
    set skew [expr {$last - $first}]
    puts [format "clock_report: %-8s %4d sinks, %2d of them SRAM clock pins" $name [dict size $late] $macros]
    puts [format "clock_report: %-8s insertion %.3f ns at %s" $name $last $last_pin]
    puts [format "clock_report: %-8s earliest  %.3f ns at %s" $name $first $first_pin]
    puts [format "clock_report: %-8s skew      %.3f ns (latest less earliest late arrival)" $name $skew]
    puts [format "clock_report: %-8s transition %.3f ns at %s" $name $worst_transition $worst_transition_pin]
    if {$last > $max_insertion} {
        lappend failures [format "%s: insertion %.3f ns over %.3f" $name $last $max_insertion]
    }
    if {$skew > $max_skew} {
        lappend failures [format "%s: skew %.3f ns over %.3f" $name $skew $max_skew]
    }
    if {$worst_transition > $max_transition} {
        lappend failures [format "%s: transition %.3f ns over %.3f at a sink" $name $worst_transition $max_transition]
    }
    set latency($name) $late
}
close $table

# Collect the read capture registers of each 512-word SRAM
proc capture_pins {sram} {
    set pins {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pending [list [$iterm getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach load [$net getITerms] {
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master] && [[$load getMTerm] getName] eq "A"} {
                    lappend pending [[$inst findITerm X] getNet]
                } elseif {[string match sg13g2_*df* $master] && [[$load getMTerm] getName] eq "D"} {
                    lappend pins "[$inst getName]/CLK"
                }
            }
        }
    }
    return $pins
}

# Compare each SRAM's clock with its capture registers' clocks
# A 512-word SRAM passes with its captures within the skew limit of it, or with its clock ahead of
# every capture by at most the lead limit. The tree builder gives each SRAM clock pin a short
# path of its own below the branch buffer, so the SRAM leads its captures by about 0.3 ns. That
# lead is kept on purpose, since the read gains it and the writes into the SRAM have room to lose it.
foreach sram [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_1P_* [[$sram getMaster] getName]]} {
        continue
    }
    set clock_pin [get_full_name [get_pins [$sram getName]/A_CLK]]
    set macro_arrival [dict get $latency(clk) $clock_pin]
    set offsets {}
    foreach pin [capture_pins $sram] {
        set pin [get_full_name [get_pins $pin]]
        lappend offsets [expr {[dict get $latency(clk) $pin] - $macro_arrival}]
    }
    if {![llength $offsets]} {
        lappend failures "[$sram getName]: no capture registers found"
        continue
    }
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set skew [expr {max(abs($low), abs($high))}]
    set checked [string match RM_IHPSG13_1P_512x* [[$sram getMaster] getName]]
    if {$skew <= $max_macro_skew} {
        set verdict "within the skew limit"
    } elseif {$low >= -$max_macro_skew && $high <= $max_macro_lead} {
        set verdict "SRAM clock ahead of its captures"
    } else {
        set verdict "out of bounds"
        if {$checked} {
            lappend failures [format "%s: captures %+.3f to %+.3f ns from the SRAM clock" [$sram getName] $low $high]
        }
    }
    puts [format "clock_report: %-31s SRAM %.3f ns, %2d captures %+.3f to %+.3f ns, skew %.3f ns, %s%s" \
        [$sram getName] $macro_arrival [llength $offsets] $low $high $skew $verdict [expr {$checked ? "" : " (not checked)"}]]
}

# Give each branch of clk below the root buffer its insertion, and check it when a range is given
# A branch is everything below one root-level gate or the free branch's buffer. The clock network is
# followed through the buffers, inverters and clock gates to the sinks timed above. With
# CLOCK_BRANCH_EXPECT naming a table of branch, reference insertion and the least and most change
# allowed (all in ns), each branch must lie in its range, and a branch missing from either side fails.
proc clock_fanout {net} {
    set sinks {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]) && $pin eq "A"
                || [string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } else {
                lappend sinks "[string map {\\ {}} [$inst getName]]/$pin"
            }
        }
    }
    return $sinks
}
set block [ord::get_db_block]
set clk_term [$block findBTerm clk]
set branch_rows {}
if {$clk_term ne "NULL" && [info exists latency(clk)]} {
    set root_loads {}
    foreach iterm [[$clk_term getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend root_loads [$iterm getInst]
        }
    }
    if {[llength $root_loads] == 1} {
        set root_out ""
        foreach iterm [[lindex $root_loads 0] getITerms] {
            if {[$iterm isOutputSignal]} {
                set root_out [$iterm getNet]
            }
        }
        foreach iterm [$root_out getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set gate [$iterm getInst]
            set first ""
            set last ""
            set count 0
            foreach out [$gate getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                    continue
                }
                foreach sink [clock_fanout [$out getNet]] {
                    if {![dict exists $latency(clk) $sink]} {
                        continue
                    }
                    set arrival [dict get $latency(clk) $sink]
                    incr count
                    if {$last eq "" || $arrival > $last} {
                        set last $arrival
                    }
                    if {$first eq "" || $arrival < $first} {
                        set first $arrival
                    }
                }
            }
            if {$count} {
                lappend branch_rows [list [$gate getName] $count $first $last]
                puts [format "clock_report: branch %-24s %4d sinks, insertion %.4f ns, earliest %.4f ns" \
                    [$gate getName] $count $last $first]
            }
        }
    }
}
if {[info exists ::env(CLOCK_BRANCH_EXPECT)] && $::env(CLOCK_BRANCH_EXPECT) ne ""} {
    set expected [dict create]
    set stream [open $::env(CLOCK_BRANCH_EXPECT)]
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq "" || [string match "branch*" $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 1]]
            || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
            lappend failures "branch table: cannot read '$line'"
            continue
        }
        dict set expected {*}[lrange $fields 0 0] [lrange $fields 1 3]
    }
    close $stream
    if {![dict size $expected]} {
        lappend failures "branch table $::env(CLOCK_BRANCH_EXPECT) holds no branch"
    }
    set found [dict create]
    foreach row $branch_rows {
        lassign $row gate count first last
        dict set found $gate 1
        if {![dict exists $expected $gate]} {
            lappend failures "branch $gate: not in the branch table"
            continue
        }
        lassign [dict get $expected $gate] reference low high
        set change [expr {$last - $reference}]
        set verdict [expr {$change >= $low - 1e-9 && $change <= $high + 1e-9 ? "within" : "outside"}]
        puts [format "clock_report: branch %-24s change %+.4f ns from %.4f, %s %+.4f to %+.4f" \
            $gate $change $reference $verdict $low $high]
        if {$verdict eq "outside"} {
            lappend failures [format "branch %s: insertion %.4f ns, a change of %+.4f ns from %.4f, outside %+.4f to %+.4f" \
                $gate $last $change $reference $low $high]
        }
    }
    foreach gate [dict keys $expected] {
        if {![dict exists $found $gate]} {
            lappend failures "branch $gate: in the branch table but not found"
        }
    }
}

# Give the verdict
puts "clock_report: sinks listed in $work/clock_sinks.tsv"
foreach failure $failures {
    puts "clock_report: FAIL $failure"
}
if {[llength $failures]} {
    puts "clock_report: FAIL"
    exit 1
}
puts [format "clock_report: PASS (insertion %.1f ns, skew %.2f ns, SRAM to capture %.2f ns or a lead of %.2f ns, transition %.2f ns at most)" \
    $max_insertion $max_skew $max_macro_skew $max_macro_lead $max_transition]

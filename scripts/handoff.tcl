# Hand-off views of the routed block
#
# HANDOFF_VIEW is "timing" for one corner's parasitics and timing view, or "layout" for the
# abstract, the netlist and the pin table. Each corner runs in a session of its own: with
# several corners loaded, the fast view would take the slow corner's delays and hide hold
# misses at the chip level.

set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
file mkdir $out

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
if {$view eq "timing"} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$view eq "layout"} {
    # Abstract with the routing layers' obstructions bloated, and the routed netlist
    write_abstract_lef -bloat_occupied_layers $out/colobus_spg.lef
    write_verilog $out/colobus_spg.v

    # Pin table: name, direction, edge, layer and centre in um
    set die [$block getDieArea]
    set stream [open $out/colobus_spg_pins.csv w]
    puts $stream "pin,direction,edge,layer,x_um,y_um"
    set pins 0
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                               south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
                set edge ""
                set nearest ""
                foreach {side gap} $gaps {
                    if {$nearest eq "" || $gap < $nearest} {
                        set nearest $gap
                        set edge $side
                    }
                }
                puts $stream [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                    $edge [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                incr pins
            }
        }
    }
    close $stream
    if {$pins == 0} {
        error "handoff: no signal pin found"
    }
    puts "handoff: abstract, netlist and $pins pins written"
    exit 0
}

# One corner's timing view
# The port drivers of the block's own constraints are left out, since the timing model would
# otherwise count the driving cell into every arc; the chip applies its own drivers.
set corner $::env(HANDOFF_CORNER)
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
# The kit's rules are nominal only: scale them as sign-off does for this corner
set factor $::env(HANDOFF_RC_FACTOR)
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $out/colobus_spg_$corner.spef
read_spef $out/colobus_spg_$corner.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name colobus_spg_$corner -cell_name colobus_spg $out/colobus_spg_$corner.lib
if {![file exists $out/colobus_spg_$corner.lib] || [file size $out/colobus_spg_$corner.lib] == 0} {
    error "handoff: no timing view written for $corner"
}
puts "handoff: $corner parasitics and timing view written, RC scaled by $factor"

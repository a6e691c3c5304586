# Clock trunk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Note each row's orientation for the cells placed below
foreach row [$block getRows] {
    set ::row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

# Read the trunk rule's name from the long-life set-up
source [file join [file dirname [info script]] constraints colobus_spg_setup.sdc]

# Put an instance on the nearest site and row, turned as the row
proc place_cell {inst x y status} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set site_width [expr {[[$master getSite] getWidth]}]
    set row_height [$master getHeight]
    set x [expr {round($x * $dbu) - [$master getWidth] / 2}]
    set y [expr {round($y * $dbu) - $row_height / 2}]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
    $inst setOrient $::row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# Find the centre of the pins on a list of instance terminals, in microns
proc centroid {iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Drive a net through a new buffer and move the given loads behind it
proc insert_driver {net loads master name out_name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block $out_name]
    $out setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    return $inst
}

# Collect the clock sinks on a net, leaving out its driver
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Find the SRAMs and the lane band between bin rows 2 and 0
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set raw0 [$block findInst u_raw_store.u_bank0.u_macro]
set raw1 [$block findInst u_raw_store.u_bank1.u_macro]
set bin0 [$block findInst u_bin_buffer.u_slice0.u_macro]
set bin2 [$block findInst u_bin_buffer.u_slice2.u_macro]
foreach inst [list $raw0 $raw1 $bin0 $bin2] {
    if {$inst eq "NULL"} {
        error "clock_tree: an SRAM of the floorplan is missing"
    }
}
set centre_x [expr {([[$raw0 getBBox] xMax] + [[$raw1 getBBox] xMin]) / 2.0 / $dbu}]
set centre_y [expr {([[$bin2 getBBox] yMax] + [[$bin0 getBBox] yMin]) / 2.0 / $dbu}]
puts [format "clock_tree: root-level gates at %.1f %.1f" $centre_x $centre_y]

# Split the clk port's loads into the root-level gates and the free branch
set units {loader transform bin lanes_west lanes_east output}
set clk_net [[$block findBTerm clk] getNet]
set gate_pins {}
set free_loads {}
foreach iterm [clock_loads $clk_net] {
    if {[[$iterm getInst] getName] in [lmap unit $units {string cat u_cg_$unit.u_cell}]} {
        lappend gate_pins $iterm
    } else {
        lappend free_loads $iterm
    }
}
if {[llength $gate_pins] != [llength $units]} {
    error "clock_tree: [llength $gate_pins] of [llength $units] root-level gates hang on clk"
}

# Put the root buffer beside the clk pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [insert_driver $clk_net [clock_loads $clk_net] sg13g2_buf_16 clock_root clock_root_trunk]
set root_net [[$root findITerm X] getNet]
place_cell $root [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {[$core yMin] / double($dbu) + 2.0}] FIRM
set trunk_nets [list $root_net]

# Give the free branch a buffer of its own in the gate cluster
# It takes the place of a root-level gate, so the free registers start level with the gated ones.
set free_gate [insert_driver $root_net $free_loads sg13g2_buf_2 clock_free_gate clock_free_gclk]

# Give each root-level gate a strong driver beside it and a trunk to its unit
# The gate comes in size 1 only and reaches 0.4 ns of transition at about 60 fF, so it drives
# nothing but the buffer next to it.
set row_height [expr {[[$db findMaster sg13g2_buf_16] getHeight] / double($dbu)}]
set offset [expr {-3 * $row_height}]
foreach unit [concat $units free] {
    if {$unit eq "free"} {
        set gate $free_gate
        set gate_out [[$gate findITerm X] getNet]
    } else {
        set gate [$block findInst u_cg_$unit.u_cell]
        set gate_out [[$gate findITerm GCLK] getNet]
    }
    set sinks [clock_loads $gate_out]
    set driver [insert_driver $gate_out $sinks sg13g2_buf_16 clock_${unit}_driver clock_${unit}_trunk]
    set trunk [[$driver findITerm X] getNet]
    lassign [centroid $sinks] x y
    set branch [insert_driver $trunk $sinks sg13g2_buf_16 clock_${unit}_branch clock_${unit}_leaves]
    place_cell $gate [expr {$centre_x - 6.0}] [expr {$centre_y + $offset}] FIRM
    place_cell $driver [expr {$centre_x + 6.0}] [expr {$centre_y + $offset}] FIRM
    place_cell $branch $x $y PLACED
    set offset [expr {$offset + $row_height}]
    lappend trunk_nets $gate_out $trunk
    puts [format "clock_tree: %-10s %4d sinks, trunk to %.1f %.1f" $unit [llength $sinks] $x $y]
}

# Hang each SRAM and its read capture registers on one branch of their gate's tree
# A 512-word read leaves about half a nanosecond, so the SRAM and its capture registers share
# every clock cell down to a branch buffer beside them.
foreach sram $srams {
    set clock_pin [$sram findITerm A_CLK]
    set net [$clock_pin getNet]
    set captures {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pending [list [$iterm getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending data]
            foreach load [$data getITerms] {
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master] && [[$load getMTerm] getName] eq "A"} {
                    lappend pending [[$inst findITerm X] getNet]
                } elseif {[string match sg13g2_*df* $master] && [[$load getMTerm] getName] eq "D"} {
                    set capture [$inst findITerm CLK]
                    if {[$capture getNet] ne $net} {
                        error "clock_tree: [$inst getName] captures [$sram getName] on another clock"
                    }
                    lappend captures $capture
                }
            }
        }
    }
    if {[regexp {u_bank(\d+)} [$sram getName] -> number]} {
        set name raw$number
    } elseif {[regexp {u_slice(\d+)} [$sram getName] -> number]} {
        set name bin$number
    } else {
        set name reorder
    }
    set loads [concat [list $clock_pin] $captures]
    set branch [insert_driver $net $loads sg13g2_buf_8 clock_${name}_branch clock_${name}_leaves]
    set_dont_touch [get_cells [$branch getName]]
    lassign [centroid $loads] x y
    place_cell $branch $x $y PLACED
    puts [format "clock_tree: %-10s SRAM and %d capture registers, branch at %.1f %.1f" $name [llength $captures] $x $y]
}

# Connect the supplies of the new cells
global_connect

# Route the trunk on Metal4 and Metal5 at double width and spacing
create_ndr -name $clock_trunk_rule \
    -width [list [join $clock_trunk_layers :] *2] -spacing [list [join $clock_trunk_layers :] *2]
foreach net $trunk_nets {
    $net setSigType CLOCK
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
}
foreach inst [concat [list $root $free_gate] [lmap unit $units {$block findInst u_cg_$unit.u_cell}]] {
    set_dont_touch [get_cells [$inst getName]]
}
foreach unit [concat $units free] {
    set_dont_touch [get_cells [list clock_${unit}_driver clock_${unit}_branch]]
}

# Legalize the new cells before the leaves are built
detailed_placement

# Build the leaves below the first branch points and the SRAM branches, and a tree for ring_clk
# The trunk cells are dont_touch, so the tree builder keeps them and balances the whole clock
# across them. Given -clk_nets it would balance each leaf net on its own instead.
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none]

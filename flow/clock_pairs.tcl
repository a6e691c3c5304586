# Root-level clock gates and their strong drivers
#
# Each root-level gate (and the free branch's buffer, which stands in for one) drives only the
# strong buffer beside it, whose output is the trunk to its unit. The hop from the gate's output
# to the buffer's input is trunk too. The buffer's input pin lies 0.56 to 1.74 um from one end of
# the 12 um cell, so the buffer is turned with that end towards its gate: the hop then spans only
# the gap between the two pins and stays within the pin reach, where pin access may use the lower
# metals. These procedures serve the release 1.3 stage on the routed database and the clock trunk
# of a later full build alike.

# Give an instance terminal's box centre in database units
proc pair_pin_x {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

# Give the orientation that mirrors a cell about its vertical axis, keeping its row's orientation
proc pair_mirrored {orient} {
    return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}

# Turn a driver in place so that its input pin faces the gate; give 1 if it was turned
# The driver keeps its box, so no other cell moves.
proc face_driver_to_gate {gate driver in_pin} {
    set box [$driver getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set gate_x [expr {([[$gate getBBox] xMin] + [[$gate getBBox] xMax]) / 2.0}]
    set pin_x [pair_pin_x $driver $in_pin]
    if {($gate_x < $centre) == ($pin_x < $centre)} {
        return 0
    }
    set x [$box xMin]
    set y [$box yMin]
    $driver setOrient [pair_mirrored [$driver getOrient]]
    $driver setLocation $x $y
    return 1
}

# Slide a gate along its row towards its driver, over sites that hold nothing or fill only
# The gate stops against the first other cell between them, or against the driver. Give the
# distance moved in database units.
proc slide_gate_to_driver {gate driver fill_masters} {
    set block [ord::get_db_block]
    set gate_box [$gate getBBox]
    set driver_box [$driver getBBox]
    set width [expr {[$gate_box xMax] - [$gate_box xMin]}]
    set y [$gate_box yMin]
    if {[$driver_box yMin] != $y} {
        error "clock_pairs: [$gate getName] and [$driver getName] stand in different rows"
    }
    set rightward [expr {[$driver_box xMin] >= [$gate_box xMax]}]
    if {$rightward} {
        set limit [$driver_box xMin]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {$inst eq $gate || [$box yMin] != $y || [[$inst getMaster] getName] in $fill_masters} {
                continue
            }
            if {[$box xMin] >= [$gate_box xMax] && [$box xMin] < $limit} {
                set limit [$box xMin]
            }
        }
        set x [expr {$limit - $width}]
    } else {
        set limit [$driver_box xMax]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {$inst eq $gate || [$box yMin] != $y || [[$inst getMaster] getName] in $fill_masters} {
                continue
            }
            if {[$box xMax] <= [$gate_box xMin] && [$box xMax] > $limit} {
                set limit [$box xMax]
            }
        }
        set x $limit
    }
    set moved [expr {abs($x - [$gate_box xMin])}]
    if {$moved} {
        $gate setLocation $x $y
    }
    return $moved
}

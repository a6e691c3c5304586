# Buffer trees for wide nets

# Split loads in half across the longer side until each group fits the fanout
proc split_loads {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                   [split_loads [lrange $sorted $half end] $fanout]]
}

# Drive every input on a net through a tree of buffers placed among its loads
proc build_fanout_tree {net master_name fanout prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
    }
    set buffers 0
    set level 0
    while {[llength $loads] > $fanout} {
        set upper {}
        set index 0
        foreach group [split_loads $loads $fanout] {
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            set buffer [odb::dbInst_create $block $master "${prefix}_${level}_$index"]
            set branch [odb::dbNet_create $block "${prefix}_net_${level}_$index"]
            foreach load $group {
                set iterm [lindex $load 2]
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $branch
            }
            [$buffer findITerm X] connect $branch
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend upper [list $x $y [$buffer findITerm A]]
            incr index
            incr buffers
        }
        set loads $upper
        incr level
    }
    foreach load $loads {
        set iterm [lindex $load 2]
        if {[$iterm getNet] ne $net} {
            $iterm connect $net
        }
    }
    puts "fanout_tree: [$net getName] through $buffers buffers in $level levels"
}

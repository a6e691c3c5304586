# Buffer trees for wide nets

# Find the rows of macros that span the core, which no group of loads should straddle
# A group across a macro row gets its buffer at its centroid, in the channel or its mouth.
proc macro_walls {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box yMax] [expr {[$box xMax] - [$box xMin]}]]
        }
    }
    set walls {}
    dict for {y1 macros} $rows {
        set width 0
        set y2 $y1
        foreach macro $macros {
            lassign $macro top macro_width
            incr width $macro_width
            set y2 [expr {max($y2, $top)}]
        }
        if {$width > 0.8 * ([$core xMax] - [$core xMin])} {
            lappend walls [list $y1 $y2]
        }
    }
    return $walls
}

# Split loads at macro rows, then in half across the longer side, until each group fits the fanout
proc split_loads {loads fanout walls} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    foreach wall $walls {
        set below {}
        set above {}
        foreach load $loads {
            if {[lindex $load 1] < [lindex $wall 0]} {
                lappend below $load
            } else {
                lappend above $load
            }
        }
        if {[llength $below] && [llength $above]} {
            return [concat [split_loads $below $fanout $walls] [split_loads $above $fanout $walls]]
        }
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout $walls] \
                   [split_loads [lrange $sorted $half end] $fanout $walls]]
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
    set walls [macro_walls]
    set buffers 0
    set level 0
    while {[llength $loads] > $fanout} {
        set upper {}
        set index 0
        foreach group [split_loads $loads $fanout $walls] {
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

# Reset trees

source [file join [file dirname [info script]] fanout_tree.tcl]

set block [ord::get_db_block]

# Walk back from a pin through buffers to the net of the first other driver
proc source_net {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Hang every load behind the buffers of a net on the net itself, and remove the buffers
proc strip_buffers {net} {
    set loads {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$output getNet] getBTerms] eq ""} {
                lappend buffers $inst
                lappend pending [$output getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach inst $buffers {
        set inner [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $inner
    }
    return [llength $buffers]
}

# Find the nets that drive the flip-flop resets
set reset_loads [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    dict incr reset_loads [source_net [$pin getNet]]
}

# Rebuild each wide reset net as a tree of its own
# Left to repair, the release of rst_n reached its 4,600 flip-flops over a chain of dozens of
# small buffers, and recovery failed by 1.4 ns.
set index 0
dict for {net count} $reset_loads {
    if {$count <= 64} {
        continue
    }
    set removed [strip_buffers $net]
    puts "reset_tree: [$net getName] drives $count resets, $removed buffers removed"
    build_fanout_tree $net sg13g2_buf_4 8 reset_buffer_$index
    incr index
}

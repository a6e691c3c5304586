# Scan chain helpers

# Follow a clock net back through buffers and clock gates to its port
proc clock_port {net} {
    for {set step 0} {$step < 20} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find the second stage that a synchronizer's first stage feeds
proc first_stage_partner {inst} {
    set name [$inst getName]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set reset_sync [regexp {u_(ring_)?rst_sync} $name]
    if {![string match *u_sync_*stage1* $name] && !$reset_sync} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        if {$reset_sync} {
            return ""
        }
        error "scan: first stage $name drives [llength $loads] flip-flops"
    }
    return [lindex $loads 0]
}

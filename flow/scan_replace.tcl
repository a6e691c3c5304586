# Scan flip-flops

set block [ord::get_db_block]
set db [ord::get_db]
array set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Collect the plain flip-flops
set plain_flops {}
foreach inst [$block getInsts] {
    if {[info exists scan_twin([[$inst getMaster] getName])]} {
        lappend plain_flops $inst
    }
}

# Swap each for its twin under the same name
# The twins have two more pins, which odb refuses to swap in place, so each instance is made anew
# and rewired pin by pin. SCD and SCE stay open until the chains are stitched after placement.
foreach inst $plain_flops {
    set name [$inst getName]
    set master [$db findMaster $scan_twin([[$inst getMaster] getName])]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
}
puts "scan_replace: [llength $plain_flops] flip-flops now scan flip-flops"

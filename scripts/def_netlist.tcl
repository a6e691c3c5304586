# Netlist of a layout

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)
set block [ord::get_db_block]

# Refuse a layout whose cells are not all placed
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "def_netlist: $unplaced instances are not placed"
}

write_verilog $::env(NETLIST_VERILOG)
puts "def_netlist: [llength [$block getInsts]] instances from $::env(NETLIST_DEF) in $::env(NETLIST_VERILOG)"

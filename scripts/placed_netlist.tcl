# Placed netlist

read_db $::env(NETLIST_DATABASE)
set block [ord::get_db_block]

# Write the netlist as placed
write_verilog $::env(NETLIST_PLACED)
puts "placed_netlist: [llength [$block getInsts]] instances in $::env(NETLIST_PLACED)"

# Write a copy without the named outputs
# The ports go but their nets stay, as wires driven by the same cells.
set dropped 0
foreach bterm [$block getBTerms] {
    if {[regsub {\[\d+\]$} [$bterm getName] {}] in $::env(NETLIST_DROP_PORTS)} {
        odb::dbBTerm_destroy $bterm
        incr dropped
    }
}
write_verilog $::env(NETLIST_COPY)
puts "placed_netlist: $dropped ports dropped in $::env(NETLIST_COPY)"

# Typical-corner delays of a routed layout, for a gate-level run with delays

foreach lef $::env(SDF_LEFS) {
    read_lef $lef
}
foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
}
read_def $::env(SDF_DEF)
set block [ord::get_db_block]

# Read the functional constraints at the typical corner
foreach name {SIGNOFF_CORNER SIGNOFF_ROLE SIGNOFF_MODE} {
    set ::$name $::env($name)
}
set here [pwd]
cd $::env(SDF_ROOT)
foreach sdc $::env(SDF_SDC) {
    uplevel #0 [list source $sdc]
}
cd $here

# Extract the routed wires into the SPEF that the power reports read too
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {![info exists routed]} {
    error "write_sdf: [file tail $::env(SDF_DEF)] has no routed signal wire"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SDF_RC_RULES)
write_spef $::env(SDF_SPEF)
read_spef $::env(SDF_SPEF)
set_propagated_clock [all_clocks]

# Write the cells' and wires' delays, with the instance names as the netlist spells them
write_sdf -divider . -digits 4 $::env(SDF_OUT)
puts "write_sdf: [file tail $::env(SDF_OUT)] written at $::env(SIGNOFF_CORNER) from [file tail $::env(SDF_DEF)]"

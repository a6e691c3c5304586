# Constraints as one corner reads them

foreach lef $::env(DERATE_LEFS) {
    read_lef $lef
}
foreach lib $::env(DERATE_LIBS) {
    read_liberty $lib
}
read_def $::env(DERATE_DEF)

# Set the corner, mode and role as globals and in the environment
foreach name {SIGNOFF_CORNER SIGNOFF_ROLE SIGNOFF_MODE} {
    set ::$name $::env($name)
}

# Keep derates of exactly 1 on objects in the written file
# write_sdc leaves a derate of 1 out, yet on an instance, library cell or net it replaces the global one.
foreach kind {inst cell net} {
    rename ::sta::set_timing_derate_${kind}_cmd ::sta::plain_timing_derate_${kind}_cmd
    proc ::sta::set_timing_derate_${kind}_cmd {args} [string map [list KIND $kind] {
        set value [lindex $args end]
        if {$value == 1} {
            set value 1.000001
        }
        ::sta::plain_timing_derate_KIND_cmd {*}[lrange $args 0 end-1] $value
    }]
}

# Source each SDC from the project root at the global level
set here [pwd]
cd $::env(DERATE_ROOT)
foreach sdc $::env(DERATE_SDC) {
    uplevel #0 [list source $sdc]
}
cd $here

# Read back what the timer holds
# write_sdc gives the values as they stand after every override, so a later line that replaced
# a derate or a limit shows here.
set written $::env(DERATE_OUT).sdc
write_sdc -no_timestamp -digits 6 $written

# Replay the written file in a safe interpreter and keep the lines that matter
set out [open $::env(DERATE_OUT) w]
proc keep {out command args} {
    puts $out [join [concat [list $command] $args] \t]
}
set reader [interp create -safe]
foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
    $reader eval [list proc get_$kind {name args} "return $kind:\$name"]
}
$reader eval { proc current_design {args} { return design: } }
$reader eval { proc list {args} { return [join $args ,] } }
foreach command {set_timing_derate set_max_transition set_clock_uncertainty create_clock create_generated_clock} {
    $reader alias $command keep $out $command
}
$reader eval { proc unknown {args} {} }
$reader invokehidden source $written
puts $out "end"
close $out
puts "derate_check: $::SIGNOFF_MODE $::SIGNOFF_CORNER read"

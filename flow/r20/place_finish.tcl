# Placement finish, release 2.0

source [file join [file dirname [info script]] .. place_finish.tcl]

# Add the spare clusters in the sites left free
source [file join [file dirname [info script]] spares.tcl]

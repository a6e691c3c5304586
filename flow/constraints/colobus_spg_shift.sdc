# colobus_spg scan shift mode

set constraints_dir [file dirname [file normalize [info script]]]
set clk_period 40.0
set ring_period 40.0

# Set the port budgets
array set budget {response 20.0 solver 20.0 ring 20.0 scan_enable 20.0 test 20.0 scan 20.0 ring_scan 20.0}

# Hold scan and test on
# scan_en is 1 while shifting, so every scan flip-flop takes SCD.
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 in test, so clock gates are open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# Read the clocks and ports
source [file join $constraints_dir colobus_spg_ports.sdc]

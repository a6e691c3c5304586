# colobus_spg implementation constraints

set constraints_dir [file dirname [file normalize [info script]]]
set clk_period 8.333
set ring_period 40.0

# Set the port budgets
array set budget {response 3.7 solver 3.3 ring 20.0}
set budget(scan) [expr {$clk_period / 2}]
set budget(ring_scan) [expr {$ring_period / 2}]

# Give scan_en and test_mode no budget
# test_mode is set before a test and stays; scan_en changes only between shift and capture,
# under 40 ns test clocks. Only the trees behind them count at this clock.
set budget(scan_enable) 0.0
set budget(test) 0.0

# Read the clocks and ports
# scan_en and test_mode stay free here, so shift paths get hold repair in the same run.
source [file join $constraints_dir colobus_spg_ports.sdc]

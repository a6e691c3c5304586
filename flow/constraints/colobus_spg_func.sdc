# colobus_spg functional mode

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

# Hold scan and test off
# scan_en is 0 in functional operation, so the flip-flops take D.
set_case_analysis 0 [get_ports scan_en]
# test_mode is 0 in functional operation, so clock gates follow their enables and resets are synchronized.
set_case_analysis 0 [get_ports test_mode]
# scan_in is ignored in functional operation, since the scan flip-flops take D.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Read the clocks and ports
source [file join $constraints_dir colobus_spg_ports.sdc]

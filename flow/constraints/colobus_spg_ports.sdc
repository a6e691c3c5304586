# colobus_spg clocks and interfaces

# Create clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Read the long-life set-up
source [file join $constraints_dir colobus_spg_setup.sdc]

# Drive and load the ports
set clock_ports [get_ports {clk ring_clk}]
set data_inputs [get_ports {rst_n resp_valid resp_data[*] resp_last sol_ready ring_rst_n ring_in ring_shift ring_update scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Time the response link
set_input_delay {*}$outside -max $budget(response) [get_ports {resp_valid resp_data[*] resp_last}]
set_input_delay {*}$outside -min 0 [get_ports {resp_valid resp_data[*] resp_last}]
set_output_delay {*}$outside -max $budget(response) [get_ports resp_ready]
set_output_delay {*}$outside -min 0 [get_ports resp_ready]

# Time the solver link
set_input_delay {*}$outside -max $budget(solver) [get_ports sol_ready]
set_input_delay {*}$outside -min 0 [get_ports sol_ready]
set_output_delay {*}$outside -max $budget(solver) [get_ports {sol_valid sol_data[*] sol_bin[*] sol_index[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sol_valid sol_data[*] sol_bin[*] sol_index[*]}]

# Time the register ring
set_input_delay {*}$ring_outside -max $budget(ring) [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in ring_shift ring_update}]
set_output_delay {*}$ring_outside -max $budget(ring) [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# Time scan and test
# Chains 0 to 7 shift on clk and chain 8 on ring_clk.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max $budget(scan_enable) [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $budget(test) [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]
set_input_delay {*}$outside -max $budget(scan) $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max $budget(scan) $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$ring_outside -max $budget(ring_scan) [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $budget(ring_scan) [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Bound the asynchronous resets
# The zero delays only give each reset a clock for the checks; the bounds below decide.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# rst_n is asserted at any time and released through a two-stage synchronizer on clk.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports rst_n]
# Release of rst_n is synchronized, so no hold check applies at the synchronizer.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asserted at any time and released through a two-stage synchronizer on ring_clk.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports ring_rst_n]
# Release of ring_rst_n is synchronized, so no hold check applies at the synchronizer.
set_false_path -hold -from [get_ports ring_rst_n]

# Bound the clock crossings
# clk to ring_clk lands in two-stage synchronizers or in registers held still by a handshake; the bound is one clk period.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so hold from clk into ring_clk has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk lands in two-stage synchronizers or in the staging register behind the request; the bound is one clk period.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold from ring_clk into clk has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

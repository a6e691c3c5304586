# colobus_spg release 3.0: the 133 MHz speed grade (7.5 ns), long-life grade
# The specification's limits with the main clock at 133 MHz. The ring clock, the scan shift clock,
# the port budgets (the neighbours' delays, in ns), transitions, corners, layers and IR drop are
# those of the 120 MHz grade.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.5

[timing]
max_slew_ns = 0.8
# Crossings and asynchronous inputs are bounded by one main clock period
max_delay_ns = 7.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["resp_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["sol_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The burst's cycles are the function's, at any clock
[[goal]]
figure = "bench_burst_cycles"
max = 81000

# The outline of releases 1.0 to 2.0 (die 1735.20 x 1375.92 um)
[[goal]]
figure = "die_area_um2"
min = 2387000
max = 2388000

# Release 2.0's standard-cell limit (45.4 mW at 8.333 ns) at 7.5 ns is 50.4 mW; 5% more for the
# faster cells that the grade needs gives 53.0 mW.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 53.0

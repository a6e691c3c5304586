# colobus_spg release 2.0: the block's limits, and the power and cell area that the next base-layer build recovers

include = "signoff/colobus_spg.limits.toml"

# Release 1.4 (runs r24 and r25): power_mw 78.555, of which the ten macros take 28.644, so 49.91 mW
# of standard cells. The own analysis reads 44.712 mW, since the sign-off's counts the scan
# flip-flops' clock-pin power about twice (run r11). A tenth of the own figure, 4.47 mW, taken from
# anything but flip-flop clock power, leaves 45.44 mW here.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 45.4

# Release 1.4's standard-cell area (667,717.3 um2), its spare clusters included
[[goal]]
figure = "cell_area_um2"
max = 667718

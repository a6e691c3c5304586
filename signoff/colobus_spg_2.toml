# colobus_spg release 2.0 sign-off configuration

include = ["signoff/colobus_spg_2.limits.toml", "signoff/colobus_spg.sources.toml"]
name = "colobus_spg_2"
# Release 1.4's design file with release 2.0's RTL in place of release 1.4's, written by make r20-src
design = "build/r20/src/design.json"

# The configuration reset testbench, beside release 1.4's locked bench
[[extra_bench]]
top = "colobus_spg_config_reset_tb"
files = ["tb/colobus_spg_config_reset_tb.sv"]
plusargs = ["+test=k_change", "+test=shift_change", "+test=handshake", "+test=sweep"]
timescale = "1ns/1ps"

[files]
synth = "build/colobus_spg_2/synth.v"
def = "build/colobus_spg_2/final.def"
gds = "build/colobus_spg_2/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/colobus_spg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/colobus_spg_shift.sdc"]

# Scan ports in functional mode
# scan_en is held low in function, so these only keep the chain ends timed;
# the shift mode has the real budgets. Chain 8 shifts on ring_clk.
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.166]
output_ns = [0.0, 4.166]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each domain's reset is asserted asynchronously and released through its own two-stage synchronizer"

# Register ring crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_ring.cfg_valid", "u_ring.discards_gray", "u_output.saturated"]
reason = "the handshake's request and acknowledge, the resend level (cfg_valid low), the Gray-coded discard count and the saturation flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
to = ["u_ring.staging"]
reason = "the shadow is held still while the request is high, and the staging register loads only on the synchronized request"

# Outline, pins and pin order of release 1.4
# Release 2.0's base is laid out again from its sources and the configuration reset mend goes in as an
# ECO on it, so only the block's boundary is held.
[frozen]
start = "build/colobus_spg_fix/final.def"
keep = ["pins", "pin_order", "outline"]

# Setup kept for later metal-only fixes (doc/plan.rst, Release 2.0)
[[goal]]
figure = "setup_slack_ns"
min = 0.25

# colobus_spg release 1.4 sign-off configuration

include = ["signoff/colobus_spg.limits.toml", "signoff/colobus_spg.sources.toml"]
name = "colobus_spg_discards"
design = "fix/design.json"

[files]
synth = "build/colobus_spg_fix/synth.v"
def = "build/colobus_spg_fix/final.def"
gds = "build/colobus_spg_fix/final.gds"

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

# Metal-only fix on the routed release 1.3 design
# Every cell and fill cell keeps its place and master, so the base layers are release 1.3's.
[frozen]
start = "build/colobus_spg_trunk/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# Targets of the fix (doc/plan.rst, Release 1.4)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# Release 1.3 margins, kept: it quotes +0.582 ns of setup and +0.059 ns of hold, so the fix must
# keep what rounds to them
[[goal]]
figure = "setup_slack_ns"
min = 0.5815

[[goal]]
figure = "hold_slack_ns"
min = 0.0585

[[goal]]
figure = "ir_drop_pct"
max = 0.425

# Surcova-SYRK tile sign-off
include = "signoff/syrk_tile.limits.toml"
design = "designs/syrk_tile.json"

[files]
synth = "build/syrk_tile/synth.v"
def = "build/syrk_tile/final.def"
gds = "build/syrk_tile/final.gds"

# Functional mode, then scan shift at 100 MHz
[[mode]]
name = "func"
sdc = ["constraints/syrk_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/syrk_tile.shift.sdc"]

# Scan flops and chains come in after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement; the RTL ties scan_out low"

# The tile has no reset synchronizer or other test-mode logic. Its rst_n
# comes synchronized from the top, which bypasses it in test mode, and its
# clock gates take scan_en as their test enable.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a port of the tile, as the interface lists it, and nothing inside reads it: rst_n arrives already synchronized or bypassed by the top, and every clock gate takes scan_en as its test enable"

# Power over the workload's window in which every tile computes
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Port budgets against the top's registers. Inputs land in a flop or a
# clock-gate enable next to their pin, so the top keeps 70% of the period for
# its register and the channel. drn_ready enables the whole drain chain and
# keeps 45% inside. Drain outputs leave from flops and give the top 75%.
[[timing.port]]
name = ["row_data*", "col_*", "ctl_*"]
modes = ["func"]
input_pct = [0, 70]

[[timing.port]]
name = ["drn_ready"]
modes = ["func"]
input_pct = [0, 55]

[[timing.port]]
name = ["drn_valid", "drn_data*"]
modes = ["func"]
output_pct = [0, 75]

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drive and load at every port, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Surcova-SYRK top sign-off
include = "signoff/syrk_top.limits.toml"
design = "designs/syrk_top.json"

[files]
synth = "build/syrk_top/synth.v"
def = "build/syrk_top/final.def"
gds = "build/syrk_top/final.gds"

# Functional, scan shift at 100 MHz, and memory BIST at core speed
[[mode]]
name = "func"
sdc = ["constraints/syrk_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/syrk_top.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/syrk_top.bist.sdc"]

# SRAMs with the project's own models, which have exactly the LEF pins
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# The hardened tile, with one timing view per corner
[[macro]]
name = "syrk_tile"
lef = "build/syrk_tile/abstract/syrk_tile.lef"
gds = "build/syrk_tile/final.gds"
lib = { slow = "build/syrk_tile/abstract/syrk_tile_slow.lib", typical = "build/syrk_tile/abstract/syrk_tile_typical.lib", fast = "build/syrk_tile/abstract/syrk_tile_fast.lib" }

# Scan flops and chains come in after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement; the RTL ties the scan outputs of the top's own chains low"

# Lockup latches where a scan chain changes clock domain or edge
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, open while the launching clock is low, so that the next domain captures the shifted bit one half cycle later; the chains are stitched after global placement"

# Scan and test ports in the functional and BIST modes, where case analysis
# holds them
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]

# Each raw reset asserts asynchronously into the two-flop reset
# synchronizers of all three domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["func", "bist"]
reason = "asynchronous assertion, release through syrk_reset_sync in each domain"

# In test mode the synchronizers are bypassed, so scan drives the resets
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["shift"]
reason = "test_mode routes each raw reset around its synchronizer so that the tester controls it; the tester holds the resets released while shifting"

# Configuration (fabric to core) and status (core to fabric) toggles, and
# their acknowledges, each through four stages
[[crossing]]
scheme = "synchroniser"
from = ["*config_request", "*config_acknowledge", "*status_request", "*status_acknowledge"]
stages = 4
reason = "toggle handshakes of the configuration and status bundles between hclk and clk"

# BIST start from the TAP, and done and running back to it
[[crossing]]
scheme = "synchroniser"
from = ["*start_request"]
stages = 4
reason = "toggle from the TAP's BIST_START update into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["*bist_running", "*bist_done"]
stages = 2
reason = "levels from the BIST controller into the TAP clock"

# Power over the workload's window in which every tile computes, fed at the
# bumps on M9
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Written by scripts/bump_sources.py from a die of 342.144 x 395.280 um
sources.VDD = [["M9", 23.0, 19.0], ["M9", 23.0, 22.0], ["M9", 23.0, 25.0], ["M9", 23.0, 28.0], ["M9", 23.0, 31.0], ["M9", 23.0, 119.0], ["M9", 23.0, 122.0], ["M9", 23.0, 125.0], ["M9", 23.0, 128.0], ["M9", 23.0, 131.0], ["M9", 23.0, 219.0], ["M9", 23.0, 222.0], ["M9", 23.0, 225.0], ["M9", 23.0, 228.0], ["M9", 23.0, 231.0], ["M9", 23.0, 319.0], ["M9", 23.0, 322.0], ["M9", 23.0, 325.0], ["M9", 23.0, 328.0], ["M9", 23.0, 331.0], ["M9", 73.0, 69.0], ["M9", 73.0, 72.0], ["M9", 73.0, 75.0], ["M9", 73.0, 78.0], ["M9", 73.0, 81.0], ["M9", 73.0, 169.0], ["M9", 73.0, 172.0], ["M9", 73.0, 175.0], ["M9", 73.0, 178.0], ["M9", 73.0, 181.0], ["M9", 73.0, 269.0], ["M9", 73.0, 272.0], ["M9", 73.0, 275.0], ["M9", 73.0, 278.0], ["M9", 73.0, 281.0], ["M9", 73.0, 369.0], ["M9", 73.0, 372.0], ["M9", 73.0, 375.0], ["M9", 73.0, 378.0], ["M9", 73.0, 381.0], ["M9", 123.0, 19.0], ["M9", 123.0, 22.0], ["M9", 123.0, 25.0], ["M9", 123.0, 28.0], ["M9", 123.0, 31.0], ["M9", 123.0, 119.0], ["M9", 123.0, 122.0], ["M9", 123.0, 125.0], ["M9", 123.0, 128.0], ["M9", 123.0, 131.0], ["M9", 123.0, 219.0], ["M9", 123.0, 222.0], ["M9", 123.0, 225.0], ["M9", 123.0, 228.0], ["M9", 123.0, 231.0], ["M9", 123.0, 319.0], ["M9", 123.0, 322.0], ["M9", 123.0, 325.0], ["M9", 123.0, 328.0], ["M9", 123.0, 331.0], ["M9", 173.0, 69.0], ["M9", 173.0, 72.0], ["M9", 173.0, 75.0], ["M9", 173.0, 78.0], ["M9", 173.0, 81.0], ["M9", 173.0, 169.0], ["M9", 173.0, 172.0], ["M9", 173.0, 175.0], ["M9", 173.0, 178.0], ["M9", 173.0, 181.0], ["M9", 173.0, 269.0], ["M9", 173.0, 272.0], ["M9", 173.0, 275.0], ["M9", 173.0, 278.0], ["M9", 173.0, 281.0], ["M9", 173.0, 369.0], ["M9", 173.0, 372.0], ["M9", 173.0, 375.0], ["M9", 173.0, 378.0], ["M9", 173.0, 381.0], ["M9", 223.0, 19.0], ["M9", 223.0, 22.0], ["M9", 223.0, 25.0], ["M9", 223.0, 28.0], ["M9", 223.0, 31.0], ["M9", 223.0, 119.0], ["M9", 223.0, 122.0], ["M9", 223.0, 125.0], ["M9", 223.0, 128.0], ["M9", 223.0, 131.0], ["M9", 223.0, 219.0], ["M9", 223.0, 222.0], ["M9", 223.0, 225.0], ["M9", 223.0, 228.0], ["M9", 223.0, 231.0], ["M9", 223.0, 319.0], ["M9", 223.0, 322.0], ["M9", 223.0, 325.0], ["M9", 223.0, 328.0], ["M9", 223.0, 331.0], ["M9", 273.0, 69.0], ["M9", 273.0, 72.0], ["M9", 273.0, 75.0], ["M9", 273.0, 78.0], ["M9", 273.0, 81.0], ["M9", 273.0, 169.0], ["M9", 273.0, 172.0], ["M9", 273.0, 175.0], ["M9", 273.0, 178.0], ["M9", 273.0, 181.0], ["M9", 273.0, 269.0], ["M9", 273.0, 272.0], ["M9", 273.0, 275.0], ["M9", 273.0, 278.0], ["M9", 273.0, 281.0], ["M9", 273.0, 369.0], ["M9", 273.0, 372.0], ["M9", 273.0, 375.0], ["M9", 273.0, 378.0], ["M9", 273.0, 381.0], ["M9", 323.0, 19.0], ["M9", 323.0, 22.0], ["M9", 323.0, 25.0], ["M9", 323.0, 28.0], ["M9", 323.0, 31.0], ["M9", 323.0, 119.0], ["M9", 323.0, 122.0], ["M9", 323.0, 125.0], ["M9", 323.0, 128.0], ["M9", 323.0, 131.0], ["M9", 323.0, 219.0], ["M9", 323.0, 222.0], ["M9", 323.0, 225.0], ["M9", 323.0, 228.0], ["M9", 323.0, 231.0], ["M9", 323.0, 319.0], ["M9", 323.0, 322.0], ["M9", 323.0, 325.0], ["M9", 323.0, 328.0], ["M9", 323.0, 331.0]]
sources.VSS = [["M9", 27.0, 69.0], ["M9", 27.0, 72.0], ["M9", 27.0, 75.0], ["M9", 27.0, 78.0], ["M9", 27.0, 81.0], ["M9", 27.0, 169.0], ["M9", 27.0, 172.0], ["M9", 27.0, 175.0], ["M9", 27.0, 178.0], ["M9", 27.0, 181.0], ["M9", 27.0, 269.0], ["M9", 27.0, 272.0], ["M9", 27.0, 275.0], ["M9", 27.0, 278.0], ["M9", 27.0, 281.0], ["M9", 27.0, 369.0], ["M9", 27.0, 372.0], ["M9", 27.0, 375.0], ["M9", 27.0, 378.0], ["M9", 27.0, 381.0], ["M9", 77.0, 19.0], ["M9", 77.0, 22.0], ["M9", 77.0, 25.0], ["M9", 77.0, 28.0], ["M9", 77.0, 31.0], ["M9", 77.0, 119.0], ["M9", 77.0, 122.0], ["M9", 77.0, 125.0], ["M9", 77.0, 128.0], ["M9", 77.0, 131.0], ["M9", 77.0, 219.0], ["M9", 77.0, 222.0], ["M9", 77.0, 225.0], ["M9", 77.0, 228.0], ["M9", 77.0, 231.0], ["M9", 77.0, 319.0], ["M9", 77.0, 322.0], ["M9", 77.0, 325.0], ["M9", 77.0, 328.0], ["M9", 77.0, 331.0], ["M9", 127.0, 69.0], ["M9", 127.0, 72.0], ["M9", 127.0, 75.0], ["M9", 127.0, 78.0], ["M9", 127.0, 81.0], ["M9", 127.0, 169.0], ["M9", 127.0, 172.0], ["M9", 127.0, 175.0], ["M9", 127.0, 178.0], ["M9", 127.0, 181.0], ["M9", 127.0, 269.0], ["M9", 127.0, 272.0], ["M9", 127.0, 275.0], ["M9", 127.0, 278.0], ["M9", 127.0, 281.0], ["M9", 127.0, 369.0], ["M9", 127.0, 372.0], ["M9", 127.0, 375.0], ["M9", 127.0, 378.0], ["M9", 127.0, 381.0], ["M9", 177.0, 19.0], ["M9", 177.0, 22.0], ["M9", 177.0, 25.0], ["M9", 177.0, 28.0], ["M9", 177.0, 31.0], ["M9", 177.0, 119.0], ["M9", 177.0, 122.0], ["M9", 177.0, 125.0], ["M9", 177.0, 128.0], ["M9", 177.0, 131.0], ["M9", 177.0, 219.0], ["M9", 177.0, 222.0], ["M9", 177.0, 225.0], ["M9", 177.0, 228.0], ["M9", 177.0, 231.0], ["M9", 177.0, 319.0], ["M9", 177.0, 322.0], ["M9", 177.0, 325.0], ["M9", 177.0, 328.0], ["M9", 177.0, 331.0], ["M9", 227.0, 69.0], ["M9", 227.0, 72.0], ["M9", 227.0, 75.0], ["M9", 227.0, 78.0], ["M9", 227.0, 81.0], ["M9", 227.0, 169.0], ["M9", 227.0, 172.0], ["M9", 227.0, 175.0], ["M9", 227.0, 178.0], ["M9", 227.0, 181.0], ["M9", 227.0, 269.0], ["M9", 227.0, 272.0], ["M9", 227.0, 275.0], ["M9", 227.0, 278.0], ["M9", 227.0, 281.0], ["M9", 227.0, 369.0], ["M9", 227.0, 372.0], ["M9", 227.0, 375.0], ["M9", 227.0, 378.0], ["M9", 227.0, 381.0], ["M9", 277.0, 19.0], ["M9", 277.0, 22.0], ["M9", 277.0, 25.0], ["M9", 277.0, 28.0], ["M9", 277.0, 31.0], ["M9", 277.0, 119.0], ["M9", 277.0, 122.0], ["M9", 277.0, 125.0], ["M9", 277.0, 128.0], ["M9", 277.0, 131.0], ["M9", 277.0, 219.0], ["M9", 277.0, 222.0], ["M9", 277.0, 225.0], ["M9", 277.0, 228.0], ["M9", 277.0, 231.0], ["M9", 277.0, 319.0], ["M9", 277.0, 322.0], ["M9", 277.0, 325.0], ["M9", 277.0, 328.0], ["M9", 277.0, 331.0], ["M9", 327.0, 69.0], ["M9", 327.0, 72.0], ["M9", 327.0, 75.0], ["M9", 327.0, 78.0], ["M9", 327.0, 81.0], ["M9", 327.0, 169.0], ["M9", 327.0, 172.0], ["M9", 327.0, 175.0], ["M9", 327.0, 178.0], ["M9", 327.0, 181.0], ["M9", 327.0, 269.0], ["M9", 327.0, 272.0], ["M9", 327.0, 275.0], ["M9", 327.0, 278.0], ["M9", 327.0, 281.0], ["M9", 327.0, 369.0], ["M9", 327.0, 372.0], ["M9", 327.0, 375.0], ["M9", 327.0, 378.0], ["M9", 327.0, 381.0]]

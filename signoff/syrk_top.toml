# Surcova-SYRK top sign-off
include = "signoff/syrk_top.limits.toml"
design = "designs/syrk_top.json"

# The top holds about 190,000 cells of its own and eight tile copies, so
# every tool gets three times its time-out
patience = 3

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

# AHB bits that no register has
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "bits 31 and 29 read 0 from every register: ID holds 0x5359 in [31:16], whose bits 31 and 29 are 0, and BIST_RESULT ([28:0]) and PANELS ([15:0]) are narrower"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), and the slave answers SEQ as NONSEQ because every register is a single word"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
         "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
         "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
         "ahb_hwdata[31]"]
reason = "no writable or write-one-to-clear field lies above bit 10: SIZE takes [2:0] and [10:8], TILE_EN [7:0], STATUS [3:1], IRQ_ENABLE and IRQ_STATUS [3:0]"

# Scan and test ports in the functional and BIST modes, where case analysis
# holds them
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]

# Each raw reset asserts asynchronously into the two-flop reset
# synchronizers of all three domains. BIST holds test_mode at 0 like the
# functional mode, so its synchronizers are the same, but it gets an entry of
# its own.
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "trst_n"]
to = ["u_clkrst.*"]
modes = ["func"]
reason = "asynchronous assertion, release through syrk_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "trst_n"]
to = ["u_clkrst.*"]
modes = ["bist"]
reason = "asynchronous assertion, release through syrk_reset_sync in each domain; test_mode is held at 0, so no synchronizer is bypassed"

# Synthesis builds the test-mode bypass of u_clkrst.u_core_reset as an
# OA222 with the consensus term (!rst_n | stage[1]), which carries rst_n to
# every flop on the core reset. The term is redundant, and with test_mode at
# 0 the core reset equals stage[1]. The reset check of the netlist proves it.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the OA222 of the core reset's test-mode mux computes (!tm | !rst_n)(tm | s1)(!rst_n | s1); the third term is the consensus of the first two, so with test_mode held at 0 the output is stage[1] alone and rst_n reaches the core flops only through the synchronizer (make check-reset-paths)"

# Scan data in the functional and BIST modes. scan_en is held at 0, so every
# scan flop in the tiles loads D and no chain input is captured. Every chain
# ends on a core flop, so no scan_out leaves another domain.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func", "bist"]
reason = "scan_in reaches the tiles' scan flops only through SI, which scan_en = 0 deselects"

# Configuration (fabric to core) and status (core to fabric) toggles, and
# their acknowledges, each through four stages
[[crossing]]
scheme = "synchroniser"
from = ["*config_request", "*config_acknowledge", "*status_request", "*status_acknowledge"]
stages = 4
reason = "toggle handshakes of the configuration and status bundles between hclk and clk"

# The bundles that the toggles carry. The fabric side changes SIZE and
# TILE_EN only while no transfer is pending (a write waits with
# ahb_hreadyout low) or in a fabric reset, which the core side absorbs, and
# the core side loads them on config_arrived, which follows from
# u_config_request_sync. The core takes a status snapshot only
# when the last one has been acknowledged, and the fabric side loads it on
# status_arrived, which follows from u_status_request_sync.
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.size_ng", "u_regs.u_ahb.size_kg", "u_regs.u_ahb.tile_enable"]
to = ["u_regs.cfg_ng", "u_regs.cfg_kg", "u_regs.cfg_tile_en"]
reason = "configuration bundle held while config_request and its acknowledge differ, loaded on config_arrived from the four-stage request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_snapshot"]
to = ["u_regs.status_copy"]
reason = "status snapshot held while status_request and its acknowledge differ, loaded on status_arrived from the four-stage request synchronizer"

# BIST start from the TAP, and done and running back to it
[[crossing]]
scheme = "synchroniser"
from = ["*start_request"]
stages = 4
reason = "request level from the TAP, raised on the edge into Update-DR of BIST_START; the controller starts on its synchronized rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["*bist_running", "*bist_done"]
stages = 2
reason = "levels from the BIST controller into the TAP clock"

# The TAP reads the fail bits only while its synchronized copy of bist_done
# is 1. The controller writes them on the edge that raises done, and clears
# them only with done, at a new start or a core reset.
[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_result"]
to = ["u_tap.data_shift"]
reason = "fail bits are stable while bist_done is 1; Capture-DR of BIST_STATUS selects them only while bist_done_sync (u_tap.u_bist_sync) is 1, and 0 otherwise"

# Power over the workload's window in which every tile computes, fed at the
# bumps on M9
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Written by scripts/bump_sources.py from a die of 342.360 x 394.740 um
sources.VDD = [["M9", 22.9, 19.0], ["M9", 22.9, 22.0], ["M9", 22.9, 25.0], ["M9", 22.9, 28.0], ["M9", 22.9, 31.0], ["M9", 22.9, 119.0], ["M9", 22.9, 122.0], ["M9", 22.9, 125.0], ["M9", 22.9, 128.0], ["M9", 22.9, 131.0], ["M9", 22.9, 219.0], ["M9", 22.9, 222.0], ["M9", 22.9, 225.0], ["M9", 22.9, 228.0], ["M9", 22.9, 231.0], ["M9", 22.9, 319.0], ["M9", 22.9, 322.0], ["M9", 22.9, 325.0], ["M9", 22.9, 328.0], ["M9", 22.9, 331.0], ["M9", 72.9, 69.0], ["M9", 72.9, 72.0], ["M9", 72.9, 75.0], ["M9", 72.9, 78.0], ["M9", 72.9, 81.0], ["M9", 72.9, 169.0], ["M9", 72.9, 172.0], ["M9", 72.9, 175.0], ["M9", 72.9, 178.0], ["M9", 72.9, 181.0], ["M9", 72.9, 269.0], ["M9", 72.9, 272.0], ["M9", 72.9, 275.0], ["M9", 72.9, 278.0], ["M9", 72.9, 281.0], ["M9", 72.9, 369.0], ["M9", 72.9, 372.0], ["M9", 72.9, 375.0], ["M9", 72.9, 378.0], ["M9", 72.9, 381.0], ["M9", 122.9, 19.0], ["M9", 122.9, 22.0], ["M9", 122.9, 25.0], ["M9", 122.9, 28.0], ["M9", 122.9, 31.0], ["M9", 122.9, 119.0], ["M9", 122.9, 122.0], ["M9", 122.9, 125.0], ["M9", 122.9, 128.0], ["M9", 122.9, 131.0], ["M9", 122.9, 219.0], ["M9", 122.9, 222.0], ["M9", 122.9, 225.0], ["M9", 122.9, 228.0], ["M9", 122.9, 231.0], ["M9", 122.9, 319.0], ["M9", 122.9, 322.0], ["M9", 122.9, 325.0], ["M9", 122.9, 328.0], ["M9", 122.9, 331.0], ["M9", 172.9, 69.0], ["M9", 172.9, 72.0], ["M9", 172.9, 75.0], ["M9", 172.9, 78.0], ["M9", 172.9, 81.0], ["M9", 172.9, 169.0], ["M9", 172.9, 172.0], ["M9", 172.9, 175.0], ["M9", 172.9, 178.0], ["M9", 172.9, 181.0], ["M9", 172.9, 269.0], ["M9", 172.9, 272.0], ["M9", 172.9, 275.0], ["M9", 172.9, 278.0], ["M9", 172.9, 281.0], ["M9", 172.9, 369.0], ["M9", 172.9, 372.0], ["M9", 172.9, 375.0], ["M9", 172.9, 378.0], ["M9", 172.9, 381.0], ["M9", 222.9, 19.0], ["M9", 222.9, 22.0], ["M9", 222.9, 25.0], ["M9", 222.9, 28.0], ["M9", 222.9, 31.0], ["M9", 222.9, 119.0], ["M9", 222.9, 122.0], ["M9", 222.9, 125.0], ["M9", 222.9, 128.0], ["M9", 222.9, 131.0], ["M9", 222.9, 219.0], ["M9", 222.9, 222.0], ["M9", 222.9, 225.0], ["M9", 222.9, 228.0], ["M9", 222.9, 231.0], ["M9", 222.9, 319.0], ["M9", 222.9, 322.0], ["M9", 222.9, 325.0], ["M9", 222.9, 328.0], ["M9", 222.9, 331.0], ["M9", 272.9, 69.0], ["M9", 272.9, 72.0], ["M9", 272.9, 75.0], ["M9", 272.9, 78.0], ["M9", 272.9, 81.0], ["M9", 272.9, 169.0], ["M9", 272.9, 172.0], ["M9", 272.9, 175.0], ["M9", 272.9, 178.0], ["M9", 272.9, 181.0], ["M9", 272.9, 269.0], ["M9", 272.9, 272.0], ["M9", 272.9, 275.0], ["M9", 272.9, 278.0], ["M9", 272.9, 281.0], ["M9", 272.9, 369.0], ["M9", 272.9, 372.0], ["M9", 272.9, 375.0], ["M9", 272.9, 378.0], ["M9", 272.9, 381.0], ["M9", 322.9, 19.0], ["M9", 322.9, 22.0], ["M9", 322.9, 25.0], ["M9", 322.9, 28.0], ["M9", 322.9, 31.0], ["M9", 322.9, 119.0], ["M9", 322.9, 122.0], ["M9", 322.9, 125.0], ["M9", 322.9, 128.0], ["M9", 322.9, 131.0], ["M9", 322.9, 219.0], ["M9", 322.9, 222.0], ["M9", 322.9, 225.0], ["M9", 322.9, 228.0], ["M9", 322.9, 231.0], ["M9", 322.9, 319.0], ["M9", 322.9, 322.0], ["M9", 322.9, 325.0], ["M9", 322.9, 328.0], ["M9", 322.9, 331.0]]
sources.VSS = [["M9", 27.1, 69.0], ["M9", 27.1, 72.0], ["M9", 27.1, 75.0], ["M9", 27.1, 78.0], ["M9", 27.1, 81.0], ["M9", 27.1, 169.0], ["M9", 27.1, 172.0], ["M9", 27.1, 175.0], ["M9", 27.1, 178.0], ["M9", 27.1, 181.0], ["M9", 27.1, 269.0], ["M9", 27.1, 272.0], ["M9", 27.1, 275.0], ["M9", 27.1, 278.0], ["M9", 27.1, 281.0], ["M9", 27.1, 369.0], ["M9", 27.1, 372.0], ["M9", 27.1, 375.0], ["M9", 27.1, 378.0], ["M9", 27.1, 381.0], ["M9", 77.1, 19.0], ["M9", 77.1, 22.0], ["M9", 77.1, 25.0], ["M9", 77.1, 28.0], ["M9", 77.1, 31.0], ["M9", 77.1, 119.0], ["M9", 77.1, 122.0], ["M9", 77.1, 125.0], ["M9", 77.1, 128.0], ["M9", 77.1, 131.0], ["M9", 77.1, 219.0], ["M9", 77.1, 222.0], ["M9", 77.1, 225.0], ["M9", 77.1, 228.0], ["M9", 77.1, 231.0], ["M9", 77.1, 319.0], ["M9", 77.1, 322.0], ["M9", 77.1, 325.0], ["M9", 77.1, 328.0], ["M9", 77.1, 331.0], ["M9", 127.1, 69.0], ["M9", 127.1, 72.0], ["M9", 127.1, 75.0], ["M9", 127.1, 78.0], ["M9", 127.1, 81.0], ["M9", 127.1, 169.0], ["M9", 127.1, 172.0], ["M9", 127.1, 175.0], ["M9", 127.1, 178.0], ["M9", 127.1, 181.0], ["M9", 127.1, 269.0], ["M9", 127.1, 272.0], ["M9", 127.1, 275.0], ["M9", 127.1, 278.0], ["M9", 127.1, 281.0], ["M9", 127.1, 369.0], ["M9", 127.1, 372.0], ["M9", 127.1, 375.0], ["M9", 127.1, 378.0], ["M9", 127.1, 381.0], ["M9", 177.1, 19.0], ["M9", 177.1, 22.0], ["M9", 177.1, 25.0], ["M9", 177.1, 28.0], ["M9", 177.1, 31.0], ["M9", 177.1, 119.0], ["M9", 177.1, 122.0], ["M9", 177.1, 125.0], ["M9", 177.1, 128.0], ["M9", 177.1, 131.0], ["M9", 177.1, 219.0], ["M9", 177.1, 222.0], ["M9", 177.1, 225.0], ["M9", 177.1, 228.0], ["M9", 177.1, 231.0], ["M9", 177.1, 319.0], ["M9", 177.1, 322.0], ["M9", 177.1, 325.0], ["M9", 177.1, 328.0], ["M9", 177.1, 331.0], ["M9", 227.1, 69.0], ["M9", 227.1, 72.0], ["M9", 227.1, 75.0], ["M9", 227.1, 78.0], ["M9", 227.1, 81.0], ["M9", 227.1, 169.0], ["M9", 227.1, 172.0], ["M9", 227.1, 175.0], ["M9", 227.1, 178.0], ["M9", 227.1, 181.0], ["M9", 227.1, 269.0], ["M9", 227.1, 272.0], ["M9", 227.1, 275.0], ["M9", 227.1, 278.0], ["M9", 227.1, 281.0], ["M9", 227.1, 369.0], ["M9", 227.1, 372.0], ["M9", 227.1, 375.0], ["M9", 227.1, 378.0], ["M9", 227.1, 381.0], ["M9", 277.1, 19.0], ["M9", 277.1, 22.0], ["M9", 277.1, 25.0], ["M9", 277.1, 28.0], ["M9", 277.1, 31.0], ["M9", 277.1, 119.0], ["M9", 277.1, 122.0], ["M9", 277.1, 125.0], ["M9", 277.1, 128.0], ["M9", 277.1, 131.0], ["M9", 277.1, 219.0], ["M9", 277.1, 222.0], ["M9", 277.1, 225.0], ["M9", 277.1, 228.0], ["M9", 277.1, 231.0], ["M9", 277.1, 319.0], ["M9", 277.1, 322.0], ["M9", 277.1, 325.0], ["M9", 277.1, 328.0], ["M9", 277.1, 331.0], ["M9", 327.1, 69.0], ["M9", 327.1, 72.0], ["M9", 327.1, 75.0], ["M9", 327.1, 78.0], ["M9", 327.1, 81.0], ["M9", 327.1, 169.0], ["M9", 327.1, 172.0], ["M9", 327.1, 175.0], ["M9", 327.1, 178.0], ["M9", 327.1, 181.0], ["M9", 327.1, 269.0], ["M9", 327.1, 272.0], ["M9", 327.1, 275.0], ["M9", 327.1, 278.0], ["M9", 327.1, 281.0], ["M9", 327.1, 369.0], ["M9", 327.1, 372.0], ["M9", 327.1, 375.0], ["M9", 327.1, 378.0], ["M9", 327.1, 381.0]]

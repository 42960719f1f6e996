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
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement; the RTL ties the scan outputs of the top's own chains low, and the stitch drives each through an AND2 with test_mode, which gives the same 0 while test_mode is held at 0"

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

# Power over the workload's window in which every tile computes, fed where
# the bumps land on the M9 fingers of their plates
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Written by scripts/bump_sources.py from a die of 342.360 x 394.740 um
sources.VDD = [["M9", 19.4, 19.0], ["M9", 19.4, 22.0], ["M9", 19.4, 25.0], ["M9", 19.4, 28.0], ["M9", 19.4, 31.0], ["M9", 22.2, 19.0], ["M9", 22.2, 22.0], ["M9", 22.2, 25.0], ["M9", 22.2, 28.0], ["M9", 22.2, 31.0], ["M9", 25.0, 19.0], ["M9", 25.0, 22.0], ["M9", 25.0, 25.0], ["M9", 25.0, 28.0], ["M9", 25.0, 31.0], ["M9", 27.8, 19.0], ["M9", 27.8, 22.0], ["M9", 27.8, 25.0], ["M9", 27.8, 28.0], ["M9", 27.8, 31.0], ["M9", 30.6, 19.0], ["M9", 30.6, 22.0], ["M9", 30.6, 25.0], ["M9", 30.6, 28.0], ["M9", 30.6, 31.0], ["M9", 19.4, 119.0], ["M9", 19.4, 122.0], ["M9", 19.4, 125.0], ["M9", 19.4, 128.0], ["M9", 19.4, 131.0], ["M9", 22.2, 119.0], ["M9", 22.2, 122.0], ["M9", 22.2, 125.0], ["M9", 22.2, 128.0], ["M9", 22.2, 131.0], ["M9", 25.0, 119.0], ["M9", 25.0, 122.0], ["M9", 25.0, 125.0], ["M9", 25.0, 128.0], ["M9", 25.0, 131.0], ["M9", 27.8, 119.0], ["M9", 27.8, 122.0], ["M9", 27.8, 125.0], ["M9", 27.8, 128.0], ["M9", 27.8, 131.0], ["M9", 30.6, 119.0], ["M9", 30.6, 122.0], ["M9", 30.6, 125.0], ["M9", 30.6, 128.0], ["M9", 30.6, 131.0], ["M9", 19.4, 219.0], ["M9", 19.4, 222.0], ["M9", 19.4, 225.0], ["M9", 19.4, 228.0], ["M9", 19.4, 231.0], ["M9", 22.2, 219.0], ["M9", 22.2, 222.0], ["M9", 22.2, 225.0], ["M9", 22.2, 228.0], ["M9", 22.2, 231.0], ["M9", 25.0, 219.0], ["M9", 25.0, 222.0], ["M9", 25.0, 225.0], ["M9", 25.0, 228.0], ["M9", 25.0, 231.0], ["M9", 27.8, 219.0], ["M9", 27.8, 222.0], ["M9", 27.8, 225.0], ["M9", 27.8, 228.0], ["M9", 27.8, 231.0], ["M9", 30.6, 219.0], ["M9", 30.6, 222.0], ["M9", 30.6, 225.0], ["M9", 30.6, 228.0], ["M9", 30.6, 231.0], ["M9", 19.4, 319.0], ["M9", 19.4, 322.0], ["M9", 19.4, 325.0], ["M9", 19.4, 328.0], ["M9", 19.4, 331.0], ["M9", 22.2, 319.0], ["M9", 22.2, 322.0], ["M9", 22.2, 325.0], ["M9", 22.2, 328.0], ["M9", 22.2, 331.0], ["M9", 25.0, 319.0], ["M9", 25.0, 322.0], ["M9", 25.0, 325.0], ["M9", 25.0, 328.0], ["M9", 25.0, 331.0], ["M9", 27.8, 319.0], ["M9", 27.8, 322.0], ["M9", 27.8, 325.0], ["M9", 27.8, 328.0], ["M9", 27.8, 331.0], ["M9", 30.6, 319.0], ["M9", 30.6, 322.0], ["M9", 30.6, 325.0], ["M9", 30.6, 328.0], ["M9", 30.6, 331.0], ["M9", 69.4, 69.0], ["M9", 69.4, 72.0], ["M9", 69.4, 75.0], ["M9", 69.4, 78.0], ["M9", 69.4, 81.0], ["M9", 72.2, 69.0], ["M9", 72.2, 72.0], ["M9", 72.2, 75.0], ["M9", 72.2, 78.0], ["M9", 72.2, 81.0], ["M9", 75.0, 69.0], ["M9", 75.0, 72.0], ["M9", 75.0, 75.0], ["M9", 75.0, 78.0], ["M9", 75.0, 81.0], ["M9", 77.8, 69.0], ["M9", 77.8, 72.0], ["M9", 77.8, 75.0], ["M9", 77.8, 78.0], ["M9", 77.8, 81.0], ["M9", 80.6, 69.0], ["M9", 80.6, 72.0], ["M9", 80.6, 75.0], ["M9", 80.6, 78.0], ["M9", 80.6, 81.0], ["M9", 69.4, 169.0], ["M9", 69.4, 172.0], ["M9", 69.4, 175.0], ["M9", 69.4, 178.0], ["M9", 69.4, 181.0], ["M9", 72.2, 169.0], ["M9", 72.2, 172.0], ["M9", 72.2, 175.0], ["M9", 72.2, 178.0], ["M9", 72.2, 181.0], ["M9", 75.0, 169.0], ["M9", 75.0, 172.0], ["M9", 75.0, 175.0], ["M9", 75.0, 178.0], ["M9", 75.0, 181.0], ["M9", 77.8, 169.0], ["M9", 77.8, 172.0], ["M9", 77.8, 175.0], ["M9", 77.8, 178.0], ["M9", 77.8, 181.0], ["M9", 80.6, 169.0], ["M9", 80.6, 172.0], ["M9", 80.6, 175.0], ["M9", 80.6, 178.0], ["M9", 80.6, 181.0], ["M9", 69.4, 269.0], ["M9", 69.4, 272.0], ["M9", 69.4, 275.0], ["M9", 69.4, 278.0], ["M9", 69.4, 281.0], ["M9", 72.2, 269.0], ["M9", 72.2, 272.0], ["M9", 72.2, 275.0], ["M9", 72.2, 278.0], ["M9", 72.2, 281.0], ["M9", 75.0, 269.0], ["M9", 75.0, 272.0], ["M9", 75.0, 275.0], ["M9", 75.0, 278.0], ["M9", 75.0, 281.0], ["M9", 77.8, 269.0], ["M9", 77.8, 272.0], ["M9", 77.8, 275.0], ["M9", 77.8, 278.0], ["M9", 77.8, 281.0], ["M9", 80.6, 269.0], ["M9", 80.6, 272.0], ["M9", 80.6, 275.0], ["M9", 80.6, 278.0], ["M9", 80.6, 281.0], ["M9", 69.4, 369.0], ["M9", 69.4, 372.0], ["M9", 69.4, 375.0], ["M9", 69.4, 378.0], ["M9", 69.4, 381.0], ["M9", 72.2, 369.0], ["M9", 72.2, 372.0], ["M9", 72.2, 375.0], ["M9", 72.2, 378.0], ["M9", 72.2, 381.0], ["M9", 75.0, 369.0], ["M9", 75.0, 372.0], ["M9", 75.0, 375.0], ["M9", 75.0, 378.0], ["M9", 75.0, 381.0], ["M9", 77.8, 369.0], ["M9", 77.8, 372.0], ["M9", 77.8, 375.0], ["M9", 77.8, 378.0], ["M9", 77.8, 381.0], ["M9", 80.6, 369.0], ["M9", 80.6, 372.0], ["M9", 80.6, 375.0], ["M9", 80.6, 378.0], ["M9", 80.6, 381.0], ["M9", 119.4, 19.0], ["M9", 119.4, 22.0], ["M9", 119.4, 25.0], ["M9", 119.4, 28.0], ["M9", 119.4, 31.0], ["M9", 122.2, 19.0], ["M9", 122.2, 22.0], ["M9", 122.2, 25.0], ["M9", 122.2, 28.0], ["M9", 122.2, 31.0], ["M9", 125.0, 19.0], ["M9", 125.0, 22.0], ["M9", 125.0, 25.0], ["M9", 125.0, 28.0], ["M9", 125.0, 31.0], ["M9", 127.8, 19.0], ["M9", 127.8, 22.0], ["M9", 127.8, 25.0], ["M9", 127.8, 28.0], ["M9", 127.8, 31.0], ["M9", 130.6, 19.0], ["M9", 130.6, 22.0], ["M9", 130.6, 25.0], ["M9", 130.6, 28.0], ["M9", 130.6, 31.0], ["M9", 119.4, 119.0], ["M9", 119.4, 122.0], ["M9", 119.4, 125.0], ["M9", 119.4, 128.0], ["M9", 119.4, 131.0], ["M9", 122.2, 119.0], ["M9", 122.2, 122.0], ["M9", 122.2, 125.0], ["M9", 122.2, 128.0], ["M9", 122.2, 131.0], ["M9", 125.0, 119.0], ["M9", 125.0, 122.0], ["M9", 125.0, 125.0], ["M9", 125.0, 128.0], ["M9", 125.0, 131.0], ["M9", 127.8, 119.0], ["M9", 127.8, 122.0], ["M9", 127.8, 125.0], ["M9", 127.8, 128.0], ["M9", 127.8, 131.0], ["M9", 130.6, 119.0], ["M9", 130.6, 122.0], ["M9", 130.6, 125.0], ["M9", 130.6, 128.0], ["M9", 130.6, 131.0], ["M9", 119.4, 219.0], ["M9", 119.4, 222.0], ["M9", 119.4, 225.0], ["M9", 119.4, 228.0], ["M9", 119.4, 231.0], ["M9", 122.2, 219.0], ["M9", 122.2, 222.0], ["M9", 122.2, 225.0], ["M9", 122.2, 228.0], ["M9", 122.2, 231.0], ["M9", 125.0, 219.0], ["M9", 125.0, 222.0], ["M9", 125.0, 225.0], ["M9", 125.0, 228.0], ["M9", 125.0, 231.0], ["M9", 127.8, 219.0], ["M9", 127.8, 222.0], ["M9", 127.8, 225.0], ["M9", 127.8, 228.0], ["M9", 127.8, 231.0], ["M9", 130.6, 219.0], ["M9", 130.6, 222.0], ["M9", 130.6, 225.0], ["M9", 130.6, 228.0], ["M9", 130.6, 231.0], ["M9", 119.4, 319.0], ["M9", 119.4, 322.0], ["M9", 119.4, 325.0], ["M9", 119.4, 328.0], ["M9", 119.4, 331.0], ["M9", 122.2, 319.0], ["M9", 122.2, 322.0], ["M9", 122.2, 325.0], ["M9", 122.2, 328.0], ["M9", 122.2, 331.0], ["M9", 125.0, 319.0], ["M9", 125.0, 322.0], ["M9", 125.0, 325.0], ["M9", 125.0, 328.0], ["M9", 125.0, 331.0], ["M9", 127.8, 319.0], ["M9", 127.8, 322.0], ["M9", 127.8, 325.0], ["M9", 127.8, 328.0], ["M9", 127.8, 331.0], ["M9", 130.6, 319.0], ["M9", 130.6, 322.0], ["M9", 130.6, 325.0], ["M9", 130.6, 328.0], ["M9", 130.6, 331.0], ["M9", 169.4, 69.0], ["M9", 169.4, 72.0], ["M9", 169.4, 75.0], ["M9", 169.4, 78.0], ["M9", 169.4, 81.0], ["M9", 172.2, 69.0], ["M9", 172.2, 72.0], ["M9", 172.2, 75.0], ["M9", 172.2, 78.0], ["M9", 172.2, 81.0], ["M9", 175.0, 69.0], ["M9", 175.0, 72.0], ["M9", 175.0, 75.0], ["M9", 175.0, 78.0], ["M9", 175.0, 81.0], ["M9", 177.8, 69.0], ["M9", 177.8, 72.0], ["M9", 177.8, 75.0], ["M9", 177.8, 78.0], ["M9", 177.8, 81.0], ["M9", 180.6, 69.0], ["M9", 180.6, 72.0], ["M9", 180.6, 75.0], ["M9", 180.6, 78.0], ["M9", 180.6, 81.0], ["M9", 169.4, 169.0], ["M9", 169.4, 172.0], ["M9", 169.4, 175.0], ["M9", 169.4, 178.0], ["M9", 169.4, 181.0], ["M9", 172.2, 169.0], ["M9", 172.2, 172.0], ["M9", 172.2, 175.0], ["M9", 172.2, 178.0], ["M9", 172.2, 181.0], ["M9", 175.0, 169.0], ["M9", 175.0, 172.0], ["M9", 175.0, 175.0], ["M9", 175.0, 178.0], ["M9", 175.0, 181.0], ["M9", 177.8, 169.0], ["M9", 177.8, 172.0], ["M9", 177.8, 175.0], ["M9", 177.8, 178.0], ["M9", 177.8, 181.0], ["M9", 180.6, 169.0], ["M9", 180.6, 172.0], ["M9", 180.6, 175.0], ["M9", 180.6, 178.0], ["M9", 180.6, 181.0], ["M9", 169.4, 269.0], ["M9", 169.4, 272.0], ["M9", 169.4, 275.0], ["M9", 169.4, 278.0], ["M9", 169.4, 281.0], ["M9", 172.2, 269.0], ["M9", 172.2, 272.0], ["M9", 172.2, 275.0], ["M9", 172.2, 278.0], ["M9", 172.2, 281.0], ["M9", 175.0, 269.0], ["M9", 175.0, 272.0], ["M9", 175.0, 275.0], ["M9", 175.0, 278.0], ["M9", 175.0, 281.0], ["M9", 177.8, 269.0], ["M9", 177.8, 272.0], ["M9", 177.8, 275.0], ["M9", 177.8, 278.0], ["M9", 177.8, 281.0], ["M9", 180.6, 269.0], ["M9", 180.6, 272.0], ["M9", 180.6, 275.0], ["M9", 180.6, 278.0], ["M9", 180.6, 281.0], ["M9", 169.4, 369.0], ["M9", 169.4, 372.0], ["M9", 169.4, 375.0], ["M9", 169.4, 378.0], ["M9", 169.4, 381.0], ["M9", 172.2, 369.0], ["M9", 172.2, 372.0], ["M9", 172.2, 375.0], ["M9", 172.2, 378.0], ["M9", 172.2, 381.0], ["M9", 175.0, 369.0], ["M9", 175.0, 372.0], ["M9", 175.0, 375.0], ["M9", 175.0, 378.0], ["M9", 175.0, 381.0], ["M9", 177.8, 369.0], ["M9", 177.8, 372.0], ["M9", 177.8, 375.0], ["M9", 177.8, 378.0], ["M9", 177.8, 381.0], ["M9", 180.6, 369.0], ["M9", 180.6, 372.0], ["M9", 180.6, 375.0], ["M9", 180.6, 378.0], ["M9", 180.6, 381.0], ["M9", 219.4, 19.0], ["M9", 219.4, 22.0], ["M9", 219.4, 25.0], ["M9", 219.4, 28.0], ["M9", 219.4, 31.0], ["M9", 222.2, 19.0], ["M9", 222.2, 22.0], ["M9", 222.2, 25.0], ["M9", 222.2, 28.0], ["M9", 222.2, 31.0], ["M9", 225.0, 19.0], ["M9", 225.0, 22.0], ["M9", 225.0, 25.0], ["M9", 225.0, 28.0], ["M9", 225.0, 31.0], ["M9", 227.8, 19.0], ["M9", 227.8, 22.0], ["M9", 227.8, 25.0], ["M9", 227.8, 28.0], ["M9", 227.8, 31.0], ["M9", 230.6, 19.0], ["M9", 230.6, 22.0], ["M9", 230.6, 25.0], ["M9", 230.6, 28.0], ["M9", 230.6, 31.0], ["M9", 219.4, 119.0], ["M9", 219.4, 122.0], ["M9", 219.4, 125.0], ["M9", 219.4, 128.0], ["M9", 219.4, 131.0], ["M9", 222.2, 119.0], ["M9", 222.2, 122.0], ["M9", 222.2, 125.0], ["M9", 222.2, 128.0], ["M9", 222.2, 131.0], ["M9", 225.0, 119.0], ["M9", 225.0, 122.0], ["M9", 225.0, 125.0], ["M9", 225.0, 128.0], ["M9", 225.0, 131.0], ["M9", 227.8, 119.0], ["M9", 227.8, 122.0], ["M9", 227.8, 125.0], ["M9", 227.8, 128.0], ["M9", 227.8, 131.0], ["M9", 230.6, 119.0], ["M9", 230.6, 122.0], ["M9", 230.6, 125.0], ["M9", 230.6, 128.0], ["M9", 230.6, 131.0], ["M9", 219.4, 219.0], ["M9", 219.4, 222.0], ["M9", 219.4, 225.0], ["M9", 219.4, 228.0], ["M9", 219.4, 231.0], ["M9", 222.2, 219.0], ["M9", 222.2, 222.0], ["M9", 222.2, 225.0], ["M9", 222.2, 228.0], ["M9", 222.2, 231.0], ["M9", 225.0, 219.0], ["M9", 225.0, 222.0], ["M9", 225.0, 225.0], ["M9", 225.0, 228.0], ["M9", 225.0, 231.0], ["M9", 227.8, 219.0], ["M9", 227.8, 222.0], ["M9", 227.8, 225.0], ["M9", 227.8, 228.0], ["M9", 227.8, 231.0], ["M9", 230.6, 219.0], ["M9", 230.6, 222.0], ["M9", 230.6, 225.0], ["M9", 230.6, 228.0], ["M9", 230.6, 231.0], ["M9", 219.4, 319.0], ["M9", 219.4, 322.0], ["M9", 219.4, 325.0], ["M9", 219.4, 328.0], ["M9", 219.4, 331.0], ["M9", 222.2, 319.0], ["M9", 222.2, 322.0], ["M9", 222.2, 325.0], ["M9", 222.2, 328.0], ["M9", 222.2, 331.0], ["M9", 225.0, 319.0], ["M9", 225.0, 322.0], ["M9", 225.0, 325.0], ["M9", 225.0, 328.0], ["M9", 225.0, 331.0], ["M9", 227.8, 319.0], ["M9", 227.8, 322.0], ["M9", 227.8, 325.0], ["M9", 227.8, 328.0], ["M9", 227.8, 331.0], ["M9", 230.6, 319.0], ["M9", 230.6, 322.0], ["M9", 230.6, 325.0], ["M9", 230.6, 328.0], ["M9", 230.6, 331.0], ["M9", 269.4, 69.0], ["M9", 269.4, 72.0], ["M9", 269.4, 75.0], ["M9", 269.4, 78.0], ["M9", 269.4, 81.0], ["M9", 272.2, 69.0], ["M9", 272.2, 72.0], ["M9", 272.2, 75.0], ["M9", 272.2, 78.0], ["M9", 272.2, 81.0], ["M9", 275.0, 69.0], ["M9", 275.0, 72.0], ["M9", 275.0, 75.0], ["M9", 275.0, 78.0], ["M9", 275.0, 81.0], ["M9", 277.8, 69.0], ["M9", 277.8, 72.0], ["M9", 277.8, 75.0], ["M9", 277.8, 78.0], ["M9", 277.8, 81.0], ["M9", 280.6, 69.0], ["M9", 280.6, 72.0], ["M9", 280.6, 75.0], ["M9", 280.6, 78.0], ["M9", 280.6, 81.0], ["M9", 269.4, 169.0], ["M9", 269.4, 172.0], ["M9", 269.4, 175.0], ["M9", 269.4, 178.0], ["M9", 269.4, 181.0], ["M9", 272.2, 169.0], ["M9", 272.2, 172.0], ["M9", 272.2, 175.0], ["M9", 272.2, 178.0], ["M9", 272.2, 181.0], ["M9", 275.0, 169.0], ["M9", 275.0, 172.0], ["M9", 275.0, 175.0], ["M9", 275.0, 178.0], ["M9", 275.0, 181.0], ["M9", 277.8, 169.0], ["M9", 277.8, 172.0], ["M9", 277.8, 175.0], ["M9", 277.8, 178.0], ["M9", 277.8, 181.0], ["M9", 280.6, 169.0], ["M9", 280.6, 172.0], ["M9", 280.6, 175.0], ["M9", 280.6, 178.0], ["M9", 280.6, 181.0], ["M9", 269.4, 269.0], ["M9", 269.4, 272.0], ["M9", 269.4, 275.0], ["M9", 269.4, 278.0], ["M9", 269.4, 281.0], ["M9", 272.2, 269.0], ["M9", 272.2, 272.0], ["M9", 272.2, 275.0], ["M9", 272.2, 278.0], ["M9", 272.2, 281.0], ["M9", 275.0, 269.0], ["M9", 275.0, 272.0], ["M9", 275.0, 275.0], ["M9", 275.0, 278.0], ["M9", 275.0, 281.0], ["M9", 277.8, 269.0], ["M9", 277.8, 272.0], ["M9", 277.8, 275.0], ["M9", 277.8, 278.0], ["M9", 277.8, 281.0], ["M9", 280.6, 269.0], ["M9", 280.6, 272.0], ["M9", 280.6, 275.0], ["M9", 280.6, 278.0], ["M9", 280.6, 281.0], ["M9", 269.4, 369.0], ["M9", 269.4, 372.0], ["M9", 269.4, 375.0], ["M9", 269.4, 378.0], ["M9", 269.4, 381.0], ["M9", 272.2, 369.0], ["M9", 272.2, 372.0], ["M9", 272.2, 375.0], ["M9", 272.2, 378.0], ["M9", 272.2, 381.0], ["M9", 275.0, 369.0], ["M9", 275.0, 372.0], ["M9", 275.0, 375.0], ["M9", 275.0, 378.0], ["M9", 275.0, 381.0], ["M9", 277.8, 369.0], ["M9", 277.8, 372.0], ["M9", 277.8, 375.0], ["M9", 277.8, 378.0], ["M9", 277.8, 381.0], ["M9", 280.6, 369.0], ["M9", 280.6, 372.0], ["M9", 280.6, 375.0], ["M9", 280.6, 378.0], ["M9", 280.6, 381.0], ["M9", 319.4, 19.0], ["M9", 319.4, 22.0], ["M9", 319.4, 25.0], ["M9", 319.4, 28.0], ["M9", 319.4, 31.0], ["M9", 322.2, 19.0], ["M9", 322.2, 22.0], ["M9", 322.2, 25.0], ["M9", 322.2, 28.0], ["M9", 322.2, 31.0], ["M9", 325.0, 19.0], ["M9", 325.0, 22.0], ["M9", 325.0, 25.0], ["M9", 325.0, 28.0], ["M9", 325.0, 31.0], ["M9", 327.8, 19.0], ["M9", 327.8, 22.0], ["M9", 327.8, 25.0], ["M9", 327.8, 28.0], ["M9", 327.8, 31.0], ["M9", 330.6, 19.0], ["M9", 330.6, 22.0], ["M9", 330.6, 25.0], ["M9", 330.6, 28.0], ["M9", 330.6, 31.0], ["M9", 319.4, 119.0], ["M9", 319.4, 122.0], ["M9", 319.4, 125.0], ["M9", 319.4, 128.0], ["M9", 319.4, 131.0], ["M9", 322.2, 119.0], ["M9", 322.2, 122.0], ["M9", 322.2, 125.0], ["M9", 322.2, 128.0], ["M9", 322.2, 131.0], ["M9", 325.0, 119.0], ["M9", 325.0, 122.0], ["M9", 325.0, 125.0], ["M9", 325.0, 128.0], ["M9", 325.0, 131.0], ["M9", 327.8, 119.0], ["M9", 327.8, 122.0], ["M9", 327.8, 125.0], ["M9", 327.8, 128.0], ["M9", 327.8, 131.0], ["M9", 330.6, 119.0], ["M9", 330.6, 122.0], ["M9", 330.6, 125.0], ["M9", 330.6, 128.0], ["M9", 330.6, 131.0], ["M9", 319.4, 219.0], ["M9", 319.4, 222.0], ["M9", 319.4, 225.0], ["M9", 319.4, 228.0], ["M9", 319.4, 231.0], ["M9", 322.2, 219.0], ["M9", 322.2, 222.0], ["M9", 322.2, 225.0], ["M9", 322.2, 228.0], ["M9", 322.2, 231.0], ["M9", 325.0, 219.0], ["M9", 325.0, 222.0], ["M9", 325.0, 225.0], ["M9", 325.0, 228.0], ["M9", 325.0, 231.0], ["M9", 327.8, 219.0], ["M9", 327.8, 222.0], ["M9", 327.8, 225.0], ["M9", 327.8, 228.0], ["M9", 327.8, 231.0], ["M9", 330.6, 219.0], ["M9", 330.6, 222.0], ["M9", 330.6, 225.0], ["M9", 330.6, 228.0], ["M9", 330.6, 231.0], ["M9", 319.4, 319.0], ["M9", 319.4, 322.0], ["M9", 319.4, 325.0], ["M9", 319.4, 328.0], ["M9", 319.4, 331.0], ["M9", 322.2, 319.0], ["M9", 322.2, 322.0], ["M9", 322.2, 325.0], ["M9", 322.2, 328.0], ["M9", 322.2, 331.0], ["M9", 325.0, 319.0], ["M9", 325.0, 322.0], ["M9", 325.0, 325.0], ["M9", 325.0, 328.0], ["M9", 325.0, 331.0], ["M9", 327.8, 319.0], ["M9", 327.8, 322.0], ["M9", 327.8, 325.0], ["M9", 327.8, 328.0], ["M9", 327.8, 331.0], ["M9", 330.6, 319.0], ["M9", 330.6, 322.0], ["M9", 330.6, 325.0], ["M9", 330.6, 328.0], ["M9", 330.6, 331.0]]
sources.VSS = [["M9", 19.4, 69.0], ["M9", 19.4, 72.0], ["M9", 19.4, 75.0], ["M9", 19.4, 78.0], ["M9", 19.4, 81.0], ["M9", 22.2, 69.0], ["M9", 22.2, 72.0], ["M9", 22.2, 75.0], ["M9", 22.2, 78.0], ["M9", 22.2, 81.0], ["M9", 25.0, 69.0], ["M9", 25.0, 72.0], ["M9", 25.0, 75.0], ["M9", 25.0, 78.0], ["M9", 25.0, 81.0], ["M9", 27.8, 69.0], ["M9", 27.8, 72.0], ["M9", 27.8, 75.0], ["M9", 27.8, 78.0], ["M9", 27.8, 81.0], ["M9", 30.6, 69.0], ["M9", 30.6, 72.0], ["M9", 30.6, 75.0], ["M9", 30.6, 78.0], ["M9", 30.6, 81.0], ["M9", 19.4, 169.0], ["M9", 19.4, 172.0], ["M9", 19.4, 175.0], ["M9", 19.4, 178.0], ["M9", 19.4, 181.0], ["M9", 22.2, 169.0], ["M9", 22.2, 172.0], ["M9", 22.2, 175.0], ["M9", 22.2, 178.0], ["M9", 22.2, 181.0], ["M9", 25.0, 169.0], ["M9", 25.0, 172.0], ["M9", 25.0, 175.0], ["M9", 25.0, 178.0], ["M9", 25.0, 181.0], ["M9", 27.8, 169.0], ["M9", 27.8, 172.0], ["M9", 27.8, 175.0], ["M9", 27.8, 178.0], ["M9", 27.8, 181.0], ["M9", 30.6, 169.0], ["M9", 30.6, 172.0], ["M9", 30.6, 175.0], ["M9", 30.6, 178.0], ["M9", 30.6, 181.0], ["M9", 19.4, 269.0], ["M9", 19.4, 272.0], ["M9", 19.4, 275.0], ["M9", 19.4, 278.0], ["M9", 19.4, 281.0], ["M9", 22.2, 269.0], ["M9", 22.2, 272.0], ["M9", 22.2, 275.0], ["M9", 22.2, 278.0], ["M9", 22.2, 281.0], ["M9", 25.0, 269.0], ["M9", 25.0, 272.0], ["M9", 25.0, 275.0], ["M9", 25.0, 278.0], ["M9", 25.0, 281.0], ["M9", 27.8, 269.0], ["M9", 27.8, 272.0], ["M9", 27.8, 275.0], ["M9", 27.8, 278.0], ["M9", 27.8, 281.0], ["M9", 30.6, 269.0], ["M9", 30.6, 272.0], ["M9", 30.6, 275.0], ["M9", 30.6, 278.0], ["M9", 30.6, 281.0], ["M9", 19.4, 369.0], ["M9", 19.4, 372.0], ["M9", 19.4, 375.0], ["M9", 19.4, 378.0], ["M9", 19.4, 381.0], ["M9", 22.2, 369.0], ["M9", 22.2, 372.0], ["M9", 22.2, 375.0], ["M9", 22.2, 378.0], ["M9", 22.2, 381.0], ["M9", 25.0, 369.0], ["M9", 25.0, 372.0], ["M9", 25.0, 375.0], ["M9", 25.0, 378.0], ["M9", 25.0, 381.0], ["M9", 27.8, 369.0], ["M9", 27.8, 372.0], ["M9", 27.8, 375.0], ["M9", 27.8, 378.0], ["M9", 27.8, 381.0], ["M9", 30.6, 369.0], ["M9", 30.6, 372.0], ["M9", 30.6, 375.0], ["M9", 30.6, 378.0], ["M9", 30.6, 381.0], ["M9", 69.4, 19.0], ["M9", 69.4, 22.0], ["M9", 69.4, 25.0], ["M9", 69.4, 28.0], ["M9", 69.4, 31.0], ["M9", 72.2, 19.0], ["M9", 72.2, 22.0], ["M9", 72.2, 25.0], ["M9", 72.2, 28.0], ["M9", 72.2, 31.0], ["M9", 75.0, 19.0], ["M9", 75.0, 22.0], ["M9", 75.0, 25.0], ["M9", 75.0, 28.0], ["M9", 75.0, 31.0], ["M9", 77.8, 19.0], ["M9", 77.8, 22.0], ["M9", 77.8, 25.0], ["M9", 77.8, 28.0], ["M9", 77.8, 31.0], ["M9", 80.6, 19.0], ["M9", 80.6, 22.0], ["M9", 80.6, 25.0], ["M9", 80.6, 28.0], ["M9", 80.6, 31.0], ["M9", 69.4, 119.0], ["M9", 69.4, 122.0], ["M9", 69.4, 125.0], ["M9", 69.4, 128.0], ["M9", 69.4, 131.0], ["M9", 72.2, 119.0], ["M9", 72.2, 122.0], ["M9", 72.2, 125.0], ["M9", 72.2, 128.0], ["M9", 72.2, 131.0], ["M9", 75.0, 119.0], ["M9", 75.0, 122.0], ["M9", 75.0, 125.0], ["M9", 75.0, 128.0], ["M9", 75.0, 131.0], ["M9", 77.8, 119.0], ["M9", 77.8, 122.0], ["M9", 77.8, 125.0], ["M9", 77.8, 128.0], ["M9", 77.8, 131.0], ["M9", 80.6, 119.0], ["M9", 80.6, 122.0], ["M9", 80.6, 125.0], ["M9", 80.6, 128.0], ["M9", 80.6, 131.0], ["M9", 69.4, 219.0], ["M9", 69.4, 222.0], ["M9", 69.4, 225.0], ["M9", 69.4, 228.0], ["M9", 69.4, 231.0], ["M9", 72.2, 219.0], ["M9", 72.2, 222.0], ["M9", 72.2, 225.0], ["M9", 72.2, 228.0], ["M9", 72.2, 231.0], ["M9", 75.0, 219.0], ["M9", 75.0, 222.0], ["M9", 75.0, 225.0], ["M9", 75.0, 228.0], ["M9", 75.0, 231.0], ["M9", 77.8, 219.0], ["M9", 77.8, 222.0], ["M9", 77.8, 225.0], ["M9", 77.8, 228.0], ["M9", 77.8, 231.0], ["M9", 80.6, 219.0], ["M9", 80.6, 222.0], ["M9", 80.6, 225.0], ["M9", 80.6, 228.0], ["M9", 80.6, 231.0], ["M9", 69.4, 319.0], ["M9", 69.4, 322.0], ["M9", 69.4, 325.0], ["M9", 69.4, 328.0], ["M9", 69.4, 331.0], ["M9", 72.2, 319.0], ["M9", 72.2, 322.0], ["M9", 72.2, 325.0], ["M9", 72.2, 328.0], ["M9", 72.2, 331.0], ["M9", 75.0, 319.0], ["M9", 75.0, 322.0], ["M9", 75.0, 325.0], ["M9", 75.0, 328.0], ["M9", 75.0, 331.0], ["M9", 77.8, 319.0], ["M9", 77.8, 322.0], ["M9", 77.8, 325.0], ["M9", 77.8, 328.0], ["M9", 77.8, 331.0], ["M9", 80.6, 319.0], ["M9", 80.6, 322.0], ["M9", 80.6, 325.0], ["M9", 80.6, 328.0], ["M9", 80.6, 331.0], ["M9", 119.4, 69.0], ["M9", 119.4, 72.0], ["M9", 119.4, 75.0], ["M9", 119.4, 78.0], ["M9", 119.4, 81.0], ["M9", 122.2, 69.0], ["M9", 122.2, 72.0], ["M9", 122.2, 75.0], ["M9", 122.2, 78.0], ["M9", 122.2, 81.0], ["M9", 125.0, 69.0], ["M9", 125.0, 72.0], ["M9", 125.0, 75.0], ["M9", 125.0, 78.0], ["M9", 125.0, 81.0], ["M9", 127.8, 69.0], ["M9", 127.8, 72.0], ["M9", 127.8, 75.0], ["M9", 127.8, 78.0], ["M9", 127.8, 81.0], ["M9", 130.6, 69.0], ["M9", 130.6, 72.0], ["M9", 130.6, 75.0], ["M9", 130.6, 78.0], ["M9", 130.6, 81.0], ["M9", 119.4, 169.0], ["M9", 119.4, 172.0], ["M9", 119.4, 175.0], ["M9", 119.4, 178.0], ["M9", 119.4, 181.0], ["M9", 122.2, 169.0], ["M9", 122.2, 172.0], ["M9", 122.2, 175.0], ["M9", 122.2, 178.0], ["M9", 122.2, 181.0], ["M9", 125.0, 169.0], ["M9", 125.0, 172.0], ["M9", 125.0, 175.0], ["M9", 125.0, 178.0], ["M9", 125.0, 181.0], ["M9", 127.8, 169.0], ["M9", 127.8, 172.0], ["M9", 127.8, 175.0], ["M9", 127.8, 178.0], ["M9", 127.8, 181.0], ["M9", 130.6, 169.0], ["M9", 130.6, 172.0], ["M9", 130.6, 175.0], ["M9", 130.6, 178.0], ["M9", 130.6, 181.0], ["M9", 119.4, 269.0], ["M9", 119.4, 272.0], ["M9", 119.4, 275.0], ["M9", 119.4, 278.0], ["M9", 119.4, 281.0], ["M9", 122.2, 269.0], ["M9", 122.2, 272.0], ["M9", 122.2, 275.0], ["M9", 122.2, 278.0], ["M9", 122.2, 281.0], ["M9", 125.0, 269.0], ["M9", 125.0, 272.0], ["M9", 125.0, 275.0], ["M9", 125.0, 278.0], ["M9", 125.0, 281.0], ["M9", 127.8, 269.0], ["M9", 127.8, 272.0], ["M9", 127.8, 275.0], ["M9", 127.8, 278.0], ["M9", 127.8, 281.0], ["M9", 130.6, 269.0], ["M9", 130.6, 272.0], ["M9", 130.6, 275.0], ["M9", 130.6, 278.0], ["M9", 130.6, 281.0], ["M9", 119.4, 369.0], ["M9", 119.4, 372.0], ["M9", 119.4, 375.0], ["M9", 119.4, 378.0], ["M9", 119.4, 381.0], ["M9", 122.2, 369.0], ["M9", 122.2, 372.0], ["M9", 122.2, 375.0], ["M9", 122.2, 378.0], ["M9", 122.2, 381.0], ["M9", 125.0, 369.0], ["M9", 125.0, 372.0], ["M9", 125.0, 375.0], ["M9", 125.0, 378.0], ["M9", 125.0, 381.0], ["M9", 127.8, 369.0], ["M9", 127.8, 372.0], ["M9", 127.8, 375.0], ["M9", 127.8, 378.0], ["M9", 127.8, 381.0], ["M9", 130.6, 369.0], ["M9", 130.6, 372.0], ["M9", 130.6, 375.0], ["M9", 130.6, 378.0], ["M9", 130.6, 381.0], ["M9", 169.4, 19.0], ["M9", 169.4, 22.0], ["M9", 169.4, 25.0], ["M9", 169.4, 28.0], ["M9", 169.4, 31.0], ["M9", 172.2, 19.0], ["M9", 172.2, 22.0], ["M9", 172.2, 25.0], ["M9", 172.2, 28.0], ["M9", 172.2, 31.0], ["M9", 175.0, 19.0], ["M9", 175.0, 22.0], ["M9", 175.0, 25.0], ["M9", 175.0, 28.0], ["M9", 175.0, 31.0], ["M9", 177.8, 19.0], ["M9", 177.8, 22.0], ["M9", 177.8, 25.0], ["M9", 177.8, 28.0], ["M9", 177.8, 31.0], ["M9", 180.6, 19.0], ["M9", 180.6, 22.0], ["M9", 180.6, 25.0], ["M9", 180.6, 28.0], ["M9", 180.6, 31.0], ["M9", 169.4, 119.0], ["M9", 169.4, 122.0], ["M9", 169.4, 125.0], ["M9", 169.4, 128.0], ["M9", 169.4, 131.0], ["M9", 172.2, 119.0], ["M9", 172.2, 122.0], ["M9", 172.2, 125.0], ["M9", 172.2, 128.0], ["M9", 172.2, 131.0], ["M9", 175.0, 119.0], ["M9", 175.0, 122.0], ["M9", 175.0, 125.0], ["M9", 175.0, 128.0], ["M9", 175.0, 131.0], ["M9", 177.8, 119.0], ["M9", 177.8, 122.0], ["M9", 177.8, 125.0], ["M9", 177.8, 128.0], ["M9", 177.8, 131.0], ["M9", 180.6, 119.0], ["M9", 180.6, 122.0], ["M9", 180.6, 125.0], ["M9", 180.6, 128.0], ["M9", 180.6, 131.0], ["M9", 169.4, 219.0], ["M9", 169.4, 222.0], ["M9", 169.4, 225.0], ["M9", 169.4, 228.0], ["M9", 169.4, 231.0], ["M9", 172.2, 219.0], ["M9", 172.2, 222.0], ["M9", 172.2, 225.0], ["M9", 172.2, 228.0], ["M9", 172.2, 231.0], ["M9", 175.0, 219.0], ["M9", 175.0, 222.0], ["M9", 175.0, 225.0], ["M9", 175.0, 228.0], ["M9", 175.0, 231.0], ["M9", 177.8, 219.0], ["M9", 177.8, 222.0], ["M9", 177.8, 225.0], ["M9", 177.8, 228.0], ["M9", 177.8, 231.0], ["M9", 180.6, 219.0], ["M9", 180.6, 222.0], ["M9", 180.6, 225.0], ["M9", 180.6, 228.0], ["M9", 180.6, 231.0], ["M9", 169.4, 319.0], ["M9", 169.4, 322.0], ["M9", 169.4, 325.0], ["M9", 169.4, 328.0], ["M9", 169.4, 331.0], ["M9", 172.2, 319.0], ["M9", 172.2, 322.0], ["M9", 172.2, 325.0], ["M9", 172.2, 328.0], ["M9", 172.2, 331.0], ["M9", 175.0, 319.0], ["M9", 175.0, 322.0], ["M9", 175.0, 325.0], ["M9", 175.0, 328.0], ["M9", 175.0, 331.0], ["M9", 177.8, 319.0], ["M9", 177.8, 322.0], ["M9", 177.8, 325.0], ["M9", 177.8, 328.0], ["M9", 177.8, 331.0], ["M9", 180.6, 319.0], ["M9", 180.6, 322.0], ["M9", 180.6, 325.0], ["M9", 180.6, 328.0], ["M9", 180.6, 331.0], ["M9", 219.4, 69.0], ["M9", 219.4, 72.0], ["M9", 219.4, 75.0], ["M9", 219.4, 78.0], ["M9", 219.4, 81.0], ["M9", 222.2, 69.0], ["M9", 222.2, 72.0], ["M9", 222.2, 75.0], ["M9", 222.2, 78.0], ["M9", 222.2, 81.0], ["M9", 225.0, 69.0], ["M9", 225.0, 72.0], ["M9", 225.0, 75.0], ["M9", 225.0, 78.0], ["M9", 225.0, 81.0], ["M9", 227.8, 69.0], ["M9", 227.8, 72.0], ["M9", 227.8, 75.0], ["M9", 227.8, 78.0], ["M9", 227.8, 81.0], ["M9", 230.6, 69.0], ["M9", 230.6, 72.0], ["M9", 230.6, 75.0], ["M9", 230.6, 78.0], ["M9", 230.6, 81.0], ["M9", 219.4, 169.0], ["M9", 219.4, 172.0], ["M9", 219.4, 175.0], ["M9", 219.4, 178.0], ["M9", 219.4, 181.0], ["M9", 222.2, 169.0], ["M9", 222.2, 172.0], ["M9", 222.2, 175.0], ["M9", 222.2, 178.0], ["M9", 222.2, 181.0], ["M9", 225.0, 169.0], ["M9", 225.0, 172.0], ["M9", 225.0, 175.0], ["M9", 225.0, 178.0], ["M9", 225.0, 181.0], ["M9", 227.8, 169.0], ["M9", 227.8, 172.0], ["M9", 227.8, 175.0], ["M9", 227.8, 178.0], ["M9", 227.8, 181.0], ["M9", 230.6, 169.0], ["M9", 230.6, 172.0], ["M9", 230.6, 175.0], ["M9", 230.6, 178.0], ["M9", 230.6, 181.0], ["M9", 219.4, 269.0], ["M9", 219.4, 272.0], ["M9", 219.4, 275.0], ["M9", 219.4, 278.0], ["M9", 219.4, 281.0], ["M9", 222.2, 269.0], ["M9", 222.2, 272.0], ["M9", 222.2, 275.0], ["M9", 222.2, 278.0], ["M9", 222.2, 281.0], ["M9", 225.0, 269.0], ["M9", 225.0, 272.0], ["M9", 225.0, 275.0], ["M9", 225.0, 278.0], ["M9", 225.0, 281.0], ["M9", 227.8, 269.0], ["M9", 227.8, 272.0], ["M9", 227.8, 275.0], ["M9", 227.8, 278.0], ["M9", 227.8, 281.0], ["M9", 230.6, 269.0], ["M9", 230.6, 272.0], ["M9", 230.6, 275.0], ["M9", 230.6, 278.0], ["M9", 230.6, 281.0], ["M9", 219.4, 369.0], ["M9", 219.4, 372.0], ["M9", 219.4, 375.0], ["M9", 219.4, 378.0], ["M9", 219.4, 381.0], ["M9", 222.2, 369.0], ["M9", 222.2, 372.0], ["M9", 222.2, 375.0], ["M9", 222.2, 378.0], ["M9", 222.2, 381.0], ["M9", 225.0, 369.0], ["M9", 225.0, 372.0], ["M9", 225.0, 375.0], ["M9", 225.0, 378.0], ["M9", 225.0, 381.0], ["M9", 227.8, 369.0], ["M9", 227.8, 372.0], ["M9", 227.8, 375.0], ["M9", 227.8, 378.0], ["M9", 227.8, 381.0], ["M9", 230.6, 369.0], ["M9", 230.6, 372.0], ["M9", 230.6, 375.0], ["M9", 230.6, 378.0], ["M9", 230.6, 381.0], ["M9", 269.4, 19.0], ["M9", 269.4, 22.0], ["M9", 269.4, 25.0], ["M9", 269.4, 28.0], ["M9", 269.4, 31.0], ["M9", 272.2, 19.0], ["M9", 272.2, 22.0], ["M9", 272.2, 25.0], ["M9", 272.2, 28.0], ["M9", 272.2, 31.0], ["M9", 275.0, 19.0], ["M9", 275.0, 22.0], ["M9", 275.0, 25.0], ["M9", 275.0, 28.0], ["M9", 275.0, 31.0], ["M9", 277.8, 19.0], ["M9", 277.8, 22.0], ["M9", 277.8, 25.0], ["M9", 277.8, 28.0], ["M9", 277.8, 31.0], ["M9", 280.6, 19.0], ["M9", 280.6, 22.0], ["M9", 280.6, 25.0], ["M9", 280.6, 28.0], ["M9", 280.6, 31.0], ["M9", 269.4, 119.0], ["M9", 269.4, 122.0], ["M9", 269.4, 125.0], ["M9", 269.4, 128.0], ["M9", 269.4, 131.0], ["M9", 272.2, 119.0], ["M9", 272.2, 122.0], ["M9", 272.2, 125.0], ["M9", 272.2, 128.0], ["M9", 272.2, 131.0], ["M9", 275.0, 119.0], ["M9", 275.0, 122.0], ["M9", 275.0, 125.0], ["M9", 275.0, 128.0], ["M9", 275.0, 131.0], ["M9", 277.8, 119.0], ["M9", 277.8, 122.0], ["M9", 277.8, 125.0], ["M9", 277.8, 128.0], ["M9", 277.8, 131.0], ["M9", 280.6, 119.0], ["M9", 280.6, 122.0], ["M9", 280.6, 125.0], ["M9", 280.6, 128.0], ["M9", 280.6, 131.0], ["M9", 269.4, 219.0], ["M9", 269.4, 222.0], ["M9", 269.4, 225.0], ["M9", 269.4, 228.0], ["M9", 269.4, 231.0], ["M9", 272.2, 219.0], ["M9", 272.2, 222.0], ["M9", 272.2, 225.0], ["M9", 272.2, 228.0], ["M9", 272.2, 231.0], ["M9", 275.0, 219.0], ["M9", 275.0, 222.0], ["M9", 275.0, 225.0], ["M9", 275.0, 228.0], ["M9", 275.0, 231.0], ["M9", 277.8, 219.0], ["M9", 277.8, 222.0], ["M9", 277.8, 225.0], ["M9", 277.8, 228.0], ["M9", 277.8, 231.0], ["M9", 280.6, 219.0], ["M9", 280.6, 222.0], ["M9", 280.6, 225.0], ["M9", 280.6, 228.0], ["M9", 280.6, 231.0], ["M9", 269.4, 319.0], ["M9", 269.4, 322.0], ["M9", 269.4, 325.0], ["M9", 269.4, 328.0], ["M9", 269.4, 331.0], ["M9", 272.2, 319.0], ["M9", 272.2, 322.0], ["M9", 272.2, 325.0], ["M9", 272.2, 328.0], ["M9", 272.2, 331.0], ["M9", 275.0, 319.0], ["M9", 275.0, 322.0], ["M9", 275.0, 325.0], ["M9", 275.0, 328.0], ["M9", 275.0, 331.0], ["M9", 277.8, 319.0], ["M9", 277.8, 322.0], ["M9", 277.8, 325.0], ["M9", 277.8, 328.0], ["M9", 277.8, 331.0], ["M9", 280.6, 319.0], ["M9", 280.6, 322.0], ["M9", 280.6, 325.0], ["M9", 280.6, 328.0], ["M9", 280.6, 331.0], ["M9", 319.4, 69.0], ["M9", 319.4, 72.0], ["M9", 319.4, 75.0], ["M9", 319.4, 78.0], ["M9", 319.4, 81.0], ["M9", 322.2, 69.0], ["M9", 322.2, 72.0], ["M9", 322.2, 75.0], ["M9", 322.2, 78.0], ["M9", 322.2, 81.0], ["M9", 325.0, 69.0], ["M9", 325.0, 72.0], ["M9", 325.0, 75.0], ["M9", 325.0, 78.0], ["M9", 325.0, 81.0], ["M9", 327.8, 69.0], ["M9", 327.8, 72.0], ["M9", 327.8, 75.0], ["M9", 327.8, 78.0], ["M9", 327.8, 81.0], ["M9", 330.6, 69.0], ["M9", 330.6, 72.0], ["M9", 330.6, 75.0], ["M9", 330.6, 78.0], ["M9", 330.6, 81.0], ["M9", 319.4, 169.0], ["M9", 319.4, 172.0], ["M9", 319.4, 175.0], ["M9", 319.4, 178.0], ["M9", 319.4, 181.0], ["M9", 322.2, 169.0], ["M9", 322.2, 172.0], ["M9", 322.2, 175.0], ["M9", 322.2, 178.0], ["M9", 322.2, 181.0], ["M9", 325.0, 169.0], ["M9", 325.0, 172.0], ["M9", 325.0, 175.0], ["M9", 325.0, 178.0], ["M9", 325.0, 181.0], ["M9", 327.8, 169.0], ["M9", 327.8, 172.0], ["M9", 327.8, 175.0], ["M9", 327.8, 178.0], ["M9", 327.8, 181.0], ["M9", 330.6, 169.0], ["M9", 330.6, 172.0], ["M9", 330.6, 175.0], ["M9", 330.6, 178.0], ["M9", 330.6, 181.0], ["M9", 319.4, 269.0], ["M9", 319.4, 272.0], ["M9", 319.4, 275.0], ["M9", 319.4, 278.0], ["M9", 319.4, 281.0], ["M9", 322.2, 269.0], ["M9", 322.2, 272.0], ["M9", 322.2, 275.0], ["M9", 322.2, 278.0], ["M9", 322.2, 281.0], ["M9", 325.0, 269.0], ["M9", 325.0, 272.0], ["M9", 325.0, 275.0], ["M9", 325.0, 278.0], ["M9", 325.0, 281.0], ["M9", 327.8, 269.0], ["M9", 327.8, 272.0], ["M9", 327.8, 275.0], ["M9", 327.8, 278.0], ["M9", 327.8, 281.0], ["M9", 330.6, 269.0], ["M9", 330.6, 272.0], ["M9", 330.6, 275.0], ["M9", 330.6, 278.0], ["M9", 330.6, 281.0], ["M9", 319.4, 369.0], ["M9", 319.4, 372.0], ["M9", 319.4, 375.0], ["M9", 319.4, 378.0], ["M9", 319.4, 381.0], ["M9", 322.2, 369.0], ["M9", 322.2, 372.0], ["M9", 322.2, 375.0], ["M9", 322.2, 378.0], ["M9", 322.2, 381.0], ["M9", 325.0, 369.0], ["M9", 325.0, 372.0], ["M9", 325.0, 375.0], ["M9", 325.0, 378.0], ["M9", 325.0, 381.0], ["M9", 327.8, 369.0], ["M9", 327.8, 372.0], ["M9", 327.8, 375.0], ["M9", 327.8, 378.0], ["M9", 327.8, 381.0], ["M9", 330.6, 369.0], ["M9", 330.6, 372.0], ["M9", 330.6, 375.0], ["M9", 330.6, 378.0], ["M9", 330.6, 381.0]]

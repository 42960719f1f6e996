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

# Synthesis builds the fabric reset's test-mode bypass the same way, since
# the AHB slave's ready force reads the synchronized fabric reset
[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func", "bist"]
reason = "the OA222 of the fabric reset's test-mode mux computes (!tm | !hresetn)(tm | s1)(!hresetn | s1); the third term is the consensus of the first two, so with test_mode held at 0 the output is stage[1] alone and hresetn reaches the AHB flops only through the synchronizer (make check-reset-paths)"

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

# The TAP copies the fail bits on its first edge that sees done through
# u_tap.u_bist_sync, and reports done only once done is seen again from a
# sample taken after the copy. The controller writes the fail bits on the
# edge that raises done and clears them only with done, at a new start or a
# core reset, so the copy never takes a changing value for a reported done.
[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_result"]
to = ["u_tap.fail_copy"]
reason = "fail bits are stable from the edge that raises bist_done until the edge that clears it; u_tap.fail_copy loads them on the first tck edge at which bist_done_sync (u_tap.u_bist_sync) is 1, and BIST_STATUS shows them only once bist_done_sync has stayed 1 for three more edges, the last of which carries a sample taken after the load"

# Power over the workload's window in which every tile computes, fed where
# the bumps land on the M9 fingers of their plates
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Written by scripts/bump_sources.py from a die of 384.264 x 384.480 um
sources.VDD = [["M9", 11.532, 11.24], ["M9", 11.532, 14.24], ["M9", 11.532, 17.24], ["M9", 11.532, 20.24], ["M9", 11.532, 23.24], ["M9", 14.332, 11.24], ["M9", 14.332, 14.24], ["M9", 14.332, 17.24], ["M9", 14.332, 20.24], ["M9", 14.332, 23.24], ["M9", 17.132, 11.24], ["M9", 17.132, 14.24], ["M9", 17.132, 17.24], ["M9", 17.132, 20.24], ["M9", 17.132, 23.24], ["M9", 19.932, 11.24], ["M9", 19.932, 14.24], ["M9", 19.932, 17.24], ["M9", 19.932, 20.24], ["M9", 19.932, 23.24], ["M9", 22.732, 11.24], ["M9", 22.732, 14.24], ["M9", 22.732, 17.24], ["M9", 22.732, 20.24], ["M9", 22.732, 23.24], ["M9", 11.532, 111.24], ["M9", 11.532, 114.24], ["M9", 11.532, 117.24], ["M9", 11.532, 120.24], ["M9", 11.532, 123.24], ["M9", 14.332, 111.24], ["M9", 14.332, 114.24], ["M9", 14.332, 117.24], ["M9", 14.332, 120.24], ["M9", 14.332, 123.24], ["M9", 17.132, 111.24], ["M9", 17.132, 114.24], ["M9", 17.132, 117.24], ["M9", 17.132, 120.24], ["M9", 17.132, 123.24], ["M9", 19.932, 111.24], ["M9", 19.932, 114.24], ["M9", 19.932, 117.24], ["M9", 19.932, 120.24], ["M9", 19.932, 123.24], ["M9", 22.732, 111.24], ["M9", 22.732, 114.24], ["M9", 22.732, 117.24], ["M9", 22.732, 120.24], ["M9", 22.732, 123.24], ["M9", 11.532, 211.24], ["M9", 11.532, 214.24], ["M9", 11.532, 217.24], ["M9", 11.532, 220.24], ["M9", 11.532, 223.24], ["M9", 14.332, 211.24], ["M9", 14.332, 214.24], ["M9", 14.332, 217.24], ["M9", 14.332, 220.24], ["M9", 14.332, 223.24], ["M9", 17.132, 211.24], ["M9", 17.132, 214.24], ["M9", 17.132, 217.24], ["M9", 17.132, 220.24], ["M9", 17.132, 223.24], ["M9", 19.932, 211.24], ["M9", 19.932, 214.24], ["M9", 19.932, 217.24], ["M9", 19.932, 220.24], ["M9", 19.932, 223.24], ["M9", 22.732, 211.24], ["M9", 22.732, 214.24], ["M9", 22.732, 217.24], ["M9", 22.732, 220.24], ["M9", 22.732, 223.24], ["M9", 11.532, 311.24], ["M9", 11.532, 314.24], ["M9", 11.532, 317.24], ["M9", 11.532, 320.24], ["M9", 11.532, 323.24], ["M9", 14.332, 311.24], ["M9", 14.332, 314.24], ["M9", 14.332, 317.24], ["M9", 14.332, 320.24], ["M9", 14.332, 323.24], ["M9", 17.132, 311.24], ["M9", 17.132, 314.24], ["M9", 17.132, 317.24], ["M9", 17.132, 320.24], ["M9", 17.132, 323.24], ["M9", 19.932, 311.24], ["M9", 19.932, 314.24], ["M9", 19.932, 317.24], ["M9", 19.932, 320.24], ["M9", 19.932, 323.24], ["M9", 22.732, 311.24], ["M9", 22.732, 314.24], ["M9", 22.732, 317.24], ["M9", 22.732, 320.24], ["M9", 22.732, 323.24], ["M9", 61.532, 61.24], ["M9", 61.532, 64.24], ["M9", 61.532, 67.24], ["M9", 61.532, 70.24], ["M9", 61.532, 73.24], ["M9", 64.332, 61.24], ["M9", 64.332, 64.24], ["M9", 64.332, 67.24], ["M9", 64.332, 70.24], ["M9", 64.332, 73.24], ["M9", 67.132, 61.24], ["M9", 67.132, 64.24], ["M9", 67.132, 67.24], ["M9", 67.132, 70.24], ["M9", 67.132, 73.24], ["M9", 69.932, 61.24], ["M9", 69.932, 64.24], ["M9", 69.932, 67.24], ["M9", 69.932, 70.24], ["M9", 69.932, 73.24], ["M9", 72.732, 61.24], ["M9", 72.732, 64.24], ["M9", 72.732, 67.24], ["M9", 72.732, 70.24], ["M9", 72.732, 73.24], ["M9", 61.532, 161.24], ["M9", 61.532, 164.24], ["M9", 61.532, 167.24], ["M9", 61.532, 170.24], ["M9", 61.532, 173.24], ["M9", 64.332, 161.24], ["M9", 64.332, 164.24], ["M9", 64.332, 167.24], ["M9", 64.332, 170.24], ["M9", 64.332, 173.24], ["M9", 67.132, 161.24], ["M9", 67.132, 164.24], ["M9", 67.132, 167.24], ["M9", 67.132, 170.24], ["M9", 67.132, 173.24], ["M9", 69.932, 161.24], ["M9", 69.932, 164.24], ["M9", 69.932, 167.24], ["M9", 69.932, 170.24], ["M9", 69.932, 173.24], ["M9", 72.732, 161.24], ["M9", 72.732, 164.24], ["M9", 72.732, 167.24], ["M9", 72.732, 170.24], ["M9", 72.732, 173.24], ["M9", 61.532, 261.24], ["M9", 61.532, 264.24], ["M9", 61.532, 267.24], ["M9", 61.532, 270.24], ["M9", 61.532, 273.24], ["M9", 64.332, 261.24], ["M9", 64.332, 264.24], ["M9", 64.332, 267.24], ["M9", 64.332, 270.24], ["M9", 64.332, 273.24], ["M9", 67.132, 261.24], ["M9", 67.132, 264.24], ["M9", 67.132, 267.24], ["M9", 67.132, 270.24], ["M9", 67.132, 273.24], ["M9", 69.932, 261.24], ["M9", 69.932, 264.24], ["M9", 69.932, 267.24], ["M9", 69.932, 270.24], ["M9", 69.932, 273.24], ["M9", 72.732, 261.24], ["M9", 72.732, 264.24], ["M9", 72.732, 267.24], ["M9", 72.732, 270.24], ["M9", 72.732, 273.24], ["M9", 61.532, 361.24], ["M9", 61.532, 364.24], ["M9", 61.532, 367.24], ["M9", 61.532, 370.24], ["M9", 61.532, 373.24], ["M9", 64.332, 361.24], ["M9", 64.332, 364.24], ["M9", 64.332, 367.24], ["M9", 64.332, 370.24], ["M9", 64.332, 373.24], ["M9", 67.132, 361.24], ["M9", 67.132, 364.24], ["M9", 67.132, 367.24], ["M9", 67.132, 370.24], ["M9", 67.132, 373.24], ["M9", 69.932, 361.24], ["M9", 69.932, 364.24], ["M9", 69.932, 367.24], ["M9", 69.932, 370.24], ["M9", 69.932, 373.24], ["M9", 72.732, 361.24], ["M9", 72.732, 364.24], ["M9", 72.732, 367.24], ["M9", 72.732, 370.24], ["M9", 72.732, 373.24], ["M9", 111.532, 11.24], ["M9", 111.532, 14.24], ["M9", 111.532, 17.24], ["M9", 111.532, 20.24], ["M9", 111.532, 23.24], ["M9", 114.332, 11.24], ["M9", 114.332, 14.24], ["M9", 114.332, 17.24], ["M9", 114.332, 20.24], ["M9", 114.332, 23.24], ["M9", 117.132, 11.24], ["M9", 117.132, 14.24], ["M9", 117.132, 17.24], ["M9", 117.132, 20.24], ["M9", 117.132, 23.24], ["M9", 119.932, 11.24], ["M9", 119.932, 14.24], ["M9", 119.932, 17.24], ["M9", 119.932, 20.24], ["M9", 119.932, 23.24], ["M9", 122.732, 11.24], ["M9", 122.732, 14.24], ["M9", 122.732, 17.24], ["M9", 122.732, 20.24], ["M9", 122.732, 23.24], ["M9", 111.532, 111.24], ["M9", 111.532, 114.24], ["M9", 111.532, 117.24], ["M9", 111.532, 120.24], ["M9", 111.532, 123.24], ["M9", 114.332, 111.24], ["M9", 114.332, 114.24], ["M9", 114.332, 117.24], ["M9", 114.332, 120.24], ["M9", 114.332, 123.24], ["M9", 117.132, 111.24], ["M9", 117.132, 114.24], ["M9", 117.132, 117.24], ["M9", 117.132, 120.24], ["M9", 117.132, 123.24], ["M9", 119.932, 111.24], ["M9", 119.932, 114.24], ["M9", 119.932, 117.24], ["M9", 119.932, 120.24], ["M9", 119.932, 123.24], ["M9", 122.732, 111.24], ["M9", 122.732, 114.24], ["M9", 122.732, 117.24], ["M9", 122.732, 120.24], ["M9", 122.732, 123.24], ["M9", 111.532, 211.24], ["M9", 111.532, 214.24], ["M9", 111.532, 217.24], ["M9", 111.532, 220.24], ["M9", 111.532, 223.24], ["M9", 114.332, 211.24], ["M9", 114.332, 214.24], ["M9", 114.332, 217.24], ["M9", 114.332, 220.24], ["M9", 114.332, 223.24], ["M9", 117.132, 211.24], ["M9", 117.132, 214.24], ["M9", 117.132, 217.24], ["M9", 117.132, 220.24], ["M9", 117.132, 223.24], ["M9", 119.932, 211.24], ["M9", 119.932, 214.24], ["M9", 119.932, 217.24], ["M9", 119.932, 220.24], ["M9", 119.932, 223.24], ["M9", 122.732, 211.24], ["M9", 122.732, 214.24], ["M9", 122.732, 217.24], ["M9", 122.732, 220.24], ["M9", 122.732, 223.24], ["M9", 111.532, 311.24], ["M9", 111.532, 314.24], ["M9", 111.532, 317.24], ["M9", 111.532, 320.24], ["M9", 111.532, 323.24], ["M9", 114.332, 311.24], ["M9", 114.332, 314.24], ["M9", 114.332, 317.24], ["M9", 114.332, 320.24], ["M9", 114.332, 323.24], ["M9", 117.132, 311.24], ["M9", 117.132, 314.24], ["M9", 117.132, 317.24], ["M9", 117.132, 320.24], ["M9", 117.132, 323.24], ["M9", 119.932, 311.24], ["M9", 119.932, 314.24], ["M9", 119.932, 317.24], ["M9", 119.932, 320.24], ["M9", 119.932, 323.24], ["M9", 122.732, 311.24], ["M9", 122.732, 314.24], ["M9", 122.732, 317.24], ["M9", 122.732, 320.24], ["M9", 122.732, 323.24], ["M9", 161.532, 61.24], ["M9", 161.532, 64.24], ["M9", 161.532, 67.24], ["M9", 161.532, 70.24], ["M9", 161.532, 73.24], ["M9", 164.332, 61.24], ["M9", 164.332, 64.24], ["M9", 164.332, 67.24], ["M9", 164.332, 70.24], ["M9", 164.332, 73.24], ["M9", 167.132, 61.24], ["M9", 167.132, 64.24], ["M9", 167.132, 67.24], ["M9", 167.132, 70.24], ["M9", 167.132, 73.24], ["M9", 169.932, 61.24], ["M9", 169.932, 64.24], ["M9", 169.932, 67.24], ["M9", 169.932, 70.24], ["M9", 169.932, 73.24], ["M9", 172.732, 61.24], ["M9", 172.732, 64.24], ["M9", 172.732, 67.24], ["M9", 172.732, 70.24], ["M9", 172.732, 73.24], ["M9", 161.532, 161.24], ["M9", 161.532, 164.24], ["M9", 161.532, 167.24], ["M9", 161.532, 170.24], ["M9", 161.532, 173.24], ["M9", 164.332, 161.24], ["M9", 164.332, 164.24], ["M9", 164.332, 167.24], ["M9", 164.332, 170.24], ["M9", 164.332, 173.24], ["M9", 167.132, 161.24], ["M9", 167.132, 164.24], ["M9", 167.132, 167.24], ["M9", 167.132, 170.24], ["M9", 167.132, 173.24], ["M9", 169.932, 161.24], ["M9", 169.932, 164.24], ["M9", 169.932, 167.24], ["M9", 169.932, 170.24], ["M9", 169.932, 173.24], ["M9", 172.732, 161.24], ["M9", 172.732, 164.24], ["M9", 172.732, 167.24], ["M9", 172.732, 170.24], ["M9", 172.732, 173.24], ["M9", 161.532, 261.24], ["M9", 161.532, 264.24], ["M9", 161.532, 267.24], ["M9", 161.532, 270.24], ["M9", 161.532, 273.24], ["M9", 164.332, 261.24], ["M9", 164.332, 264.24], ["M9", 164.332, 267.24], ["M9", 164.332, 270.24], ["M9", 164.332, 273.24], ["M9", 167.132, 261.24], ["M9", 167.132, 264.24], ["M9", 167.132, 267.24], ["M9", 167.132, 270.24], ["M9", 167.132, 273.24], ["M9", 169.932, 261.24], ["M9", 169.932, 264.24], ["M9", 169.932, 267.24], ["M9", 169.932, 270.24], ["M9", 169.932, 273.24], ["M9", 172.732, 261.24], ["M9", 172.732, 264.24], ["M9", 172.732, 267.24], ["M9", 172.732, 270.24], ["M9", 172.732, 273.24], ["M9", 161.532, 361.24], ["M9", 161.532, 364.24], ["M9", 161.532, 367.24], ["M9", 161.532, 370.24], ["M9", 161.532, 373.24], ["M9", 164.332, 361.24], ["M9", 164.332, 364.24], ["M9", 164.332, 367.24], ["M9", 164.332, 370.24], ["M9", 164.332, 373.24], ["M9", 167.132, 361.24], ["M9", 167.132, 364.24], ["M9", 167.132, 367.24], ["M9", 167.132, 370.24], ["M9", 167.132, 373.24], ["M9", 169.932, 361.24], ["M9", 169.932, 364.24], ["M9", 169.932, 367.24], ["M9", 169.932, 370.24], ["M9", 169.932, 373.24], ["M9", 172.732, 361.24], ["M9", 172.732, 364.24], ["M9", 172.732, 367.24], ["M9", 172.732, 370.24], ["M9", 172.732, 373.24], ["M9", 211.532, 11.24], ["M9", 211.532, 14.24], ["M9", 211.532, 17.24], ["M9", 211.532, 20.24], ["M9", 211.532, 23.24], ["M9", 214.332, 11.24], ["M9", 214.332, 14.24], ["M9", 214.332, 17.24], ["M9", 214.332, 20.24], ["M9", 214.332, 23.24], ["M9", 217.132, 11.24], ["M9", 217.132, 14.24], ["M9", 217.132, 17.24], ["M9", 217.132, 20.24], ["M9", 217.132, 23.24], ["M9", 219.932, 11.24], ["M9", 219.932, 14.24], ["M9", 219.932, 17.24], ["M9", 219.932, 20.24], ["M9", 219.932, 23.24], ["M9", 222.732, 11.24], ["M9", 222.732, 14.24], ["M9", 222.732, 17.24], ["M9", 222.732, 20.24], ["M9", 222.732, 23.24], ["M9", 211.532, 111.24], ["M9", 211.532, 114.24], ["M9", 211.532, 117.24], ["M9", 211.532, 120.24], ["M9", 211.532, 123.24], ["M9", 214.332, 111.24], ["M9", 214.332, 114.24], ["M9", 214.332, 117.24], ["M9", 214.332, 120.24], ["M9", 214.332, 123.24], ["M9", 217.132, 111.24], ["M9", 217.132, 114.24], ["M9", 217.132, 117.24], ["M9", 217.132, 120.24], ["M9", 217.132, 123.24], ["M9", 219.932, 111.24], ["M9", 219.932, 114.24], ["M9", 219.932, 117.24], ["M9", 219.932, 120.24], ["M9", 219.932, 123.24], ["M9", 222.732, 111.24], ["M9", 222.732, 114.24], ["M9", 222.732, 117.24], ["M9", 222.732, 120.24], ["M9", 222.732, 123.24], ["M9", 211.532, 211.24], ["M9", 211.532, 214.24], ["M9", 211.532, 217.24], ["M9", 211.532, 220.24], ["M9", 211.532, 223.24], ["M9", 214.332, 211.24], ["M9", 214.332, 214.24], ["M9", 214.332, 217.24], ["M9", 214.332, 220.24], ["M9", 214.332, 223.24], ["M9", 217.132, 211.24], ["M9", 217.132, 214.24], ["M9", 217.132, 217.24], ["M9", 217.132, 220.24], ["M9", 217.132, 223.24], ["M9", 219.932, 211.24], ["M9", 219.932, 214.24], ["M9", 219.932, 217.24], ["M9", 219.932, 220.24], ["M9", 219.932, 223.24], ["M9", 222.732, 211.24], ["M9", 222.732, 214.24], ["M9", 222.732, 217.24], ["M9", 222.732, 220.24], ["M9", 222.732, 223.24], ["M9", 211.532, 311.24], ["M9", 211.532, 314.24], ["M9", 211.532, 317.24], ["M9", 211.532, 320.24], ["M9", 211.532, 323.24], ["M9", 214.332, 311.24], ["M9", 214.332, 314.24], ["M9", 214.332, 317.24], ["M9", 214.332, 320.24], ["M9", 214.332, 323.24], ["M9", 217.132, 311.24], ["M9", 217.132, 314.24], ["M9", 217.132, 317.24], ["M9", 217.132, 320.24], ["M9", 217.132, 323.24], ["M9", 219.932, 311.24], ["M9", 219.932, 314.24], ["M9", 219.932, 317.24], ["M9", 219.932, 320.24], ["M9", 219.932, 323.24], ["M9", 222.732, 311.24], ["M9", 222.732, 314.24], ["M9", 222.732, 317.24], ["M9", 222.732, 320.24], ["M9", 222.732, 323.24], ["M9", 261.532, 61.24], ["M9", 261.532, 64.24], ["M9", 261.532, 67.24], ["M9", 261.532, 70.24], ["M9", 261.532, 73.24], ["M9", 264.332, 61.24], ["M9", 264.332, 64.24], ["M9", 264.332, 67.24], ["M9", 264.332, 70.24], ["M9", 264.332, 73.24], ["M9", 267.132, 61.24], ["M9", 267.132, 64.24], ["M9", 267.132, 67.24], ["M9", 267.132, 70.24], ["M9", 267.132, 73.24], ["M9", 269.932, 61.24], ["M9", 269.932, 64.24], ["M9", 269.932, 67.24], ["M9", 269.932, 70.24], ["M9", 269.932, 73.24], ["M9", 272.732, 61.24], ["M9", 272.732, 64.24], ["M9", 272.732, 67.24], ["M9", 272.732, 70.24], ["M9", 272.732, 73.24], ["M9", 261.532, 161.24], ["M9", 261.532, 164.24], ["M9", 261.532, 167.24], ["M9", 261.532, 170.24], ["M9", 261.532, 173.24], ["M9", 264.332, 161.24], ["M9", 264.332, 164.24], ["M9", 264.332, 167.24], ["M9", 264.332, 170.24], ["M9", 264.332, 173.24], ["M9", 267.132, 161.24], ["M9", 267.132, 164.24], ["M9", 267.132, 167.24], ["M9", 267.132, 170.24], ["M9", 267.132, 173.24], ["M9", 269.932, 161.24], ["M9", 269.932, 164.24], ["M9", 269.932, 167.24], ["M9", 269.932, 170.24], ["M9", 269.932, 173.24], ["M9", 272.732, 161.24], ["M9", 272.732, 164.24], ["M9", 272.732, 167.24], ["M9", 272.732, 170.24], ["M9", 272.732, 173.24], ["M9", 261.532, 261.24], ["M9", 261.532, 264.24], ["M9", 261.532, 267.24], ["M9", 261.532, 270.24], ["M9", 261.532, 273.24], ["M9", 264.332, 261.24], ["M9", 264.332, 264.24], ["M9", 264.332, 267.24], ["M9", 264.332, 270.24], ["M9", 264.332, 273.24], ["M9", 267.132, 261.24], ["M9", 267.132, 264.24], ["M9", 267.132, 267.24], ["M9", 267.132, 270.24], ["M9", 267.132, 273.24], ["M9", 269.932, 261.24], ["M9", 269.932, 264.24], ["M9", 269.932, 267.24], ["M9", 269.932, 270.24], ["M9", 269.932, 273.24], ["M9", 272.732, 261.24], ["M9", 272.732, 264.24], ["M9", 272.732, 267.24], ["M9", 272.732, 270.24], ["M9", 272.732, 273.24], ["M9", 261.532, 361.24], ["M9", 261.532, 364.24], ["M9", 261.532, 367.24], ["M9", 261.532, 370.24], ["M9", 261.532, 373.24], ["M9", 264.332, 361.24], ["M9", 264.332, 364.24], ["M9", 264.332, 367.24], ["M9", 264.332, 370.24], ["M9", 264.332, 373.24], ["M9", 267.132, 361.24], ["M9", 267.132, 364.24], ["M9", 267.132, 367.24], ["M9", 267.132, 370.24], ["M9", 267.132, 373.24], ["M9", 269.932, 361.24], ["M9", 269.932, 364.24], ["M9", 269.932, 367.24], ["M9", 269.932, 370.24], ["M9", 269.932, 373.24], ["M9", 272.732, 361.24], ["M9", 272.732, 364.24], ["M9", 272.732, 367.24], ["M9", 272.732, 370.24], ["M9", 272.732, 373.24], ["M9", 311.532, 11.24], ["M9", 311.532, 14.24], ["M9", 311.532, 17.24], ["M9", 311.532, 20.24], ["M9", 311.532, 23.24], ["M9", 314.332, 11.24], ["M9", 314.332, 14.24], ["M9", 314.332, 17.24], ["M9", 314.332, 20.24], ["M9", 314.332, 23.24], ["M9", 317.132, 11.24], ["M9", 317.132, 14.24], ["M9", 317.132, 17.24], ["M9", 317.132, 20.24], ["M9", 317.132, 23.24], ["M9", 319.932, 11.24], ["M9", 319.932, 14.24], ["M9", 319.932, 17.24], ["M9", 319.932, 20.24], ["M9", 319.932, 23.24], ["M9", 322.732, 11.24], ["M9", 322.732, 14.24], ["M9", 322.732, 17.24], ["M9", 322.732, 20.24], ["M9", 322.732, 23.24], ["M9", 311.532, 111.24], ["M9", 311.532, 114.24], ["M9", 311.532, 117.24], ["M9", 311.532, 120.24], ["M9", 311.532, 123.24], ["M9", 314.332, 111.24], ["M9", 314.332, 114.24], ["M9", 314.332, 117.24], ["M9", 314.332, 120.24], ["M9", 314.332, 123.24], ["M9", 317.132, 111.24], ["M9", 317.132, 114.24], ["M9", 317.132, 117.24], ["M9", 317.132, 120.24], ["M9", 317.132, 123.24], ["M9", 319.932, 111.24], ["M9", 319.932, 114.24], ["M9", 319.932, 117.24], ["M9", 319.932, 120.24], ["M9", 319.932, 123.24], ["M9", 322.732, 111.24], ["M9", 322.732, 114.24], ["M9", 322.732, 117.24], ["M9", 322.732, 120.24], ["M9", 322.732, 123.24], ["M9", 311.532, 211.24], ["M9", 311.532, 214.24], ["M9", 311.532, 217.24], ["M9", 311.532, 220.24], ["M9", 311.532, 223.24], ["M9", 314.332, 211.24], ["M9", 314.332, 214.24], ["M9", 314.332, 217.24], ["M9", 314.332, 220.24], ["M9", 314.332, 223.24], ["M9", 317.132, 211.24], ["M9", 317.132, 214.24], ["M9", 317.132, 217.24], ["M9", 317.132, 220.24], ["M9", 317.132, 223.24], ["M9", 319.932, 211.24], ["M9", 319.932, 214.24], ["M9", 319.932, 217.24], ["M9", 319.932, 220.24], ["M9", 319.932, 223.24], ["M9", 322.732, 211.24], ["M9", 322.732, 214.24], ["M9", 322.732, 217.24], ["M9", 322.732, 220.24], ["M9", 322.732, 223.24], ["M9", 311.532, 311.24], ["M9", 311.532, 314.24], ["M9", 311.532, 317.24], ["M9", 311.532, 320.24], ["M9", 311.532, 323.24], ["M9", 314.332, 311.24], ["M9", 314.332, 314.24], ["M9", 314.332, 317.24], ["M9", 314.332, 320.24], ["M9", 314.332, 323.24], ["M9", 317.132, 311.24], ["M9", 317.132, 314.24], ["M9", 317.132, 317.24], ["M9", 317.132, 320.24], ["M9", 317.132, 323.24], ["M9", 319.932, 311.24], ["M9", 319.932, 314.24], ["M9", 319.932, 317.24], ["M9", 319.932, 320.24], ["M9", 319.932, 323.24], ["M9", 322.732, 311.24], ["M9", 322.732, 314.24], ["M9", 322.732, 317.24], ["M9", 322.732, 320.24], ["M9", 322.732, 323.24], ["M9", 361.532, 61.24], ["M9", 361.532, 64.24], ["M9", 361.532, 67.24], ["M9", 361.532, 70.24], ["M9", 361.532, 73.24], ["M9", 364.332, 61.24], ["M9", 364.332, 64.24], ["M9", 364.332, 67.24], ["M9", 364.332, 70.24], ["M9", 364.332, 73.24], ["M9", 367.132, 61.24], ["M9", 367.132, 64.24], ["M9", 367.132, 67.24], ["M9", 367.132, 70.24], ["M9", 367.132, 73.24], ["M9", 369.932, 61.24], ["M9", 369.932, 64.24], ["M9", 369.932, 67.24], ["M9", 369.932, 70.24], ["M9", 369.932, 73.24], ["M9", 372.732, 61.24], ["M9", 372.732, 64.24], ["M9", 372.732, 67.24], ["M9", 372.732, 70.24], ["M9", 372.732, 73.24], ["M9", 361.532, 161.24], ["M9", 361.532, 164.24], ["M9", 361.532, 167.24], ["M9", 361.532, 170.24], ["M9", 361.532, 173.24], ["M9", 364.332, 161.24], ["M9", 364.332, 164.24], ["M9", 364.332, 167.24], ["M9", 364.332, 170.24], ["M9", 364.332, 173.24], ["M9", 367.132, 161.24], ["M9", 367.132, 164.24], ["M9", 367.132, 167.24], ["M9", 367.132, 170.24], ["M9", 367.132, 173.24], ["M9", 369.932, 161.24], ["M9", 369.932, 164.24], ["M9", 369.932, 167.24], ["M9", 369.932, 170.24], ["M9", 369.932, 173.24], ["M9", 372.732, 161.24], ["M9", 372.732, 164.24], ["M9", 372.732, 167.24], ["M9", 372.732, 170.24], ["M9", 372.732, 173.24], ["M9", 361.532, 261.24], ["M9", 361.532, 264.24], ["M9", 361.532, 267.24], ["M9", 361.532, 270.24], ["M9", 361.532, 273.24], ["M9", 364.332, 261.24], ["M9", 364.332, 264.24], ["M9", 364.332, 267.24], ["M9", 364.332, 270.24], ["M9", 364.332, 273.24], ["M9", 367.132, 261.24], ["M9", 367.132, 264.24], ["M9", 367.132, 267.24], ["M9", 367.132, 270.24], ["M9", 367.132, 273.24], ["M9", 369.932, 261.24], ["M9", 369.932, 264.24], ["M9", 369.932, 267.24], ["M9", 369.932, 270.24], ["M9", 369.932, 273.24], ["M9", 372.732, 261.24], ["M9", 372.732, 264.24], ["M9", 372.732, 267.24], ["M9", 372.732, 270.24], ["M9", 372.732, 273.24], ["M9", 361.532, 361.24], ["M9", 361.532, 364.24], ["M9", 361.532, 367.24], ["M9", 361.532, 370.24], ["M9", 361.532, 373.24], ["M9", 364.332, 361.24], ["M9", 364.332, 364.24], ["M9", 364.332, 367.24], ["M9", 364.332, 370.24], ["M9", 364.332, 373.24], ["M9", 367.132, 361.24], ["M9", 367.132, 364.24], ["M9", 367.132, 367.24], ["M9", 367.132, 370.24], ["M9", 367.132, 373.24], ["M9", 369.932, 361.24], ["M9", 369.932, 364.24], ["M9", 369.932, 367.24], ["M9", 369.932, 370.24], ["M9", 369.932, 373.24], ["M9", 372.732, 361.24], ["M9", 372.732, 364.24], ["M9", 372.732, 367.24], ["M9", 372.732, 370.24], ["M9", 372.732, 373.24]]
sources.VSS = [["M9", 11.532, 61.24], ["M9", 11.532, 64.24], ["M9", 11.532, 67.24], ["M9", 11.532, 70.24], ["M9", 11.532, 73.24], ["M9", 14.332, 61.24], ["M9", 14.332, 64.24], ["M9", 14.332, 67.24], ["M9", 14.332, 70.24], ["M9", 14.332, 73.24], ["M9", 17.132, 61.24], ["M9", 17.132, 64.24], ["M9", 17.132, 67.24], ["M9", 17.132, 70.24], ["M9", 17.132, 73.24], ["M9", 19.932, 61.24], ["M9", 19.932, 64.24], ["M9", 19.932, 67.24], ["M9", 19.932, 70.24], ["M9", 19.932, 73.24], ["M9", 22.732, 61.24], ["M9", 22.732, 64.24], ["M9", 22.732, 67.24], ["M9", 22.732, 70.24], ["M9", 22.732, 73.24], ["M9", 11.532, 161.24], ["M9", 11.532, 164.24], ["M9", 11.532, 167.24], ["M9", 11.532, 170.24], ["M9", 11.532, 173.24], ["M9", 14.332, 161.24], ["M9", 14.332, 164.24], ["M9", 14.332, 167.24], ["M9", 14.332, 170.24], ["M9", 14.332, 173.24], ["M9", 17.132, 161.24], ["M9", 17.132, 164.24], ["M9", 17.132, 167.24], ["M9", 17.132, 170.24], ["M9", 17.132, 173.24], ["M9", 19.932, 161.24], ["M9", 19.932, 164.24], ["M9", 19.932, 167.24], ["M9", 19.932, 170.24], ["M9", 19.932, 173.24], ["M9", 22.732, 161.24], ["M9", 22.732, 164.24], ["M9", 22.732, 167.24], ["M9", 22.732, 170.24], ["M9", 22.732, 173.24], ["M9", 11.532, 261.24], ["M9", 11.532, 264.24], ["M9", 11.532, 267.24], ["M9", 11.532, 270.24], ["M9", 11.532, 273.24], ["M9", 14.332, 261.24], ["M9", 14.332, 264.24], ["M9", 14.332, 267.24], ["M9", 14.332, 270.24], ["M9", 14.332, 273.24], ["M9", 17.132, 261.24], ["M9", 17.132, 264.24], ["M9", 17.132, 267.24], ["M9", 17.132, 270.24], ["M9", 17.132, 273.24], ["M9", 19.932, 261.24], ["M9", 19.932, 264.24], ["M9", 19.932, 267.24], ["M9", 19.932, 270.24], ["M9", 19.932, 273.24], ["M9", 22.732, 261.24], ["M9", 22.732, 264.24], ["M9", 22.732, 267.24], ["M9", 22.732, 270.24], ["M9", 22.732, 273.24], ["M9", 11.532, 361.24], ["M9", 11.532, 364.24], ["M9", 11.532, 367.24], ["M9", 11.532, 370.24], ["M9", 11.532, 373.24], ["M9", 14.332, 361.24], ["M9", 14.332, 364.24], ["M9", 14.332, 367.24], ["M9", 14.332, 370.24], ["M9", 14.332, 373.24], ["M9", 17.132, 361.24], ["M9", 17.132, 364.24], ["M9", 17.132, 367.24], ["M9", 17.132, 370.24], ["M9", 17.132, 373.24], ["M9", 19.932, 361.24], ["M9", 19.932, 364.24], ["M9", 19.932, 367.24], ["M9", 19.932, 370.24], ["M9", 19.932, 373.24], ["M9", 22.732, 361.24], ["M9", 22.732, 364.24], ["M9", 22.732, 367.24], ["M9", 22.732, 370.24], ["M9", 22.732, 373.24], ["M9", 61.532, 11.24], ["M9", 61.532, 14.24], ["M9", 61.532, 17.24], ["M9", 61.532, 20.24], ["M9", 61.532, 23.24], ["M9", 64.332, 11.24], ["M9", 64.332, 14.24], ["M9", 64.332, 17.24], ["M9", 64.332, 20.24], ["M9", 64.332, 23.24], ["M9", 67.132, 11.24], ["M9", 67.132, 14.24], ["M9", 67.132, 17.24], ["M9", 67.132, 20.24], ["M9", 67.132, 23.24], ["M9", 69.932, 11.24], ["M9", 69.932, 14.24], ["M9", 69.932, 17.24], ["M9", 69.932, 20.24], ["M9", 69.932, 23.24], ["M9", 72.732, 11.24], ["M9", 72.732, 14.24], ["M9", 72.732, 17.24], ["M9", 72.732, 20.24], ["M9", 72.732, 23.24], ["M9", 61.532, 111.24], ["M9", 61.532, 114.24], ["M9", 61.532, 117.24], ["M9", 61.532, 120.24], ["M9", 61.532, 123.24], ["M9", 64.332, 111.24], ["M9", 64.332, 114.24], ["M9", 64.332, 117.24], ["M9", 64.332, 120.24], ["M9", 64.332, 123.24], ["M9", 67.132, 111.24], ["M9", 67.132, 114.24], ["M9", 67.132, 117.24], ["M9", 67.132, 120.24], ["M9", 67.132, 123.24], ["M9", 69.932, 111.24], ["M9", 69.932, 114.24], ["M9", 69.932, 117.24], ["M9", 69.932, 120.24], ["M9", 69.932, 123.24], ["M9", 72.732, 111.24], ["M9", 72.732, 114.24], ["M9", 72.732, 117.24], ["M9", 72.732, 120.24], ["M9", 72.732, 123.24], ["M9", 61.532, 211.24], ["M9", 61.532, 214.24], ["M9", 61.532, 217.24], ["M9", 61.532, 220.24], ["M9", 61.532, 223.24], ["M9", 64.332, 211.24], ["M9", 64.332, 214.24], ["M9", 64.332, 217.24], ["M9", 64.332, 220.24], ["M9", 64.332, 223.24], ["M9", 67.132, 211.24], ["M9", 67.132, 214.24], ["M9", 67.132, 217.24], ["M9", 67.132, 220.24], ["M9", 67.132, 223.24], ["M9", 69.932, 211.24], ["M9", 69.932, 214.24], ["M9", 69.932, 217.24], ["M9", 69.932, 220.24], ["M9", 69.932, 223.24], ["M9", 72.732, 211.24], ["M9", 72.732, 214.24], ["M9", 72.732, 217.24], ["M9", 72.732, 220.24], ["M9", 72.732, 223.24], ["M9", 61.532, 311.24], ["M9", 61.532, 314.24], ["M9", 61.532, 317.24], ["M9", 61.532, 320.24], ["M9", 61.532, 323.24], ["M9", 64.332, 311.24], ["M9", 64.332, 314.24], ["M9", 64.332, 317.24], ["M9", 64.332, 320.24], ["M9", 64.332, 323.24], ["M9", 67.132, 311.24], ["M9", 67.132, 314.24], ["M9", 67.132, 317.24], ["M9", 67.132, 320.24], ["M9", 67.132, 323.24], ["M9", 69.932, 311.24], ["M9", 69.932, 314.24], ["M9", 69.932, 317.24], ["M9", 69.932, 320.24], ["M9", 69.932, 323.24], ["M9", 72.732, 311.24], ["M9", 72.732, 314.24], ["M9", 72.732, 317.24], ["M9", 72.732, 320.24], ["M9", 72.732, 323.24], ["M9", 111.532, 61.24], ["M9", 111.532, 64.24], ["M9", 111.532, 67.24], ["M9", 111.532, 70.24], ["M9", 111.532, 73.24], ["M9", 114.332, 61.24], ["M9", 114.332, 64.24], ["M9", 114.332, 67.24], ["M9", 114.332, 70.24], ["M9", 114.332, 73.24], ["M9", 117.132, 61.24], ["M9", 117.132, 64.24], ["M9", 117.132, 67.24], ["M9", 117.132, 70.24], ["M9", 117.132, 73.24], ["M9", 119.932, 61.24], ["M9", 119.932, 64.24], ["M9", 119.932, 67.24], ["M9", 119.932, 70.24], ["M9", 119.932, 73.24], ["M9", 122.732, 61.24], ["M9", 122.732, 64.24], ["M9", 122.732, 67.24], ["M9", 122.732, 70.24], ["M9", 122.732, 73.24], ["M9", 111.532, 161.24], ["M9", 111.532, 164.24], ["M9", 111.532, 167.24], ["M9", 111.532, 170.24], ["M9", 111.532, 173.24], ["M9", 114.332, 161.24], ["M9", 114.332, 164.24], ["M9", 114.332, 167.24], ["M9", 114.332, 170.24], ["M9", 114.332, 173.24], ["M9", 117.132, 161.24], ["M9", 117.132, 164.24], ["M9", 117.132, 167.24], ["M9", 117.132, 170.24], ["M9", 117.132, 173.24], ["M9", 119.932, 161.24], ["M9", 119.932, 164.24], ["M9", 119.932, 167.24], ["M9", 119.932, 170.24], ["M9", 119.932, 173.24], ["M9", 122.732, 161.24], ["M9", 122.732, 164.24], ["M9", 122.732, 167.24], ["M9", 122.732, 170.24], ["M9", 122.732, 173.24], ["M9", 111.532, 261.24], ["M9", 111.532, 264.24], ["M9", 111.532, 267.24], ["M9", 111.532, 270.24], ["M9", 111.532, 273.24], ["M9", 114.332, 261.24], ["M9", 114.332, 264.24], ["M9", 114.332, 267.24], ["M9", 114.332, 270.24], ["M9", 114.332, 273.24], ["M9", 117.132, 261.24], ["M9", 117.132, 264.24], ["M9", 117.132, 267.24], ["M9", 117.132, 270.24], ["M9", 117.132, 273.24], ["M9", 119.932, 261.24], ["M9", 119.932, 264.24], ["M9", 119.932, 267.24], ["M9", 119.932, 270.24], ["M9", 119.932, 273.24], ["M9", 122.732, 261.24], ["M9", 122.732, 264.24], ["M9", 122.732, 267.24], ["M9", 122.732, 270.24], ["M9", 122.732, 273.24], ["M9", 111.532, 361.24], ["M9", 111.532, 364.24], ["M9", 111.532, 367.24], ["M9", 111.532, 370.24], ["M9", 111.532, 373.24], ["M9", 114.332, 361.24], ["M9", 114.332, 364.24], ["M9", 114.332, 367.24], ["M9", 114.332, 370.24], ["M9", 114.332, 373.24], ["M9", 117.132, 361.24], ["M9", 117.132, 364.24], ["M9", 117.132, 367.24], ["M9", 117.132, 370.24], ["M9", 117.132, 373.24], ["M9", 119.932, 361.24], ["M9", 119.932, 364.24], ["M9", 119.932, 367.24], ["M9", 119.932, 370.24], ["M9", 119.932, 373.24], ["M9", 122.732, 361.24], ["M9", 122.732, 364.24], ["M9", 122.732, 367.24], ["M9", 122.732, 370.24], ["M9", 122.732, 373.24], ["M9", 161.532, 11.24], ["M9", 161.532, 14.24], ["M9", 161.532, 17.24], ["M9", 161.532, 20.24], ["M9", 161.532, 23.24], ["M9", 164.332, 11.24], ["M9", 164.332, 14.24], ["M9", 164.332, 17.24], ["M9", 164.332, 20.24], ["M9", 164.332, 23.24], ["M9", 167.132, 11.24], ["M9", 167.132, 14.24], ["M9", 167.132, 17.24], ["M9", 167.132, 20.24], ["M9", 167.132, 23.24], ["M9", 169.932, 11.24], ["M9", 169.932, 14.24], ["M9", 169.932, 17.24], ["M9", 169.932, 20.24], ["M9", 169.932, 23.24], ["M9", 172.732, 11.24], ["M9", 172.732, 14.24], ["M9", 172.732, 17.24], ["M9", 172.732, 20.24], ["M9", 172.732, 23.24], ["M9", 161.532, 111.24], ["M9", 161.532, 114.24], ["M9", 161.532, 117.24], ["M9", 161.532, 120.24], ["M9", 161.532, 123.24], ["M9", 164.332, 111.24], ["M9", 164.332, 114.24], ["M9", 164.332, 117.24], ["M9", 164.332, 120.24], ["M9", 164.332, 123.24], ["M9", 167.132, 111.24], ["M9", 167.132, 114.24], ["M9", 167.132, 117.24], ["M9", 167.132, 120.24], ["M9", 167.132, 123.24], ["M9", 169.932, 111.24], ["M9", 169.932, 114.24], ["M9", 169.932, 117.24], ["M9", 169.932, 120.24], ["M9", 169.932, 123.24], ["M9", 172.732, 111.24], ["M9", 172.732, 114.24], ["M9", 172.732, 117.24], ["M9", 172.732, 120.24], ["M9", 172.732, 123.24], ["M9", 161.532, 211.24], ["M9", 161.532, 214.24], ["M9", 161.532, 217.24], ["M9", 161.532, 220.24], ["M9", 161.532, 223.24], ["M9", 164.332, 211.24], ["M9", 164.332, 214.24], ["M9", 164.332, 217.24], ["M9", 164.332, 220.24], ["M9", 164.332, 223.24], ["M9", 167.132, 211.24], ["M9", 167.132, 214.24], ["M9", 167.132, 217.24], ["M9", 167.132, 220.24], ["M9", 167.132, 223.24], ["M9", 169.932, 211.24], ["M9", 169.932, 214.24], ["M9", 169.932, 217.24], ["M9", 169.932, 220.24], ["M9", 169.932, 223.24], ["M9", 172.732, 211.24], ["M9", 172.732, 214.24], ["M9", 172.732, 217.24], ["M9", 172.732, 220.24], ["M9", 172.732, 223.24], ["M9", 161.532, 311.24], ["M9", 161.532, 314.24], ["M9", 161.532, 317.24], ["M9", 161.532, 320.24], ["M9", 161.532, 323.24], ["M9", 164.332, 311.24], ["M9", 164.332, 314.24], ["M9", 164.332, 317.24], ["M9", 164.332, 320.24], ["M9", 164.332, 323.24], ["M9", 167.132, 311.24], ["M9", 167.132, 314.24], ["M9", 167.132, 317.24], ["M9", 167.132, 320.24], ["M9", 167.132, 323.24], ["M9", 169.932, 311.24], ["M9", 169.932, 314.24], ["M9", 169.932, 317.24], ["M9", 169.932, 320.24], ["M9", 169.932, 323.24], ["M9", 172.732, 311.24], ["M9", 172.732, 314.24], ["M9", 172.732, 317.24], ["M9", 172.732, 320.24], ["M9", 172.732, 323.24], ["M9", 211.532, 61.24], ["M9", 211.532, 64.24], ["M9", 211.532, 67.24], ["M9", 211.532, 70.24], ["M9", 211.532, 73.24], ["M9", 214.332, 61.24], ["M9", 214.332, 64.24], ["M9", 214.332, 67.24], ["M9", 214.332, 70.24], ["M9", 214.332, 73.24], ["M9", 217.132, 61.24], ["M9", 217.132, 64.24], ["M9", 217.132, 67.24], ["M9", 217.132, 70.24], ["M9", 217.132, 73.24], ["M9", 219.932, 61.24], ["M9", 219.932, 64.24], ["M9", 219.932, 67.24], ["M9", 219.932, 70.24], ["M9", 219.932, 73.24], ["M9", 222.732, 61.24], ["M9", 222.732, 64.24], ["M9", 222.732, 67.24], ["M9", 222.732, 70.24], ["M9", 222.732, 73.24], ["M9", 211.532, 161.24], ["M9", 211.532, 164.24], ["M9", 211.532, 167.24], ["M9", 211.532, 170.24], ["M9", 211.532, 173.24], ["M9", 214.332, 161.24], ["M9", 214.332, 164.24], ["M9", 214.332, 167.24], ["M9", 214.332, 170.24], ["M9", 214.332, 173.24], ["M9", 217.132, 161.24], ["M9", 217.132, 164.24], ["M9", 217.132, 167.24], ["M9", 217.132, 170.24], ["M9", 217.132, 173.24], ["M9", 219.932, 161.24], ["M9", 219.932, 164.24], ["M9", 219.932, 167.24], ["M9", 219.932, 170.24], ["M9", 219.932, 173.24], ["M9", 222.732, 161.24], ["M9", 222.732, 164.24], ["M9", 222.732, 167.24], ["M9", 222.732, 170.24], ["M9", 222.732, 173.24], ["M9", 211.532, 261.24], ["M9", 211.532, 264.24], ["M9", 211.532, 267.24], ["M9", 211.532, 270.24], ["M9", 211.532, 273.24], ["M9", 214.332, 261.24], ["M9", 214.332, 264.24], ["M9", 214.332, 267.24], ["M9", 214.332, 270.24], ["M9", 214.332, 273.24], ["M9", 217.132, 261.24], ["M9", 217.132, 264.24], ["M9", 217.132, 267.24], ["M9", 217.132, 270.24], ["M9", 217.132, 273.24], ["M9", 219.932, 261.24], ["M9", 219.932, 264.24], ["M9", 219.932, 267.24], ["M9", 219.932, 270.24], ["M9", 219.932, 273.24], ["M9", 222.732, 261.24], ["M9", 222.732, 264.24], ["M9", 222.732, 267.24], ["M9", 222.732, 270.24], ["M9", 222.732, 273.24], ["M9", 211.532, 361.24], ["M9", 211.532, 364.24], ["M9", 211.532, 367.24], ["M9", 211.532, 370.24], ["M9", 211.532, 373.24], ["M9", 214.332, 361.24], ["M9", 214.332, 364.24], ["M9", 214.332, 367.24], ["M9", 214.332, 370.24], ["M9", 214.332, 373.24], ["M9", 217.132, 361.24], ["M9", 217.132, 364.24], ["M9", 217.132, 367.24], ["M9", 217.132, 370.24], ["M9", 217.132, 373.24], ["M9", 219.932, 361.24], ["M9", 219.932, 364.24], ["M9", 219.932, 367.24], ["M9", 219.932, 370.24], ["M9", 219.932, 373.24], ["M9", 222.732, 361.24], ["M9", 222.732, 364.24], ["M9", 222.732, 367.24], ["M9", 222.732, 370.24], ["M9", 222.732, 373.24], ["M9", 261.532, 11.24], ["M9", 261.532, 14.24], ["M9", 261.532, 17.24], ["M9", 261.532, 20.24], ["M9", 261.532, 23.24], ["M9", 264.332, 11.24], ["M9", 264.332, 14.24], ["M9", 264.332, 17.24], ["M9", 264.332, 20.24], ["M9", 264.332, 23.24], ["M9", 267.132, 11.24], ["M9", 267.132, 14.24], ["M9", 267.132, 17.24], ["M9", 267.132, 20.24], ["M9", 267.132, 23.24], ["M9", 269.932, 11.24], ["M9", 269.932, 14.24], ["M9", 269.932, 17.24], ["M9", 269.932, 20.24], ["M9", 269.932, 23.24], ["M9", 272.732, 11.24], ["M9", 272.732, 14.24], ["M9", 272.732, 17.24], ["M9", 272.732, 20.24], ["M9", 272.732, 23.24], ["M9", 261.532, 111.24], ["M9", 261.532, 114.24], ["M9", 261.532, 117.24], ["M9", 261.532, 120.24], ["M9", 261.532, 123.24], ["M9", 264.332, 111.24], ["M9", 264.332, 114.24], ["M9", 264.332, 117.24], ["M9", 264.332, 120.24], ["M9", 264.332, 123.24], ["M9", 267.132, 111.24], ["M9", 267.132, 114.24], ["M9", 267.132, 117.24], ["M9", 267.132, 120.24], ["M9", 267.132, 123.24], ["M9", 269.932, 111.24], ["M9", 269.932, 114.24], ["M9", 269.932, 117.24], ["M9", 269.932, 120.24], ["M9", 269.932, 123.24], ["M9", 272.732, 111.24], ["M9", 272.732, 114.24], ["M9", 272.732, 117.24], ["M9", 272.732, 120.24], ["M9", 272.732, 123.24], ["M9", 261.532, 211.24], ["M9", 261.532, 214.24], ["M9", 261.532, 217.24], ["M9", 261.532, 220.24], ["M9", 261.532, 223.24], ["M9", 264.332, 211.24], ["M9", 264.332, 214.24], ["M9", 264.332, 217.24], ["M9", 264.332, 220.24], ["M9", 264.332, 223.24], ["M9", 267.132, 211.24], ["M9", 267.132, 214.24], ["M9", 267.132, 217.24], ["M9", 267.132, 220.24], ["M9", 267.132, 223.24], ["M9", 269.932, 211.24], ["M9", 269.932, 214.24], ["M9", 269.932, 217.24], ["M9", 269.932, 220.24], ["M9", 269.932, 223.24], ["M9", 272.732, 211.24], ["M9", 272.732, 214.24], ["M9", 272.732, 217.24], ["M9", 272.732, 220.24], ["M9", 272.732, 223.24], ["M9", 261.532, 311.24], ["M9", 261.532, 314.24], ["M9", 261.532, 317.24], ["M9", 261.532, 320.24], ["M9", 261.532, 323.24], ["M9", 264.332, 311.24], ["M9", 264.332, 314.24], ["M9", 264.332, 317.24], ["M9", 264.332, 320.24], ["M9", 264.332, 323.24], ["M9", 267.132, 311.24], ["M9", 267.132, 314.24], ["M9", 267.132, 317.24], ["M9", 267.132, 320.24], ["M9", 267.132, 323.24], ["M9", 269.932, 311.24], ["M9", 269.932, 314.24], ["M9", 269.932, 317.24], ["M9", 269.932, 320.24], ["M9", 269.932, 323.24], ["M9", 272.732, 311.24], ["M9", 272.732, 314.24], ["M9", 272.732, 317.24], ["M9", 272.732, 320.24], ["M9", 272.732, 323.24], ["M9", 311.532, 61.24], ["M9", 311.532, 64.24], ["M9", 311.532, 67.24], ["M9", 311.532, 70.24], ["M9", 311.532, 73.24], ["M9", 314.332, 61.24], ["M9", 314.332, 64.24], ["M9", 314.332, 67.24], ["M9", 314.332, 70.24], ["M9", 314.332, 73.24], ["M9", 317.132, 61.24], ["M9", 317.132, 64.24], ["M9", 317.132, 67.24], ["M9", 317.132, 70.24], ["M9", 317.132, 73.24], ["M9", 319.932, 61.24], ["M9", 319.932, 64.24], ["M9", 319.932, 67.24], ["M9", 319.932, 70.24], ["M9", 319.932, 73.24], ["M9", 322.732, 61.24], ["M9", 322.732, 64.24], ["M9", 322.732, 67.24], ["M9", 322.732, 70.24], ["M9", 322.732, 73.24], ["M9", 311.532, 161.24], ["M9", 311.532, 164.24], ["M9", 311.532, 167.24], ["M9", 311.532, 170.24], ["M9", 311.532, 173.24], ["M9", 314.332, 161.24], ["M9", 314.332, 164.24], ["M9", 314.332, 167.24], ["M9", 314.332, 170.24], ["M9", 314.332, 173.24], ["M9", 317.132, 161.24], ["M9", 317.132, 164.24], ["M9", 317.132, 167.24], ["M9", 317.132, 170.24], ["M9", 317.132, 173.24], ["M9", 319.932, 161.24], ["M9", 319.932, 164.24], ["M9", 319.932, 167.24], ["M9", 319.932, 170.24], ["M9", 319.932, 173.24], ["M9", 322.732, 161.24], ["M9", 322.732, 164.24], ["M9", 322.732, 167.24], ["M9", 322.732, 170.24], ["M9", 322.732, 173.24], ["M9", 311.532, 261.24], ["M9", 311.532, 264.24], ["M9", 311.532, 267.24], ["M9", 311.532, 270.24], ["M9", 311.532, 273.24], ["M9", 314.332, 261.24], ["M9", 314.332, 264.24], ["M9", 314.332, 267.24], ["M9", 314.332, 270.24], ["M9", 314.332, 273.24], ["M9", 317.132, 261.24], ["M9", 317.132, 264.24], ["M9", 317.132, 267.24], ["M9", 317.132, 270.24], ["M9", 317.132, 273.24], ["M9", 319.932, 261.24], ["M9", 319.932, 264.24], ["M9", 319.932, 267.24], ["M9", 319.932, 270.24], ["M9", 319.932, 273.24], ["M9", 322.732, 261.24], ["M9", 322.732, 264.24], ["M9", 322.732, 267.24], ["M9", 322.732, 270.24], ["M9", 322.732, 273.24], ["M9", 311.532, 361.24], ["M9", 311.532, 364.24], ["M9", 311.532, 367.24], ["M9", 311.532, 370.24], ["M9", 311.532, 373.24], ["M9", 314.332, 361.24], ["M9", 314.332, 364.24], ["M9", 314.332, 367.24], ["M9", 314.332, 370.24], ["M9", 314.332, 373.24], ["M9", 317.132, 361.24], ["M9", 317.132, 364.24], ["M9", 317.132, 367.24], ["M9", 317.132, 370.24], ["M9", 317.132, 373.24], ["M9", 319.932, 361.24], ["M9", 319.932, 364.24], ["M9", 319.932, 367.24], ["M9", 319.932, 370.24], ["M9", 319.932, 373.24], ["M9", 322.732, 361.24], ["M9", 322.732, 364.24], ["M9", 322.732, 367.24], ["M9", 322.732, 370.24], ["M9", 322.732, 373.24], ["M9", 361.532, 11.24], ["M9", 361.532, 14.24], ["M9", 361.532, 17.24], ["M9", 361.532, 20.24], ["M9", 361.532, 23.24], ["M9", 364.332, 11.24], ["M9", 364.332, 14.24], ["M9", 364.332, 17.24], ["M9", 364.332, 20.24], ["M9", 364.332, 23.24], ["M9", 367.132, 11.24], ["M9", 367.132, 14.24], ["M9", 367.132, 17.24], ["M9", 367.132, 20.24], ["M9", 367.132, 23.24], ["M9", 369.932, 11.24], ["M9", 369.932, 14.24], ["M9", 369.932, 17.24], ["M9", 369.932, 20.24], ["M9", 369.932, 23.24], ["M9", 372.732, 11.24], ["M9", 372.732, 14.24], ["M9", 372.732, 17.24], ["M9", 372.732, 20.24], ["M9", 372.732, 23.24], ["M9", 361.532, 111.24], ["M9", 361.532, 114.24], ["M9", 361.532, 117.24], ["M9", 361.532, 120.24], ["M9", 361.532, 123.24], ["M9", 364.332, 111.24], ["M9", 364.332, 114.24], ["M9", 364.332, 117.24], ["M9", 364.332, 120.24], ["M9", 364.332, 123.24], ["M9", 367.132, 111.24], ["M9", 367.132, 114.24], ["M9", 367.132, 117.24], ["M9", 367.132, 120.24], ["M9", 367.132, 123.24], ["M9", 369.932, 111.24], ["M9", 369.932, 114.24], ["M9", 369.932, 117.24], ["M9", 369.932, 120.24], ["M9", 369.932, 123.24], ["M9", 372.732, 111.24], ["M9", 372.732, 114.24], ["M9", 372.732, 117.24], ["M9", 372.732, 120.24], ["M9", 372.732, 123.24], ["M9", 361.532, 211.24], ["M9", 361.532, 214.24], ["M9", 361.532, 217.24], ["M9", 361.532, 220.24], ["M9", 361.532, 223.24], ["M9", 364.332, 211.24], ["M9", 364.332, 214.24], ["M9", 364.332, 217.24], ["M9", 364.332, 220.24], ["M9", 364.332, 223.24], ["M9", 367.132, 211.24], ["M9", 367.132, 214.24], ["M9", 367.132, 217.24], ["M9", 367.132, 220.24], ["M9", 367.132, 223.24], ["M9", 369.932, 211.24], ["M9", 369.932, 214.24], ["M9", 369.932, 217.24], ["M9", 369.932, 220.24], ["M9", 369.932, 223.24], ["M9", 372.732, 211.24], ["M9", 372.732, 214.24], ["M9", 372.732, 217.24], ["M9", 372.732, 220.24], ["M9", 372.732, 223.24], ["M9", 361.532, 311.24], ["M9", 361.532, 314.24], ["M9", 361.532, 317.24], ["M9", 361.532, 320.24], ["M9", 361.532, 323.24], ["M9", 364.332, 311.24], ["M9", 364.332, 314.24], ["M9", 364.332, 317.24], ["M9", 364.332, 320.24], ["M9", 364.332, 323.24], ["M9", 367.132, 311.24], ["M9", 367.132, 314.24], ["M9", 367.132, 317.24], ["M9", 367.132, 320.24], ["M9", 367.132, 323.24], ["M9", 369.932, 311.24], ["M9", 369.932, 314.24], ["M9", 369.932, 317.24], ["M9", 369.932, 320.24], ["M9", 369.932, 323.24], ["M9", 372.732, 311.24], ["M9", 372.732, 314.24], ["M9", 372.732, 317.24], ["M9", 372.732, 320.24], ["M9", 372.732, 323.24]]

# The tile clock and bank chip enable checks bind into the design, which
# the bench of the design file must not do, so they run as a bench of their
# own: a quarter load with two tiles outside TILE_EN, and March C- with its
# clear step
[[extra_bench]]
top = "syrk_tb"
files = ["sim/macros/fakeram_256x64.v", "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeregfile_64x64.v",
         "tb/syrk_tb_source.sv", "tb/syrk_tb_sink.sv", "tb/syrk_tb_ahb.sv", "tb/syrk_tb_tap.sv", "tb/syrk_tb.sv",
         "tb/syrk_tb_gating.sv"]
plusargs = ["+test=quarter", "+test=bist"]

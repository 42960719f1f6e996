# Surcova-SYRK top: the specification's limits for the engine's top level
kind = "block"
kit = "asap7"

# The plan estimated 35,000 cells for the top's own logic. At C = 6 it
# synthesizes to about 91,000, which stays under this level's bar.
cells = 70000

[limits]
# 3% at 1.25 times peak power is 2.4% at peak, of which the top takes 2.0%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR analysis, with every bank reading in the peak workload
[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0

# Core clock: functional and memory BIST at core speed
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# Fabric clock for AHB-Lite, asynchronous to the core
[[timing.clock]]
name = ["hclk"]
modes = ["func", "bist"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]

# Test clock of the TAP
[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.021]

# Every clock in scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Operand stream: the neighbouring L2 slice drives across the cluster with
# no retiming stage, so inputs and op_ready take 65% of the period outside
[[timing.port]]
name = ["op_*"]
modes = ["func", "bist"]
input_pct = [0, 65]
output_pct = [0, 65]

# Result stream
[[timing.port]]
name = ["res_*"]
modes = ["func", "bist"]
input_pct = [0, 45]
output_pct = [0, 45]

# AHB-Lite and its interrupt, on the fabric clock
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

# TAP inputs, on the test clock
[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "bist"]
input_pct = [0, 50]

# TAP output: tdo changes on the falling edge of tck, so the path outside
# gets half of the half period before the next rising edge
[[timing.port]]
name = ["tdo"]
modes = ["func", "bist"]
output_pct = [0, 25]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput over a full panel, printed by the workload run
[[goal]]
figure = "bench_slice_products_pct"
min = 85

# Near-square outline around two rows of four tiles and the spine, with the
# longer side at most 1.05 times the shorter
[[goal]]
figure = "die_area_um2"
max = 150000

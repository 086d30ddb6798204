# otley_vsr_2k: the specification's sign-off limits for the derivative at
# PRIMS = 2,048, the same block with 2,048 primitives a tile pass

kind = "block"
kit = "asap7"

# twice the derivative's estimate of 118,000 synthesized cells, from the
# trial syntheses at 512 (69,759) and 1,024 (85,954)
cells = 236000

[limits]
# 3% per rail at 1.25 times full-load power; static drop is linear in current, so 2.4% at full load
ir_drop_pct = 2.4

# macro power at full load, for power and IR drop; at PRIMS = 2,048 each
# tile's IDs take one 256x256 macro
[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeregfile_64x64 = 2.5
fakeram7_256x256 = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = ["gpu_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.02727]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# rasterizer stream
[[timing.port]]
name = ["rast_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# shader stream and status
[[timing.port]]
name = ["shd_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# AXI4 manager
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# scan ports outside shift, against the clock of their chain
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# every port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: rasterizer beats accepted per cycle with rast_valid high
[[goal]]
figure = "bench_stream_rate"
min = 1.0

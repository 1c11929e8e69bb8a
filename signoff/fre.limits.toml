# Cicely-FRE: the specification's sign-off limits for the block fre
kind = "block"
kit = "asap7"

# Ceiling on synthesized size: twice the planned 51,000 placed cells,
# because synthesis settings alone move the count by half.
cells = 102000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.0

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 10.0

# scan_clk and the four shift group clocks
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 4.0

# clocks generated from core_clk
[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 1.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# West edge: commands in, credits out
[[timing.port]]
name = ["cmd*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

# East edge: verdicts out, verdict credits in
[[timing.port]]
name = ["vrd*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.40]

# North edge: register ring
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Test modes: scan ports, and every other port as the tester drives it
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput over uniformly spread contexts (queue depth 6),
# and command-to-verdict latency without contention, equal for every bank
[[goal]]
figure = "bench_throughput_milli"
min = 3000

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline fixed at RTL freeze: 53% utilization of the measured cell, tap and
# macro area (19,875 um2) gives a core of 37,501 um2; with the die 1.4 times
# as wide as it is tall and 1.08 um from die to core on each side, the die is
# about 231.7 x 165.5 um. The bounds leave room for row and site snapping.
[[goal]]
figure = "die_area_um2"
min = 38100
max = 38600

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41

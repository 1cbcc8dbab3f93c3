# Dotterel-ENC row encoder, four-lane derivative (raa_enc_lanes4): limits of the specification.
# They are those of raa_enc at LANES = 4, where the throughput and the size scale with the lanes.
kind = "block"
kit = "asap7"
cells = 32000                   # ceiling: twice the plan's estimate of about 16,000 placed cells at LANES = 4

[limits]
ir_drop_pct = 2                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power from the top

# core clock, functional and scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the core, and its forwarded copy
[[timing.clock]]
name = ["pclk*"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input stream, west, from the adjacent row stager
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# output stream, east, to the column hasher
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

# APB, against pclk at the block's own pins in both modes: the bus runs
# through abutted copies with pclk forwarded beside it, so each copy's
# budgets must compose pin to pin down a stack
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "pin"

# scan ports, and every other port in scan shift: half the period of the delay's clock
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput at full load: one group of four rows every 256 cycles, 256 bits out per cycle
[[goal]]
figure = "bench_group_cycles"
max = 256

[[goal]]
figure = "bench_out_bits_per_cycle"
min = 256

# latency: fixed, at most 524 cycles from a group's first beat to its first output word
[[goal]]
figure = "bench_max_latency_cycles"
max = 524

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline at RTL freeze: 53% utilization, die 123.12 x 174.69 um
[[goal]]
figure = "die_area_um2"
max = 21508

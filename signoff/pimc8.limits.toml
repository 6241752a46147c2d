# PIM canceller, one uplink path, eight-term derivative: the specification's limits for the level pimc8 (flat block, ASAP7)

kind = "block"
kit = "asap7"

# Planned size is about 52,400 instances, corrected from the first synthesis (52,389; a further pair of terms adds
# about 1,960 cells, since the engine and the weight unit are shared); this is a ceiling at twice that, because
# synthesis settings alone move the count by half
cells = 105000

[limits]
# Static IR drop under 3% per rail at 1.25 times full-load power. Static drop scales with current, so at the
# workload's own power (eight terms adapting) the bar is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[timing]

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# TEST ACCESS PORT CLOCK
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# WEST EDGE: downlink reference stream, 40% of the core clock
[[timing.port]]
name = ["dl_*"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# EAST EDGE: uplink in and cleaned uplink out, 65% of the core clock
[[timing.port]]
name = ["ul_*"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# SOUTH EDGE: TAP and scan, 40% of each clock's period
[[timing.port]]
name = ["tms", "tdi", "tdo", "scan_*", "test_mode"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# EVERY PORT: drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
# Signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

# Throughput at full load: engine cycles for one 128-sample block, and the delay of a cleaned sample, from the workload run
[[goal]]
figure = "bench_block_cycles"
max = 4427

[[goal]]
figure = "bench_latency_cycles"
max = 8854

# Outline from the RTL freeze: a 1.5 : 1 rectangle at 54% starting utilization of the first synthesis gives a core
# of 248.400 x 166.320 um and a die of 252.720 x 170.640 um (43,124.14 um2)
[[goal]]
figure = "die_area_um2"
max = 43125

kind = "block"
kit = "asap7"
cells = 34000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rx_lane_*"
modes = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = "hit_in_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "hit_out_*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
load_ff = 10

[power]
from_ns = "full_start_ns"
to_ns = "full_end_ns"
macro_mw.fakeram7_128x64 = 4.0
macro_mw.fakeregfile_128x64 = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3% at 1.25 times full-occupancy power is 2.4% at full occupancy: 1.9% top, 0.5% tile
[limits]
ir_drop_pct = 1.9

[[goal]]
figure = "bench_sector_cycles"
max = 64

[[goal]]
figure = "bench_max_latency_cycles"
max = 200

# outline at RTL freeze: eight tiles in a row with channels of at most 10 um, and the south strip
[[goal]]
figure = "die_area_um2"
max = 225000

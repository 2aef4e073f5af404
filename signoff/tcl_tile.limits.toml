kind = "block"
kit = "asap7"
cells = 54000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[power]
from_ns = "full_start_ns"
to_ns = "full_end_ns"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 3% at 1.25 times full-occupancy power is 2.4% at full occupancy: 0.5% tile, 1.9% top
[limits]
ir_drop_pct = 0.5

# outline at RTL freeze: 52% utilization of the placed cells and taps, 1.5 tall to 1 wide
[[goal]]
figure = "die_area_um2"
max = 18400

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.4
max = 1.6

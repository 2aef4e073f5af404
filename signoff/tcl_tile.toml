include = "signoff/tcl_tile.limits.toml"
design = "designs/tcl_tile.json"

[files]
synth = "build/tcl_tile/synth.v"
odb = "build/tcl_tile/final.odb"
gds = "build/tcl_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcl_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcl_tile_shift.sdc"]

# the shift SDC with scan_en free and bounded to its loads
[[mode]]
name = "scan_enable"
sdc = ["constraints/tcl_tile_shift.sdc", "constraints/tcl_tile_scan_enable.sdc"]

# the locked limits name the shift clock for the shift mode alone, and the
# scan_enable mode runs the same clock
[[timing.clock]]
name = "core_clk"
modes = ["scan_enable"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# the tile's own bench checks the stream, sum and through-bus ports in every
# cycle across resets, which the top's bench does not see
[[extra_bench]]
top = "tcl_tile_tb"
files = ["tb/tcl_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after synthesis"

# port budgets of the tile, derived from the tile-to-tile paths in the specification
# (minimums from the 10 ps allowed between neighbouring tiles' clock pins)
[[timing.port]]
name = "clu_in_*"
modes = ["func"]
input_ns = [0.01, 0.2]

[[timing.port]]
name = "sum_in_*"
modes = ["func"]
input_ns = [0.01, 0.2]

[[timing.port]]
name = "clu_out_*"
modes = ["func"]
output_ns = [-0.02, 0.78]

[[timing.port]]
name = "sum_out_*"
modes = ["func"]
output_ns = [-0.02, 0.78]

[[timing.port]]
name = "hit_in_*"
modes = ["func"]
input_ns = [0.01, 0.55]

[[timing.port]]
name = "hit_out_*"
modes = ["func"]
output_ns = [-0.02, 0.55]

# in shift the neighbour's clock pin is as far away as in func, so the west and
# east minimums stay; the maximums are the 2 ns of the shift cycle
[[timing.port]]
name = "clu_in_*"
modes = ["shift", "scan_enable"]
input_ns = [0.01, 2.0]

[[timing.port]]
name = "sum_in_*"
modes = ["shift", "scan_enable"]
input_ns = [0.01, 2.0]

[[timing.port]]
name = "hit_in_*"
modes = ["shift", "scan_enable"]
input_ns = [0.01, 2.0]

[[timing.port]]
name = "clu_out_*"
modes = ["shift", "scan_enable"]
output_ns = [-0.02, 2.0]

[[timing.port]]
name = "sum_out_*"
modes = ["shift", "scan_enable"]
output_ns = [-0.02, 2.0]

[[timing.port]]
name = "hit_out_*"
modes = ["shift", "scan_enable"]
output_ns = [-0.02, 2.0]

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "tile_index*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift", "scan_enable"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

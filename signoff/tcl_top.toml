include = ["signoff/tcl_top.limits.toml", "signoff/tcl_top_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/tcl_top/synth.v"
odb = "build/tcl_top/final.odb"
gds = "build/tcl_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcl_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcl_top_shift.sdc"]

# the shift SDC with scan_en free and bounded to its loads
[[mode]]
name = "scan_enable"
sdc = ["constraints/tcl_top_shift.sdc", "constraints/tcl_top_scan_enable.sdc"]

# the locked limits name the shift clocks for the shift mode alone, and the
# scan_enable mode runs the same clocks
[[timing.clock]]
name = "*"
modes = ["scan_enable"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# each SRAM adds 4 mW to its Liberty power for the power and drop figures, which
# overstates its draw by that Liberty power (about 1.3 pJ an edge)
[power]
macro_mw.fakeram7_128x64 = 4.0
macro_mw.fakeregfile_128x64 = 4.0

[[macro]]
name = "tcl_tile"
lef = "build/tcl_tile/views/tcl_tile.lef"
gds = "build/tcl_tile/final.gds"
lib = { slow = "build/tcl_tile/views/tcl_tile_SS.lib", typical = "build/tcl_tile/views/tcl_tile_TT.lib", fast = "build/tcl_tile/views/tcl_tile_FF.lib" }

# receive FIFOs and resets; names are the synthesized register instances
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_fifo.u_write_sync.async_in*"]
reason = "write pointer of each receive FIFO, Gray coded, into core_clk; the register takes the name of the synchronizer input"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_fifo.read_gray[*", "g_lane*.u_fifo.read_binary[3]_reg"]
reason = "read pointer of each receive FIFO, Gray coded, back into rx_clk; the Gray code's top bit equals the binary count's, so synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_fifo.g_entry*.entry_word*"]
reason = "FIFO entries read in the core domain only once the synchronized write pointer covers them"

# the scan_enable mode holds scan_en at 0 here ([[inserted]]), so its resets
# reach the same synchronizers as in func; shift is not searched
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func", "scan_enable"]
reason = "each reset reaches only two-stage synchronizers, one per domain and reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after synthesis"

# ports that the specification gives no budget: the status count and the scan ports
[[timing.port]]
name = "lost_sectors*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift", "scan_enable"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

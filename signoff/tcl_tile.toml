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

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after synthesis"

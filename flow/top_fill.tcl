source flow/common.tcl
# the routed database after the ECO round's last stage (eco_clock/eco.odb)
open_stage $out/eco_clock/eco.odb

# filler cells only: decap placed after routing can break spacing to wires
filler_placement $fill_cells
check_placement -verbose
global_connect

# netlist without the cells that have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical $out/final.v

set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fill
  }
}
set summary [open $out/reports/fill_summary.txt w]
puts $summary "fill_cells $fill"
close $summary
report_design_area

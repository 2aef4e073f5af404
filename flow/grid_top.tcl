source flow/common.tcl
open_stage $out/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5, M6 straps in the south strip, M7 to M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set [string tolower $layer]_straps] width spacing pitch offset

  # a pair centred under each column of the bump array, which is centred on the die
  if {$offset eq "bumps"} {
    set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
    set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
    set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set offset [expr {fmod($first_column - $core_left - ($width + $spacing) / 2.0 + $pitch, $pitch)}]
  }
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# the default via arrays break the V6 and V8 spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 straps are the supply pins, joined from the M7 straps; the
# halo keeps the strip's M5 and M6 straps out of the channels
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells tcl_tile -halo {4.0 2.0 4.0 2.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply rails reach M8 through a grid of their own
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macros -halo [lrepeat 4 $macro_halo]
foreach layer {M5 M6 M7} {
  lassign [set sram_[string tolower $layer]_straps] width spacing pitch offset
  add_pdn_stripe -grid srams -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

pdngen
write_db $out/grid.odb

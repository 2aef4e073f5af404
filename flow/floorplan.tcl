source flow/common.tcl

read_physical
read_libraries SS
read_verilog $out/synth.v
link_design $design
read_flow_constraints

# outline
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# one tie cell per load, then drop the mapper's buffer chains so placement can rebuild them
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
remove_buffers

# taps
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform_dir/openRoad/tapcell.tcl

report_design_area
write_db $out/floorplan.odb

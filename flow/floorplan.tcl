source flow/common.tcl

read_physical
read_libraries SS
read_verilog $out/synth.v
link_design $design
read_flow_constraints

# outline, margins as one value or {left bottom right top}
if {[llength $core_margin] == 1} {
  set core_margin [lrepeat 4 $core_margin]
}
lassign $core_margin left bottom right top
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]
source $platform_dir/openRoad/make_tracks.tcl

# one tie cell per load, then drop the mapper's buffer chains so placement can rebuild them
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
remove_buffers

write_db $out/floorplan.odb

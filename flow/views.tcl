source flow/common.tcl
set corner $::env(CORNER)
read_db $out/$::env(VIEW_SOURCE).odb
read_libraries $corner

# one corner a session, no port drivers, scan_en free so that scan arcs exist
set ::env(TIMING_VIEW) 1
read_sdc constraints/$design\_func.sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
estimate_parasitics -placement

file mkdir $out/views
write_timing_model -library_name $design\_$corner -cell_name $design $out/views/$design\_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  write_verilog $out/views/$design.v
}

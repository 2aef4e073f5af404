source flow/common.tcl
source flow/extract.tcl
set corner $::env(CORNER)
read_db $out/$::env(VIEW_SOURCE).odb
read_libraries $corner
source $platform_dir/setRC.tcl
file mkdir $out/views
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# a routed tile is extracted before the SDC is read, since its port budgets
# follow the mean clock arrival
set routed [expr {$::env(VIEW_SOURCE) eq "final"}]
if {$routed} {
  extract_routed $out/views/$design\_$corner.spef
  set ::clock_tree_built 1
}

# one corner a session, no port drivers, scan_en free so that scan arcs exist
set ::env(TIMING_VIEW) 1
read_sdc constraints/$design\_func.sdc
unset_case_analysis [get_ports scan_en]
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $design\_$corner -cell_name $design $out/views/$design\_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  write_verilog $out/views/$design.v
}

# the model leaves out the SDC's derates: its setup and hold constraints are
# measured again with and without them, and the derated figures written into
# the view once the nominal ones equal the model's (view_derate.tcl)
source flow/view_derate.tcl
set checks $out/views/$design\_$corner
view_check_constraints $out/views/$design\_$corner.lib $checks.checks_derated.txt
unset_timing_derate
view_check_constraints $out/views/$design\_$corner.lib $checks.checks_nominal.txt
puts [exec python3 flow/view_derate.py $out/views/$design\_$corner.lib $checks.checks_nominal.txt \
  $checks.checks_derated.txt $out/reports/views_derate_$corner.txt \
  {*}[expr {[info exists ::view_keep_ports] ? $::view_keep_ports : {}}] 2>@1]

set_thread_count 8

source flow/platform.tcl
set blocks {}
source flow/settings/$::env(DESIGN).tcl
set out $::env(OUT)
file mkdir $out/reports

source $platform_dir/liberty_suppressions.tcl

proc read_libraries {corner} {
  foreach lib [corner_libs $corner $::corner_flavours] {
    read_liberty $lib
  }
  foreach macro $::macros {
    read_liberty [macro_lib $macro]
  }
  foreach block $::blocks {
    read_liberty build/$block/views/$block\_$corner.lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::macros {
    read_lef [macro_lef $macro]
  }
  foreach block $::blocks {
    read_lef build/$block/views/$block.lef
  }
}

proc open_stage {db} {
  read_db $db
  read_libraries SS
}

proc read_flow_constraints {} {
  read_sdc constraints/$::env(DESIGN)_func.sdc

  # scan_en is left free so that the shift paths get hold repair too. it
  # settles over several 10 ns shift cycles, so its own setup is not repaired.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# every stage runs at a fixed thread count, so that a run repeats exactly.
# twelve since top-e9b (the top's ECO round); the databases before it were
# made at eight (detailed routing of top-r8 at six)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 12}]
set_thread_count $threads

source flow/platform.tcl
set blocks {}
source flow/settings/$::env(DESIGN).tcl
set out $::env(OUT)
file mkdir $out/reports

source $platform_dir/liberty_suppressions.tcl

proc read_libraries {corner {option {}}} {
  foreach lib [corner_libs $corner $::corner_flavours] {
    read_liberty {*}$option $lib
  }
  foreach macro $::macros {
    read_liberty {*}$option [macro_lib $macro]
  }
  foreach block $::blocks {
    read_liberty {*}$option build/$block/views/$block\_$corner.lib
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

# from global route on, hold is repaired at SS and FF together, since the tree
# builder finds no master for its dummy loads with two corners loaded (CTS-0118)
proc open_stage {db {corners SS}} {
  read_db $db
  if {[llength $corners] == 1} {
    read_libraries $corners
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_libraries $corner [list -corner $corner]
  }
}

proc read_flow_constraints {} {
  read_sdc constraints/$::env(DESIGN)_func.sdc

  # scan_en is left free so that the shift paths get hold repair too. its own
  # setup is not repaired against the functional period, since sign-off's
  # scan_enable mode bounds it to one 10 ns shift period.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  # the clock-pin slew limit is 60 ps at TT, and 55 ps at SS keeps it with margin
  set_max_transition -clock_path 55 [all_clocks]
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

set design tcl_top
set rtl_files [list]
foreach file [lsort [glob rtl/*.sv]] {
  if {![string match rtl/tcl_tile* $file]} {
    lappend rtl_files $file
  }
}
set rtl_files [concat rtl/tcl_pkg.sv [lsearch -all -inline -not $rtl_files rtl/tcl_pkg.sv]]
set synth_period 1000
set synth_flavours {L}

# hardened tile and SRAMs enter as black boxes from their timing views
set blackbox_libs [list \
  build/tcl_tile/views/tcl_tile_SS.lib \
  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib \
  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib]

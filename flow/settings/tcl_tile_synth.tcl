set design tcl_tile
set rtl_files [concat rtl/tcl_pkg.sv rtl/tcl_clock_gate.sv [lsort [glob -nocomplain rtl/tcl_tile*.sv]]]
set synth_period 1000
set synth_flavours {L}

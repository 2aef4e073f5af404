# scan enable, read after tcl_top_shift.sdc
unset_case_analysis [get_ports scan_en]
set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]

# the top's flow repairs no hold from scan_en, whose nearest loads lie a few
# buffers from the port, so a change must come at least 1 ns after a rising
# edge. the setup bound below counts from the edge itself.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 1000 [get_ports scan_en]
set_input_delay {*}$rx -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$rx -min 1000 -add_delay [get_ports scan_en]

# scan_en moves between shift and capture at the tester's pace, not on an edge
# of either clock, so its setup to every scan flop, clock gate and tile is
# bounded by one shift period, with no credit for the capturing clock's
# latency. the bound also takes over from the shift SDC's crossing bounds on
# these paths. hold stays timed against the clock of each load.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
group_path -name scan_en -from [get_ports scan_en]

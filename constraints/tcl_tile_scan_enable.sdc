# scan enable, read after tcl_tile_shift.sdc
unset_case_analysis [get_ports scan_en]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside 0 [get_ports scan_en]

# scan_en moves between shift and capture at the tester's pace, not on a
# clock edge, so its setup to every scan flop and clock gate is bounded by one
# shift period, with no credit for the capturing clock's latency. hold stays
# timed against core_clk.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
group_path -name scan_en -from [get_ports scan_en]

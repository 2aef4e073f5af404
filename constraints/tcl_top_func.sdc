# asap7 units: ps and fF

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk -period 2560 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only
# their setup and hold times grow by 10% either way, so both check derates are 1.10
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# drivers and loads
# the timing views are written without drivers, because write_timing_model
# would add the clock drivers' delay to every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports {hit_out_* link_valid link_data*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]

# receive lanes
set_input_delay {*}$rx -max 1100 [get_ports rx_lane_*]
set_input_delay {*}$rx -min 0 [get_ports rx_lane_*]

# through-bus
set_input_delay {*}$core -max 500 [get_ports hit_in_*]
set_input_delay {*}$core -min 0 [get_ports hit_in_*]
set_output_delay {*}$core -max 500 [get_ports hit_out_*]
set_output_delay {*}$core -min 0 [get_ports hit_out_*]

# link list
set_input_delay {*}$core -max 400 [get_ports link_ready]
set_input_delay {*}$core -min 0 [get_ports link_ready]
set_output_delay {*}$core -max 400 [get_ports {link_valid link_data*}]
set_output_delay {*}$core -min 0 [get_ports {link_valid link_data*}]

# status and scan, 40% of the period outside
set_output_delay {*}$core -max 400 [get_ports lost_sectors*]
set_output_delay {*}$core -min 0 [get_ports lost_sectors*]
set core_scan_in {}
set core_scan_out {}
set rx_scan_in {}
set rx_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  set domain [expr {$chain < 16 ? "core" : "rx"}]
  lappend ${domain}_scan_in [get_ports scan_in\[$chain\]]
  lappend ${domain}_scan_out [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$rx -max 1000 $rx_scan_in
set_input_delay {*}$rx -min 0 $rx_scan_in
set_output_delay {*}$rx -max 1000 $rx_scan_out
set_output_delay {*}$rx -min 0 $rx_scan_out

# asynchronous resets
# both resets change at any time and pass two-stage synchronizers in each
# domain on both edges, so a port only needs to settle within one core period.
# the bound replaces the cycle relation and hold is not checked.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$rx 0 [get_ports rx_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# receive crossing
# write and read pointers cross as Gray codes through two-stage synchronizers,
# and a FIFO entry is read only after the write pointer that covers it has
# crossed, at least two core cycles after the entry was written. bounding every
# rx_clk to core_clk path (and the read pointer back) to one core period keeps
# the pointer bits within one sample of each other and the entry settled before
# it is read. hold is not checked across the asynchronous boundary.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# receive FIFO entries
# an entry and the write pointer that covers it change on one rx_clk edge. the
# pointer reaches the first synchronizer stage no earlier than that edge, the
# second stage one core cycle later, and the unpacker takes the entry through
# the read multiplexer at the following core edge, so the entry has two core
# periods to settle. 200 ps of the 2,000 are kept for the clock latencies that
# the bound ignores (the entries sit behind clock gates, the synchronizers and
# the unpacker on the register tree).
set fifo_entries [get_cells -hierarchical {g_lane*.u_fifo.g_entry*.entry_word*}]
set_max_delay 1800 -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]

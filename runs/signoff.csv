name,figure,value
tcl_tile,bench_full_end_ns,2632
tcl_tile,bench_full_start_ns,393
tcl_tile,bench_latency_cycles,193
tcl_tile,bench_sector_cycles,64
tcl_tile,cell_area_um2,9725.34
tcl_tile,core_area_um2,17741.6
tcl_tile,die_area_um2,18333.9
tcl_tile,die_aspect,1.49902
tcl_tile,excepted_endpoints,8158
tcl_tile,exceptions,3
tcl_tile,hold_slack_ns,0.002014
tcl_tile,max_delays_ns,10
tcl_tile,period_ns,1
tcl_tile,power_mw,21.0091
tcl_tile,setup_slack_ns,0.016279
tcl_tile,synth_cells,69287
tcl_tile,timed_endpoints,55996
tcl_tile,wire_length_um,439584
tcl_top,bench_full_end_ns,2632
tcl_top,bench_full_start_ns,393
tcl_top,bench_latency_cycles,193
tcl_top,bench_sector_cycles,64
tcl_top,cell_area_um2,9220.8
tcl_top,core_area_um2,209401
tcl_top,die_area_um2,218362
tcl_top,excepted_endpoints,4720
tcl_top,exceptions,15
tcl_top,hold_slack_ns,0.004849
tcl_top,max_delays_ns,2.8
tcl_top,period_ns,1
tcl_top,power_mw,266.31
tcl_top,setup_slack_ns,0.003232
tcl_top,synth_cells,45108
tcl_top,timed_endpoints,66210
tcl_top,wire_length_um,764902

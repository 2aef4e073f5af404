set design tcl_top
set clock_port core_clk
set macros {fakeram7_128x64 fakeregfile_128x64}
set blocks {tcl_tile}

# floorplan
# the row is eight 105.624 um tiles and seven 7.992 um channels, 900.936 um,
# with 10.8 um of routing margin at each end for the buses that turn into
# tile 0 and out of tile 7. the south strip is 45.36 um tall and holds the
# SRAMs (at most 33.6 um) with the top logic above and beside them.
set die_width 922.536
set die_height 213.57
set core_margin {10.8 4.32 10.8 4.32}
set utilization_max 40
set tile_row_y 51.84
set tile_channel 7.992
set tile_halo 2.0
set macro_halo 2.0
set macro_gap 12.0
set macro_orient {u_tile\d R0 u_cluster_table\.g_column\[\d\]\.u_sram\.u_macro MY u_track_table\.g_macro\[[01]\]\.u_sram\.u_macro MY u_track_table\.g_macro\[[23]\]\.u_sram\.u_macro R0}

# pins
set pins_west {hit_in_*}
set pins_east {hit_out_* link_*}
set pins_south {rx_* core_* scan_* lost_sectors*}
set pin_layers_west {M6 M4}
set pin_layers_east {M6 M4}
set pin_layers_south {M3 M5}
set pin_length 0.5

# grid, straps as {width spacing pitch offset} in um
set m5_straps {0.12 0.072 5.4 2.7}
set m6_straps {0.288 0.096 5.4 2.7}
set m7_straps {0.544 0.48 10.8 5.4}
set m8_straps {1.6 1.6 25.92 6.48}
set m9_straps {1.6 1.6 25.92 6.48}

# placement and layers
set routing_layers {M2 M7}
set top_signal_layer M7
set top_supply_layer M9
set supply_pin_layer M9
set place_density 0.45
set scan_chains_per_clock {core_clk 16; rx_clk 8}
set scan_lane_pattern {g_lane\[(\d+)\]}

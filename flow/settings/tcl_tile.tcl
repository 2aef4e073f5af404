set design tcl_tile
set clock_port core_clk
set macros {}

# floorplan
set utilization 52
set aspect 1.5
# utilization counts cells and taps over the core after placement and its
# repair, before the tree. tile-r2 placed 9,236 um2 of them (57.5% of a
# 16,063 um2 core), so 52% needs 17,762 um2 of core: 2008 sites (108.432 um)
# by 606 rows (163.62 um), a die of 110.592 x 165.78 um (18,334 um2, 1.499)
set die_width 110.592
set die_height 165.78
set core_margin 1.08
set macro_halo 2.0

# pins
set pins_west {clu_in_* sum_in_* hit_in_*}
set pins_east {clu_out_* sum_out_* hit_out_*}
set pins_south {load_* res_* tile_index* scan_* core_clk core_rst_n}
set pin_layers_west {M4 M6}
set pin_layers_east {M4 M6}
set pin_layers_south {M3 M5}
set facing 1
set pin_length 0.5

# grid, straps as {width spacing pitch offset} in um
# M6 has 2460 tracks over the tile's height and the west-east buses need about
# 620 of them (257 through-bus pins and their routes, and room for the stream
# and sum routes that leave M4). a VDD and VSS pair blocks 12 tracks, so a
# 5.4 um pitch costs 14% of M6 and leaves about 2100 tracks. pre-CTS estimates
# at a 0.25 toggle rate gave 0.17% static drop at this pitch and 0.26% at 10.8.
set m5_straps {0.12 0.072 5.4 2.7}
set m6_straps {0.288 0.096 5.4 2.7}

# placement and layers
set routing_layers {M2 M6}
set top_signal_layer M6
set top_supply_layer M6
set supply_pin_layer M6
set place_density 0.62
set scan_chains 2
set scan_chains_per_clock {core_clk 2}

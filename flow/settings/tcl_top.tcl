set design tcl_top
set clock_port core_clk
set macros {fakeram7_128x64 fakeregfile_128x64}
set blocks {tcl_tile}

# floorplan
# the row is eight tiles and seven 7.992 um channels with a 21.6 um margin at
# each end. the margins hold rows for the through-bus port buffers beside
# tile 0 and tile 7, and the 364 stream and sum wires that turn up into tile 0
# and down out of tile 7 (about 46 vertical tracks a um on M3, M5 and M7 after
# derating, so 8 um at full use). the south strip is 45.36 um tall and holds
# the SRAMs (at most 33.6 um) with the top logic above and beside them.
set core_margin {1.08 4.32 1.08 4.32}
set tile_row_x 21.6
set utilization_max 40
set tile_row_y 51.84
set tile_channel 7.992
set tile_halo 2.0
set macro_halo 2.0
set macro_gap 12.0
# cluster-table SRAMs, one to a bump pitch, each centred midway between a VDD
# and a VSS column of the strip's one bump row (offsets in um east of the
# first column). packed at 20 um they read up to 2.5% at the columns
set cluster_table_x {25 75 125 175}
# the result and load stages of each tile sit in this band of the strip under it, above the SRAMs
set tile_stage_band 10.0

# the die follows the tile's abstract, with the row flush with the core's top
set tile_lef [open build/tcl_tile/views/tcl_tile.lef]
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} [read $tile_lef] -> tile_width tile_height
close $tile_lef
set die_width [expr {2 * $tile_row_x + 8 * $tile_width + 7 * $tile_channel}]
set die_height [expr {$tile_row_y + $tile_height + [lindex $core_margin 3]}]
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
# the strip draws 2.6 W/mm2 against the tile row's 1.0, so its M5 and M6
# straps stand at half the tile's pitch
set m5_straps {0.12 0.072 2.7 1.35}
set m6_straps {0.288 0.096 2.7 1.35}
set m7_straps {0.544 0.48 5.4 2.7}
# M8 and M9 carry no signals, so their straps take the widest pair the
# spacing rules allow (2 um at 1 um) and a third of each layer per net
set m8_straps {2.0 1.0 6.25 1.0}
# eight M9 pairs to a bump pitch, one centred under each column of the bump
# array, which the grid stage finds from the bump settings
set m9_straps {2.0 1.0 6.25 bumps}
# over each SRAM: M5 across its M4 supply rails, M6 and M7 up to the M8 straps
set sram_m5_straps {0.12 0.072 1.08 0.3}
set sram_m6_straps {0.288 0.096 2.16 0.5}
set sram_m7_straps {0.544 0.48 2.16 0.5}

# placement and layers
set routing_layers {M2 M7}
set top_signal_layer M7
set top_supply_layer M9
set supply_pin_layer M9
set place_density 0.45
set scan_chains_per_clock {core_clk 16; rx_clk 8}
set scan_lane_pattern {g_lane\[(\d+)\]}

# clock tree
# the SRAMs and tiles join the register tree afterwards, each on a tree of its own
set cts_late_masters {fakeram7_128x64 fakeregfile_128x64}
# both clock ports sit on the south edge, far from the tree's root
set cts_root_ports {core_clk rx_clk}
# the tile tree's stages are mostly cell delay at 60 um (33 ps a stage), so
# its BUFx16f stand up to 120 um apart, about one tile pitch
set cts_block_buffer BUFx16f_ASAP7_75t_L
set cts_block_segment 120
# an SRAM clock pin takes 25 fF
set cts_macro_buffer BUFx8_ASAP7_75t_L
# taps lie within 200 um of the tree they feed, which reaches the upper levels
# of the register tree from every SRAM. a BUFx4 delay buffer (about 25 ps)
# goes in front of a tree that is more than 8 ps early.
set cts_tap_reach 200
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_delay_stage 16
set cts_max_delay_stages 12

# hold repair
# the delay cells that the platform bars halve the hold buffers (4,000 against 9,000 with BUFx2 alone)
set hold_delay_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}
# about 7,000 endpoints start below the margin, more than the default 20% of cells allows
set hold_buffer_percent 40

# global route
# capacity derating on M2 to M7. with the denser strip grid (M6 straps on
# 2.7 um) the route after repair overflowed by one track in 14 gcells on M2,
# M4 and M6 above the cluster-table SRAMs at 0.25 (top-g6), so the top takes 0.2
set groute_adjustment 0.2
# incremental rerouting during repair stopped on a usage underflow (GRT-0229), and a whole route takes a minute
set groute_incremental 0

# detailed route
# the router's own default pass limit
set route_end_iterations 64
# filler cells only, since decap placed after routing can break spacing, in
# both flavours because the placer fills each threshold implant with its own
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# stream
# the platform ships no stream for either SRAM, so they stay empty cells in the GDS
set gds_allow_empty {fakeram7_128x64 fakeregfile_128x64}

# supply bumps
# a 50 um array of 16 um pads alternating VDD and VSS, at the typical corner's 0.7 V
set bump_pitch 50
set bump_pad 16
set bump_volts 0.7

# inputs whose check arcs in the timing views may be left as write_timing_model
# wrote them, without derates, where the timer's own measurement of the arc
# differs from the model's (view_derate.py lists each such arc in
# reports/views_derate_CORNER.txt). the resets are bounded by the SDC's
# set_max_delay -ignore_clock_latency, not by a cycle, and their setup arcs
# read about 1,780 ps apart to rx_clk and have no measured path to core_clk
# (top-e9b at FF); the other arcs of these ports are derated as measured.
# scan_en left this list once the measurement took each capturing clock's
# paths apart (view_derate.tcl): it then equals the model on every arc
set view_keep_ports {core_rst_n rx_rst_n}

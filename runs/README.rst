Runs
====

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV and 30 ps setup uncertainty, from placement parasitics estimated
by the placer with ideal clocks up to detailed placement, from the flow's
estimates with propagated clocks at the tree and global route, and from the
sign-off command's extraction for a sign-off run (hold then at the worst of SS
and FF). Cells count standard cells after the stage named, taps and fill
included (fill left out in a sign-off run); area is standard-cell area.
Commits name the tree that the run used.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - tile-p1
     - tile
     - detailed placement
     - -47.9
     - -9,127
     - +10.2
     - not routed
     - not routed
     - 76,911
     - 9,674
     - :doc:`tile_placement`
   * - tile-p2
     - tile
     - detailed placement
     - -33.7
     - -531
     - +10.9
     - not routed
     - not routed
     - 75,088
     - 9,606
     - :doc:`tile_placement`
   * - tile-p3
     - tile
     - detailed placement
     - -147.1
     - -13,162
     - +10.5
     - not routed
     - not routed
     - 76,647
     - 9,751
     - :doc:`tile_placement`
   * - tile-p4
     - tile
     - detailed placement
     - +13.2
     - 0
     - +10.7
     - not routed
     - not routed
     - 70,387
     - 9,167
     - :doc:`tile_placement`
   * - tile-c1
     - tile
     - clock tree
     - +2.9
     - 0
     - +9.4
     - not routed
     - not routed
     - ---
     - 9,709
     - :doc:`tile_clock_route`
   * - tile-g1
     - tile
     - global route
     - +0.1
     - 0
     - +2.8
     - 0
     - not routed
     - ---
     - ---
     - :doc:`tile_clock_route`
   * - tile-g2
     - tile
     - global route, hold at SS and FF
     - +0.3
     - 0
     - +2.1
     - 0
     - not routed
     - ---
     - ---
     - :doc:`tile_route`
   * - tile-r1
     - tile
     - detailed route, sign-off run
     - -11.6
     - -47.4
     - -4.8
     - 0
     - 0
     - 79,827
     - 10,065
     - :doc:`tile_route`
   * - tile-r2
     - tile
     - detailed route, slew ECO, sign-off run (PASS)
     - +12.1
     - 0
     - +0.4
     - 0
     - 0
     - 79,779
     - 10,063
     - :doc:`tile_route`
   * - tile-c2
     - tile
     - clock tree, stock tree on the new outline
     - 0.0
     - 0
     - +9.6
     - not routed
     - not routed
     - 76,567
     - 9,724
     - :doc:`tile_clock_r3`
   * - tile-c3
     - tile
     - clock tree, leaf drivers with their registers
     - +2.1
     - 0
     - +10.1
     - not routed
     - not routed
     - 75,255
     - 9,867
     - :doc:`tile_clock_r3`
   * - tile-g3
     - tile
     - global route, hold at SS and FF
     - +7.7
     - 0
     - +4.0
     - 0
     - not routed
     - 78,766
     - 10,126
     - :doc:`tile_clock_r3`
   * - tile-g4
     - tile
     - global route, first scan order
     - +7.9
     - 0
     - +3.9
     - 0
     - not routed
     - 75,983
     - 9,923
     - :doc:`tile_scan_order`
   * - tile-c5
     - tile
     - clock tree, scan chains along the tree
     - +2.0
     - 0
     - +10.1
     - not routed
     - not routed
     - 75,191
     - 9,862
     - :doc:`tile_scan_order`
   * - tile-g5
     - tile
     - global route, hold at SS and FF
     - +6.3
     - 0
     - +5.1
     - 0
     - not routed
     - 75,968
     - 9,923
     - :doc:`tile_scan_order`
   * - tile-p5
     - tile
     - detailed placement, outline of the RTL freeze
     - +12.4
     - 0
     - +10.6
     - not routed
     - not routed
     - 70,401
     - 9,172
     - :doc:`tile_route_r3`
   * - tile-r3a
     - tile
     - detailed route of tile-g3, stopped in the ECO stage (58 slew misses)
     - -2.3
     - ---
     - -1.3
     - 0
     - 0
     - ---
     - ---
     - :doc:`tile_route_r3`
   * - tile-r3
     - tile
     - detailed route with the scan order, stopped in the ECO stage (7 slew
       misses on scan-enable pins)
     - +3.8
     - ---
     - -0.5
     - 0
     - 0
     - ---
     - ---
     - :doc:`tile_route_r3`
   * - tile-e1
     - tile
     - ECO round on tile-r3 (one slew split, five hold buffers, incremental route) and final stage
     - +4.1
     - 0
     - +3.3
     - 0
     - 0
     - ---
     - ---
     - :doc:`tile_route_r3`
   * - tile-s1
     - tile
     - sign-off of tile-e1: FAIL on slack (shift hold -6.4 ps at FF, port minimums of the shift SDC) and drc (one V1.S.2 marker)
     - +4.8
     - ---
     - -6.4
     - 0
     - 1
     - ---
     - 9,870
     - :doc:`tile_route_r3`
   * - tile-s2
     - tile
     - sign-off of tile-e1 with the shift SDC's port minimums: FAIL on sdc (shift budgets not in the configuration) and drc (the same marker)
     - +4.8
     - ---
     - +3.6
     - 0
     - 1
     - ---
     - 9,870
     - :doc:`tile_route_r3`
   * - tile-s3
     - tile
     - sign-off of tile-e1 with the shift budgets: FAIL on drc only (the same marker), 26 checks passed
     - +4.8
     - ---
     - +3.6
     - 0
     - 1
     - ---
     - 9,870
     - :doc:`tile_route_r3`
   * - tile-r4
     - tile
     - tile of commit 9e981c0 from synthesis, DC-free leaf sizing, to detailed route (tree tile-c6: 33.2 ps spread, 253 hold buffers; global route tile-g6: +2.0 / +6.5 ps, 861 hold buffers)
     - +17.5
     - 0
     - -6.1
     - 0
     - 0
     - 76,140
     - 9,792
     - :doc:`tile_route_r4`
   * - tile-e2
     - tile
     - ECO round on tile-r4: one split, 58 delay buffers
     - +16.3
     - 0
     - +1.6
     - 0
     - 0
     - 76,199
     - 9,796
     - :doc:`tile_route_r4`
   * - tile-s4
     - tile
     - sign-off of tile-e2: FAIL on drc only because the pending drc row still stood with no marker, 26 checks passed
     - +16.3
     - ---
     - +2.0
     - 0
     - 0
     - ---
     - 9,725
     - :doc:`tile_route_r4`
   * - tile-s5
     - tile
     - sign-off of tile-e2 with the row removed: SIGNOFF PASS, 27 checks
     - +16.3
     - ---
     - +2.0
     - 0
     - 0
     - ---
     - 9,725
     - :doc:`tile_route_r4`
   * - top-g5
     - top
     - global route on the new outline, tile views of tile-r3's global route
     - -201.9
     - -10,583
     - -28.6
     - 0
     - not routed
     - ---
     - ---
     - :doc:`top_r3`
   * - top-c4
     - top
     - clock tree of top-g5's placement with the grouped register tree and scan reorder
     - -23.3
     - ---
     - +6.8
     - not routed
     - not routed
     - ---
     - 8,408
     - :doc:`top_clock_r4`
   * - top-ir-r2
     - top
     - drop analysis of top-g5's placement, grid sweep
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`top_ir_r2`
   * - top-p6
     - top
     - detailed placement with the load and result stages beside the tiles, tile views of tile-e1
     - -50.5
     - -1,714.6
     - +12.8
     - not routed
     - not routed
     - 48,519
     - 7,916
     - :doc:`top_r4`
   * - top-c6
     - top
     - clock tree of top-p6
     - -34.5
     - -2,435.3
     - +6.4
     - not routed
     - not routed
     - ---
     - 8,753
     - :doc:`top_r4`
   * - top-g6
     - top
     - global route of top-c6, stopped after repair on 14 overflowed gcells above the cluster-table SRAMs
     - -74.0
     - -4,353.6
     - +10.0
     - 14
     - not routed
     - ---
     - ---
     - :doc:`top_r4`
   * - top-c7
     - top
     - placement of top-p6 again (same figures) and clock tree without the DC clock gates
     - -35.0
     - -2,428.9
     - +7.9
     - not routed
     - not routed
     - ---
     - 8,558
     - :doc:`top_r4`
   * - top-g7
     - top
     - global route of top-c7 by resistance and congestion, derating 0.2
     - -18.6
     - -177.0
     - +9.5
     - 0
     - not routed
     - 52,573
     - 8,659
     - :doc:`top_r4`
   * - top-r4
     - top
     - detailed route of top-g7, stopped at iteration 3 (about 2,500
       violations) when its machine was shut down; no result kept
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`top_r4`
   * - top-p7
     - top
     - placement of commit 9e981c0 (gather register) on tile-r4's views; the register bands held no member
     - +4.1
     - 0
     - +10.4
     - not routed
     - not routed
     - 48,776
     - 7,949
     - :doc:`top_r5`
   * - top-c8
     - top
     - clock tree of top-p7
     - -36.8
     - -79.9
     - +3.8
     - not routed
     - not routed
     - ---
     - 8,576
     - :doc:`top_r5`
   * - top-g8
     - top
     - global route of top-c8
     - -15.0
     - -41.9
     - +1.5
     - 0
     - not routed
     - ---
     - 8,696
     - :doc:`top_r5`
   * - top-p8
     - top
     - placement with grouped register bands and a gather band: failed legalisation (DPL-0036), not taken
     - -130.3
     - -1,624.0
     - ---
     - not routed
     - not routed
     - ---
     - ---
     - :doc:`top_r5`
   * - top-p9
     - top
     - placement with the gather band alone grouped: legalised, repair ended at -84.1 ps; stopped, not taken
     - -84.1
     - -533.6
     - ---
     - not routed
     - not routed
     - ---
     - ---
     - :doc:`top_r5`
   * - top-p10
     - top
     - placement with the band registers moved into their bands after global placement: repair ended at -196.8 ps at the gather register; stopped, not taken
     - -196.8
     - -436.6
     - ---
     - not routed
     - not routed
     - ---
     - ---
     - :doc:`top_r5`
   * - top-r5
     - top
     - detailed route of top-g8: stalled at about 770 violations (M6 over the cluster-table SRAMs), stopped in iteration 8 after 107 minutes
     - ---
     - ---
     - ---
     - 0
     - 763
     - ---
     - ---
     - :doc:`top_r5`
   * - top-g9
     - top
     - global route of top-r6 (commit f336a46, SRAM grid of top-g5; placement and tree as top-p7 and top-c8)
     - -11.8
     - -61.2
     - +3.8
     - 0
     - not routed
     - ---
     - 8,695
     - :doc:`top_r5`
   * - top-r6
     - top
     - detailed route of top-g9 and fill, flow's final report (hold at FF never repaired)
     - -46.2
     - -473
     - -69.8 (FF)
     - 0
     - 0
     - ---
     - ---
     - :doc:`top_r6`
   * - top-c9
     - top
     - clock tree of top-r7 (cluster table spread), register tree 456 to 638 ps
     - -13.9
     - -29
     - +6.8
     - not routed
     - not routed
     - ---
     - 8,548
     - :doc:`top_r7`
   * - top-g10
     - top
     - global route of top-r7, hold at SS and FF with a 10 ps margin (20 ps stopped after an hour)
     - -11.3
     - -55
     - +3.6
     - 0
     - not routed
     - ---
     - 8,858
     - :doc:`top_r7`
   * - top-r7
     - top
     - detailed route of top-g10 and the ECO stage, which stopped on negative setup; final report on the swapped database
     - -49.3
     - -101
     - -27.6 (FF)
     - 0
     - 0
     - ---
     - ---
     - :doc:`top_r7`
   * - top-c10a
     - top
     - clock tree of top-r8, trunk balanced with a fixed 18 ps step (stopped after the balance: leaf inputs 598.8 to 682.8 ps)
     - ---
     - ---
     - ---
     - not routed
     - not routed
     - ---
     - ---
     - :doc:`top_r8`
   * - top-c10b
     - top
     - clock tree of top-r8, measured step, trunk buffers only (stopped after the balance: leaf inputs 471.2 to 533.7 ps)
     - ---
     - ---
     - ---
     - not routed
     - not routed
     - ---
     - ---
     - :doc:`top_r8`
   * - top-c10
     - top
     - clock tree of top-r8: trunk and leaf drivers balanced by delay, tiles 30 ps early; registers 559 to 617 ps
     - -11.5
     - -13
     - +10.0
     - not routed
     - not routed
     - ---
     - 8,608
     - :doc:`top_r8`
   * - top-c10x
     - top
     - top-c10 with legalising in each balance pass and a useful-skew probe (not used: registers to 684.8 ps, 959 hold buffers)
     - -11.5
     - -13
     - +9.2
     - not routed
     - not routed
     - ---
     - 8,616
     - :doc:`top_r8`
   * - top-g11
     - top
     - global route of top-r8, 1,288 hold buffers
     - -14.4
     - -97
     - +8.5
     - 0
     - not routed
     - ---
     - 8,879
     - :doc:`top_r8`
   * - top-r8
     - top
     - detailed route of top-g11 (six threads) and threshold swaps; the ECO repair session's routing stopped on DRT-1231
     - +5.0
     - 0
     - -28.3 (FF)
     - 0
     - 0
     - ---
     - ---
     - :doc:`top_r8`
   * - top-s8
     - top
     - slack, clocks and electrical of the sign-off command on routed top-r8's swapped database (not recorded): setup and clocks pass
     - +5.0
     - 0
     - -29.2 (FF)
     - 0
     - 0
     - ---
     - ---
     - :doc:`top_r8`
   * - top-e8a
     - top
     - ECO repair session on top-r8 (1,483 delay buffers, 13 resized), routing the changed nets: stopped three times on DRT-1231 in the router's second iteration
     - +5.1 (est.)
     - 0
     - +5.0 (est.)
     - 0
     - stopped
     - ---
     - ---
     - :doc:`top_r8_eco`
   * - top-e8b
     - top
     - as top-e8a with six access points a pin: DRT-1231 on the same pin, stopped by hand
     - ---
     - ---
     - ---
     - 0
     - stopped
     - ---
     - ---
     - :doc:`top_r8_eco`
   * - top-e8c
     - top
     - as top-e8a, the whole top routed again on its guides: routed with no violation (6 M6 shorts at three tile pins from the 7th to the 43rd iteration, cleared by the 62nd); the slew and hold round stopped on negative setup
     - -2.9
     - ---
     - +2.3 (FF)
     - 0
     - 0
     - ---
     - ---
     - :doc:`top_r8_eco`
   * - top-e8d
     - top
     - as top-e8c with the slew split in the session (commit 8e9e98a): the same 6 M6 shorts at the iterations where top-e8c held them; stopped by hand at the session's end in the router's stubborn-tile iterations
     - ---
     - ---
     - ---
     - 0
     - 6
     - ---
     - ---
     - :doc:`top_r8_eco`
   * - top-e8e
     - top
     - ``make -C flow top-eco`` at 05173c3: repair session (1,875 delay buffers, hold margin 8 ps, 12 resized, one slew split), whole top routed again (0 violations at the 54th iteration), no swap and no edit after it
     - +3.5
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - ---
     - ---
     - :doc:`top_r8_eco`
   * - top-pv
     - top
     - preview outside make: top-e8c with two SLVT swaps to GDS and a whole sign-off run (not recorded), stopped in its routing check; slack, electrical, lvs, drc, ir and the rest reached pass
     - ---
     - ---
     - ---
     - 0
     - 0
     - ---
     - ---
     - :doc:`top_r8_eco`
   * - top-s8e
     - top
     - whole sign-off run on top-e8e (recorded): 28 checks pass, ``levels`` fails since the tile's run was not in the same build folder
     - +3.5
     - 0
     - +6.2
     - 0
     - 0
     - ---
     - ---
     - :doc:`top_r8_eco`
   * - tile-s6
     - tile
     - sign-off of tile-r4's final database again (recorded), beside top-s8f: SIGNOFF PASS, 27 checks, figures as tile-s5
     - +16.3
     - ---
     - +2.0
     - 0
     - 0
     - ---
     - 9,725
     - :doc:`top_r8_eco`
   * - top-s8f
     - top
     - whole sign-off run on top-e8e (recorded) with tile-s6 beside it: 28 checks pass, ``levels`` fails again, and power (97.5 mW) left out the tiles' own power, since the tile's run had not ended when the top's began
     - +3.5
     - 0
     - +6.2
     - 0
     - 0
     - ---
     - ---
     - :doc:`top_r8_eco`
   * - top-pwr
     - top
     - power and drop alone on top-e8e after tile-s6 (not recorded): 265.6 mW with each tile at its run's 21.01 mW; drop 1.155% VDD, 1.091% VSS
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`top_r8_eco`
   * - top-s8g
     - top
     - whole sign-off run on top-e8e (recorded) after tile-s6 had ended: SIGNOFF PASS, 29 checks; power 265.6 mW with each tile at its run's 21.01 mW, drop 1.155% VDD, 1.091% VSS
     - +3.5
     - 0
     - +6.2
     - 0
     - 0
     - ---
     - ---
     - :doc:`top_r8_eco`
   * - flat-e8e
     - both
     - ``make flat-timing`` on top-e8e with tile-r4: setup met everywhere; hold -5.9 ps at FF (func, 303 load-bus paths into the tiles), -1.8 ps (shift, 5); neighbours' clock pins within 8.7 ps
     - +3.5
     - 0
     - -5.9 (FF)
     - ---
     - ---
     - ---
     - ---
     - :doc:`flat_timing`
   * - own-e8e
     - both
     - ``make own-checks`` on the final databases of top-e8e and tile-r4: all pass; the top's scan simulation passed alone after one time-out beside other runs
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`own_checks`
   * - tile-rel
     - tile
     - ``signoff run signoff/tcl_tile.toml --release -j 6`` on tile-r4 at a0f9360 (not recorded): SIGNOFF PASS, 28 checks passed, the release bars applied
     - +16.3
     - 0
     - +2.0
     - 0
     - 0
     - ---
     - ---
     - :doc:`tile_route_r4`
   * - tile-v4
     - tile
     - views of tile-r4 written again with derated check arcs (``flow/view_derate.tcl``): nominal figures equal the model's on all 3,080 arcs; hold at FF +11.0 ps on average (``load_data0[8]`` 123.5 to 135.4 ps)
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`view_derate`
   * - top-e9
     - top
     - ``make -C flow top-eco`` on top-r8 with the derated tile views, four hold passes, twelve threads: 3,308 buffers left 238 endpoints at -2.2 ps (estimated); stopped by hand before the reroute
     - +5.1 (estimated)
     - 0
     - -2.2 (estimated)
     - ---
     - ---
     - ---
     - ---
     - :doc:`top_e9`
   * - top-e9b
     - top
     - ``make -C flow top-eco`` at dd08764 on top-r8, twelve threads: six hold passes (3,409 delay buffers from -38.5 ps), 12 resized, one slew split, whole top routed again (0 violations at the 10th iteration), three swaps after it, no edit in the slew and hold round
     - +3.6
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - ---
     - ---
     - :doc:`top_e9`
   * - top-s9
     - top
     - whole sign-off run on top-e9b (recorded) after tile-s6: SIGNOFF PASS, 29 checks; power 266.0 mW, drop 1.155% VDD, 1.091% VSS; slew worst 317.4 ps
     - +3.6
     - 0
     - +3.2
     - 0
     - 0
     - ---
     - ---
     - :doc:`top_e9`
   * - flat-e9b
     - both
     - ``make flat-timing`` on top-e9b with tile-r4: setup and hold met in every mode and corner (hold +3.2 ps at FF); neighbours' clock pins within 9.2 ps
     - +3.6
     - 0
     - +3.2
     - ---
     - ---
     - ---
     - ---
     - :doc:`flat_timing`
   * - own-e9b
     - both
     - ``make own-checks`` on top-e9b and tile-r4: all pass but the top's scan simulation, past its 600 s time-out; with the time-out at 1,800 s it passed in 13 min 59 s
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`own_checks`
   * - rel-trial
     - both
     - tile flow from a clean clone at twelve threads (repeats tile-r4 exactly up to its ECO plan; stopped in the ECO's routing) and ``--release`` on top-e9b (15 checks passed, stopped before timing, DRC and drop ended); neither recorded
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`release_prep`
   * - tile-r5
     - tile
     - the tile's flow in the release pass rel-1 (``make signoff`` in a fresh clone, twelve threads): the same final summary, ECO plan and views, byte for byte, as tile-r4
     - +16.3
     - 0
     - +2.0
     - 0
     - 0
     - ---
     - ---
     - :doc:`release_pass`
   * - tile-s7
     - tile
     - recorded sign-off run of rel-1 on tile-r5 (three jobs, beside the top's layout): SIGNOFF PASS, 26 checks passed (lock not applicable in the clone), the same figures as tile-s5
     - +16.3
     - 0
     - +2.0
     - 0
     - 0
     - ---
     - ---
     - :doc:`release_pass`
   * - tile-x1
     - tile
     - release bars on tile-r5 after tile-s7 (``--release -j 3``): SIGNOFF PASS, 27 checks passed, 19 record items equal to ``runs/signoff.csv``
     - +16.3
     - 0
     - +2.0
     - 0
     - 0
     - ---
     - ---
     - :doc:`release_pass`
   * - top-r9
     - top
     - the top's layout and first ECO round in rel-1 (twelve threads, tile-r5's views): route 0 markers, ECO repair 4,861 hold buffers and whole reroute, one swap; the ECO plan stopped on a tile input it could not look up (STA-2200); the pass's resumption was lost with the machine
     - +3.9
     - 0
     - -0.8 (FF)
     - 0
     - 0
     - ---
     - ---
     - :doc:`release_pass`
   * - tile-r6
     - tile
     - the tile's flow in rel-2 (a fresh clone of c9850ce on a replacement machine): the same final figures as tile-r5, 65 minutes
     - +16.3
     - 0
     - +2.0
     - 0
     - 0
     - ---
     - ---
     - :doc:`release_pass`
   * - tile-s8
     - tile
     - recorded sign-off run of rel-2 on tile-r6, twice (the second after the make's restart on efa6d7b): SIGNOFF PASS, 26 checks, runs/signoff.csv unchanged
     - +16.3
     - 0
     - +2.0
     - 0
     - 0
     - ---
     - ---
     - :doc:`release_pass`
   * - top-r10
     - top
     - the top's layout and ECO round in rel-2 (twelve threads, a slower machine): repeats top-r9 to the plan (route 0 markers, 4,861 hold buffers, +3.9 ps after one swap); the plan's five splits and a whole reroute (0 markers) left setup at -8.5 ps, hold +1.9 ps; eco_check stopped the pass
     - -8.5
     - ---
     - +1.9 (FF)
     - 0
     - 0
     - ---
     - ---
     - :doc:`release_pass`
   * - tile-x2
     - tile
     - release bars on tile-r6 after tile-s8 (``make release-tile``, four jobs, beside the top's final stages): SIGNOFF PASS, 27 checks, 19 record items equal to ``runs/signoff.csv``
     - +16.3
     - 0
     - +2.0
     - 0
     - 0
     - ---
     - ---
     - :doc:`release_pass`
   * - top-e10
     - top
     - rel-2's plan stage again on the repaired database (dbefb14): the same five splits, whole reroute (0 markers), four threshold swaps -8.5 to +3.2 ps, hold +1.9 ps; then the clock-pin stage (03ef938): one swap in the tiles' tree, neighbouring tile pins 17.6 to 6.7 ps apart at SS, hold +4.8 ps
     - +3.2
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - ---
     - ---
     - :doc:`release_pass`
   * - top-s10
     - top
     - recorded sign-off run of rel-2 on top-e10 (``make signoff``, ten jobs, beside flat timing and the own checks): SIGNOFF PASS, 28 checks; 266.3 mW, drop 1.155% VDD, 1.092% VSS; slew worst 303.1 ps
     - +3.2
     - 0
     - +4.8
     - 0
     - 0
     - ---
     - 9,221
     - :doc:`release_pass`
   * - flat-e10
     - both
     - ``make flat-timing`` on top-e10 with tile-r6: setup and hold met everywhere (hold +0.4 ps, func, FF); at FF tiles 3 and 4's clock pins 11.4 ps apart (limit 10) and the top's port registers 50.6 ps from the mean (limit 50): fails
     - +3.2
     - 0
     - +0.4
     - ---
     - ---
     - ---
     - ---
     - :doc:`release_pass`
   * - own-e10
     - both
     - own checks on rel-2's final databases beside top-s10: scan shift, reset, threshold flavours, tile floorplan all pass
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`release_pass`
   * - top-e10b
     - top
     - the clock-pin stage of 7610002 on rel-2's plan-stage database (three corners): two swaps in the tiles' tree, neighbouring tile pins at most 7.2 ps apart (FF); final stages and views again; not signed off
     - +3.2
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - ---
     - ---
     - :doc:`release_pass`
   * - flat-e10b
     - both
     - ``make flat-timing`` on top-e10b with tile-r6: passes in every mode and corner (hold +2.0 ps at FF; tile pins within 7.2 ps; the top's port registers 48.9 ps from the mean at FF, 50 allowed)
     - +3.2
     - 0
     - +2.0
     - ---
     - ---
     - ---
     - ---
     - :doc:`release_pass`
   * - tile-s9
     - tile
     - recorded sign-off run in one ``make signoff`` on rel-2's build folder (2ba0f5d, no flow stage ran) on tile-r6: SIGNOFF PASS, 26 checks, runs/signoff.csv unchanged for the tile
     - +16.3
     - 0
     - +2.0
     - 0
     - 0
     - ---
     - ---
     - :doc:`release_pass`
   * - tile-x3
     - tile
     - release bars on tile-r6 after tile-s9 (``make release-tile``, four jobs): SIGNOFF PASS, 27 checks, 19 record items equal to ``runs/signoff.csv``
     - +16.3
     - 0
     - +2.0
     - 0
     - 0
     - ---
     - ---
     - :doc:`release_pass`
   * - top-s11
     - top
     - recorded sign-off run of the same ``make signoff`` on top-e10b (ten jobs, beside flat timing and the own checks): SIGNOFF PASS, 28 checks; 266.31 mW, drop 1.155% VDD, 1.092% VSS; slew worst 303.1 ps; port registers 34.8 ps from the mean (SS)
     - +3.2
     - 0
     - +4.8
     - 0
     - 0
     - ---
     - 9,221
     - :doc:`release_pass`
   * - flat-s11
     - both
     - ``make flat-timing`` in the same ``make signoff`` (one session at a time): the same figures as flat-e10b, passes in every mode and corner
     - +3.2
     - 0
     - +2.0
     - ---
     - ---
     - ---
     - ---
     - :doc:`release_pass`
   * - own-s11
     - both
     - own checks in the same ``make signoff`` on tile-r6 and top-e10b: scan shift, reset, threshold flavours, tile floorplan all pass
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`release_pass`
   * - top-x1
     - top
     - release bars on top-e10b after top-s11 (``make release-top``, ten jobs): SIGNOFF PASS, 29 checks, 19 record items equal to ``runs/signoff.csv``; with tile-x3, release 1.0 (2ba0f5d)
     - +3.2
     - 0
     - +4.8
     - 0
     - 0
     - ---
     - 9,221
     - :doc:`release_pass`
   * - top-s7
     - top
     - part of a sign-off run on routed top-r7's swapped database (not recorded): routing, drop and nine more checks pass
     - -48.7
     - -99
     - -27.6 (FF)
     - 0
     - 0
     - ---
     - ---
     - :doc:`top_r7`
   * - top-ir-sram A
     - top
     - detailed placement, cluster-table SRAMs one to a bump pitch (taken); flow's drop 1.70% VDD, 1.59% VSS
     - +7.2
     - 0
     - +14.9
     - not routed
     - not routed
     - 48,561
     - ---
     - :doc:`top_ir_sram`
   * - top-ir-sram B
     - top
     - detailed placement, cluster-table SRAMs in two pairs; flow's drop 2.40% VDD, 2.03% VSS
     - +1.9
     - 0
     - +14.5
     - not routed
     - not routed
     - 48,807
     - ---
     - :doc:`top_ir_sram`
   * - top-p2
     - top
     - detailed placement
     - -28.6
     - -56
     - +12.2
     - not routed
     - not routed
     - 47,435
     - 8,014
     - :doc:`top_placement`
   * - top-p3
     - top
     - detailed placement
     - -27.8
     - -31
     - +15.7
     - not routed
     - not routed
     - 47,445
     - 8,013
     - :doc:`top_placement`
   * - top-r1
     - top
     - detailed route, sign-off run (FAIL)
     - -121.7
     - -530
     - -56.6 (FF)
     - 0
     - 0 judged
     - 53,201
     - 8,319
     - :doc:`top_route`
   * - top-g2
     - top
     - global route
     - -80.4
     - -440
     - -5.6
     - 0
     - not routed
     - ---
     - 8,413
     - :doc:`top_groute`
   * - top-r2
     - top
     - detailed route, flow's final report
     - -62.3
     - -312
     - -52.7 (FF)
     - 0
     - not run
     - ---
     - ---
     - :doc:`top_groute`
   * - bench-1
     - top
     - RTL bench
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`bench_latency`
   * - bench-2
     - top
     - RTL bench and synthesis
     - ---
     - ---
     - ---
     - ---
     - ---
     - 45,379
     - ---
     - :doc:`reset_framing`
   * - bench-3
     - top
     - RTL bench and synthesis
     - ---
     - ---
     - ---
     - ---
     - ---
     - 41,988
     - ---
     - :doc:`bench_links`
   * - bench-4
     - top
     - RTL bench and synthesis
     - ---
     - ---
     - ---
     - ---
     - ---
     - 42,578
     - ---
     - :doc:`reset_storage`
   * - bench-5
     - top and tile
     - RTL bench and mutants
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`mutants`
   * - bench-6
     - top
     - RTL bench and synthesis
     - ---
     - ---
     - ---
     - ---
     - ---
     - 43,101
     - ---
     - :doc:`result_bus`
   * - bench-7
     - top
     - RTL bench, coverage and mutants with the gather register
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`top_r5`
   * - tile-r7
     - tile
     - the tile's flow in an empty build folder on the replacement machine (2628199): the final figures of tile-r4 and tile-r6, 80 minutes
     - +16.3
     - 0
     - +1.6
     - 0
     - 0
     - ---
     - ---
     - :doc:`mended_layout`
   * - tile-s10
     - tile
     - recorded sign-off run on tile-r7 with the scan_enable mode: SIGNOFF PASS, 27 checks; scan_en reaches its 8,158 loads within 1.89 ns at SS (10 ns allowed); runs/signoff.csv takes the mode's figures
     - +16.3
     - 0
     - +2.0
     - 0
     - 0
     - ---
     - 9,725
     - :doc:`mended_layout`
   * - top-r11
     - top
     - the mended top's layout to its ECO plan (45,169 cells after synthesis): -10.1 ps and 1,042 hold buffers after the tree, -14.3 ps with no overflow at global route, 0 markers after routing; 72 swaps, 3,647 hold buffers and a whole reroute (0 violations), 21 swaps to +3.8 ps setup and +0.2 ps hold, a plan of 21 delay edits; the plan's reroute not finished
     - -14.3 (global route)
     - -71.0
     - -13.7
     - 0
     - 0
     - 45,169 (synthesis)
     - ---
     - :doc:`mended_layout`
   * - bench-8
     - top
     - RTL bench, coverage and mutants with the receive lane mends, and the
       bench on release 1.0's unpacker
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`receive_faults`
   * - bench-9
     - top
     - RTL bench, coverage and mutants with the second receive lane mends
       (30 of 30 mutants, 19 of 20 in control logic, 100% lines and
       branches), and the bench on the unpacker of 5bdb43e (five runs fail)
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`receive_faults_2`
   * - tile-r8
     - tile
     - the tile's flow again from its floorplan after the flow's comment on scan_en changed (2edba08): the final figures of tile-r7
     - +16.3
     - 0
     - +1.6
     - 0
     - 0
     - ---
     - ---
     - :doc:`layout_r12`
   * - tile-s11
     - tile
     - recorded sign-off run on tile-r8 beside the top's layout: SIGNOFF PASS, 27 checks; runs/signoff.csv unchanged
     - +16.3
     - 0
     - +2.0
     - 0
     - 0
     - ---
     - 9,725
     - :doc:`layout_r12`
   * - top-r12
     - top
     - the top with the second mends from synthesis (44,421 cells): +0.1 ps and 849 hold buffers after the tree, -11.3 ps with no overflow at global route, 0 markers after routing, 18 swaps to +3.0 ps, 1,711 hold buffers; the ECO's whole reroute stopped at 12 M6 shorts from six hold buffers under the tiles' load-bus pins, unchanged for 18 iterations
     - -11.3 (global route)
     - -35.9
     - +6.0
     - 0
     - 12 (ECO reroute, stopped)
     - 44,421 (synthesis)
     - ---
     - :doc:`layout_r12`
   * - bench-10
     - top
     - RTL bench, coverage and mutants with the mend for a late start word
       after a discarded sector (30 of 30 mutants, 19 of 20 in control logic,
       100% lines and branches), and the bench on the unpacker of 2edba08
       (``rx_phase`` fails)
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - :doc:`receive_faults_3`
   * - tile-s12
     - tile
     - recorded sign-off run on tile-r8 beside the top's layout (0808943): SIGNOFF PASS, 27 checks; runs/signoff.csv unchanged
     - +16.3
     - 0
     - +2.0
     - 0
     - 0
     - ---
     - 9,725
     - :doc:`layout_r13`
   * - top-r13
     - top
     - the top with the third mend from synthesis (44,395 cells): +0.6 ps and 932 hold buffers after the tree, -34.2 ps with no overflow at global route, 0 markers after routing, 43 swaps to +3.3 ps, 2,597 hold buffers and a whole reroute to 0 violations, the plan's one buffer and whole reroute to 0 violations; eco_check stopped the stage at -1.4 ps hold (FF, two endpoints)
     - +3.6 (after the plan's reroute and swaps)
     - 0
     - -1.4
     - 0
     - 0
     - 44,395 (synthesis)
     - ---
     - :doc:`layout_r13`
   * - tile-r9
     - tile
     - the tile's flow from synthesis in an empty build folder (9e8275b): the final figures of tile-r8
     - +16.3
     - 0
     - +1.6
     - 0
     - 0
     - 69,287 (synthesis)
     - ---
     - :doc:`layout_r14`
   * - tile-s13
     - tile
     - recorded sign-off run on tile-r9 beside the top's layout: SIGNOFF PASS, 27 checks; runs/signoff.csv unchanged
     - +16.3
     - 0
     - +2.0
     - 0
     - 0
     - ---
     - 9,725
     - :doc:`layout_r14`
   * - top-r14
     - top
     - the top from synthesis in an empty build folder (44,395 cells), every stage to the plan as top-r13; the hold session's one clock-tree swap lifts the one endpoint under the 3 ps margin, so the plan makes no edit and nothing is routed again; eco_check passes; the clock-pin stage's six swaps bring the tiles' clock pins within 9.3 ps (02a4985); final database
     - +4.1
     - 0
     - +4.1
     - 0
     - 0
     - 44,395 (synthesis)
     - ---
     - :doc:`layout_r14`

First synthesis and the column count are recorded in :doc:`first_synthesis`,
the cells of each unit in :doc:`unit_cells`,
the project's own checks, their results and their bad inputs in
:doc:`own_checks`, and the tile ECO stage's stops, each fired on a bad copy of
tile-r2, in :doc:`tile_eco_stops`.
The top's reset crossings in the ``scan_enable`` mode, the crossings check
alone on top-r15's placed database with the reset entry naming func alone
(FAIL, four unlisted crossings) and naming both modes (PASS, on the placed
and on the final database), are in :doc:`reset_crossings`.

Top on the new outline
======================

Run top-g5 took the top of commit 33f38e8 (result stages beside the tiles,
their registers held under each tile, the die from the tile's abstract, the
redesigned grid and bump array, the own tile and SRAM clock trees, slew
margins at global route, the receive FIFO bound) through ``make -C flow
top-groute`` at four threads. The tile views came from the global-route
database of the new tile (``TILE_VIEW_SOURCE=groute``), so the tile's side
of each port path is an estimate. Run top-r3 is its detailed route at six
threads.

The die is 983.88 um by 221.94 um (218,362 um2) with the 20 by 5 bump array.
The floorplan kept 429 result-stage cells in the bands under their tiles.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps), endpoints
     - hold WNS (ps), endpoints
     - hold buffers
   * - clock tree, before repair
     - -125.3 / -18,673
     - -251.1
     - ---
   * - clock tree, after repair
     - -40.6 / -4,205, 216
     - +3.1, 0
     - 5,158
   * - global route, before repair
     - -174.1 / -42,856
     - -128.7
     - ---
   * - global route, after repair
     - -201.9 / -10,583, 307
     - -28.6, 107
     - 2,434

The tile clock pins came out 2.6 ps apart (0.4 ps between neighbours), the
tiles' registers 14.6 ps before the top's mean (``cts_summary.txt``).
Global routing had no overflow (M2 20.3%, M4 21.9%, M6 16.8%), but the stage
took 45 minutes and the tree 16.

Three groups of paths decide the next run::

   -201.9  load_index[2]_reg -> u_tile7/load_index[2]   442 ps from the
           register to the pin against the tile's 400 ps budget, through a
           BUFx12f that takes 246 ps on one long wire
   -107.3  u_collector.select_tile[1]_reg -> u_collector.entry_data[3][46]_reg
   -28.6   hold, cluster_write_data[84]_reg -> cluster_write_data[86]_reg,
           launch clock 551.7 ps and capture 857.2 ps

The load bus has the shape that the result bus had before its stages: a few
top registers drive all eight tiles along the row, so it needs the same
register stage beside each tile (one added cycle, within the reserve of
eight). The collector's tile select drives the 8-to-1 multiplexer of every
link FIFO entry across the row and needs copies near the stages. The hold
misses sit between top registers whose clocks differ by up to 305 ps at
global route, so the top's register tree and its scan order need the same
treatment as the tile's (``runs/tile_clock_r3.rst``, ``runs/tile_scan_order.rst``).
Global route left 56 pins over the slew limit (worst 540.5 ps at
``place11331/A``), though long wires were buffered every 120 um before
routing: the stage reroutes the whole design after repair (GRT-0229), and the
placement repair's buffers on the long row nets then drive wires longer than
those they were sized for.

Detailed routing of top-r3 was stopped in its first pass, unfinished.
Nothing of top-g5 or top-r3 was run through sign-off, the IR analysis or flat
timing.

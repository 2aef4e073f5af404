Result bus stages
=================

In the routed top of run top-r1 one collector register drove ``res_pair``,
``res_set`` and ``res_read`` along the 900 um tile row into all eight tiles,
and ``res_data`` came back from the eight tiles straight into the collector's
select register. The sign-off run read setup -121.7 ps at SS on 28 endpoints
at the tiles' result pins (``runs/top_route.rst``), and flat timing read
-225.5 ps to the tile register behind them (``runs/flat_timing.rst``). After
global route the path was::

    767.2  res_pair[0]_reg/CLK
   1391.2  u_tile0/res_pair[0] (tcl_tile), slew 801.7
   -202.0  slack (VIOLATED)

The tile gives its south ports 400 ps on either side, which assumes a top
register at most about 200 um away. No placement meets that across the row.

Change
------

Each tile now has a result stage beside it (``tcl_result_stage``, instance
``g_result[k].u_stage`` for tile k) with one register stage each way. The
request registers ``res_read``, ``res_set`` and ``res_pair[2:0]`` drive only
that tile, and ``answer_data[47:0]`` holds the tile's ``res_data`` for the
collector. The long wires now run between registers in a full cycle.

The stages take the place of two collector registers. The collector sends the
request from its third stage and keeps a copy of the fourth to follow the
request to its answer. Its select register is gone, and it selects the tile's
word from the stages as it writes the link FIFO. A word thus takes the same
eight cycles from issue to ``link_valid``, reads reach the tiles four cycles
after issue as before, and the eight FIFO entries still carry one word a
cycle, so neither the credit nor the point at which ``readout_done`` lets a
pass 2 start had to change. The request stage is reset with the collector
(``core_rst_sync_n``), one cycle before the tiles, so no read reaches a tile
in reset. The answer stage runs free, since a tile's result register changes
only after a read.

Yosys merged the eight request copies and the collector's fourth stage into
one register at first, which would have driven the whole row again. The
request registers of the stage carry ``keep`` for that reason.

The model, the bench, the cases and the constraints do not depend on the
cycle of the result bus and are unchanged (the cases regenerate byte for
byte). No SDC or crossing entry names the collector's registers.

Results
-------

Bench figures are from ``signoff run signoff/tcl_top.toml --only
lock,design,bench,coverage,mutants -j 4``, before on commit 440e0b8 (design
and bench only) and after on commit caf17d0. Synthesis is
``flow/synth.tcl`` for the top on both trees, with the same tile view.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - worst latency, every run
     - 192 cycles
     - 192 cycles
   * - latency per run, from ``reset_framing`` to ``workload``
     - 187 to 192
     - 187 to 192, each run as before
   * - ``workload`` sector spacing
     - 64.00 cycles
     - 64.00 cycles
   * - coverage, lines and branches
     - 99.2%, 98.4% (top-r1 sign-off run)
     - 99.2%, 98.4%
   * - mutants, all and control
     - 96.7%, 95.0% (top-r1 sign-off run)
     - 96.7%, 95.0%
   * - top cells after synthesis, tiles and SRAMs as black boxes
     - 42,521
     - 43,101
   * - flip-flops of the top after synthesis
     - 10,980
     - 11,355

The bench catches a misaligned schedule. With the request sent from the
collector's fourth stage, so that it reached the tiles one cycle late, every
run failed at the first link word of a sector with tracks::

    BENCH FAIL link mismatch in sector 0 word 0: expected 5794ccb15ba0cc4e received 178000001b800000 at 309.500 ns

The tile's own function run (``signoff/tcl_tile.toml``, the same checks)
passes as before. The mutant draw took two mutants in the new stages
(``res_pair[2]`` of tile 6 stuck at 0, ``res_read`` of tile 0 stuck at 0) and
three in the collector, and the bench caught all five. The survivors
are the scheduler's ``pass_set`` reset value and the tile load's
``word_valid`` stuck at 1 in the configuration stage at the top, and bit 5 of
the column sum's reset constant and the tile load's ``track_stage`` stuck at
1 in the tile, all four present before this change. The lock check had
nothing to compare in that run.

Not yet run: the layout. The stages must be placed under their tiles, which
the floorplan does not do yet, and the top's timing, gate simulation and
equivalence wait for that run. No timing figure of the new paths exists.

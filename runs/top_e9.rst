Top-e9: the ECO round against the derated tile views
=====================================================

The tile's timing views now carry the SDC's derates in their setup and hold
constraints (``runs/view_derate.rst``). Run top-e9 repeats the top's ECO
round on the routed database of top-r8 (``runs/top_r8.rst``) with those
views, in build folder ``build-r9`` (a copy of the signed-off top-e8e's), to
close the hold misses that flat timing found on the load bus into the tiles
(-5.9 ps at FF, ``runs/flat_timing.rst``). The tile is tile-r4, unchanged;
only its three views were written again from its final database (same
netlist, SPEF and abstract). The top's placement, tree and route are
top-r8's and were not rebuilt: ``make`` would rebuild the top from its
floorplan, whose inputs include the tile's views, so the round ran as
``THREADS=12 make -C flow top-eco -o ../build/tcl_top/route.odb`` and then
``top-gds top-final`` the same way.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - threads
     - what changed
     - result
   * - top-e9
     - a0f9360 with the views change of dd08764, not yet committed (four
       hold passes)
     - 12
     - the tile's derated views; eco_extract and eco_vt again (87 swaps,
       as before)
     - stopped by hand before its reroute: the repair started from
       -38.5 ps of hold at FF (top-e8e: -28.3 ps), and its four passes
       placed 3,308 buffers and left 238 endpoints short, -2.2 ps
       estimated, which the slew and hold round after the reroute would
       have buffered at the cost of a second reroute of the whole top
   * - top-e9b
     - dd08764
     - 12
     - six hold passes (1,350, 1,079, 641, 238, 97 and 4 endpoints)
     - 3,409 delay buffers, 12 cells resized, one slew split; estimated
       setup +5.1 ps, hold +8.0 ps; the whole top routed again with no
       violation at the 10th optimization iteration (top-e8e: the 54th),
       3,466 s for the repair session (top-e8e at eight threads: 5,085 s);
       three threshold swaps after the reroute (+2.2 to +3.6 ps setup); the
       slew and hold round found nothing to do (hold +3.2 ps, over its
       3 ps threshold); ``eco_check`` passed

The tile views that top-e9 and top-e9b read are those of the views stage at
dd08764; the views stage was then changed once more for the top's own views
(reset and ``scan_en`` arcs kept as written, ``runs/view_derate.rst``), and
the tile's views written with that version are the same files, byte for
byte.

Sign-off and flat timing
------------------------

Sign-off run top-s9 (``signoff run signoff/tcl_top.toml -j 10 --record``,
after the tile's run tile-s6 in the same build folder, 98 minutes beside one
flat timing session at a time) ends in SIGNOFF PASS with 29 checks passed:

.. list-table::
   :header-rows: 1

   * - figure
     - top-s9 (top-e9b)
     - top-s8g (top-e8e)
   * - setup, worst mode and corner
     - +3.6 ps (func, SS, ``g_result[0].u_stage.selected_reg`` to
       ``u_collector.gather_data[4]_reg``)
     - +3.5 ps (the same pair of stages)
   * - hold, worst mode and corner
     - +3.2 ps (FF, ``config_word_data[36]_reg`` to
       ``u_config.committed[280]_reg``)
     - +6.2 ps (FF, load stage into tile 3, timed by the nominal view)
   * - slew
     - 0 pins over 320 ps, worst 317.4 ps (``place10988/A``, SS)
     - 0 pins over, worst 315.3 ps
   * - clock slew at TT, port registers from the mean (core_clk, SS)
     - 36.2 ps, 22.0 ps
     - 36.3 ps, 22.5 ps
   * - routing, DRC, LVS
     - 0 opens, shorts and rule violations; deck clean on its windows; 7 of
       7
     - the same
   * - power at the workload (TT), static drop
     - 266.0 mW; 1.155% (VDD), 1.091% (VSS), at the track-table SRAMs
     - 265.6 mW; 1.155%, 1.091%

Flat timing of top-e9b with tile-r4 meets setup and hold in every mode and
corner (``runs/flat_timing.rst``): hold +3.2 ps at FF, where top-e8e read
-5.9 ps on the load bus into the tiles. The top's views were written again
from top-e9b with the derated check arcs.

Stage times at twelve threads: eco_extract 46 s, eco_vt 80 s, eco_setup
3,466 s, the second extraction and swaps 156 s, the slew and hold round
120 s, eco_check 121 s, fill 39 s, gds 39 s, final_report 154 s, the flow's
drop analysis 735 s, views 127 to 141 s a corner.

Release runs
------------

``signoff run signoff/tcl_tile.toml -j 3 --record --release`` (to check the
release pass that ``make signoff`` was to run) stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own`` (exit 2). A release run compares its figures with
``runs/signoff.csv`` and may not write them, so ``make release`` now runs
the release bars on both levels after a recorded ``make signoff``, and the
release needs the recorded pass first and the release runs (about 1.65
hours) after it.

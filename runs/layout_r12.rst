Layout of the second mends (tile-r8, tile-s11, top-r12)
=======================================================

The unpacker's second mends (``runs/receive_faults_2.rst``) change the top's
RTL, so the top is laid out again from synthesis, and the comment on
``scan_en`` in ``flow/common.tcl``, an input of every flow stage, changed in
the same round, so the tile's flow ran again from its floorplan (its
synthesis does not read that file). Both ran in the build folder of top-r11
at twelve threads, by ``make -C flow tile-final tile-views`` and then
``make signoff`` at commit 2edba08.

Tile
----

tile-r8 repeated tile-r7 (and so tile-r4 and tile-r6): setup +16.3 ps and
hold +1.6 ps at the final stage, no violation, in 80 minutes. The tile's
sign-off run tile-s11, recorded, went beside the top's layout and ended in
SIGNOFF PASS with 27 checks; it wrote the figures of tile-s10 into
``runs/signoff.csv`` unchanged (setup slack 16.3 ps, hold 2.0 ps, 55,996
timed endpoints, 3 exceptions over 8,158 endpoints, max delay 10 ns).

Top
---

Synthesis gives 44,421 cells (45,169 in top-r11; the alignment no longer
orders sector numbers, so the seven 16-bit subtractions are gone). The
synthesis netlist passes every bench run at gate level from three random
starts and from all ones (``signoff run signoff/tcl_top.toml --only
lock,design,gatesim``, whose item on the final netlist could not run before
there is one).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - note
     - time
   * - clock tree
     - +0.1
     - 0
     - +7.8
     - 849 hold buffers (1,042 in top-r11, -10.1 ps there)
     - 1,490 s
   * - global route
     - -11.3
     - -35.9
     - +6.0
     - 9 setup endpoints, 1,542 hold buffers, no overflow on any layer
     - 1,812 s
   * - detailed route
     - ---
     - ---
     - ---
     - 0 markers, 0 antenna violations
     - 3,860 s
   * - threshold swaps on the routed top (``eco_vt``)
     - -23.7 to +3.0
     - -103.9 to 0
     - -31.0
     - 18 swaps in 5 passes
     - 88 s
   * - ECO repair (``eco_setup``), before its reroute
     - +5.1 (changed nets estimated)
     - 0
     - +8.0
     - 1,711 hold buffers in five passes (1,073, 531, 100, 6, 1), 19 cells
       resized, 2,750 nets to route again
     - ---

The ECO repair's whole reroute (every signal wire destroyed and laid again
on the global route's guides, as in top-r11) went from 24,012 violations to
12 at its fifth iteration, and then held at 12 through its twenty-second
(the stubborn-tiles and guides iterations changed none). It was stopped there, at 03:23 UTC, one hour and twelve
minutes into the stage, as not converging; the stage left no database, so
``make signoff`` runs ``eco_setup`` again from the routed top.

The twelve markers are six shorts, each reported twice (against the tile's
obstruction and against ``VDD``), on M6 at y = 56.00 to 56.10 um, 4.2 um
inside the tiles' south edge (y = 51.84 um), from six hold buffers' output
nets into the tiles' load-bus pins (read on the repaired database
``build/tcl_top/eco_0/repair.odb``):

.. list-table::
   :header-rows: 1

   * - net
     - tile pin (M5, at y = 52.09 um)
     - buffer (BUFx2, lower left)
   * - eco_hold_712_net
     - u_tile0/load_data0[12], x = 30.20 um
     - (29.59, 49.14)
   * - eco_hold_624_net
     - u_tile0/load_data1[42], x = 118.62 um
     - (118.64, 49.41)
   * - eco_hold_461_net
     - u_tile1/load_data1[34], x = 232.57 um
     - (232.58, 49.41)
   * - eco_hold_1426_net
     - u_tile6/load_data0[58], x = 766.67 um
     - (766.85, 49.41)
   * - eco_hold_421_net
     - u_tile6/load_data1[30], x = 823.79 um
     - (823.77, 49.41)
   * - eco_hold_1660_net
     - u_tile7/load_data1[40], x = 947.53 um
     - (947.54, 49.14)

Each buffer sits in the top row of cells under its tile, directly below the
pin that it drives, and the router reaches the pin by a wire on M6 across the
tile's ``VDD`` strap. ``delay_pin`` in ``flow/eco_setup.tcl`` places a hold
buffer at its load pin and legalising moves it into the nearest row, so a
buffer in front of a tile pin always lands there; of the 1,711 buffers, these
six were the ones that the router could not connect cleanly. Not tried here: keeping the ECO's hold buffers out of
the rows just below the tiles' south edge, or placing them away from the
column of the pin they drive, and then the stage again; nor a reroute of the
six nets alone. The top of this round has therefore no ECO database, final
stage, sign-off run, flat timing or own checks.

top-r13 (``runs/layout_r13.rst``), on the next mend's RTL, let the same
stage's reroute run on: it held such shorts from its 6th to its 42nd
iteration and cleared them at its 62nd, so the stop here came too early.

Flat timing
===========

``make flat-timing`` times the top of run top-r1 with all eight copies of the
tile of run tile-r2 (after its ECO) expanded, in ``sta``: both levels' final
netlists, the top's extracted SPEF, and the tile's SPEF read once for each
copy with ``read_spef -path``. Each mode and corner runs in a session of its
own with ``constraints/tcl_top_MODE.sdc`` and propagated clocks
(``scripts/flat_timing.tcl``, two sessions at a time, about 10 minutes and
12 GB each). ``report_parasitic_annotation`` finds 5,047 drivers unannotated in every
session; which nets they drive was not listed, and the sign-off run's own
extraction found every loaded net annotated. A session fails when it finds
a miss, after writing its summary and reports, so the make target fails.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - setup endpoints
     - hold WNS (ps)
     - hold TNS (ps)
     - hold endpoints
   * - func, SS
     - -225.5
     - -23,237
     - 336
     - -15.0
     - -269
     - 42
   * - func, TT
     - -27.3
     - -115
     - 11
     - -40.9
     - -4,971
     - 607
   * - func, FF
     - +79.4
     - 0
     - 0
     - -56.6
     - -22,672
     - 2,060
   * - shift, SS
     - +188.5
     - 0
     - 0
     - -10.2
     - -39
     - 8
   * - shift, TT
     - +373.8
     - 0
     - 0
     - -28.3
     - -1,405
     - 188
   * - shift, FF
     - +478.6
     - 0
     - 0
     - -43.2
     - -9,416
     - 854

The worst setup path at SS is the result bus again, now timed to the tile's
own register: ``res_pair[0]_reg`` to ``u_tile0/res_data[36]_reg`` at
-225.5 ps, against -121.7 ps at the tile's pin in the sign-off run. The
signal reaches tile 0 with about 800 ps of slew, and the tile's first input
buffer then takes 310 ps. The sign-off run, which times the tile by its view,
read this path 104 ps better. The worst hold paths are those of the sign-off
run: the writeback registers into the cluster-table SRAM's write pins
(-56.6 ps at FF) and receive FIFO entries at up to -34 ps. None of the ten
worst hold paths of any session ends inside a tile, but a separate session at
FF (func, ``find_timing_paths`` over every endpoint with a hold slack of 0 or
less) counted 400 of 2,061 inside the tiles. The worst are tile 4's
registers behind its west ports, at -24.7 ps (``u_tile4/clu_out_data[151]_reg``,
``hit_out_data[138]_reg`` and ``hit_out_data[64]_reg``), which take the chain
and the through-bus from tile 3. Tile 3's registers see the clock 40 ps
before tile 4's (the table below), while the tile alone holds only 0.4 ps of
hold slack at FF. The tiles' clock pins must lie closer together than the
36 ps that the top's tree left them, or the tile needs hold margin at those
ports.

Clock arrival at the registers, mean (min to max), in ps:

.. list-table::
   :header-rows: 1

   * - registers
     - SS
     - TT
     - FF
   * - top (6,696)
     - 749.4 (693.0 to 843.4)
     - 576.2 (533.3 to 658.5)
     - 478.1 (442.2 to 553.4)
   * - tile 0 (7,117)
     - 709.0 (667.6 to 749.5)
     - 558.4 (526.0 to 584.0)
     - 472.0 (443.8 to 492.9)
   * - tile 1
     - 737.5
     - 586.9
     - 500.3
   * - tile 2
     - 719.2
     - 561.0
     - 470.5
   * - tile 3
     - 694.7
     - 543.8
     - 457.0
   * - tile 4
     - 735.1
     - 583.7
     - 497.7
   * - tile 5
     - 716.7
     - 560.6
     - 472.1
   * - tile 6
     - 710.1
     - 554.7
     - 466.9
   * - tile 7
     - 733.2
     - 582.3
     - 496.8

The tiles' mean arrivals lie within 42.8 ps of each other at SS (694.7 to
737.5 ps), and from 12 to 55 ps before the top's mean, which is the skew that
the chain and the cluster stream see between neighbours and that the top's
port budgets see against the tiles.

The first sessions stopped in two faults of the script, both mended before
the runs above: a tile-to-tile path search that read a path object after the
next search had freed it (a crash, signal 11, in ``sta`` and in
``openroad``), and ``all_fanout``, which this ``sta`` does not have. The
per-pair tile-to-tile figures and the arrival at the top's port registers
were taken out of the script; the sign-off run measures the port registers
(41.5 ps from the mean at SS).

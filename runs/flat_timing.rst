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

Neighbouring tiles and port registers
-------------------------------------

The script again measures the paths between neighbouring tiles and the
registers on the top's port paths, on the same top-r1 and tile-r2 data. For
each pair of neighbours, ``find_timing_paths`` runs from the clock pins of one
copy's registers to the data pins of the next copy's registers, once for the
worst path and once for the endpoints that miss, and each result is read
before the next search frees it. A hierarchical pin has no arrival in ``sta``,
so the arrival at a copy's ``core_clk`` pin is read at the one leaf load
behind it, the tile's clock input buffer. The wire between them is the same
in every copy. The pin skew of a pair is the next tile's arrival minus the
previous one's and must lie within 10 ps either way
(``FLAT_TILE_SKEW_PS``), the figure that the tile's west-port hold budget
assumes. The registers on port paths are the endpoints of paths from the data
inputs and the startpoints of paths to the outputs. Their latency, taken
midway between early and late as in the sign-off's mean, must lie within 5%
of the period or 30 ps, whichever is larger, of the mean of the clock's
registers. The resets are left out, since their bound ignores clock latency.
A section that misses or cannot run writes a ``FAIL`` line to the summary,
and the session exits with 1 once every report is written. Sessions are
pinned to four threads and took 11 to 14 minutes (func) or 4 minutes
(shift) at about 11 GB.

Unannotated drivers
~~~~~~~~~~~~~~~~~~~

The 5,047 unannotated drivers are the outputs of the clock tree's dummy load
cells (``clkload*``): 513 in each tile copy and 943 in the top. Their outputs
are left open in both netlists, so they drive no net and need no
parasitics. No driver is partially annotated. The nets that cross a tile's
edge are joined across the hierarchical pin by ``sta``. For example, the wire
capacitance of ``clu_pass[7]`` (tile 0 to tile 1) is 0.907 fF, the sum of the
top's 0.676 fF and the tile's 0.093 fF and 0.139 fF on either side. The
script now lists every unannotated driver, accepts only those without a net
and fails on any other, or on a partially annotated one.

Results
~~~~~~~

Every func session passes the annotation check and fails on slack, on the
pin skew of most pairs, and at SS on the port registers. Hold between tiles 3
and 4 misses at FF (-24.7 ps, 393 endpoints) and at TT (-8.8 ps, 26), and
between tiles 0 and 1 at FF (-1.3 ps, 3), which makes 396 of the 400 misses
inside the tiles found before. Setup between neighbours holds 126 ps or more
at SS.

.. list-table:: func mode, paths and clock pins between neighbours (ps)
   :header-rows: 1

   * - pair
     - pin skew SS
     - pin skew TT
     - pin skew FF
     - register skew FF
     - setup SS
     - hold TT
     - hold FF (misses)
   * - 0 to 1
     - +14.1
     - +18.4
     - +21.6
     - +28.4
     - 167.5
     - 16.4
     - -1.3 (3)
   * - 1 to 2
     - +3.7
     - -10.5
     - -19.3
     - -29.9
     - 131.8
     - 78.0
     - 62.6
   * - 2 to 3
     - -34.3
     - -24.7
     - -19.1
     - -13.4
     - 126.8
     - 68.0
     - 46.0
   * - 3 to 4
     - +29.3
     - +32.7
     - +36.0
     - +40.7
     - 160.1
     - -8.8 (26)
     - -24.7 (393)
   * - 4 to 5
     - +2.0
     - -8.9
     - -15.7
     - -25.6
     - 132.9
     - 76.1
     - 59.2
   * - 5 to 6
     - -6.2
     - -5.5
     - -5.0
     - -5.2
     - 142.7
     - 57.4
     - 38.3
   * - 6 to 7
     - +2.9
     - +13.2
     - +19.8
     - +29.9
     - 174.7
     - 26.9
     - 5.9

The register skew is the difference of the two tiles' mean register
arrivals. It follows the pin skew only where the clock pins see similar
slews. The top drives the clock pins of tiles 1, 4 and 7 with 159 to 187 ps
of slew and those of tiles 2, 5 and 6 with 7 to 12 ps, so the tile's input
buffer adds up to 22 ps to the skew of a pair, and the pin skew of a pair
changes sign between corners (tiles 1 and 2). A 10 ps limit on the pins
bounds the skew between registers only if the top also matches the slew at
the tiles' clock pins.

.. list-table:: clock pins of the tile copies (ps)
   :header-rows: 1

   * - tile
     - arrival SS
     - arrival TT
     - arrival FF
     - slew TT
   * - 0
     - 368.9
     - 298.7
     - 257.8
     - 35.9
   * - 1
     - 383.0
     - 317.1
     - 279.4
     - 185.9
   * - 2
     - 386.6
     - 306.6
     - 260.2
     - 8.1
   * - 3
     - 352.4
     - 281.9
     - 241.1
     - 56.0
   * - 4
     - 381.7
     - 314.6
     - 277.1
     - 166.0
   * - 5
     - 383.7
     - 305.7
     - 261.4
     - 9.6
   * - 6
     - 377.4
     - 300.2
     - 256.5
     - 8.4
   * - 7
     - 380.3
     - 313.5
     - 276.2
     - 158.6

The registers on port paths lie within the bar at TT and FF. At SS the top's
98 ``core_clk`` port registers reach 56.8 ps from the mean of all 63,632
``core_clk`` registers, against 50 ps. In the flat view that mean includes
the tiles' registers, which lie earlier than the top's.

.. list-table:: func mode, registers on port paths, largest distance from the clock's mean (ps)
   :header-rows: 1

   * - clock, registers
     - count
     - SS
     - TT
     - FF
     - limit
   * - ``core_clk``, top
     - 98
     - 56.8
     - 36.7
     - 26.3
     - 50
   * - ``core_clk``, tiles
     - 530
     - 45.5
     - 33.7
     - 30.7
     - 50
   * - ``rx_clk``, top
     - 4,224
     - 73.1
     - 49.0
     - 40.9
     - 128

In shift, the paths between neighbours and the clock pins read as in func
(hold -24.7 ps between tiles 3 and 4 at FF), with setup slack over 9 ns at
the 10 ns shift period. The port registers lie within 57.3 ps of the mean,
against the bar of 500 ps. These sessions time only part of the registers.
``sta`` passes no clock edge through a clock gate whose scan enable is held
high, so in shift 6,124 of each tile's 7,117 registers and 3,320 of the top's
6,696 have no clock arrival. The summary counts them as ``unclocked``, and
their paths are timed by the sign-off run only.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Each check was seen to fail once. The annotation, port-register and
neighbour setup checks were run on bad inputs in a scratch folder, with the
script of the last commit, and each session exited with 1.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - annotation
     - tile SPEF without the net of one NOR3 output, func TT
     - ``unannotated_drivers 5055 open_outputs 5047 unexpected 8``, one
       ``_109181_/Y`` in each copy
   * - port registers
     - limit set to 1 ps in a copy of the script, func TT
     - three failures, 33.7, 36.7 and 49.0 ps against 1 ps
   * - neighbour setup
     - shift SDC with both periods set to 300 ps, shift SS
     - setup misses on all seven pairs, -525.3 to -573.2 ps, 438 to 622
       endpoints each
   * - neighbour hold
     - top-r1 and tile-r2, func FF
     - -24.7 ps from ``u_tile3/clu_out_data[151]_reg`` to
       ``u_tile4/clu_out_data[151]_reg``
   * - pin skew
     - top-r1 and tile-r2, func FF
     - six of seven pairs over 10 ps, up to 36.0 ps
   * - a section that cannot run
     - top-r1 and tile-r2, shift SS and TT, before the unclocked registers
       were counted apart
     - ``neighbours: could not run: domain error`` and the same for the
       port registers

The func sessions at TT and FF ran with the script of commit e80e457, which
differs from the last only in counting unclocked registers apart. Func had
none, so their figures stand. The check that an output has fewer than 1,000
startpoints was not seen failing, since no output of top-r1 has more than a
few. The pin arrival is read at the tile's clock input buffer, not at the
pin itself, and no register is counted on a port path that only unconstrained
paths reach. The top's clock tree was not changed, so the hold misses between
tiles 3 and 4 and the pin skew stay open.

Top-e8e with tile-r4
--------------------

``make flat-timing`` ran on the final databases of top-e8e (commit 05173c3,
signed-off tile of tile-r4) with the same script, two sessions at a time,
four threads each, beside the top's sign-off run. Every session reads 3,408
unannotated drivers, all of them outputs with no net (the tree's dummy
loads), and no partially annotated one.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - hold endpoints
   * - func, SS
     - +3.5
     - +13.4
     - 0
     - 0
   * - func, TT
     - +144.8
     - +13.6
     - 0
     - 0
   * - func, FF
     - +203.8
     - -5.9
     - -549.7
     - 303
   * - shift, SS
     - +337.4
     - +13.4
     - 0
     - 0
   * - shift, TT
     - +489.6
     - +16.0
     - 0
     - 0
   * - shift, FF
     - +574.1
     - -1.8
     - -4.9
     - 5

Between neighbours every pair holds setup and hold with no miss (hold 9.0 ps
or more at FF, between tiles 3 and 4), and the clock pins of neighbouring
tiles lie within 8.7 ps of each other at every corner (10 ps allowed; 36 ps
in top-r1). The port registers lie within 23.3 ps (tiles) and 22.7 ps (top)
of the mean at SS; at FF the top's 100 port registers reach 43.9 ps, inside
the 50 ps allowed.

Every hold miss at FF is a path from a load-bus register of the top
(``g_load[k].u_stage``) into a tile, ending at the tile's load-stage
registers (for example ``g_load[6].u_stage.load_data0[8]_reg`` to
``u_tile6/g_slice[0].u_slice.load_eta[0]_reg``, -5.9 ps), and in shift mode
at the tile's ``u_load`` capture gate and ``word_valid_reg``. The top's
sign-off run, which times the tile by its Liberty view, reads +6.5 ps on the
first of these paths and +6.2 ps at worst (``u_tile3/load_data0[43]``).

The difference is in the tile's FF view. Its hold constraint on
``load_data0[8]`` is 123.5 ps (fall), while a session of the tile alone at FF
(``sta``, the tile's final netlist and SPEF, its functional SDC, propagated
clocks) times the same path as 187.3 ps of clock tree plus 6.0 ps of library
hold less 57.9 ps of data path, 135.4 ps after the clock pin, 11.9 ps more
than the view. The flat session agrees with the tile alone: clock at the
tile's register 189.0 ps after its pin, data path 59.3 ps. Writing the FF
model again in a scratch session with plain input delays on that pin (no
reference register) gave the same 123.5 ps, so the SDC's reference pin is not
the cause, and the cause inside ``write_timing_model`` was not found. The
view's ``max_clock_tree_path`` at FF is 184.9 ps, under the 187.3 ps that the
same session times to this register.

Not yet tried: a hold margin of about 12 ps more at the tiles' load inputs in
the top's repair session, or views whose hold constraints are checked against
the tile's own timing before the top uses them. Either reruns the top's ECO
stage (about 90 minutes) or the top from synthesis, and neither has been
run.

Top-e9b with tile-r4, derated views
-----------------------------------

The tile's views now carry the SDC's derates in their setup and hold
constraints (``runs/view_derate.rst``), and the top's ECO round was made
again against them (top-e9b, ``runs/top_e9.rst``; sign-off run top-s9,
SIGNOFF PASS). ``make flat-timing`` ran on the final databases of top-e9b and
tile-r4 with the same script, one session at a time beside top-s9, four
threads each. Every session passes: 3,408 unannotated drivers, all outputs
with no net, and no partially annotated one; no ``FAIL`` line.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold endpoints
   * - func, SS
     - +3.6
     - +11.6
     - 0
   * - func, TT
     - +149.6
     - +12.9
     - 0
   * - func, FF
     - +208.4
     - +3.2
     - 0
   * - shift, SS
     - +338.3
     - +11.6
     - 0
   * - shift, TT
     - +490.2
     - +16.0
     - 0
   * - shift, FF
     - +574.3
     - +4.6
     - 0

The worst hold at FF is +3.2 ps, the figure of the top's sign-off run
(``config_word_data[36]_reg`` to ``u_config.committed[280]_reg``, inside the
top); the load-bus paths into the tiles, -5.9 ps on top-e8e, no longer
miss. Between neighbours every pair holds setup (120.8 ps or more at SS) and
hold (8.8 ps or more at FF, tiles 3 and 4), and the clock pins of
neighbouring tiles lie within 9.2 ps of each other (10 ps allowed). The port
registers lie within 23.9 ps of the clock's mean at SS and 42.5 ps at FF (the
top's 100 ``core_clk`` port registers; 50 ps allowed), and the ``rx_clk``
port registers within 32.9 ps (128 ps allowed).

Top route
=========

Run top-r1 is the top's first pass from synthesis to GDS (flow of commit
a95af75, eight threads). It takes the tile of run tile-r2 with its ECO through
the tile's views, written from the routed tile one corner a session, and the
tile's stream for the merge. The die is 944.136 um by 213.570 um, with 21.6 um
margins at both ends of the tile row.

Stages
------

Synthesis gave 42,521 cells. The scan stitch put the receive domain's four
reset-synchronizer flops, which belong to no lane, on the shortest lane chains
(``flow/scan_stitch_top.py``). The first attempt had stopped there with
"core_rst_rx_n_reg on rx_clk belongs to no lane", since the reset
synchronizers of the reset rework added those flops after the last placed top.

The clock tree stage (``flow/top_cts.tcl``) reads the tile's latency from its
SS view (358.7 ps, in the timing arcs, since the view comes from the routed
tile with propagated clocks), taps the tile clock pins' own root buffer off the
tree near its target arrival, delays the register tree until the tiles meet
the registers' mean, and hangs the SRAM clock pins on the nearest register leaf
after the tree.

::

    register_arrival_ps 667.9 736.3 818.7
    tcl_tile_pin_arrival_ps 334.2 370.0
    tcl_tile_offset_ps -26.8
    fakeram7_128x64_arrival_ps 759.6 772.6
    fakeregfile_128x64_arrival_ps 769.1 799.0

Global route had no overflow (14.9% of the M2 to M7 capacity in use). Its
repair made the worst setup path worse, and detailed routing started anyway,
since this pass was to reach the sign-off command whatever the slack. It took
69 minutes and ended with no violation.

.. list-table::
   :header-rows: 1

   * - stage, SS (hold at SS and FF from global route)
     - WNS
     - TNS
     - setup endpoints
     - hold WNS
     - hold endpoints
   * - clock tree, before repair
     - -155.0 ps
     - -7,333 ps
     - ---
     - -153.0 ps
     - ---
   * - clock tree, after repair (3,644 hold buffers)
     - -83.6 ps
     - -1,247 ps
     - 54
     - -1.5 ps
     - 1
   * - global route, before repair
     - -149.2 ps
     - -6,731 ps
     - ---
     - -90.5 ps
     - 3,472
   * - global route, after repair
     - -202.0 ps
     - -1,650 ps
     - 61
     - -21.2 ps
     - 31
   * - final, extracted (flow's report)
     - -121.7 ps
     - -530 ps
     - 28
     - -56.6 ps (FF)
     - 1,659

Fill took 1,056,874 filler cells. The GDS merge read the tile's stream into
each of the eight tile cells; the two SRAM masters have no stream in the
platform and stay empty cells.

Causes of the misses
--------------------

The worst setup path runs from ``res_pair[0]_reg`` in the result collector to
the ``res_pair`` pins of all eight tiles. One register drives a net along the
whole 900 um row, and after global route the branch to tile 0 arrives with a
slew of 802 ps:

::

    767.2  res_pair[0]_reg/CLK
    859.1  place11202/Y (BUFx24_ASAP7_75t_SL)
   1125.2  rebuffer14371/Y (BUFx24_ASAP7_75t_SL)
   1391.2  u_tile0/res_pair[0] (tcl_tile), slew 801.7
   1189.1  data required time
   -202.0  slack (VIOLATED)

The same broadcast shape holds for ``res_set`` and ``res_read``, and
``res_data`` gathers from all eight tiles into the collector. Neither can be
met by placement alone at 1 GHz over 900 um, so the result bus needs a
register stage per tile or per group of tiles, which is an RTL change.

The other setup groups are the receive FIFO entries (``rx_clk``) into the
unpacker (``core_clk``) at -40 to -50 ps, the through-bus inputs ``hit_in_*``
into tile 0 at -60 ps, where the tile's registers see the clock about 100 ps
before the top's mean arrival that the port budgets count from, and the
outputs from tile 7.

Hold misses at the SRAM write pins. The SRAM clock pins were hung on register
leaves after the tree and arrive up to 105 ps after the launching registers at
FF, against a hold time of 55 ps that the SRAM derate raises by 10%. Global
route read 31 hold endpoints, the extracted layout 1,659 at FF.

The 227 slew misses at SS are long nets whose repair buffers (``place*``,
``wire*``) stand too far apart once routed. Global route repairs setup and
hold but not slew.

Sign-off run
------------

The whole sign-off run on top-r1 (``signoff run signoff/tcl_top.toml -j 8
--record``, 3,731 s, of which DRC took most) ends in SIGNOFF FAIL with 23
checks passed. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - slack
     - fail
     - setup -121.7 ps at SS (28 of 28,901 endpoints), hold -15.0 / -40.9 /
       -56.6 ps at SS / TT / FF (36 / 579 / 1,659 endpoints)
   * - electrical
     - fail
     - 227 pins over the 320 ps slew limit at SS, worst 513.3 ps
       (``place12040/A``)
   * - clocks
     - fail
     - clock-pin slew 76.4 ps at TT on 24 of 10,980 pins (limit 60); port
       registers within 41.5 ps of the mean at SS (core_clk, limit 50) and
       73.1 ps (rx_clk, limit 128); latency 699 ps, skew 143 ps
   * - ir
     - fail
     - VSS 14.69%, VDD 9.85% (limit 1.9%) at 242.35 mW
   * - routing
     - fail
     - one place with two markers (M4 end-of-line keep-out and spacing)
       between VDD and ``load_data0[9]`` at (403.624, 48.849) um
   * - crossings
     - fail
     - 8 read-pointer crossings without an entry and one entry that matched
       nothing (see below)
   * - drc
     - pass
     - 0 judged; 199,619 markers in 15 rules that stock blocks break too, on
       418 of the die's 2,090 windows
   * - lvs, equiv, rtl, structure, gatesim (24 runs), power, grid, macros,
       placement, parasitics, corners, sdc, constrained, exceptions, bench,
       coverage (99.2% lines, 98.4% branches), mutants (96.7%, 95.0% in
       control), levels, goals, size, design, lock
     - pass
     - ---

The crossing entries were written from synthesis names before the top had
been routed. Synthesis keeps one register for the top bit of each receive
FIFO's binary and Gray read counts, so that bit crosses from
``read_binary[3]_reg``, and the shift-mode entry for the resets matched
nothing, since shift mode is not searched. Both entries were corrected after
the run, and ``signoff run --only crossings`` then passed (the run was not
repeated whole).

The port-register windows pass, and the tile is signed off on its own
(``levels`` found its PASS on the same GDS and RTL). The tile abstracts are
empty of cells, so the figures above leave out paths inside the tiles; flat
timing covers those.

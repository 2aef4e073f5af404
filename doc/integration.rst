Integration
===========

``tcl_top`` is delivered as one hard block. It contains eight copies of the
hardened tile ``tcl_tile`` (110.592 um by 165.78 um) in a row along its north
edge, with the eight SRAM macros and the top logic in a 45 um strip along its
south edge. With this tile the top's die is 983.88 um by 221.94 um (run
top-g5). For each tile the strip holds a copy of the load bus's second
register stage (``g_load[k].u_stage``) and a result stage
(``g_result[k].u_stage``). They are meant to stand in the band under their
tile, but the placer does not yet hold them there (``runs/top_r5.rst``).

The tile's figures below come from run tile-r4, the tile after the ECO round
of tile-e2, and from its sign-off runs tile-s5 and tile-s6
(``runs/tile_route_r4.rst``). The top's figures come from run top-r8 after
its ECO round top-e9b, made against the tile's derated views, and from its
sign-off run top-s9 (``runs/top_e9.rst``), unless an earlier run is named;
top-e8e and top-s8g are the round and sign-off run before it
(``runs/top_r8_eco.rst``). Top-r1, named
below for comparison, held the earlier tile of run tile-r2 (105.624 um by
157.410 um) on a die of 944.136 um by 213.570 um, and had neither the load
nor the result stages.

Those runs are signed off: tile-s5 and tile-s6 end in SIGNOFF PASS with 27
checks passed, and top-s9 in SIGNOFF PASS with 29. Flat timing of both
levels meets setup and hold in every mode and corner (hold +3.2 ps at FF,
``runs/flat_timing.rst``), now that the tile's views carry the derates in
their check arcs (Views, below).

The release pass rel-2 (``make signoff`` from an empty build folder,
``runs/release_pass.rst``) repeated the tile exactly (tile-r6, SIGNOFF PASS
in tile-s8) and built the top again as top-r10 with its ECO round top-e10,
signed off in top-s10 (SIGNOFF PASS, 28 checks: setup +3.2 ps, hold
+4.8 ps, 266.3 mW, drop 1.155% and 1.092%). Its die, floorplan, pins, scan
chains and grid are those of top-r8, from the same scripts; where its
figures differ they are given below with its run. Flat timing of top-e10
meets setup and hold everywhere but misses two of the clock limits below at
FF. The clock-pin stage, which now reads three corners, then made top-e10b
in the same build folder (two threshold swaps in the tiles' clock tree),
signed off in top-s11 (SIGNOFF PASS, 28 checks: setup +3.2 ps, hold
+4.8 ps, 266.31 mW, drop 1.155% and 1.092%), on which flat timing meets
every limit (run flat-s11). The views of release 1.0 are those of top-e10b
with the tile of tile-r6.

Pins
----

Every signal pin is a 0.5 um stub at the die edge, at the minimum width of its
layer, on a routing track with a free track on either side. No pin lies on the
north edge.

.. list-table:: ``tcl_top`` pins, run top-e9b (final database, read by query; the pins are those of top-r8)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - west
     - M6
     - ``hit_in_valid``, ``hit_in_data``, at the heights of tile 0's own
       pins
     - 257
   * - east
     - M6
     - ``hit_out_valid``, ``hit_out_data``, at the heights of tile 7's own
       pins
     - 257
   * - east, south strip
     - M6 and M4, alternating
     - ``link_data`` (even bits and ``link_ready`` on M6, odd bits and
       ``link_valid`` on M4)
     - 66
   * - south
     - M3 and M5, alternating from west to east
     - ``rx_lane_valid``, ``rx_lane_data``, ``scan_in``, ``scan_out``,
       ``lost_sectors``, ``core_clk``, ``core_rst_n``, ``rx_clk``,
       ``rx_rst_n``, ``scan_en``
     - 581
   * - ---
     - M9
     - ``VDD``, ``VSS``, 157 straps each (2 um, 6.25 um pair pitch)
     - ---

On the south edge, the cluster lanes 4 to 7 lie under the cluster-table SRAMs
at the west end and the track lanes 0 to 3 under the track-table SRAMs in the
middle, each lane with the ends of its ``rx_clk`` scan chain. The ends of core
chain c lie under tile floor(c/2). The clocks, resets, ``scan_en`` and
``lost_sectors`` lie within 8 um of the die's centre line, with ``core_clk``,
``rx_clk``, ``core_rst_n`` and ``scan_en`` on M3 and ``rx_rst_n`` on M5.

The tile's pins below were read from the final DEF of tile-r4. Offsets are
pin centres from the tile's south-west corner, y on the west and east edges
and x on the south edge.

.. list-table:: ``tcl_tile`` pins, run tile-r4
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - offsets (um)
   * - west
     - M4
     - ``clu_in_*``, ``sum_in_*``
     - 364
     - y = 1.788 to 163.980
   * - west
     - M6
     - ``hit_in_valid``, ``hit_in_data``
     - 257
     - y = 1.872 to 163.920
   * - east
     - M4
     - ``clu_out_*``, ``sum_out_*``
     - 364
     - those of the west inputs
   * - east
     - M6
     - ``hit_out_valid``, ``hit_out_data``
     - 257
     - those of the west inputs
   * - south
     - M3 and M5, alternating from west to east
     - ``load_*``, ``res_*``, ``tile_index``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``core_clk`` (M3), ``core_rst_n`` (M5)
     - 200
     - x = 1.845 to 108.732
   * - ---
     - M6
     - ``VDD``, ``VSS``, 30 straps each
     - ---
     - x = 1.080 to 109.512, y = 4.164 to 160.764 (VDD) and 3.780 to
       160.380 (VSS)

Each west input and its east output share one height and layer, so
neighbouring tiles face each other across the channel and their stream, sum
and through-bus wires run straight. The pins of each layer are spread evenly
over its free tracks, so on M6 they step around the supply straps.

.. list-table:: ``tcl_tile`` south edge from west to east, run tile-r4
   :header-rows: 1

   * - ports
     - layers
     - x (um)
   * - ``scan_in[0]``
     - M3
     - 1.845
   * - ``load_data0``
     - M3, M5
     - 2.316 to 36.225
   * - ``load_config``, ``load_index``, ``load_set``, ``load_tile``,
       ``load_valid``
     - M3, M5
     - 36.972 to 40.860
   * - ``res_pair``, ``res_read``, ``res_set``
     - M3, M5
     - 41.589 to 43.749
   * - ``scan_out[0]``
     - M5
     - 44.316
   * - ``tile_index``
     - M3, M5
     - 44.829 to 45.873
   * - ``core_rst_n``
     - M5
     - 46.236
   * - ``core_clk``
     - M3
     - 46.953
   * - ``scan_en``
     - M5
     - 47.676
   * - ``scan_in[1]``
     - M3
     - 48.033
   * - ``res_data``
     - M3, M5
     - 48.684 to 73.809
   * - ``load_data1``
     - M3, M5
     - 74.556 to 108.189
   * - ``scan_out[1]``
     - M5
     - 108.732

The clock pin lies 8.3 um west of the tile's centre line. Chain 0 has both
ends west of it and chain 1 both ends east of it.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - functional period
     - shift period
     - uncertainty, setup and hold
   * - ``core_clk``
     - tile and top
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
   * - ``rx_clk``
     - top
     - 2.56 ns
     - 10 ns
     - 30 ps, 8 ps

The two clocks are asynchronous. Every path between them is bounded to one
core period, with clock latency ignored, and hold is not checked across them.
The paths from the 4,160 receive FIFO entry bits into the core domain are
bounded to 1.8 ns instead. An entry is read no earlier than two core edges
after the first synchronizer stage has taken the write pointer that covers it,
and 200 ps of the two periods are kept for the clock latencies that the bound
ignores.
Cell and net delays carry a 5% derate either way. Inputs are driven by a
BUFx2_ASAP7_75t_L and outputs see 4 fF, or 10 fF on ``hit_out_*``,
``link_valid`` and ``link_data``.

A port budget is the delay outside the block, counted from the mean clock
arrival at the block's own registers. The SDC takes the register nearest that
mean at every corner as the reference pin (``at_mean_arrival`` of the sign-off
command's ``sdc.tcl``), so a chip-level path has the budget from the block's
mean arrival, not from the clock pin. In run top-r1 the mean arrival at the
top's registers is 699 ps after the port for ``core_clk`` and 486 ps for
``rx_clk`` at SS, and the ``core_clk`` skew is 143 ps. At the clock tree of
run top-c6, on the floorplan of tile-r3, the means are 557.7 ps and 390.8 ps,
and the ``core_clk`` registers spread over 171 ps (``runs/top_r4.rst``). In
sign-off run top-s9 on top-e9b the mean arrival is 570.9 ps (``core_clk``)
and 371.7 ps (``rx_clk``) at SS, and the port registers lie within 22.0 ps
(``core_clk``, 100 registers) and 32.9 ps (``rx_clk``, 4,224) of the mean
(top-s8g on top-e8e: 570.8 ps, 371.5 ps, 22.5 ps and 32.6 ps). In top-s10
on top-e10 the mean arrival is 582.3 ps (``core_clk``) and 364.7 ps
(``rx_clk``) at SS, and the port registers lie within 34.8 ps (99
registers) and 27.6 ps (4,224) of the top's mean. Against the mean of all
``core_clk`` registers of both levels, which flat timing takes, the top's
port registers reached 50.6 ps at FF on top-e10 (50 ps allowed; 42.5 ps in
top-e9b), and reach 48.9 ps at FF on top-e10b (top-s11 reads the same
figures at the top as top-s10), since its swaps clock tiles 4 to 7 earlier:
a margin of 1.1 ps. Its cause stays: the tiles' clock tree routes slower
than the tree stage's estimate, so the tiles' registers, most of the
clock's registers, land late.

In sign-off run tile-s5 the mean arrival at the tile's registers is 254.9 ps
after the clock pin at SS, 199.0 ps at TT and 167.8 ps at FF. Each of the
1,474 port registers lies within 21.1 ps of that mean at every corner (50 ps
allowed), and the clock-pin slew is 34.1 ps at TT (60 ps allowed).

.. list-table:: ``tcl_top`` budgets outside the block, functional mode
   :header-rows: 1

   * - ports
     - clock
     - input, max and min (ps)
     - output, max and min (ps)
   * - ``rx_lane_valid``, ``rx_lane_data``
     - ``rx_clk``
     - 1,100 and 0
     - ---
   * - ``hit_in_*``, ``hit_out_*``
     - ``core_clk``
     - 500 and 0
     - 500 and 0
   * - ``link_ready``, ``link_valid``, ``link_data``
     - ``core_clk``
     - 400 and 0
     - 400 and 0
   * - ``lost_sectors``
     - ``core_clk``
     - ---
     - 400 and 0
   * - ``scan_in``, ``scan_out``, chains 0 to 15
     - ``core_clk``
     - 400 and 0
     - 400 and 0
   * - ``scan_in``, ``scan_out``, chains 16 to 23
     - ``rx_clk``
     - 1,000 and 0
     - 1,000 and 0
   * - ``core_rst_n``, ``rx_rst_n``
     - either
     - 1 ns to every register, no hold
     - ---

In shift mode every port of the top has 2 ns of the 10 ns cycle outside,
each way, with a minimum of 0.

The tile's budgets are set by the tile-to-tile paths, in which the
neighbour's register and its route (A), the channel (C, 10 ps) and this
tile's logic up to its first register (B) add up to 970 ps. The top must keep
the clock pins of neighbouring tiles within 10 ps of each other for the hold
minimums below. They were 0.6 ps apart (2.6 ps over all eight) at the clock
tree of top-c6, up to 36 ps apart in the routed top of top-r1, within
8.7 ps in the routed top of top-e8e, and within 9.2 ps in that of top-e9b
(flat timing, ``runs/flat_timing.rst``). In rel-2 the routed tree put tiles
3 and 4 17.6 ps apart at SS; the ECO round's clock-pin stage
(``flow/eco_clock_pins.tcl``) balances them by threshold swaps in the
tiles' tree, and rel-2's one swap, chosen at SS, left 6.7 ps at SS, 9.2 ps
at TT and 11.4 ps at FF, over the limit. The stage now reads all three
corners; on top-e10b its two swaps leave at most 5.1 ps at SS, 4.7 ps at TT
and 7.2 ps at FF between neighbours (flat timing, runs flat-e10b and
flat-s11).

.. list-table:: ``tcl_tile`` budgets outside the block, functional mode
   :header-rows: 1

   * - ports
     - input, max and min (ps)
     - output, max and min (ps)
   * - ``clu_in_*``, ``sum_in_*``, ``clu_out_*``, ``sum_out_*``
     - 200 and 10
     - 780 and -20
   * - ``hit_in_*``, ``hit_out_*``
     - 550 and 10
     - 550 and -20
   * - ``load_*``, ``res_read``, ``res_set``, ``res_pair``, ``tile_index``,
       ``scan_en``, ``scan_in``
     - 400 and 0
     - ---
   * - ``res_data``, ``scan_out``
     - ---
     - 400 and 0
   * - ``core_rst_n``
     - 450 and 0
     - ---

In shift mode every port of the tile also has 2 ns outside, each way. The
west inputs and east outputs keep their functional minimums of 10 ps and
-20 ps, because the neighbour's clock pin may lie as far away in shift as in
func, and the other ports have a minimum of 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - kind
     - minimum width
   * - ``core_rst_n``, ``rx_rst_n``
     - top
     - active low, asynchronous to both clocks
     - four ``rx_clk`` cycles (10.24 ns), with both clocks running
   * - ``core_rst_n``
     - tile
     - active low, synchronous to ``core_clk``, from one top register
     - set by the top

Each top reset passes a two-stage synchronizer into each domain on both edges,
so a reset port needs to settle within 1 ns and has no hold requirement.
``link_valid`` is 0 from the fourth and ``hit_out_valid`` from the fifth
rising edge of ``core_clk`` at which ``core_rst_n`` is low. Lane words are
taken from the third rising edge of ``rx_clk`` after the later release
(``doc/interface.rst``, Resets).

Scan
----

The chains shift with ``scan_en`` at 1 at 100 MHz, on the clock of their
domain. An SDFH scan flop has a QN output only, so a chain may return its
pattern inverted. The lengths below were read by ``scripts/check_scan.py``,
which shifted a pattern through every chain (``runs/own_checks.rst``), from
the final databases of tile-r4 and of top-e9b, with the tile of tile-r4.
Tile chain 0 returns its pattern as it went in and chain 1 returns it
inverted; at the top chains 1, 3, 5, 7, 9, 11, 13 and 16 to 19 return it
inverted and the others as it went in.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - shift clock
     - flops
     - path
   * - top 0 to 15
     - ``scan_in[c]``, ``scan_out[c]``
     - ``core_clk``
     - 4,068 to 4,070
     - chain c mod 2 of tile floor(c/2), then a share of the top's core
       registers
   * - top 16 to 23
     - ``scan_in[c]``, ``scan_out[c]``
     - ``rx_clk``
     - 536 or 537
     - the write side of receive lane c - 16
   * - tile 0 and 1
     - ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``core_clk``
     - 3,558 and 3,559
     - the tile's own flops

Supply
------

The supply is 0.7 V at TT. It enters from bumps on a 50 um pitch with VDD and VSS
alternating and 16 um pads, every bump whose pad fits on the die, centred on
it (18 by 4 in top-r1, 20 by 5 on the outline of tile-r3 and tile-r4, 750
feed points a net in top-e8e and top-e9b).
In top-r1, M9 straps 1.6 um wide stood in VDD and VSS pairs on a 25 um
pitch, one pair under each bump column. From the flow of the grid's redesign
(``runs/top_ir.rst``) on, M8 and M9 carry 2 um straps on a 6.25 um pair pitch,
so that every pad covers several straps of its own net, each SRAM has a grid
of its own from M5 to M7, and M7 straps (0.544 um on a 10.8 um pitch) join M6
of the tiles and the top logic. The feed points used by the drop analysis and the
sign-off command, five along each bump's strap 4 um apart, are written by
``flow/bumps.py`` to ``signoff/tcl_top_bumps.toml``. The tile's supply pins
are its M6 straps, 0.288 um wide, with a VDD and VSS pair every 5.4 um over
the tile's full core width.

The static drop allowed at full-occupancy power is 2.4% of the supply (3% at
1.25 times that power). The drops of the two levels add, so 0.5% is allowed
inside the tile, from its M6 pins, and 1.9% from the bumps to those pins.
Each SRAM counts 4 mW.

.. list-table::
   :header-rows: 1

   * - level
     - allowed
     - VDD
     - VSS
     - power (TT, workload)
     - run
   * - tile
     - 0.5%
     - 0.364%
     - 0.360%
     - 21.01 mW
     - tile-r4 (tile-s5)
   * - top
     - 1.9%
     - 1.155%
     - 1.091%
     - 266.0 mW, tiles at 21.01 mW each
     - top-e9b (top-s9)
   * - top
     - 1.9%
     - 1.155%
     - 1.092%
     - 266.3 mW, tiles at 21.01 mW each
     - top-e10 (top-s10, rel-2)
   * - top
     - 1.9%
     - 1.155%
     - 1.092%
     - 266.31 mW, tiles at 21.01 mW each
     - top-e10b (top-s11, rel-2, release 1.0)

Both levels meet their shares; the drops add to at most 1.52% against 2.4%
(``doc/power_grid.rst``). Top-r1, on the first grid, read 9.85% and 14.69%.

Tile abstract
-------------

The tile's LEF is written by ``write_abstract_lef -bloat_occupied_layers``
from the routed tile. It is a CLASS BLOCK of the tile's outline (SIZE 110.592
BY 165.78 in tile-r4) with an obstruction on each of M1 to M6 over the full
width, pins apart, so the top routes over a tile on M7 and above only. Note
that the obstructions of tile-r4 end at y = 164.723 um, so a 1.057 um strip
along the tile's north edge is open to the top's router on M1 to M6.

The top's flow reads the LEF with the tile's Liberty, places the eight tiles
in R0 in one row at y = 51.84 um from x = 21.6 um, and keeps margins of at
least 21.6 um at both ends of the row for the wires that turn into tile 0 and
out of tile 7. Each tile starts 7.992 um east of its neighbour's east edge,
snapped down to the 0.432 um grid of the sites and the M3 and M5 tracks.
With tile-r2 every tile pitch was 113.616 um (top-r1). With the tile of
tile-r4, which keeps the outline of tile-r3, the tiles start at these
offsets, so the channels alternate between 7.776 um and 8.208 um, and the
east margin is 21.816 um.

.. list-table:: Tile origins in the top, tile of tile-r4
   :header-rows: 1

   * - tile
     - x (um)
     - channel to the east (um)
   * - ``u_tile0``
     - 21.600
     - 7.776
   * - ``u_tile1``
     - 139.968
     - 8.208
   * - ``u_tile2``
     - 258.768
     - 7.776
   * - ``u_tile3``
     - 377.136
     - 8.208
   * - ``u_tile4``
     - 495.936
     - 7.776
   * - ``u_tile5``
     - 614.304
     - 8.208
   * - ``u_tile6``
     - 733.104
     - 7.776
   * - ``u_tile7``
     - 851.472
     - ---

The top's pin placement stops on a tile in any other orientation, because the
through-bus pins of the top follow the heights of the tiles' pins. The top's
GDS holds the tile's own stream in each of the eight tile cells.

Views
-----

``make views`` writes the views of both levels into ``build/views/`` from
their final databases. The tile's present views were written from the final
database of run tile-r4 (after the ECO round of tile-e2), which is signed off
in tile-s5, and the top's from that of run top-r8 after its ECO round top-e9b
(flow of commit dd08764), which is signed off in top-s9. The top's views hold
the tile of tile-r4. In the release pass rel-2 the top's views were written
again from top-e10 (signed off in top-s10), and then from top-e10b (signed
off in top-s11, the views of release 1.0), with the tile of tile-r6, whose
views are those of tile-r4 byte for byte; the table names the views of
release 1.0, and figures below name their run. Both levels' Liberty views
were written with the views stage of this commit (derated check arcs).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - written by
     - what it leaves out
   * - stream
     - ``tcl_tile.gds``, ``tcl_top.gds``
     - the gds stage from the final DEF (tile-r4 and tile-r6, top-e10b)
     - the two SRAM masters, which have no layout in the platform and stay
       empty cells in the top's GDS
   * - abstract
     - ``tcl_tile.lef``, ``tcl_top.lef``
     - the views stage from the final database (tile-r4 and tile-r6, top-e10b)
     - everything inside the outline, since each used layer is blocked
       across the block
   * - timing
     - ``tcl_tile_SS.lib``, ``_TT``, ``_FF``, and the same for ``tcl_top``
     - the views stage, one corner a session (tile-r4 and tile-r6, top-e10b)
     - paths between registers inside the block, and power. The top's rest
       on the tile's Liberty and on the SRAMs' typical-only models, so they
       are estimates
   * - gate netlist
     - ``tcl_tile.v``, ``tcl_top.v``
     - the final stage (tile-r4 and tile-r6, top-e10b)
     - at the top, the tiles' and SRAMs' contents, fill and taps
   * - parasitics
     - ``tcl_tile_SS.spef``, ``_TT``, ``_FF``, and the same for ``tcl_top``
     - the views stage, one corner a session (tile-r4 and tile-r6, top-e10b)
     - at the top, the wires inside the tiles
   * - constraints
     - ``tcl_tile_func.sdc``, ``tcl_tile_shift.sdc``, and the same for
       ``tcl_top``
     - copied from ``constraints/``
     - the reference registers, which they find in the session from the
       clock tree

Each Liberty file is written in a session with its corner alone, from the
functional SDC with no input drivers and ``scan_en`` left free, so that the
scan arcs exist. With a driver on the clock port, ``write_timing_model``
would add its delay to every arc. The arcs are taken with the propagated
clock tree, so they hold the tree's latency from the clock pin, and the block
is timed from an ideal clock at that pin. The clock pin also carries the
latency as ``min_clock_tree_path`` and ``max_clock_tree_path``, which the
top's clock tree stage reads to balance the tile clock pins against its own
registers.

.. list-table:: Clock tree in the Liberty views, SS
   :header-rows: 1

   * - block
     - clock
     - min (ps)
     - max (ps)
     - run
   * - ``tcl_tile``
     - ``core_clk``
     - 212.4 to 221.6
     - 270.9 to 282.5
     - tile-r4
   * - ``tcl_top``
     - ``core_clk``
     - 506.1 to 539.6
     - 608.1 to 651.5
     - top-e9b
   * - ``tcl_top``
     - ``rx_clk``
     - 318.7 to 337.5
     - 391.5 to 416.0
     - top-e9b
   * - ``tcl_top``
     - ``core_clk``
     - 524.9 to 556.8
     - 624.0 to 667.0
     - top-e10 and top-e10b (rel-2)
   * - ``tcl_top``
     - ``rx_clk``
     - 317.0 to 335.4
     - 384.8 to 407.1
     - top-e10 and top-e10b (rel-2)

The top's Liberty holds only the paths from and to its ports. The SRAMs
have typical timing only, and the top's SDC derates them by 10% at every
corner. The area in each Liberty file is the cells' area (9,725 um2 for the
tile of tile-r4, 89,391 um2 for the top of top-e9b, 89,481 um2 for that of
top-e10 and top-e10b), not the outline's.

``write_timing_model`` leaves out the SDC's derates (5% on cell and net
delays, early and late), so the model's setup and hold constraints are those
of nominal delays. The views stage therefore measures each input's setup and
hold constraint again in the same session, with and without the derates,
checks that the nominal figures equal the model's arcs (within 0.5 ps; they
agree to 0.001 ps), and writes the derated figures into the view
(``flow/view_derate.tcl``, ``flow/view_derate.py``, ``runs/view_derate.rst``).
On the tile this adds 11.0 ps to the hold constraints at FF on average and
17.3 ps at SS; on ``load_data0[8]`` the FF hold constraint becomes 135.4 ps,
the tile's own timing of that path, where the nominal view gave 123.5 ps and
a top timed with it read the load stages into the tiles about 12 ps better
than flat timing. The clock-to-output arcs stay nominal: they are cell delays,
and a user's derates apply to them as to any cell. In the top's views the
setup arcs of the two resets (bounded by ``set_max_delay``) stay as the model
wrote them, since the measurement reads them differently
(``flow/settings/tcl_top.tcl``); each is listed in the views stage's report.

The platform has one extraction rule file, so the three SPEF files of a level
hold the same parasitics and differ only in their date. The via resistances
are the platform's figures, since the technology LEF leaves them out. For a
flat analysis, each tile's SPEF is read with ``-path u_tileN`` under the top's.

The constraints source the sign-off command's ``sdc.tcl`` to find the
reference register of each clock, and they need ``::clock_tree_built`` set
and the clocks propagated, as the flow's final stages do. Without the tree
the budgets count from the ideal clock. Setting ``TIMING_VIEW`` in the
environment leaves out the input drivers of the functional SDCs, as the
views stage does.

The tile's netlist holds its fill, taps and decaps. The top's leaves out fill
and taps and names ``tcl_tile``, ``fakeram7_128x64`` and
``fakeregfile_128x64`` as cells.

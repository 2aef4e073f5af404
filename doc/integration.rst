Integration
===========

``tcl_top`` is delivered as one hard block of 944.136 um by 213.570 um. It
contains eight copies of the hardened tile ``tcl_tile`` (105.624 um by
157.410 um) in a row along its north edge, with the eight SRAM macros and the
top logic in a 45 um strip along its south edge. The figures below come from
the last routed runs, tile-r2 for the tile and top-r1 for the top
(``runs/tile_route.rst``, ``runs/top_route.rst``). The tile is signed off
(SIGNOFF PASS on tile-r2). The top is not, and its open items are listed in
``signoff/pending``.

The tile of run tile-r3 will be 110.592 um by 165.78 um, which moves every
tile pin and enlarges the tile row and the top's die. The result bus between the
collector and the tiles (``res_read``, ``res_set``, ``res_pair``,
``res_data``) will get register stages, which changes the top's timing
figures and its view.

Pins
----

Every signal pin is a 0.5 um stub at the die edge, at the minimum width of its
layer, on a routing track with a free track on either side. No pin lies on the
north edge.

.. list-table:: ``tcl_top`` pins, run top-r1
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
     - ``VDD``, ``VSS``, 37 straps each
     - ---

On the south edge, the cluster lanes 4 to 7 lie under the cluster-table SRAMs
at the west end and the track lanes 0 to 3 under the track-table SRAMs in the
middle, each lane with the ends of its ``rx_clk`` scan chain. The ends of core
chain c lie under tile floor(c/2). The clocks, resets, ``scan_en`` and
``lost_sectors`` lie within 8 um of the die's centre line, with ``core_clk``,
``rx_clk``, ``core_rst_n`` and ``scan_en`` on M3 and ``rx_rst_n`` on M5.

.. list-table:: ``tcl_tile`` pins, run tile-r2
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - west
     - M4
     - ``clu_in_*``, ``sum_in_*``
     - 364
   * - west
     - M6
     - ``hit_in_valid``, ``hit_in_data``
     - 257
   * - east
     - M4
     - ``clu_out_*``, ``sum_out_*``
     - 364
   * - east
     - M6
     - ``hit_out_valid``, ``hit_out_data``
     - 257
   * - south
     - M3 and M5, alternating from west to east
     - ``load_*``, ``res_*``, ``tile_index``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``core_clk`` (M3), ``core_rst_n`` (M5)
     - 200
   * - ---
     - M6
     - ``VDD``, ``VSS``, 29 straps each
     - ---

Each west input and its east output share one height, so neighbouring tiles
face each other across the 7.992 um channel and their stream, sum and
through-bus wires run straight. The clock pin is near the middle of the south
edge, and each scan chain has its ends in its own half.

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
Cell and net delays carry a 5% derate either way. Inputs are driven by a
BUFx2_ASAP7_75t_L and outputs see 4 fF, or 10 fF on ``hit_out_*``,
``link_valid`` and ``link_data``.

A port budget is the delay outside the block, counted from the mean clock
arrival at the block's own registers. The SDC takes the register nearest that
mean at every corner as the reference pin (``at_mean_arrival`` of the sign-off
command's ``sdc.tcl``), so a chip-level path has the budget from the block's
mean arrival, not from the clock pin. In run top-r1 the mean arrival at the
top's registers is 699 ps after the port for ``core_clk`` and 486 ps for
``rx_clk`` at SS, and the ``core_clk`` skew is 143 ps.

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

In shift mode every port of both levels has 2 ns of the 10 ns cycle outside,
each way.

The tile's budgets are set by the tile-to-tile paths, in which the
neighbour's register and its route (A), the channel (C, 10 ps) and this
tile's logic up to its first register (B) add up to 970 ps. The top must keep
the clock pins of neighbouring tiles within 10 ps of each other for the hold
minimums below.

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
pattern inverted. The lengths below were read from the final
databases of tile-r2 and top-r1 by ``scripts/check_scan.py``, which shifted a
pattern through every chain (``runs/own_checks.rst``).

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
     - 3,976 or 3,977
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
it (18 by 4 in top-r1, 20 by 5 from tile-r3's outline on).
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
     - 0.369%
     - 0.364%
     - 18.67 mW
     - tile-r2
   * - top
     - 1.9%
     - 9.85%
     - 14.69%
     - 242.35 mW
     - top-r1

The top misses its share by a factor of five to eight (``doc/power_grid.rst``).

Tile abstract
-------------

The tile's LEF is written by ``write_abstract_lef -bloat_occupied_layers``
from the routed tile. It is a CLASS BLOCK of the tile's outline whose
obstructions cover M1 to M6 over the whole outline, pins apart, so the top
routes over a tile on M7 and above only. The top's flow reads it with the
tile's Liberty, places the eight tiles in R0 in one row at y = 51.84 um from
x = 21.6 um, 113.616 um apart, and keeps 21.6 um margins at both ends of the
row for the wires that turn into tile 0 and out of tile 7. The top's pin
placement stops on a tile in any other orientation, because the through-bus
pins of the top follow the heights of the tiles' pins. The top's GDS holds the
tile's own stream in each of the eight tile cells.

Views
-----

``make views`` writes the views of both levels into ``build/views/``. The
tile's were written by the views stage of run tile-r2, and the top's from the
final database of run top-r1.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - what it leaves out
   * - stream
     - ``tcl_tile.gds``, ``tcl_top.gds``
     - the two SRAM masters, which have no layout in the platform and stay
       empty cells in the top's GDS
   * - abstract
     - ``tcl_tile.lef``, ``tcl_top.lef``
     - everything inside the outline, since each used layer is blocked
       whole
   * - timing
     - ``tcl_tile_SS.lib``, ``_TT``, ``_FF``, and the same for ``tcl_top``
     - paths between registers inside the block, and power. The top's rest
       on the tile's Liberty and on the SRAMs' typical-only models, so they
       are estimates
   * - gate netlist
     - ``tcl_tile.v``, ``tcl_top.v``
     - at the top, the tiles' and SRAMs' contents, fill and taps
   * - parasitics
     - ``tcl_tile_SS.spef``, ``_TT``, ``_FF``, and the same for ``tcl_top``
     - at the top, the wires inside the tiles
   * - constraints
     - ``tcl_tile_func.sdc``, ``tcl_tile_shift.sdc``, and the same for
       ``tcl_top``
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
     - 259.1 to 271.0
     - 352.6 to 364.7
     - tile-r2
   * - ``tcl_top``
     - ``core_clk``
     - 311.3 to 331.3
     - 789.5 to 852.9
     - top-r1
   * - ``tcl_top``
     - ``rx_clk``
     - 388.9 to 414.6
     - 532.6 to 559.7
     - top-r1

The top's Liberty holds only the paths from and to its ports, so the misses inside top-r1
(setup -121.7 ps at SS, hold -56.6 ps at FF) do not show in it. The SRAMs
have typical timing only, and the top's SDC derates them by 10% at every
corner. The area in each Liberty file is the cells' area (10,065 um2 for the
tile, 91,315 um2 for the top), not the outline's.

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

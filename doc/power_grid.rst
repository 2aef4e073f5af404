Power grid
==========

The supply enters from bumps on a 50 um pitch over the whole die, alternating
VDD and VSS, and reaches the cells through straps on M9 down to the M1 and M2
rails of the rows. The static drop allowed per rail is 3% of the supply at
1.25 times the full-occupancy power, which is 2.4% at that power. Because the
drops of the tile and the top add, the budget is split as 0.5% inside the tile,
measured from the tile's M6 supply pins, and 1.9% from the bumps to those pins.
Each SRAM counts 4 mW. The full-occupancy power is taken over the steady
window of the workload run, between ``full_start_ns`` and ``full_end_ns``.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - level
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - reason
   * - M1, M2
     - both
     - horizontal
     - 0.018
     - 0.54 (row rails)
     - the cells' own rails
   * - M5
     - tile
     - vertical
     - 0.12
     - 5.4
     - joins the rails across the rows
   * - M6
     - tile
     - horizontal
     - 0.288
     - 5.4
     - the tile's supply pins, about 14% of M6 (:doc:`specification`,
       Power grid)
   * - M5
     - top
     - vertical
     - 0.12
     - 2.7
     - joins the rails across the rows of the south strip
   * - M6
     - top
     - horizontal
     - 0.288
     - 2.7
     - joins M5 to M7 in the south strip
   * - M7
     - top
     - vertical
     - 0.544
     - 5.4
     - joins M6 of the tiles and the top logic to M8
   * - M8
     - top
     - horizontal
     - 2.0
     - 6.25
     - spreads the bump current along the strip and the tile row
   * - M9
     - top
     - vertical
     - 2.0
     - 6.25
     - takes the bumps; eight pairs to a bump pitch, one centred under each
       column
   * - M5, M6, M7 over each SRAM
     - top
     - vertical, horizontal, vertical
     - 0.12, 0.288, 0.544
     - 1.08, 2.16, 2.16
     - join the SRAM's M4 supply rails to M8

M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um, because
the generator's default arrays break the via spacing rules on those layers.

M8 and M9 carry no signals, so their straps take the widest pair that the
rules allow. A strap is at most 2 um wide, and straps of 1 um or more need
1 um of spacing along their run, so a pair of 2 um straps with 1 um gaps fills
6 um. The pitch of 6.25 um divides the 50 um bump pitch, so every column of
bumps sees the same straps, and each 16 um pad covers two or three straps of
its own net. Each net then covers 32% of both layers, a sheet resistance of
1.25 ohm per square against 6.3 for the 1.6 um straps at 25 um that the first
top used. Each crossing of M8 and M9 holds an array of about 17 by 17 cuts.

An SRAM draws up to 9.6 mW (13.7 mA, the cluster table's with the 4 mW
allowance),
which enters over its 44 VSS and 44 VDD rails on M4. Its own M5 straps at
1.08 um cross each rail, and M6 straps at 2.16 um and M7 straps at 2.16 um
lift the current to M8 inside the macro's outline. M7 is then at its densest
pair pitch, (0.544 + 0.48) x 2 = 2.05 um. Over an SRAM only M5 to M7 carry
signals, and M6 is their only horizontal layer, so the M5 and M6 straps stop
at 29% and 31% of those layers. At 0.54 um and 1.08 um they took 58% and 62%,
and the detailed route of run top-r5 stalled at about 770 violations over
the cluster-table SRAMs, nearly all on M6 (``runs/top_r5.rst``). Over the
cluster-table SRAM of column 0 that gives these arrays on VSS, counted on the
placed top of run top-g5.

.. list-table::
   :header-rows: 1

   * - vias over one SRAM, VSS
     - M4 to M5
     - M5 to M6
     - M6 to M7
     - M7 to M8
     - M8 to M9
   * - strip grid alone (top-r1)
     - 44 (88 cuts)
     - 6 (12)
     - 6 (168)
     - 2 (294)
     - none
   * - SRAM grid at 1.08, 2.16 and 2.16 um (top-g5, present)
     - 352 (704)
     - 128 (256)
     - 64 (1,792)
     - 24 (4,368)
     - 12 (3,672)
   * - SRAM grid at 0.54, 1.08 and 2.16 um (top-ir-r2 to top-r5)
     - 660 (1,320)
     - 465 (930)
     - 124 (3,472)
     - 24 (4,368)
     - 12 (3,672)

The platform gives M8 and M9 no resistance, so the flow's drop analysis
(``flow/top_ir.tcl``) gives them M7's 0.401 ohm per square, the figure that
the sign-off command takes. It sets the tiles and SRAMs to the power that the
sign-off command counts, and runs on the placed top as well as the routed one.

Tile
----

The tile's drop was measured by the sign-off command on the routed tile of run
tile-r4 (sign-off run tile-s5, after the ECO round of tile-e2), fed over its
30 M6 pin shapes of each net, at the workload's power of 21.01 mW (TT).
Tile-r3 read 0.379% and 0.361% at 22.01 mW, and tile-r2 0.369% and 0.364% at
18.67 mW on its smaller outline.

.. list-table::
   :header-rows: 1

   * - net
     - drop at workload power
     - at 1.25 times
     - budget at 1.25 times
   * - VDD
     - 0.364% (2.55 mV)
     - 0.455%
     - 0.625%
   * - VSS
     - 0.360% (2.52 mV)
     - 0.449%
     - 0.625%

.. image:: images/tile_ir_vdd.png
   :width: 160
   :alt: VDD drop of the tile at 1.25 times the workload power

.. image:: images/tile_ir_vss.png
   :width: 160
   :alt: VSS drop of the tile at 1.25 times the workload power

The maps show the worst drop in each square micron at 1.25 times the workload
power, from blue (none) to red (0.625% of the supply, the tile's share at that
power). They were drawn by ``scripts/ir_map.py`` from the per-pin voltages of
sign-off run tile-s5, scaled by 1.25, since a static drop is linear in the
current. The highest drop lies in the west of the tile (VDD at a clock
buffer at x = 21.9 um, y = 60.8 um; VSS at x = 1.3 um, y = 38.3 um).

Top
---

The top feeds its grid from the bumps, given to the sign-off command as
``[power]`` sources in ``signoff/tcl_top_bumps.toml``, which
``flow/bumps.py`` writes from the routed database. The array holds every
bump whose 16 um pad fits on the die, centred on it: 18 by 4 bumps in run
top-r1, 20 by 5 on the die that the tile of tile-r3 gives. The first rule
(columns and rows as whole pitches of the die) left the west cluster-table
SRAMs 47 um from the nearest column and the SRAMs along the south edge 28 um
below the first row. On top-r1's placed top with the new straps, one more
column alone took VSS from 4.73% to 3.22% and VDD from 2.58% to 3.09% (default
activity, 277 mW), since the column moved the rails' alternation over the
cluster table; the worst drop of both nets stays at the cluster table. Each 16 um pad feeds the M9 straps of its own net that
it covers at five points 4 um apart along the pad's length.
Each tile draws the power of its own sign-off run (18.67 mW), and each SRAM
4 mW on top of its Liberty power, which overstates the SRAMs' share.

The drop was measured by the sign-off command on the final database of
top-e9b (run top-r8 after its second ECO round, grid of commit 05173c3,
unchanged since), at the top's workload power of 266.0 mW (TT, counted over
the full-occupancy window from 393 to 2632 ns), in which each tile copy draws
the 21.01 mW of its own sign-off run and each SRAM 4 mW on top of its
Liberty power. The figures and the maps are those of the whole sign-off run
top-s9 (SIGNOFF PASS). The round before, top-e8e, read the same drop at
265.6 mW in its sign-off run top-s8g and in a power and drop run
(``--only power,ir``); the whole run top-s8f, started beside the tile's run
tile-s6, found no tile power (97.5 mW in all) and read 1.127% and 1.056%.

.. list-table::
   :header-rows: 1

   * - net
     - drop at workload power
     - at 1.25 times
     - budget at 1.25 times
   * - VDD
     - 1.155% (8.09 mV)
     - 1.44%
     - 2.375%
   * - VSS
     - 1.091% (7.64 mV)
     - 1.36%
     - 2.375%

.. image:: images/top_ir_vdd.png
   :width: 600
   :alt: VDD drop of the top at 1.25 times the workload power

.. image:: images/top_ir_vss.png
   :width: 600
   :alt: VSS drop of the top at 1.25 times the workload power

The maps are drawn like the tile's, in 2 um pixels, with red at 2.375% of the
supply (the top's share at 1.25 times the power), from the per-pin voltages
of that run scaled by 1.25. The tiles show white, since only their supply
pins belong to the top's analysis. The worst drop of both nets lies at the
track-table SRAMs in the middle of the strip (VDD at
``u_track_table.g_macro[1]``, 468.4, 15.1 um; VSS at ``g_macro[2]``,
515.1, 14.7 um); the cluster-table SRAMs at the west end, where the first
grid missed, now read less. Top-r1, on the first grid (1.6 um M8 and M9
straps at 25 um, no grid of the SRAMs' own), read 9.85% (VDD) and 14.69%
(VSS) at 242 mW and missed the budget by a factor of six to eight at the
west cluster-table SRAMs (``runs/top_ir.rst``).

The present grid was judged by the flow's analysis on the placed top of run
top-g5 (die 983.88 x 221.94 um, 20 by 5 bumps), regridded after its supply
wires and pins were removed, at the default activity (283 mW). On the first
grid that analysis read 1.5 times the sign-off figures above, so it is the
pessimistic of the two. Global routing on each placed top (no clock tree)
ended without overflow.

The strip draws 134 mW on 51,000 um2 (2.6 W/mm2, with the SRAM allowance)
and the tile row 149 mW on 147,000 um2 (1.0 W/mm2), so the strip's M5 and M6
straps stand at 2.7 um, half the tile's pitch. With M8 and M9 given almost no
resistance, VSS on the grid of top-g5 read 1.67% in place of 3.02%, so the
M8 and M9 mesh and the bumps take about 1.35 points and the layers below the
rest. M8 and M9 cannot be made denser, because the deck asks 1 um of
spacing beside any edge of 1 um or longer (M8.S.8, M9.S.8), whatever the
strap's width. Feed points every 1 um along each pad in place of every 4 um
moved VSS only from 3.02% to 2.98%, so the feed model was left as it was.

.. list-table::
   :header-rows: 1

   * - grid, placed top-g5
     - VDD
     - VSS
     - M5, M6 in the strip
     - M7
   * - top-g5 (commit 33f38e8)
     - 2.70%
     - 3.02%
     - 4.7%, 9.2%
     - 10%
   * - strip M5 and M6 at 2.7 um
     - not run
     - 2.28%
     - 8.2%, 18.3%
     - 10%
   * - and M7 at 5.4 um (present)
     - 2.52%
     - 2.20%
     - 8.2%, 18.3%
     - 19%
   * - and SRAM M5 at 0.54 um, M6 at 1.08 um (top-ir-r2 to top-r5)
     - 2.32%
     - 2.02%
     - 9.2%, 19.6%
     - 19%
   * - present, M7 at 10.8 um (not taken)
     - not run
     - 2.10%
     - 9.2%, 19.6%
     - 10%
   * - strip M5 at 1.35 um, SRAM grid of top-g5 (not taken)
     - not run
     - 2.17%
     - 15.3%, 18.4%
     - 19%

The shares are the supply metal's area over the strip (y below 51.84 um) and
over the whole die for M7, SRAM grids included. The signal routing of the top
uses under 0.2% of M7, so M7 at 5.4 um costs little. The global router's M6
capacity fell from 1,231,636 to 1,100,119 and its use rose from 14.9% to 15.4%.

With the grid of top-ir-r2 (SRAM M5 at 0.54 um, M6 at 1.08 um) the tiles
read at most 0.83% and the track-table SRAMs 1.54%. Both nets still miss 1.9% at the cluster table. VSS is worst at the
SRAM of column 0 (14.2 mV at 25.8, 20.9 um). VDD reads 16.3 mV in the logic
at (52.6, 30.0) um and 16.2 mV at the SRAM of column 2 (66.4, 21.3 um), right
under the strip's VSS bump at (66.94, 10.97) um. The strip has one bump row, so each net has a bump every 100 um
along it, and whichever net's bump lands over the cluster table, the other
net carries that table's current 40 to 50 um through M8 and M9.

The cluster-table SRAMs are therefore spread along the strip, one to a bump
pitch, each centred midway between a VDD and a VSS bump column
(``cluster_table_x`` in ``flow/settings/tcl_top.tcl``, centres 25, 75, 125
and 175 um east of the first column). Each SRAM then has a bump of each net
25 um away, and no bump feeds more than two of them. On a placed top with the
present grid, the flow's analysis read 1.70% (VDD) and 1.59% (VSS) against
2.53% and 2.20% with the table packed at the west end, and the worst points
moved to the track-table SRAMs (``runs/top_ir_sram.rst``). Two pairs within
the old span read 2.40% and 2.03%, because two SRAMs still flanked one bump
column.

The sign-off command reads far less than the flow's analysis, because the
workload draws less in the top's own cells than the tool's default activity.
On routed top-r6, with the table still packed, it read 1.57% (VDD, at the
SRAM of column 2) and 1.37% (VSS, column 0) at 263.7 mW (``runs/top_r6.rst``).

.. image:: images/top_ir_place_vdd.png
   :width: 600
   :alt: VDD drop of the placed top-r1 with the grid of top-g5

.. image:: images/top_ir_place_vss.png
   :width: 600
   :alt: VSS drop of the placed top-r1 with the grid of top-g5

The maps show the grid of top-g5 on the placed top of top-r1 (VDD 2.58%,
VSS 4.74%) and were not redrawn for the present grid.

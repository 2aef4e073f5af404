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
     - both
     - vertical
     - 0.12
     - 5.4
     - joins the rails across the rows
   * - M6
     - both
     - horizontal
     - 0.288
     - 5.4
     - the tile's supply pins, about 14% of M6 (:doc:`specification`,
       Power grid)
   * - M7
     - top
     - vertical
     - 0.544
     - 10.8
     - joins M6 of the tiles and the top logic to M8
   * - M8
     - top
     - horizontal
     - 1.6
     - 25.92
     - carries the current between bump columns
   * - M9
     - top
     - vertical
     - 1.6
     - 25.92
     - takes the bumps; two pairs of straps run under each 50 um bump column

M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um, because
the generator's default arrays break the via spacing rules on those layers.
The platform gives M8 and M9 no resistance, so the top's drop analysis in the
flow needs them set to the extraction rules' figures (set_layer_rc 8.4e-3 and
8.9e-3).

Tile
----

The tile's drop was measured by the sign-off command on the routed tile of run
tile-r2 (after its ECO), fed over its 29 M6 pin shapes of each net, at the
workload's power of 18.67 mW (TT).

.. list-table::
   :header-rows: 1

   * - net
     - drop at workload power
     - at 1.25 times
     - budget at 1.25 times
   * - VDD
     - 0.369% (2.58 mV)
     - 0.461%
     - 0.625%
   * - VSS
     - 0.364% (2.55 mV)
     - 0.455%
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
the sign-off run on tile-r2, scaled by 1.25, since a static drop is linear in
the current. The highest drop lies at the west and east edges, furthest from
the M5 straps that end there.

Top
---

The top feeds its grid from the bumps, given to the sign-off command as
``[power]`` sources in ``signoff/tcl_top_bumps.toml``, which
``flow/bumps.py`` writes from the routed database. The array of 18 by 4 bumps
is centred on the die. Each 16 um pad covers one M9 strap of its own net and
feeds it at five points 4 um apart along the pad's length, 180 points a net.
Each tile draws the power of its own sign-off run (18.67 mW), and each SRAM
4 mW on top of its Liberty power, which overstates the SRAMs' share.

The drop was measured by the sign-off command on run top-r1, at the top's
power of 242 mW (TT), which draws 0.35 A at 0.7 V.

.. list-table::
   :header-rows: 1

   * - net
     - drop at workload power
     - at 1.25 times
     - budget at 1.25 times
   * - VDD
     - 9.85% (68.9 mV)
     - 12.3%
     - 2.375%
   * - VSS
     - 14.69% (102.8 mV)
     - 18.4%
     - 2.375%

.. image:: images/top_ir_vdd.png
   :width: 600
   :alt: VDD drop of the top at 1.25 times the workload power

.. image:: images/top_ir_vss.png
   :width: 600
   :alt: VSS drop of the top at 1.25 times the workload power

The maps are drawn like the tile's, in 2 um pixels, with red at 2.375% of the
supply (the top's share at 1.25 times the power). The tiles show white, since
only their supply pins belong to the top's analysis. The drop misses its
budget by a factor of six to eight. It is worst in the strip's west end
(103 mV at the cluster-table SRAMs, 84 mV at x = 50 to 100 um) and around the
track-table SRAMs in the middle (46 mV), and stays under 21 mV elsewhere. Both
places hold SRAMs and the top's densest logic. The likely cause, not yet
confirmed by a run, is that their current reaches the M7 straps only through
the strip's thin M5 and M6 straps (0.12 um and 0.288 um at a 5.4 um pitch) and
the SRAMs' M4 pin rails. Wider straps in the strip and M5 straps of their own
over each SRAM are the changes to try. The current in the
tiles' own grids and their 0.37% are not part of this figure.

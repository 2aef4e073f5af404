Top IR drop
===========

The sign-off run on top-r1 read a static drop of 14.69% on VSS and 9.85% on
VDD against the limit of 1.9%, at 242.35 mW. This record finds the cause by
layer on that run and gives the grid that replaces the first one. Every
figure below was read by OpenROAD's analyze_power_grid on this machine.

Diagnosis
---------

The sign-off run's own scripts (``ir/VSS.tcl``, ``ir/VDD.tcl``) were run again
on ``final.odb`` of top-r1 and reproduced 14.69% and 9.85%. With
``write_pg_spice`` added, each segment's resistance was joined to its current
from ``NET.current.csv``. From the worst pin, the largest current was followed
to a feed point, and its current times resistance was summed by layer. The sum
matched the pin's voltage to 0.01 mV on both nets.

The worst pin of both nets is the cluster-table SRAM of column 0 (x 21.6 to
30.0 um, y 4.3 to 37.9 um), at 102.8 mV on VSS and 69.0 mV on VDD.

.. list-table::
   :header-rows: 1

   * - part of the path
     - VSS (mV)
     - VDD (mV)
   * - M4 rail and M4 to M5 via
     - 7.0
     - 6.0
   * - M5 strap, SRAM rail to M6
     - 14.5
     - 15.7
   * - M6 and M6 to M7 via
     - 3.4
     - 6.7
   * - M7 strap to M8
     - 30.9
     - 0.2
   * - M8 strap
     - 7.5
     - 40.4
   * - M9 strap to the feed point
     - 39.5
     - 0.0

::

    VSS  enter M5 (25.38, 37.39)  95.79 mV
         enter M7 (28.08, 39.42)  77.92 mV
         enter M8 (27.85, 61.86)  47.07 mV
         enter M9 (44.73, 62.81)  39.53 mV, fed at (45.47, 85.51)
    VDD  enter M8 (28.87, 39.92)  40.43 mV
         enter M9 (47.93, 39.18)   0.01 mV

No connection was missing. Every crossing of M7 and M8 in the strip had its
via array, and the VDD and VSS straps sit at the same offsets. VSS is worse
because of the bumps. The only bump row over the strip (y 31.8 um) has a VDD
bump at x 47.1 um, above the cluster table, and the nearest VSS bump at
x 97.1 um. The cluster table's VSS current therefore climbs 22 um of one
0.544 um M7 strap and 23 um of one 1.6 um M9 strap to the VSS bump of the tile
row at (47.1, 81.8) um. VDD reaches its bump over 19 um of one 1.6 um M8 strap.
At 0.401 ohm per square, such a strap has 0.25 ohm per um. Over one SRAM the
strip's grid made only 6 M5 to M6 vias and 2 M7 to M8 arrays on each net.

The tiles' pins read 10.6 to 25.8 mV on VSS and 15.0 to 28.8 mV on VDD, so the
sparse top straps missed the budget over the tile row as well.

Fix
---

M8 and M9 carry no signals, so both now hold 2 um straps with 1 um gaps on a
6.25 um pair pitch, eight pairs to a bump pitch, and each SRAM has a grid of
its own (M5 at 1.08 um, M6 and M7 at 2.16 um, joined to M8). The derivation
is in ``doc/power_grid.rst``. The flow's analysis (``flow/top_ir.tcl``) now
takes the sign-off command's resistance for M8 and M9 and its tile and SRAM
power, and runs on the placed top too.

Each grid was built on the placed top of run top-r1 with its supply wires and
pins removed, fed from the bumps that ``flow/bumps.py`` finds, and analysed at
the default activity (277 mW). On the first grid that analysis read 1.5
times the sign-off figure on both nets (1.51 on VDD, 1.53 on VSS).

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst VSS place
   * - first (sign-off run, routed, 242 mW)
     - 9.85%
     - 14.69%
     - cluster-table SRAMs
   * - first (placed, 277 mW)
     - 14.84%
     - 22.46%
     - cluster-table SRAMs
   * - M8 and M9 at 2 um on 6.25 um
     - 3.38%
     - 5.21%
     - cluster-table SRAMs
   * - and the SRAM grid (taken)
     - 2.58%
     - 4.74%
     - logic beside the cluster table
   * - and M7 on 5.4 um
     - 2.38%
     - 4.42%
     - logic beside the cluster table

M7 on 5.4 um gained 0.3 points for twice the M7 tracks taken, so it was left
out. With the taken grid the tiles read at most 0.94% and the track-table
SRAMs 2.1%. VSS stays at 4.74% (33 mV) in the logic beside the cluster table
and 4.3% at its SRAMs, about 3.1% at sign-off by the ratio above.

What stays open
---------------

The top does not meet 1.9% on VSS, and VDD at about 1.7% by the same scaling
has little margin. M8 and M9 are at their densest, so the remaining remedies
lie outside the grid: a VSS bump over the cluster table, the cluster-table
SRAMs spread along the strip, or a measured SRAM power in place of the 4 mW
allowance.

Not checked: the new grid has not been routed, so neither the sign-off drop
nor the routing check has been run on it. ``signoff/tcl_top_bumps.toml`` still
holds the feed points of top-r1 and must be written again by ``make
top-bumps`` after the next route. The grid was not built at the coming die of
about 984 by 222 um, though every strap follows the die, the core and the
bump settings.

The routing marker of top-r1 (M4 end-of-line and spacing between VDD and
``load_data0[9]`` at 403.624, 48.849 um) lies at a grid via. Where the VDD M5
strap at x 403.5 um meets the M2 rail at y 48.87 um, the M2 to M5 via stack has
an M4 pad 0.007 um from the M4 track at y 48.828 um. The router took that
track from x 369.8 to 483.0 um, dropped to M2 under the stack, and left M4
line ends beside the pad. Every such stack has the same pad, and the router
cleared all the others, so the grid was not changed for it.

Tile clock tree and global route
================================

Runs tile-c1 and tile-g1 took the placed tile of tile-p4 (commit 6686281)
through ``make -C flow tile-cts tile-groute`` at eight threads, with timing
at SS only. Detailed routing was not started.

The clock tree uses BUFx4, BUFx8 and BUFx12f (LVT) with
``set_wire_rc -clock -layer M5``. The tree builder first put its root at the
centre of the sinks, about 60 um from the clock pin, so the port's BUFx2
driver drove that wire at a 109 ps slew; a BUFx12f root buffer now sits at
the pin. After the tree the SDC is read again with ``::clock_tree_built`` set,
so that the port delays follow the mean clock arrival, and setup and then
hold are repaired with a 10 ps hold margin.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - placement (tile-p4)
     - +13.2 / 0
     - +10.7 / 0
   * - after the tree, before repair
     - -20.6 / -259
     - -63.1 / -10,383
   * - after repair (tile-c1)
     - +2.9 / 0
     - +9.4 / 0
   * - global route, before repair
     - -62.2 / -4,209 (236 endpoints)
     - -6.7 / -137
   * - global route, after repair (tile-g1)
     - +0.1 / 0
     - +2.8 / 0

Global routing on M2 to M6 had no overflow on any layer (usage M2 47.7%,
M3 56.6%, M4 33.6%, M5 15.9%, M6 7.6%; 541,453 um of wire). The repair at
global route made 244 resizes, most of them Vt swaps, six buffers and 450
hold buffers.

The open problem is skew. The tree builder puts the 109 clock gates on a tree
of their own and pads the 993 ungated registers with up to six delay buffers,
so the gates' clock pins see about 177 ps and the registers 250 to 410 ps.

::

   insertion delay, registers (SS)   251.5 to 377.5 ps after the tree
   skew, report_clock_latency        126.1 ps after the tree, 133.3 ps at global route
   hold buffers                      2,027 at the tree, 450 more at global route
   clock-pin slew                    68.4 ps worst, at SS

Five other tree settings were tried on the same placement (balanced levels,
no insertion delay, sink clusters of 30 in 40 um and of 10 in 20 um, gate
clusters of 8 in 100 um) and none gave less than 127 ps;
``-macro_clustering_size 1`` crashed OpenROAD. The signoff limit on registers
at ports (5% of the period or 30 ps from the mean, ASAP7) and the 60 ps
clock-slew limit at TT are likely to fail with this tree. Hold at FF, the
shift mode and signoff's timing on this database were not run. The next step
is to place each clock gate with its registers, or to balance the gated and
ungated branches in one tree, before detailed routing.

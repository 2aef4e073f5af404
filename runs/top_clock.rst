Top clock tree
==============

Runs top-c1 to top-c3 took one placed top through the clock tree stage at
four threads, and top-g3 and top-g4 took top-c2 and top-c3 through global
route. The top was built
from the RTL of commit 440e0b8 with the tile views of run tile-r2, by
``make -C flow top-cts`` with the views marked old (``make -o``) so that the
tile was not rebuilt. The clock tree and global route stages were then run
through ``flow/stage.sh`` alone, because the clock-tree settings share
``flow/settings/tcl_top.tcl`` with the floorplan and make would have started
again from the floorplan. Run top-c1 is the tree of commit 440e0b8, and it
repeats top-g2's figures at the tree. Run top-c3 is the tree of this record,
and top-c2 differs from it only in the SRAM target.

Causes
------

The tree builder put the eight tile clock pins and the 45 clock gates on one
macro tree and delayed the register tree to meet it, so the registers saw
the clock 690 to 875 ps late at SS and the tile pins were left 38 ps apart.
The tree builder left the tile pins on leaf nets up to 227 um long, with
up to 166 ps of slew at TT. The SRAM clock pins were hung on the nearest
register leaf after the tree, and at FF they were clocked about 95 ps after
the registers that write them.

Tree
----

The tile and SRAM clock pins are taken off the clock net before the tree
builder runs, so that it builds the register tree alone. Afterwards each gets
a tree of its own, tapped from a register-tree net that drives only buffers.

The tile tree runs along the row just below the tiles. Each tile pin has a
BUFx16f below it, and each buffer above the leaves stands midway between its
two children, with repeaters at most 120 um apart, so every pin sees the
same cells and wire lengths. Its positions come from the tile instances in
the database, so the tile-r3 outline needs no change. The tiles' own latency
is the midpoint of the view's early and late clock-tree arcs (rising edge).
For tile-r2 at SS these are 259.1 and 352.6 ps, so 305.9 ps is used. The
routed tile's own 7,117 registers average 281.3 ps early and 329.7 ps late,
a midpoint of 305.5 ps.

The pins aim at the mean that sign-off uses for port budgets, midway
between early and late arrival over the top's registers, less the tile
latency. The tree is tapped at the clock port's buffer, the earliest net in
reach, and its pins still arrive late. BUFx16f then go in front of the rest
of the register tree at the tap until the tiles are no longer late (five in
top-c2), and a BUFx4 that would overshoot is taken out again, which leaves
the tiles 12.7 ps early.

Each SRAM clock pin has a BUFx8 beside it. It is first tapped at the
registers' mean, then again at the earliest of the registers that launch its
50 worst hold paths into each input (top-c2 took their mean). A tap is chosen by arrival among the
nets within 200 um, and BUFx4 delay buffers take up what the tap leaves
early.

``scripts/tile_clock_pins.tcl`` reads a database in one session for each
corner. It reports each tile pin's arrival, the step between neighbours in
the row and the tile registers' offset from the top registers' mean, and it
fails above 10 ps between neighbours or 50 ps of offset (the port-register
window of 5% of the period). It failed on top-c1 (34.3 ps between tiles 2
and 3 at SS), on top-r1's tree database (33.7 ps), and on a missing
database, and it passed on top-c2 (top-c3 has the same tile tree, and its stage
report reads its pins 2.7 ps apart):

::

    SS, top registers' mean 615.0 ps
    u_tile0       66.465    52.090      295.1      305.9      -14.1          -
    u_tile7      861.777    52.090      292.4      305.9      -16.8        0.4
    SS spread 2.7 ps, worst neighbour step 0.5 ps, worst offset 16.8 ps
    FF spread 2.4 ps, worst neighbour step 0.5 ps, worst offset 6.0 ps
    tile clock pins PASS

Results
-------

Figures are from the placement estimate, with the flow's SS-only repair
already in place, unless stated.

.. list-table::
   :header-rows: 1

   * - figure
     - top-c1
     - top-c2
     - top-c3
   * - register arrival at SS, early to late midpoint, mean
     - 748.5 ps
     - 615.0 ps
     - 616.7 ps
   * - register arrival at SS, late, min to max
     - 690.0 to 874.7 ps
     - 551.1 to 679.7 ps
     - 551.1 to 679.7 ps
   * - tile pins at SS, spread (worst step between neighbours)
     - 38.0 ps (34.3)
     - 2.7 ps (0.5)
     - 2.7 ps (0.5)
   * - tile pins at FF, spread (worst step between neighbours)
     - 31.3 ps (27.7)
     - 2.4 ps (0.5)
     - not measured
   * - tile registers from the top registers' mean, SS and FF
     - -11.9 to -49.9, -16.6 to +14.6 ps
     - -14.1 to -16.8, +3.6 to +6.0 ps
     - -17.2 ps at SS (stage report)
   * - SRAM clock pins from their target at SS
     - -7.6 to +40.2 ps
     - -27.6 to +21.8 ps
     - -3.3 to +16.4 ps
   * - setup WNS at SS (endpoints)
     - -44.6 ps (4)
     - -0.3 ps (1)
     - -0.3 ps (1)
   * - hold buffers at the tree
     - 4,731
     - 3,946
     - 3,866
   * - hold at FF, all endpoints: WNS, TNS (endpoints)
     - -29.1, -11,730 ps (1,532)
     - -42.1, -10,462 ps (1,333)
     - -33.3, -8,287 ps (1,346)
   * - hold at FF, SRAM inputs: WNS, TNS (endpoints)
     - -29.1, -6,590 ps (467)
     - -42.1, -4,762 ps (326)
     - -33.3, -2,414 ps (213)
   * - clock pins over 45 and 60 ps of slew at TT
     - 20 and 12 (worst 166.0 ps, a tile pin)
     - 1 and 0 (51.7 ps, an rx_clk leaf)
     - not measured (1 over 45 ps at FF)
   * - cell area after the tree
     - 8,304 um2
     - 8,196 um2
     - 8,187 um2

The SRAM offsets for top-c1 are its late arrivals (793.8 to 841.6 ps) less
the registers' late mean (801.4 ps), since that flow had no target. The 45
clock gates stay on the tree builder's macro tree in every run.

At global route, against top-g2 (the same tree as top-c1):

.. list-table::
   :header-rows: 1

   * - figure at global route, SS
     - top-g2
     - top-g3
     - top-g4
   * - setup WNS, TNS (endpoints)
     - -80.4, -440 ps (28)
     - -89.4, -947 ps (58)
     - -174.4, -1,069 ps (34)
   * - hold WNS, TNS (endpoints)
     - -5.6, -5.6 ps (1)
     - -24.0, -188 ps (24)
     - -48.2, -640 ps (29)
   * - hold buffers
     - 1,018
     - 858
     - 1,237
   * - cell area
     - 8,413 um2
     - 8,288 um2
     - 8,323 um2

None of the ten worst hold paths at global route ends at an SRAM. They run
from lane 3's divider (``u_writeback.g_lane[3].u_divider``) into lane 2, lane
0 and the writeback tags, and one into ``u_config.committed``. The worst setup
path is ``u_writeback.g_lane[0].u_divider.next_shift[18]_reg`` (-89.4 ps),
then ``res_pair`` into tile 0 (-50.5 ps, against -80.4 ps in top-g2). In
top-g4 the worst setup path runs from a receive FIFO entry
(``g_lane[5].u_fifo.g_entry[6].entry_word[64]_reg``) to ``lost_sectors[4]_reg``
(-174.4 ps), and the worst hold paths are again lane 3's divider into lane 2
(-48.2 ps). Neither touches an SRAM, and top-c3 moved only the SRAM taps
against top-c2, so the spread between top-g3 and top-g4 shows how much the
repair and second route at global route vary from one tree to the next.

Open
----

- The worst FF hold at the tree is still at a cluster-table SRAM (-33.3 ps
  against -29.1 ps in top-c1), though the SRAM misses fall from 467 to 213.
- Global route is worse than top-g2 on setup and hold inside the top's
  registers, whose arrivals still spread over 128 ps. Its cause was not
  traced, and no tree was repeated to separate it from the run-to-run
  spread.
- The tile registers lie 15 ps early at SS and 6 ps late at FF. The tap is
  set at SS alone.
- Detailed route, extraction, flat timing and the sign-off command were not
  run, so whether the SRAM hold at global route now agrees with the extracted
  figure is not shown.
- The stage takes 632 s against 213 s, most of it in the SRAM taps.

Tile clock structure
====================

Runs tile-c2, tile-c3 and tile-g3 took the placed tile of the new outline
(110.592 x 165.78 um, commit 440e0b8) through ``make -C flow tile-cts`` and
``tile-groute`` at eight threads. Tile-c2 used the stock tree of tile-r2,
tile-c3 the clock structure described here (commit 5fc2a0d), and tile-g3 is
the global route of tile-c3. Detailed routing was not run.

Hold buffers of tile-r2
-----------------------

Each hold buffer of tile-r2 was traced to the worst hold path through it
(``find_timing_paths -through``), at SS on the tree's database and at SS and FF
on the global-route database, and classed by its endpoint and startpoint. The
clock branch of each register is the clock gate above it, or none.

.. list-table::
   :header-rows: 1

   * - class
     - at the tree
     - at global route
   * - scan shift (SI), launch and capture behind two different gates
     - 1,221
     - 3,772
   * - scan shift, gated launch into an ungated register
     - 331
     - 243
   * - scan shift, ungated launch into a gated register
     - 252
     - 774
   * - scan shift, both registers behind the same gate
     - 0
     - 51
   * - scan shift from ``scan_in``
     - 5
     - 5
   * - west-port inputs (``clu_in``, ``sum_in``, ``hit_in``)
     - 70
     - 550
   * - south-port inputs
     - 92
     - 165
   * - functional register pairs, behind two different gates
     - 58
     - 149
   * - ``scan_en`` into SE
     - 4
     - 1
   * - total
     - 2,033
     - 5,710

Nine in ten hold buffers sat on scan shift paths, where a register's QN
drives its neighbour's SI directly and the two clocks came from different
branches. No functional path inside one branch and no output port needed a
buffer. The tree builder had put the 109 clock gates on a tree of their own
and their registers 110 to 230 ps below them, since most gates drive 36 to
309 registers spread over much of the tile (a track gate's 78 registers span
60 x 130 um), while it padded the 993 ungated registers with delay buffers to
match.

Structure
---------

``flow/cts.tcl`` now puts every register behind exactly one leaf driver near
it, and lets the tree builder build only the trunk to those drivers.

1. The registers of each clock gate are halved along the longer side of their
   box until a group holds at most 12 registers within 30 um (half
   perimeter). The gate is copied into every group with the same enable and
   test enable, and each copy is placed at its group's centre. The ungated
   registers are grouped alike behind a buffer each. The tile gets 1,041 gates
   (109 originals, 932 copies) and 143 ungated groups.
2. ``repair_design`` buffers the enable and scan-enable nets, which now reach
   up to 15 copies of a gate across the tile (229 buffers on 41 nets). Its
   25% slew margin is for global route, where these nets read up to 23%
   slower than in the placement estimate.
3. ``clock_tree_synthesis -clk_nets`` on the root net builds a balanced trunk
   to the 1,184 leaf drivers (five buffer levels, BUFx4 to BUFx12f). The leaf
   nets are not listed and keep their single driver.
4. The BUFx12f root buffer is placed at the clock pin, as before.
5. Each leaf driver is resized (ICGx1 to ICGx8DC, BUFx2 to BUFx6f) to the
   size whose registers arrive nearest the mean, within the 45 ps slew limit
   of the placement estimate. Two passes resize 1,009 and then 305 drivers.

The first sizing avoids the DC gates. Their clock pin takes 5.7 fF against
2.1 fF, and with them in place the tree builder ran their trunk branches
about 25 ps short, so the register arrivals spread over 101 ps. ICGx1 alone
reaches 70 ps of slew at 6 fF, so the copies start at ICGx2 to ICGx5 by group
size.

``scripts/clock_skew.tcl`` reads a database at one corner with propagated
clocks and reports the spread of the register clock-pin arrivals (late rising
arrivals, placement estimate or a given SPEF) and the worst clock-pin slew,
and exits with 1 above a limit. On tile-r2's tree it reads 82.0 ps and fails
a 40 ps limit (exit 1), and it fails on a missing database.

Results
-------

Timing is at SS from the flow's summaries, before and after each stage's own
repair. Global route repairs hold at SS and FF together with a 10 ps margin.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-r2 (old outline)
     - tile-c2, stock tree
     - tile-c3 / tile-g3
   * - register clock spread, SS (``clock_skew.tcl``)
     - 82.0 ps
     - 105.2 ps
     - 31.7 ps
   * - register clock spread, TT
     - 57.9 ps
     - 73.6 ps
     - 24.3 ps
   * - mean register clock arrival, SS
     - 336.6 ps
     - 339.0 ps
     - 261.7 ps
   * - worst clock-pin slew, SS / TT (placement estimate)
     - 44.4 ps / 39.7 ps
     - 43.2 ps / 39.4 ps
     - 44.9 ps / 30.3 ps
   * - tree, setup WNS / TNS before repair
     - -28.6 / -350 ps
     - -29.5 / -552 ps
     - -7.8 / -12 ps
   * - tree, hold WNS / TNS before repair
     - -63.1 / -10,418 ps
     - -56.9 / -13,997 ps
     - -43.8 / -2,038 ps
   * - tree, setup WNS / hold WNS after repair
     - +3.8 / +9.4 ps
     - 0.0 / +9.6 ps
     - +2.1 / +10.1 ps
   * - hold buffers at the tree
     - 2,033
     - 2,114
     - 286
   * - global route, setup WNS / TNS before repair
     - -58.5 / -3,707 ps
     - not run
     - -58.7 / -7,038 ps
   * - global route, hold WNS / TNS before repair
     - -24.0 / -7,471 ps (4,565 endpoints)
     - not run
     - -20.9 / -2,872 ps (3,016 endpoints)
   * - global route, setup WNS / hold WNS after repair
     - +0.4 / +3.3 ps
     - not run
     - +7.7 / +4.0 ps
   * - hold buffers at global route
     - 5,710
     - not run
     - 3,489

A first global route of this structure, without step 2, ended at +2.2 ps of
setup and +6.9 ps of hold with 3,421 hold buffers, but with 829 ``ENA`` and 544
``SE`` pins over the 320 ps slew limit (up to 5.4 ns), since each copy had been
joined to its gate's own enable net. Step 2 without a margin (commit de7b778)
left 81 pins over the limit at global route (66 ``SE``, 11 ``ENA``, worst
392.5 ps) and took the setup miss before the tree's repair from -127.8 to
-7.8 ps. With the margin, tile-g3 leaves 8 pins over the limit by up to 3.8 ps
(seven data inputs and one ``SE``). Global route had no overflow (32.2% of
the capacity used, 544,474 um of wire).

After the tree's repair the tile holds 75,255 cells and 9,867 um2 of cell
area, against 76,567 cells and 9,724 um2 for tile-c2, since the DC gates and
enable buffers are larger than the hold buffers they save. At global route it
holds 78,766 cells and 10,126 um2.

The hold buffers of the new structure were classed as those of tile-r2, on
the run of commit de7b778, whose tree is that of tile-c3 and whose global
route differs from tile-g3 only in the enable nets' slew margin.

.. list-table::
   :header-rows: 1

   * - class
     - at the tree
     - at global route
   * - scan shift (SI), two leaf drivers
     - 64
     - 2,785
   * - scan shift (SI), one leaf driver
     - 0
     - 118
   * - west-port inputs
     - 29
     - 272
   * - south-port inputs
     - 192
     - 256
   * - functional register pairs
     - 0
     - 11
   * - output ports
     - 0
     - 2
   * - ``scan_en`` into SE
     - 1
     - 1
   * - total
     - 286
     - 3,445

The shift paths remain the bulk, and nearly all of them are repaired at FF.
At the 7,056 scan links, the late capture less the early launch reads 17 to
29 ps at FF (1st to 99th percentile, placement estimate), mostly the 5%
derates on the clock paths, while neighbours in a chain differ by under 5 ps
at SS in nine links of ten. The reconvergence credit covers only the shared
part of the trunk (8.9 ps on the worst shift path read at FF), and clock to
QN is about 30 ps. With the 10 ps repair margin, 2,601 links still fall short
at FF.

Open
----

- Hold buffers at global route stay in the thousands. A chain stitched along
  the trunk's branches, or delay cells for hold as at the top, would cut them.
- Eight pins stay over the slew limit at global route, by up to 3.8 ps.
- Skew and slew here are placement and global-route estimates. Detailed
  routing, the extracted TT slew and the sign-off timing were not run.
- The spread was measured at SS and TT on the tree's database, not at FF and
  not at global route. The flow's global-route latency report takes its
  minimum at FF and its maximum at SS, so its 169.5 ps is no skew figure.
- Equivalence and scan checks were not rerun with the copied gates.

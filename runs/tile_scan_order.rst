Tile scan order
===============

Runs tile-c4, tile-g4, tile-c5 and tile-g5 took the placed tile of tile-c3
through ``make -C flow tile-cts`` and ``tile-groute`` at eight threads, with
the scan chains reordered on the tree's database. Tile-c4 and tile-g4 used
commit 7ae8157, tile-c5 and tile-g5 commit 4d624e8. Detailed routing was not
run.

Cause
-----

``flow/scan_stitch.py`` stitches the chains by location at global placement,
before the tree exists. Of the 7,115 shift links of tile-c3, only 1,154 join
two registers behind the same leaf driver. On every other link the derates on
the unshared clock path (17 to 29 ps of late capture less early launch at FF)
exceed what clock to QN leaves after the 10 ps repair margin, so most of the
3,489 hold buffers of tile-g3 sat on shift links (``runs/tile_clock_r3.rst``).

Order
-----

``flow/scan_reorder.tcl`` runs in ``flow/cts.tcl`` after the leaf drivers are
sized and split and before timing repair. It traces each chain from its
``scan_in`` port and keeps the chain's flops, its length, the net behind
``scan_in`` and the buffer in front of ``scan_out``. The flops are then taken
leaf group by leaf group. The next group is the one whose clock path from the
port shares the most nets with the current group's, so a chain leaves a trunk
buffer's groups only when all of them are done. The last flop is the one
nearest ``scan_out`` that is not a synchronizer's first stage, and the
branches that lead to its group are held back until the rest of the chain is
walked. Ties go to the nearest group, and the flops inside a group are walked
by nearest neighbour. Repeaters left without a load on the old links are
removed (none on this tile).

In tile-c4 only the last group itself was held back. The walk then closed
with two long jumps (185 um and 152 um) whose flops missed the 320 ps slew
limit by up to 52.3 ps at global route, and whose load on a functional
register raised the setup miss before the tree's repair to -84.1 ps.

The ungated leaf nets are now named ``clkleaf_net_N``. They had the names of
their buffers, so the netlist written from any tree database of the new
structure, tile-c3's included, failed to compile in ``check_scan.py`` (143
names declared twice).

Results
-------

Timing is at SS from the flow's summaries, before and after each stage's own
repair, and global route repairs hold at SS and FF together. Link lengths are
Manhattan distances between cell centres on the tree's database.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-c3 / tile-g3
     - tile-c4 / tile-g4
     - tile-c5 / tile-g5
   * - shift links behind one leaf driver, of 7,115
     - 1,154
     - 5,910
     - 5,910
   * - longest shift link, sum of all links
     - 63.8 um, 20,812 um
     - 184.6 um, 22,663 um
     - 70.6 um, 22,425 um
   * - tree, setup WNS / TNS before repair
     - -7.8 / -12 ps
     - -84.1 / -1,139 ps
     - -15.1 / -56 ps
   * - tree, hold WNS / TNS before repair
     - -43.8 / -2,038 ps
     - -43.8 / -2,042 ps
     - -43.8 / -1,982 ps
   * - tree, setup WNS / hold WNS after repair
     - +2.1 / +10.1 ps
     - +0.5 / +10.1 ps
     - +2.0 / +10.1 ps
   * - hold buffers at the tree
     - 286
     - 227
     - 222
   * - global route, setup WNS / TNS before repair
     - -58.7 / -7,038 ps
     - -61.9 / -8,145 ps
     - -61.6 / -7,829 ps
   * - global route, hold WNS / TNS before repair
     - -20.9 / -2,872 ps (3,016 endpoints)
     - -20.5 / -1,400 ps (569 endpoints)
     - -20.5 / -1,381 ps (559 endpoints)
   * - global route, setup WNS / hold WNS after repair
     - +7.7 / +4.0 ps
     - +7.9 / +3.9 ps
     - +6.3 / +5.1 ps
   * - hold buffers at global route
     - 3,489
     - 758
     - 748
   * - pins over the slew limit at global route
     - 8, by up to 3.8 ps
     - 4, by up to 52.3 ps
     - 0
   * - global-route wire
     - 544,474 um
     - 549,062 um
     - 548,922 um
   * - cells, area after global route
     - 78,766, 10,126 um2
     - 75,983, 9,923 um2
     - 75,968, 9,923 um2

Of the 1,205 links of tile-c5 that still join two leaf drivers, 775 join
drivers on one trunk net and 392 drivers one level further up. Each of the 970
hold cells of tile-g5 was followed to its loads and back to its source. About
190 sit on shift links and nearly all the rest behind the west and south input
ports, which the chain order does not touch.

From the reorder's log of tile-c5::

   scan_reorder: chain 0, 3558 flops, 484 links in one leaf group before, 2899 after
   scan_reorder: chain 1, 3559 flops, 670 links in one leaf group before, 3011 after
   scan_reorder: 2 chains, 0 repeaters removed

Checks
------

``scripts/check_floorplan.py tcl_tile`` with ``--aspect 1.4 1.6`` passed on
the cts.odb and groute.odb of tile-c5 and tile-g5 (chains of 3,558 and 3,559
flops, as before). ``scripts/check_scan.py tcl_tile`` passed on both, each
chain's pattern out after as many shifts as it holds flops. On tile-c4 it ran
only on a copy of the written netlist with the leaf nets renamed, and passed.

The reorder stops with an error when a scan input has no single source, when
a chain is shorter than two flops, when ``scan_out`` is not reached from the
chain's last flop, or when flops are lost or left off every chain. On a copy
of the placed tile with one ``SI`` pin cut it stopped with
``no single scan source for clu_out_column_valid\[0\]_reg``.

Open
----

- Detailed routing, extraction and the sign-off timing were not run, nor the
  shift-mode constraints. Shift paths were timed only under the flow's
  functional constraints with ``scan_en`` free.
- Equivalence was not rerun, and ``check_scan.py`` was not run on the top.
- The walk leaves 8 links over 30 um (longest 70.6 um) where a branch is left.
- The hold cells behind the input ports (about 750 at global route) remain.

Preparing the release pass
==========================

Two trials on the way to release 1.0, both stopped by hand when the session
that ran them ended, and neither recorded in ``runs/signoff.csv``.

Tile flow from a clean clone at twelve threads
----------------------------------------------

``make -C flow tile-final tile-views`` in a fresh clone of commit e221382
(empty build folder, the flow's default of twelve threads, beside a CI run
for its first ten minutes and beside the top's release trial below). Up to
the tile's ECO plan it repeats tile-r4 (built at eight threads) exactly: the
same synthesis netlist (byte for byte), the same placement (HPWL 365,621.1 um
after detailed placement), the same tree and global-route summaries, the
same sequence of routing violations (12,206, 1,309, 645, 3, 0) and the same
ECO plan. It was stopped in the ECO's routing.

.. list-table:: stage times, seconds
   :header-rows: 1

   * - stage
     - twelve threads (this trial)
     - eight threads (tile-r4)
   * - synthesis to detailed placement
     - 533
     - 406
   * - tree
     - 243
     - 183
   * - global route
     - 766
     - 755
   * - detailed route
     - 1,450
     - 2,230
   * - ECO plan
     - 97
     - 102

Synthesis, placement and the tree ran beside the CI run, so they read slower
than alone. With the ECO's route (1,287 s at eight threads), its check, the
final stage, the stream and the views still to come, the tile takes about
1.2 hours at twelve threads.

Release bars on top-e9b
-----------------------

``signoff run signoff/tcl_top.toml --release -j 4`` on the signed-off
databases (top-e9b with tile-r4, figures of top-s9 in the record), output
outside ``build/signoff``, to see whether the release bars find anything that
the recorded run did not. Up to the point where it was stopped (about
47 minutes in), every check that had ended passed: lock, size, design,
structure, equiv, bench, coverage, gatesim, rtl, power, crossings, grid,
mutants, placement and lvs (frozen, rebuilt and antenna not applicable).
The timing, DRC, drop, routing, clock and record checks had not ended, so
this is no release verdict.

``--record`` beside ``--release`` is refused (``runs/top_e9.rst``), so the
release is a recorded ``make signoff`` followed by ``make release``.

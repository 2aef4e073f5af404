Tile rebuilt with DC-free leaf sizing (tile-r4)
===============================================

Run tile-r4 is the tile of commit 9e981c0 built with ``make -C flow
tile-final tile-views`` from synthesis on an empty build folder, at eight
threads, in 90 minutes. Its RTL, outline and flow are those of tile-r3 except
that the leaf sizing of ``flow/clock_groups.tcl`` no longer chooses the
ICGx4DC and ICGx8DC clock gates, whose LEF leaves the cell's own V1 unblocked
and so let the router place a via too close to it (tile-r3's one V1.S.2
marker, ``runs/tile_route_r3.rst``). The tile now holds ICGx1 to ICGx5 gates
only (57, 158, 117, 274 and 435).

Synthesis and placement repeated tile-r3 exactly (69,287 cells after
synthesis; +12.4 ps setup, +10.6 ps hold, 70,401 cells and 9,172 um2 after
placement).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - other
     - time (s)
   * - clock tree (tile-c6)
     - +1.5
     - +10.0
     - 253 hold buffers; register clock spread 33.2 ps at SS, worst clock-pin
       slew 44.9 ps (``scripts/clock_skew.tcl``, limit 40 ps, PASS)
     - 183
   * - global route (tile-g6)
     - +2.0
     - +6.5
     - 861 hold buffers, no overflow
     - 755
   * - detailed route (tile-r4)
     - +17.5
     - -6.1 (FF)
     - no router violation, 10 pins over the slew limit
     - 2,230
   * - ECO round (tile-e2)
     - +16.3
     - +1.6
     - 59 edits, no pin over the slew limit, no router violation
     - 1,498

The detailed route ran beside a CI run and took 37 minutes against 27 for
tile-r3. The ECO round split one net (``net9167``, 54 loads, 31 moved to a
new buffer) and put delay buffers ahead of 58 data pins within 3 ps of hold
at FF::

   eco: before setup_wns_ps 17.5 hold_wns_ps -6.1 slew_violators 10
   split net9167: 54 loads, far 65.178 um, 31 moved
   delay g_slice[0].u_slice.cluster_eta[4]_reg/D: hold -6.08 ps, setup 617.9 ps
   eco: after setup_wns_ps 16.3 hold_wns_ps 1.6 slew_violators 0 route_violations 0

Sign-off
--------

The whole sign-off run on the final database (tile-s4, six jobs, 25
minutes) passed 26 checks and failed drc only because the ``tcl_tile:drc``
row of ``signoff/pending`` still stood while nothing failed under it::

   FAIL  drc          3 of 4 items passed, 1340 s
         fail pending/*: nothing fails under the pending row tcl_tile:drc: remove the row
   figures: ... power_mw=21.009 period_ns=1 setup_slack_ns=0.016279 hold_slack_ns=0.002014

The row was removed, and the run repeated as tile-s5 (below). The deck ran on
41 of the die's 204 windows, as in every sign-off run.

The repeated run, tile-s5 (six jobs, 29 minutes, ``--record``), ends in
SIGNOFF PASS::

   SIGNOFF PASS tcl_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=9725.3 wire_length_um=4.3958e+05 power_mw=21.009
   setup_slack_ns=0.016279 hold_slack_ns=0.002014 timed_endpoints=31892

.. list-table::
   :header-rows: 1

   * - figure
     - tile-r3 (tile-s3)
     - tile-r4 (tile-s5)
   * - verdict
     - FAIL, drc (one V1.S.2 marker)
     - PASS
   * - setup / hold slack
     - +4.8 / +3.6 ps
     - +16.3 / +2.0 ps
   * - clock-pin slew at TT, worst port register from the mean (TT)
     - ---
     - 34.1 ps, 18.7 ps
   * - static drop VDD / VSS
     - 0.379% / 0.361% at 22.01 mW
     - 0.364% / 0.360% at 21.01 mW
   * - cell area, wire length
     - 9,870 um2, 441,034 um
     - 9,725 um2, 439,584 um

The tile's views (``make -C flow tile-views``, one corner a session) and its
stream come from this database, and the top of run top-r5 reads them.

Release bars
------------

``signoff run signoff/tcl_tile.toml --release -j 6`` on the same database
(commit a0f9360, output outside ``build/signoff``, not recorded) ended in
SIGNOFF PASS with 28 checks passed (not applicable: frozen, macros, antenna,
rebuilt, levels, faults), at setup +16.3 ps and hold +2.0 ps. The release
bars did not fail the tile's mutants, whose extra bench does not count at a
release (``runs/mutants.rst``).

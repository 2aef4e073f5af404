Layout of the second mends (tile-r8, tile-s11, top-r12)
=======================================================

The unpacker's second mends (``runs/receive_faults_2.rst``) change the top's
RTL, so the top is laid out again from synthesis, and the comment on
``scan_en`` in ``flow/common.tcl``, an input of every flow stage, changed in
the same round, so the tile's flow ran again from its floorplan (its
synthesis does not read that file). Both ran in the build folder of top-r11
at twelve threads, by ``make -C flow tile-final tile-views`` and then
``make signoff`` at commit 2edba08.

Tile
----

tile-r8 repeated tile-r7 (and so tile-r4 and tile-r6): setup +16.3 ps and
hold +1.6 ps at the final stage, no violation, in 80 minutes. The tile's
sign-off run tile-s11, recorded, went beside the top's layout and ended in
SIGNOFF PASS with 27 checks; it wrote the figures of tile-s10 into
``runs/signoff.csv`` unchanged (setup slack 16.3 ps, hold 2.0 ps, 55,996
timed endpoints, 3 exceptions over 8,158 endpoints, max delay 10 ns).

Top
---

Synthesis gives 44,421 cells (45,169 in top-r11; the alignment no longer
orders sector numbers, so the seven 16-bit subtractions are gone). The
synthesis netlist passes every bench run at gate level from three random
starts and from all ones (``signoff run signoff/tcl_top.toml --only
lock,design,gatesim``, whose item on the final netlist could not run before
there is one).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - note
     - time
   * - clock tree
     - +0.1
     - 0
     - +7.8
     - 849 hold buffers (1,042 in top-r11, -10.1 ps there)
     - 1,490 s
   * - global route
     - -11.3
     - -35.9
     - +6.0
     - 9 setup endpoints, 1,542 hold buffers, no overflow on any layer
     - 1,812 s

Detailed routing and the ECO round follow in the same ``make signoff``.

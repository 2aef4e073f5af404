Top global route
================

Run top-g2 (commit 45ac855, four threads) took the top of run top-r1 back to
its floorplan with two changes, and was judged at the clock tree and global
route. Its database was then routed as run top-r2.

The floorplan script had removed every row above the south strip, the 21.6 um
margins beside tile 0 and tile 7 included, so the through-bus port buffers
were placed in the strip, up to 140 um from their ports and tile pins
(``hit_in_data[230]`` saw 26.8 fF and 179 ps of slew at the port). The rows in
the margins now stay, and the port buffers stand beside their ports.

The 802 ps slew on the ``res_pair`` net appears only after global route: at
the clock tree no net breaks the limit, and ``repair_timing`` repairs no slew.
``repair_design`` now runs ahead of ``repair_timing`` after the tree and after
global route, where it mended 61 slew violations.

.. list-table::
   :header-rows: 1

   * - stage
     - run
     - WNS (ps)
     - TNS (ps)
     - endpoints
     - hold WNS (ps)
     - hold buffers
     - overflow
     - cell area (um2)
   * - clock tree
     - top-r1
     - -83.6
     - -1,247
     - 54
     - -1.5 (1)
     - 3,644
     - ---
     - 8,185
   * - clock tree
     - top-g2
     - -44.6
     - -98
     - 4
     - +5.5 (0)
     - 4,731
     - ---
     - 8,304
   * - global route
     - top-r1
     - -202.0
     - -1,650
     - 61
     - -21.2 (31)
     - 1,211
     - 0
     - 8,319
   * - global route
     - top-g2
     - -80.4
     - -440
     - 28
     - -5.6 (1)
     - 1,018
     - 0
     - 8,413

The top-r1 figures come from its own eight-thread run; its clock tree stage,
repeated at four threads, gave the same figures, and its global route was not
repeated at four threads.

What still fails at global route:

- ``res_pair`` into tiles 0 to 2, -80.4 ps on 6 endpoints. The collector sits
  at x = 617 um, 556 um from tile 0, and the top's registers are clocked about
  50 ps after the tiles' own flops, mostly through the 5% derate over
  insertion delays of about 860 ps (top registers) and 440 ps (tile pins).
  The tile's own setup at ``res_pair`` is 142 to 155 ps.
- The divider's ``stage_divisor`` to ``next_shift``, -43.3 ps, where hold
  repair put a 108 ps HB4 delay cell on a setup-critical path.
- ``link_ready`` into ``in_flight`` (-13.7 ps), ``load_index`` and
  ``load_tile`` into tile 0 (-11.9 and -3.7 ps), and smaller misses of up to
  -6.2 ps.
- Hold, -5.6 ps at the cluster-table SRAM's write pins, whose clock joins the
  register tree late.

The stage repairs on the first global route and then routes the whole design
again, since incremental rerouting stopped on GRT-0229; the second route
undid part of the repair (-56 to -80 ps here, -95 to -202 ps in top-r1).

Tried and not kept, each judged at global route unless stated:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - clock nets on M4 to M7 at global route
     - -208.4 ps, 33 endpoints, hold -26.0 ps (57) after the second route,
       though insertion fell by about 50 ps and the repair reached -28.7 ps
       before it
   * - the same with ``repair_timing -skip_buffer_removal``
     - -119.7 ps, 33 endpoints, hold -26.4 ps (47)
   * - the same with a second ``repair_design`` after the second route
     - -119.9 ps, 45 endpoints, hold -0.5 ps (2)
   * - the broadcast registers moved to mid-row after the tree
     - -180.7 ps at the clock tree: an INVx11 was left driving all eight tiles
       with 1,232 ps of slew
   * - a fence at mid-row for the 14 registers that drive all eight tiles
     - +11.0 ps on ``res_pair`` at the clock tree, but -100.2 ps and 101
       endpoints at global route, with the worst paths moved into the
       unpacker and the register skew widened to 612 to 909 ps
   * - ``clock_tree_synthesis -balance_levels``
     - obsolete (CTS-0132), no change

Run top-r2
----------

The global-route database of top-g2 was routed in detail (eight threads,
60 minutes, no violation after the sixth stubborn-tiles pass) and filled, and
the flow's final report read the extracted layout at SS and FF. The sign-off
command, GDS, drop analysis and flat timing were not run on it.

.. list-table::
   :header-rows: 1

   * - flow's final report, extracted
     - top-r1
     - top-r2
   * - setup WNS, TNS (SS)
     - -121.7 ps, -530 ps
     - -62.3 ps, -312 ps
   * - setup endpoints
     - 28
     - 22
   * - hold WNS, TNS
     - -56.6 ps, -19,533 ps
     - -52.7 ps, -20,397 ps
   * - hold endpoints
     - 1,659
     - 1,937
   * - slew violations
     - 227
     - 79

Setup and slew improve, and hold at the SRAM write pins stays as it was,
since neither change touched the SRAM clocks. An earlier attempt at this
route was killed by the kernel for lack of memory while three flat-timing
sessions and a sign-off run shared the machine.

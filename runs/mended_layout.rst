Layout of the mended top (rel-3, begun)
=======================================

The unpacker's mends (``runs/receive_faults.rst``) change the top's RTL, so
the top is laid out again from synthesis. The build folder of rel-2 did not
survive the machine's replacement, and both levels were built again from an
empty build folder at commit 2628199 (flow files and RTL as at c5b1b02), the
flow at twelve threads. The tile's RTL and flow are unchanged. top-r11 was
stopped in its ECO round and not finished: the second mends of
``runs/receive_faults_2.rst`` changed the RTL again, and top-r12 lays the top
out anew (``runs/layout_r12.rst``).

The tile (tile-r7, tile-s10)
----------------------------

``make -C flow tile-final tile-views`` (16:47 to 18:07 UTC on 2026-12-26,
80 minutes, beside the bench and mutant runs of the unpacker) gave the final
summary of tile-r4 and tile-r6 again: setup +16.3 ps, hold +1.6 ps in the
flow's extraction, with the ECO plan's report reading as tile-r4's (before:
setup +17.5 ps, hold -6.1 ps, ten slew violators; the split of net9167 and the
hold buffers; after: +16.3 ps, +1.6 ps, none). Stage times (seconds): synthesis 72, global placement 303, tree
193, global route 801, detailed route 1,521, ECO plan 134, ECO route 997,
ECO check 146, final 138, views 128, 107 and 98.

tile-s10 (``make signoff-tile``, three jobs, beside the top's layout) ends in
SIGNOFF PASS with 27 checks passed, the first tile run with the
``scan_enable`` mode. Its figures in ``runs/signoff.csv`` equal tile-s9's
(setup +16.3 ps, hold +2.0 ps, 21.01 mW) except those that the mode adds:

.. list-table::
   :header-rows: 1

   * - figure
     - tile-s9
     - tile-s10
   * - exceptions
     - 2
     - 3
   * - excepted endpoints
     - 0
     - 8,158
   * - timed endpoints
     - 31,892
     - 55,996
   * - longest ``set_max_delay``
     - none
     - 10 ns

The 8,158 excepted endpoints are the scan enables of the tile's 7,117 scan
flops and 1,041 clock gates. The latest of them is reached 1.89 ns after the
port at SS (slack 8.06 ns against the 10 ns bound, ``timing/scan_enable/SS/
setup.rpt``, path group ``scan_en``), 1.45 ns at TT and 1.21 ns at FF. The
run took 88 minutes, most of it in the timing audits of the three modes.

The top to its route (top-r11)
------------------------------

``make -C flow top-gds top-final`` began at 18:08 UTC.

.. list-table::
   :header-rows: 1

   * - figure
     - top-r11
     - top-r10 (rel-2)
   * - cells after synthesis
     - 45,169
     - 45,124
   * - after the tree: WNS, hold buffers
     - -10.1 ps, 1,042
     - -25.4 ps, 840
   * - register tree at SS: earliest, mean, latest arrival
     - 561.4, 583.9, 653.6 ps
     - 567.9, 591.5, 646.5 ps
   * - tile clock pins: arrival, skew between tiles
     - 301.3 to 303.5 ps, 2.3 ps
     - 301.0 to 303.8 ps, 2.8 ps
   * - after global route: WNS, hold WNS, hold buffers, overflow
     - -14.3 ps, -13.7 ps, 1,377, 0
     - -15.6 ps, ---, 1,268, 0
   * - detailed route: markers, antenna violations, time
     - 0, 0, 3,690 s
     - 0, 0, 3,182 s
   * - threshold swaps on the routed top (``eco_vt.tcl``): before, after
     - -58.5 ps, +3.1 ps with 72 swaps (hold -43.0 ps)
     - -49.3 ps, +4.0 ps with 28 swaps (hold -43.6 ps)
   * - ECO repair and whole reroute (``eco_setup.tcl``)
     - 3,647 hold buffers, 6 resized cells; estimated before the reroute
       +5.6 ps setup, +7.5 ps hold; the reroute of 60,057 nets ended with 0
       violations at its first attempt; 3,675 s
     - 4,861 hold buffers; after the reroute +2.4 ps setup, -0.8 ps hold;
       3,720 s
   * - threshold swaps on the reroute
     - -20.7 ps to +3.8 ps with 21 swaps, hold +0.2 ps
     - 1 swap, +3.9 ps setup
   * - the ECO plan (``eco.tcl``)
     - 21 delay edits, all on receive FIFO entry registers of lane 3 (hold
       +0.23 to about +3 ps at FF, setup about 1,208 ps), no slew split
     - five split edits on tile inputs

Stage times (seconds): synthesis 41, global placement 452, scan stitching 58,
detailed placement 356, tree 1,364, global route 1,788, detailed route 3,690.
The ECO round began at 20:18. Its repair session, reroute, swaps and plan
were done by 21:31, and the plan's reroute (``top_eco_route.tcl``, the whole
top again with the 21 delay buffers) was running when the session's work
stopped at about 21:45. Its result, the clock-pin stage, the final stages and
the views remain, and the stages before it are saved in the build folder.

Gate-level simulation
---------------------

``signoff run signoff/tcl_top.toml --only gatesim -j 2`` on top-r11's
synthesis netlist: all twelve bench runs pass from three random starts and
from all ones (12 of 13 items, 197 s). The thirteenth item, the final
netlist, could not run, since the top has no final database yet, and the
check failed for it.

CI
--

``.ci/run`` in clean clones with an empty HOME passed on c5b1b02 (rc 0,
about 18 minutes, beside the top's detailed route) and on deeda02 (rc 0,
beside the top's reroute).

Not run: the top's ECO round to its end, its final stages, its sign-off run,
flat timing and the own checks on it, and the ``scan_enable`` mode and
floorplan check on the routed top.

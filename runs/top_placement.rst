Top placement
=============

The top was placed by ``make -C flow top-place`` with the eight tiles as
abstracts of the placed tile (LEF and a Liberty view per corner, each written
in a session of its own), the eight SRAM macros along the south, and
``constraints/tcl_top_func.sdc``. The die is 922.5 um by 213.6 um: the tile
row along the north with 7.99 um channels, and a 45 um strip along the south
for the SRAMs and the top logic.

The first placement (15:41 in the working build, RTL before the early-load
change) read -148.8 ps on 10 endpoints; its paths were not kept. The run
top-p2 missed by 28.6 ps on two endpoints:

::

   slack_ps endpoints  cells  logic  start -> end
      -28.6         2     15     10  link_ready -> u_collector.in_flight_reg/D

``link_ready`` has an input budget of 400 ps and then passes through ten
levels of the collector's credit count. Every tile boundary path met with the
placed tile's views; the tightest was ``core_rst_n`` into tile 0 at +3.1 ps.
This is within the 50 ps asked of placement. The views come from an unrouted
tile with ideal clocks, so these figures are estimates until the tile is
routed.

The run top-p3 (commit 6686281 with the tile views of tile-p4) read -27.8 ps
on the same two endpoints, with hold at +15.7 ps at SS. ``check_floorplan.py``
passed on it: 16.6% utilization of the top's own area, 12,780 scan flip-flops
on 24 chains (399 or 400 top flip-flops on each of chains 0 to 15 after the
tile's 3,558 or 3,559, and 536 or 1,060 on the receive chains 16 to 23).


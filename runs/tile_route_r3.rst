Tile on the outline of the RTL freeze
=====================================

Run tile-p5 placed the tile of commit 440e0b8 on the outline derived in the
specification (110.592 um x 165.78 um, from tile-r2's placed area at 52%),
with the west-port hold budgets for 10 ps between neighbouring tiles' clock
pins and one scan stitch for both levels. The placed tile reads::

   check_floorplan: tcl_tile from build/tcl_tile/place.odb, die 110.592 x 165.780 um
   (aspect 1.499), core 108.432 x 163.620 um, utilization 52.1%, 1442 pins,
   7117 scan flops, chains 0: 3558, 1: 3559
   wns_ps 12.4  hold_wns_ps 10.6  cells 70401  cell_area_um2 9172

The clock structure (tile-c3, tile-g3) and the scan order (tile-c5, tile-g5)
were designed on this placement (``runs/tile_clock_r3.rst``,
``runs/tile_scan_order.rst``).

First route, tile-r3a
---------------------

The global-route database of tile-g3 was routed in 26 minutes (eight threads)
and ended with no violation. The ECO stage then stopped, as it must when Vt
swaps cannot mend a pin::

   eco: before setup_wns_ps -2.3 hold_wns_ps -1.3 slew_violators 59
   eco: after setup_wns_ps 6.4 hold_wns_ps -1.3 slew_violators 58
   Error: eco.tcl, 79 eco: pins still over the slew limit: _112978_/B ...
   {g_slice[0].u_slice.g_track[0].u_load_gate.u_icg_15/SE} ...

Of the 58 pins, 43 were scan-enable pins of the copied clock gates and 15 data
inputs, where global route had left 8. Global route repaired setup and hold
only, so slew and capacitance are now repaired there too, with a 20% margin,
and the hold margin went from 10 to 12 ps (commit ca95273). The same run's
netlist also declared 143 names twice, since each ungated leaf buffer and its
net were both called ``clkleaf_N``, which Icarus refuses; the nets are now
``clkleaf_net_N``. Tile-r3a was not used further, and the global route with
the slew margin alone (tile-g3b) was stopped in detailed routing once the
scan order had been settled.

Tile-r3
-------

Run tile-r3 is the flow of commit 33f38e8 from the clock tree on: the clock
structure, the scan chains reordered along the tree, and global route with
the slew margin (+6.3 ps setup, +5.1 ps hold, no pin over the slew limit, no
overflow, as in tile-g5).
Detailed routing took 27 minutes (eight threads) and ended with no
violation. The ECO stage then stopped on seven scan-enable pins of copied
clock gates, whose net the Vt swap of its BUFx24 driver could not bring
under the limit, with hold at -0.5 ps (FF)::

   eco: before setup_wns_ps 3.8 hold_wns_ps -0.5 slew_violators 7
   eco: swap wire9139 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL
   eco: after setup_wns_ps 3.8 hold_wns_ps -0.5 slew_violators 7
   Error: eco.tcl, 79 eco: pins still over the slew limit:
   {g_slice[0].u_slice.g_track[0].u_load_gate.u_icg_16/SE} ...

The scan-enable net reaches the 1,041 gate copies through buffers that the
tree stage adds with a 25% slew margin, and routing on it lengthened seven
branches past the limit. Mending it needs buffers on the routed database (an
ECO round with incremental routing) or more margin on the enable nets at the
tree. Tile-r3 has no final database, views or sign-off run yet, so tile-r2
stays the signed-off tile.

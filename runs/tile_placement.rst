Tile placement
==============

The tile was taken through synthesis, scan swap, floorplan, grid, global
placement, scan stitching, repair and detailed placement by
``make -C flow tile-place``, with the SDC ``constraints/tcl_tile_func.sdc``
and eight threads. Three runs decided the structure of the compare stage.

tile-p1 and tile-p2
-------------------

The first run missed by 47.9 ps on 432 endpoints. The worst paths ran from
``clu_in_set`` through the set multiplexers of all 16 slices to the pass-2
distance registers, and a second group ran from ``core_rst_n``, which masked
the local sums in front of the 28-bit chain adder. The reset was moved onto
the registers of the local terms, the distance increment moved one stage
later, and the tile's internal control was split from the ``clu_out``
registers. The second run missed by 33.7 ps on 58 endpoints.

tile-p3
-------

The third run, on the tile RTL of commit 0a22998 and the grid with a 5.4 um
M6 strap pitch, missed by 147.1 ps.

::

   slack_ps endpoints  cells  logic  start -> end
     -147.1        64     38     19  clu_in_set -> g_slice.u_slice.hit_reg/D
      -68.8       217     33     14  clu_in_set -> g_slice.u_slice.offset_reg/D
      -24.4        54      5      1  clu_out_data_reg/QN -> clu_out_data

``clu_in_set`` selects between the two register sets in every slice within
the compare cycle and fans out to about 1,600 multiplexer selects. The placer
built about 200 ps of serial buffering on it ahead of the compare logic.
``repair_design -buffer_gain 4`` and ``set_max_fanout 20`` made it worse
(-260 ps and -221 ps), so the fix is in the RTL: the stream is registered
first and compared from a copy whose set select is registered once per slice,
and the chain stage adds the carry-save pair with a 3:2 compressor in front of
the chain adder, which keeps the tile's timing contract unchanged. The change
from tile-p2 to tile-p3 was not isolated; both the RTL and the grid changed
between them.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - endpoints
     - cells
     - area (um2)
   * - tile-p1
     - -47.9
     - -9,127
     - 432
     - 76,911
     - 9,674
   * - tile-p2
     - -33.7
     - -531
     - 58
     - 75,088
     - 9,606
   * - tile-p3
     - -147.1
     - -13,162
     - 337
     - 76,647
     - 9,751

tile-p4
-------

The fourth run, on commit 6686281, registers the stream twice (for
``clu_out`` and for the compare, with the set select registered three times in
each slice) and adds the carry-save pair in the chain stage. Before repair the
worst slack was -21.2 ps on six endpoints, and 44 cell swaps closed it. After
detailed placement the worst groups were:

::

   compare copy -> pass-2 found flag        +13.2 ps
   load weight times time                   +19.8 ps
   set copy -> found                        +26.4 ps
   set copy -> pass-1 mask                  +37.6 ps
   clu_out_data register -> pin             +67.1 ps (was -24.4)
   sum_in -> sum_out                        +80.7 ps

The synthesized tile grew from 65,413 to 69,287 cells, mostly window
multiplexers now inside each slice, while the placed tile shrank from 76,647
to 70,387 cells because repair no longer buffered the set select. The margin
is thin for a run with ideal clocks; splitting the compare copy between the
two halves of the slices is the next step if the clock tree takes it.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - endpoints
     - cells
     - area (um2)
   * - tile-p3
     - -147.1
     - -13,162
     - 337
     - 76,647
     - 9,751
   * - tile-p4
     - +13.2
     - 0
     - 0
     - 70,387
     - 9,167

Hold was not repaired in these runs (+10 ps at SS, the FF corner not run).

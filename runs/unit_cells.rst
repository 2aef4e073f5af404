Cells by unit
=============

Both levels lie above their cell limits, and the flat netlist does not show
which units hold the cells. ``make unit-cells`` (``scripts/unit_cells.py``
with ``scripts/unit_cells.tcl``) therefore runs the flow's synthesis twice on
the same RTL, with the same SS libraries, dont-use list, ABC script and delay
target. One run is flat as in the flow, and the other reads the RTL with
``read_slang --keep-hierarchy`` and never flattens, so that every instance
keeps a module of its own. The tile enters the top as a black box from its
RTL. The script fails when a synthesis fails or an expected unit is missing.

The run below used the RTL of commit fd059dc and the scripts of commit
3bdc745, at one thread per Yosys run with two runs at once. Both levels take
about 90 s. The flat counts equal the flow's own synthesis of the same RTL
(``flow/synth.tcl``, run beside it), 69,287 for the tile and 42,505 for the
top. An earlier draft without the flow's register renaming gave 69,226 for
the flat tile, because the renaming changes the order in which ABC reads the
netlist, and the step is kept for that reason.

::

   g_slice[*].u_slice                           tcl_tile_slice              16   62,720  64.2%
     g_slice[*].u_slice.g_test[*].u_test        tcl_tile_pair_test          64   39,744  40.7%
   total, hierarchy kept                                                         97,709
   total, flat synthesis                                                         69,287
   kept over flat                                                               +28,422 +41.0%
   ...
   u_writeback                                  tcl_writeback                1   15,681  34.4%
     u_writeback.g_lane[*].u_divider            tcl_divider                  4   10,380  22.8%
   total, hierarchy kept                                                         45,563
   total, flat synthesis                                                         42,505
   kept over flat                                                                +3,058  +7.2%
   unit_cells: PASS every expected unit found

The unit tables are in the specification (Size). To find where the kept
netlist grows, the kept run was repeated once with ``flatten`` inserted just
before flop mapping, so that the generic synthesis kept the hierarchy and ABC
saw one flat module. That copy of the script was not committed.

.. list-table::
   :header-rows: 1

   * - level
     - flat
     - hierarchy kept, flattened before mapping
     - hierarchy kept
   * - tile
     - 69,287
     - 70,053
     - 97,709
   * - top, tiles and SRAMs excluded
     - 42,505
     - 42,451
     - 45,563

Nearly all of the difference therefore comes from mapping each module on its
own, and little from sharing or constants across boundaries. The kept counts
are a guide to the shares of the units, not to what removing a unit would
save.

The failure was seen on a scratch copy of the tree in the build folder, with
the chain instance renamed in ``rtl/tcl_tile.sv`` and a stray token added to
``rtl/tcl_unpacker.sv``. Both runs exited with 1::

   unit_cells: FAIL unit missing or changed: tcl_tile u_chain: 0 instances, 1 expected
   unit_cells: FAIL tcl_top synthesis (flat) exited with 1, see ../bad_out/tcl_top/flat/yosys.log
   unit_cells: FAIL tcl_top synthesis (kept) exited with 1, see ../bad_out/tcl_top/kept/yosys.log

Not checked: the kept netlists are counted only, with no timing or
equivalence check. ``--keep-hierarchy`` is marked experimental in the Yosys
SystemVerilog front end. The expected units are listed in the script and must
be edited when a unit is added or renamed, while a new unit that is not listed
is still counted and printed but not required. The top's figures will change
with any later RTL change to the top and are to be rerun then.

Rerun at the last RTL change
----------------------------

``make unit-cells`` ran again at commit c761e43, on the RTL of commit 9e981c0
(the last RTL change: load and result stages beside the tiles and the
collector's gather register), in a separate build folder. The tile is
unchanged (69,287 flat, 97,709 kept). The top comes to 45,108 flat and
47,939 kept; the flow's own synthesis of the same RTL in run top-r8 counts
45,124. The new units are the load stages (8 instances, 2,200 cells) and the
result stages (8 instances, 920 cells); the collector fell from 3,889 to
3,536 cells and the scheduler from 5,080 to 4,813 as the stages took over
their last registers::

   g_lane[*].u_fifo                             tcl_rx_fifo                  8   11,840  24.7%
   g_load[*].u_stage                            tcl_load_stage               8    2,200   4.6%
   g_result[*].u_stage                          tcl_result_stage             8      920   1.9%
   u_collector                                  tcl_result_collector         1    3,536   7.4%
   u_scheduler                                  tcl_sector_scheduler         1    4,813  10.0%
   u_writeback                                  tcl_writeback                1   15,566  32.5%
   total, hierarchy kept                                                         47,939
   total, flat synthesis                                                         45,108
   kept over flat                                                                +2,831  +6.3%

The figures of ``doc/specification.rst`` (Size) are taken from this run.

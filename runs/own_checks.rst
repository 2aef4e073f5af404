Own checks
==========

The sign-off command does not shift the scan chains, look for unknown control
outputs after reset, count threshold flavours or hold either level to its
floorplan targets, so the project checks these itself. Each check reads a
database, ``build/<design>/final.odb`` unless ``TILE_DB`` or ``TOP_DB`` names
another, and exits with 1 when a rule is broken or when it cannot run: a
missing database, tool or Liberty file, a tool error or time-out, or output
that it cannot read. ``make own-checks`` runs them all and goes on past a
failure.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - rule
   * - ``check-scan``
     - ``scripts/check_scan.py``
     - a pattern shifted into every chain comes out after exactly as many
       shifts as the chain holds scan flops
   * - ``check-reset``
     - ``scripts/check_reset.py``
     - no control output is unknown after the resets, in the netlist and in
       the RTL
   * - ``check-vt``
     - ``scripts/check_vt.py``
     - SLVT cells are at most 35% of the logic cells of each level
   * - ``check-floorplan``
     - ``scripts/check_floorplan.py``
     - the tile's cells fill 50% to 56% of its core and its die is 1.4 to 1.6
       times as tall as it is wide, besides the floorplan rules of
       ``make test-floorplan``; the top's eight tiles lie in one row along
       the north edge with channels of at most 10 um and no cell under them,
       the receive lanes on the south edge, the link list on the east edge,
       and M8 and M9 carry supply only

Scan chains
-----------

The scan flops exist only in the placed database, so ``scripts/netlist.py``
writes the netlist with ``write_verilog`` and walks each chain back from its
``scan_out`` port through repeaters, scan flops and tile instances, which
gives the chain's flop count and its number of inversions (every ``SDFH``
flop inverts, because the cell has only ``QN``). The cell models are made at
run time by ``yosys read_liberty`` from the typical Liberty files that the flow
reads. The clock gates are written out in ``scripts/models/clock_gate.v``
because the Liberty describes them by a state table, which yosys skips. Cells
without outputs (taps, fill) become empty modules, the SRAMs use the models in
``rtl/macro/``, and at the top every tile instance runs the tile's own
netlist.

The bench holds ``scan_en`` at 1, the only case setting of the shift SDC,
keeps the resets released and the other inputs at 0, and runs both clocks
together at 100 MHz. Every chain gets a 16-bit pattern that holds the chain's
index, followed by zeros. The chain passes when the pattern comes out after
exactly its flop count of shifts, inverted when the chain inverts an odd
number of times, and only the fill value follows it.

``write_verilog`` names a net by its own name, so a net that carries the name
of a port it is not on is joined to that port in the written netlist. The
check fails on any such net, renames it in its own copy and simulates the
rest, so that the chains are still judged.

Resets
------

The bench runs the clocks at their functional periods and holds every reset
for ten cycles of the slowest clock (25.6 ns at the top, 10 ns in the tile).
This is more than the four cycles that the interface asks for, so that a
synchronizer without an asynchronous clear has also taken the reset in before
the release. While the resets are held, every input other than the clocks,
the resets and ``scan_en`` is unknown. The resets are released 0.3 ns off any
clock edge, the inputs go idle (``link_ready`` at 1, everything else at 0),
and 200 ``core_clk`` cycles follow. Unknown inputs during the reset make a
register without reset show even where its idle input would clear it.

.. list-table::
   :header-rows: 1

   * - level
     - control output
     - known from
   * - ``tcl_top``
     - ``link_valid``, ``hit_out_valid``, ``lost_sectors``
     - the release
   * - ``tcl_tile``
     - ``clu_out_valid``, ``hit_out_valid``
     - the release
   * - ``tcl_tile``
     - ``clu_out_column_valid``
     - the first ``core_clk`` edge after the release

The outputs known from the release are those that the specification clears
while the reset is held. ``clu_out_column_valid`` has no reset and is read
only with ``clu_out_valid``. The same bench runs on the RTL.

Threshold flavours and tile floorplan
-------------------------------------

``check_vt.py`` counts the logic cells of one level by the suffix of their
master (``_SL``, ``_L``, ``_R``). Cells without signal pins (taps, fill and
decaps) and macros are not counted, which gives the highest share. A master
of no known flavour fails the check.

``check_floorplan.py`` takes ``--utilization`` and ``--aspect`` windows. The
utilization is the area of the standard cells, taps included and fill and
decaps left out, over the core area less the macros. The aspect is the die's
height over its width.

Results on the placed databases
-------------------------------

The final databases do not exist yet. Each figure below comes from the
detailed-placement databases, run with ``make own-checks
TILE_DB=build/tcl_tile/place.odb TOP_DB=build/tcl_top/place.odb``, which took
7 minutes (4.3 of them the top's scan simulation).

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - scan, tile
     - ``build/tcl_tile/place.odb``
     - pass: chain 0 of 3,558 flops, chain 1 of 3,559, each pattern out after
       exactly that many shifts
   * - scan, top
     - ``build/tcl_top/place.odb`` with the tile from
       ``build/tcl_tile/place.odb``
     - fail: all 24 chains shift correctly (chains 0 to 15 hold 3,957 to
       3,959 flops each, of which 399 or 400 are the top's, chains 16 to 19
       hold 536 and chains 20 to 23 hold 1,060), but 16 nets are named like
       ports that they are not on
   * - reset, tile
     - ``build/tcl_tile/place.odb``
     - pass in the netlist and in the RTL, every control output 0 at the end
   * - reset, top
     - ``build/tcl_top/place.odb`` with the tile from
       ``build/tcl_tile/place.odb``
     - pass in the netlist and in the RTL
   * - SLVT share, tile
     - ``build/tcl_tile/place.odb``
     - pass: 44 of 70,387 logic cells (0.1%)
   * - SLVT share, top
     - ``build/tcl_top/place.odb``
     - pass: 49 of 47,445 logic cells (0.1%), tiles not included
   * - tile floorplan
     - ``build/tcl_tile/place.odb``
     - fail: utilization 57.5% (0.4 points of it taps), die 105.624 um by
       157.410 um, aspect 1.490

The 16 nets are the tiles' scan outputs. ``flow/scan_stitch.py`` cuts each
from the top port ``scan_out[c]`` that it drove and connects the port to the
top's last flop of the chain, but the tile's net keeps the name
``scan_out[c]``. The written netlist then reads::

   tcl_tile u_tile0 (...
       .scan_out({scan_out[1],
       scan_out[0]}),
   ...
   assign scan_out[0] = \scan_out[0]12948 ;

so that every tile's scan output and the top's last flop drive one port.
With the names kept (``--keep-names``) chains 0 to 15 never give their
pattern and chains 16 to 23 pass. The database itself is connected correctly.
The stitch step must give the cut net a name of its own before the top's
final netlist is written.

The tile's cells fill 57.5% of its core against the window of 50% to 56%. The
floorplan was sized for 52%, and placement repair added buffers and larger
cells on top of it. ``make test-floorplan`` still accepts up to 15 points
above the floorplan's target, so it passes on the same database.

Results on the final databases
------------------------------

The same checks on the final databases of runs tile-r2 (after its ECO) and
top-r1, with ``make check-scan-tile check-reset-tile check-vt-tile
check-floorplan`` and ``make check-scan-top check-reset-top check-vt-top``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan, tile
     - pass: chain 0 of 3,558 flops, chain 1 of 3,559, each pattern out after
       exactly that many shifts
   * - scan, top
     - pass: all 24 chains, 3,976 or 3,977 flops on chains 0 to 15 (the
       tiles' and the top's), 537 or 536 on the receive chains 16 to 23; the
       net naming fault found on the placed top is gone
   * - reset, tile
     - pass in the netlist and in the RTL
   * - reset, top
     - pass in the netlist and in the RTL; ``link_valid``, ``hit_out_valid``
       and ``lost_sectors`` known from the release
   * - SLVT share, tile
     - pass: 572 of 79,779 logic cells (0.7%)
   * - SLVT share, top
     - pass: 938 of 53,201 logic cells (1.8%), tiles not included
   * - tile floorplan
     - fail: utilization 63.1% against 50% to 56%, die 105.624 um by
       157.410 um, aspect 1.490

The tile's utilization grew from 57.5% placed to 63.1% routed with the hold
buffers of global route (5,710) and the clock tree.

Bad inputs
----------

Each check that the project writes was run once on an input made to fail it.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.py``
     - placed tile with ``clu_in_valid`` moved to the north edge
     - exit 1, "port clu_in_valid is on the north edge, expected west"
   * - ``scripts/check_floorplan.py``
     - placed tile with one scan input disconnected
     - exit 1, "scan flop best_group\[0\]_reg has no scan input", 1,304 scan
       flops on no chain
   * - ``scripts/check_floorplan.py`` with the windows
     - placed tile with its die made square
     - exit 1, "die aspect is 1.000, expected 1.4 to 1.6"
   * - ``scripts/check_floorplan.py``, the top
     - placed top of commit 2628199 as it stood (the check's first version)
     - exit 1, seven channels of 7.776 and 8.208 um against the setting's
       7.992 um (tiles snapped to the 0.432 um grid) and a port buffer beside
       tile 0 taken for a cell in the tile row; the check now allows the grid
       step and the rows beside the row's ends, and the same top passes
   * - ``scripts/floorplan_faults.py`` (``make check-floorplan-faults``)
     - six bad copies of the same placed top: tile 3 moved 20 um south,
       tile 7 moved 3 um east, a cell moved into a channel,
       ``rx_lane_valid[0]`` on the east edge, ``link_ready`` on the west
       edge, an M8 wire on ``link_ready``
     - each refused with its own message ("not on the row along the north
       edge", "channel ... is 10.776 um", "lies under the tile row or in its
       channels", two "is on the ... edge, the floorplan puts it ...",
       "routed above M7"); exit 0
   * - ``scripts/check_scan.py``
     - tile netlist with the scan input of one flop tied to 0
     - exit 1, "chain 1: pattern never out"
   * - ``scripts/check_scan.py``
     - tile netlist with one flop left out of its chain
     - exit 1, "chain 1: pattern out inverted after 3558 shifts"
   * - ``scripts/check_scan.py``
     - the top's netlist as written, names kept
     - exit 1, chains 0 to 15 "pattern never out"
   * - ``scripts/check_reset.py``
     - tile netlist with the reset input of the ``clu_out_valid`` register's
       gate tied to 1
     - exit 1, "clu_out_valid is unknown after the release, first in cycle 0"
   * - ``scripts/check_vt.py``
     - placed tile with 28,142 LVT cells swapped for their SLVT twins
     - exit 1, "SLVT is 40.0% of the cells, at most 35% allowed"
   * - ``check-scan``, ``check-vt``
     - no ``final.odb``
     - exit 1, "no database build/tcl_tile/final.odb"
   * - ``scripts/check_scan.py``, ``scripts/check_reset.py``
     - ``FLOW_HOME`` unset, and a 3 s time-out
     - exit 1, "FLOW_HOME is not set" and "iverilog ran past 3 s"
   * - ``tb/tcl_tb.sv``
     - a stand-in of ``tcl_top`` that replays the expected links, with a word
       corrupted, a must sector skipped, data changed while ``link_ready`` was
       low, and no link word for 3,000 cycles
     - BENCH FAIL in each, naming the sector, word, expected and received
       words; a skipped may sector passed, as it should
   * - ``tests/test_model.py``
     - copies of the model with one rule broken each (tie to the higher
       index, phi without the wrap, rounded refined time, buffer by sector
       number, a wrong header kind ending its packet at once, and eight more)
     - at least one test failed for every break but one, binding the
       configuration at acceptance, which gives the same links as binding at
       the lane-0 header because lane 0 holds its later words until the
       sector is decided
   * - ``flow/gate.tcl`` after global placement
     - the tile's global placement before the flow ran ``global_connect``
       after placement: the placer's timing buffers had no supply
     - exit 1, "25308 supply pins are unconnected"; the flow now connects
       them after each placement stage
   * - the flow's check for constraints that match nothing
     - an SDC line naming a port that does not exist
     - ``[WARNING STA-0366] port 'nosuchport' not found`` in an OpenROAD
       session; the make step that fails on that line was not itself run on
       a bad SDC
   * - receive FIFO overflow assertion
     - a unit bench that writes DEPTH + 1 words
     - the assertion fired
   * - reset synchronizer assertion (output moves only at a rising edge)
     - the synchronizers as they were, clearing both stages asynchronously
     - fired in ``rx_reset``, ``reset_mid_packet`` and ``reset_align``
   * - bench run ``reset_mid_packet``
     - the FIFO's start-flag history cleared during reset, so the first word
       after a release counts as a start word
     - the FIFO overflow assertion fired in this run, ``rx_reset`` and
       ``core_reset``
   * - bench run ``reset_align``
     - the unpacker before the lane alignment
     - the FIFO overflow assertion fired on lane 1 at 1068 ns
   * - the model's alignment tests
     - copies of the model with the alignment off, with the sector numbers
       compared without the wrap, and with the alignment never ending
     - with the alignment off three tests failed and ``reset_align`` no
       longer generated; each other copy failed one test
   * - ``tests/fifo_peak/run.py``
     - the design before the writeback change, where ``rx_phase`` overflows a
       FIFO; a copy that reports each FIFO as 3 deep; a copy with the
       monitor left out
     - exit 1 in each: "run rx_phase did not pass", "a receive FIFO filled
       up" with 3 of 3 on both lane kinds, "run workload reported no FIFO
       peak"
   * - ``tb/tcl_tb.sv``, sector number of each link word
     - the design before the sector number was added to its words
     - BENCH FAIL in every run at the first word, "link word ... names
       sector 0080, expected sector 0 numbered 0a4e"
   * - ``link_stall``
     - copies of the unpacker that bind a dropped sector's configuration, or
       write a dropped sector's words
     - a link mismatch in a later sector, and the track table's assertion,
       respectively
   * - ``tests/test_model.py``, dropped sectors
     - model copies that bind a dropped sector's configuration, or accept a
       sector that a lane dropped
     - ``test_dropped_sector_binds_no_configuration`` failed, and both
       storage tests failed, respectively
   * - bench run ``reset_framing`` (``reset_mid_packet`` and ``reset_align``
       combined)
     - the merged design before the track buffer counted as free in the
       cycle of ``sector_drop``
     - BENCH FAIL at 10338.5 ns, "link word 3d00000007000000 names sector
       3d0e, expected sector 97 numbered 3d0d"
   * - ``test_packet_without_storage_takes_no_part_in_alignment``
     - the merged model, in which a packet dropped for want of storage
       still took part in the alignment
     - the test failed, sectors 8 and 9 linked where 7 is lost and 9 linked

The stand-in, the broken model and RTL copies, the broken netlists and
databases and the unit benches were scratch files and are not kept.

Results on the final databases (top-e8e, tile-r4)
-------------------------------------------------

``make own-checks`` ran on the final databases of the signed-off tile
(tile-r4) and of the top after its ECO round (top-e8e, commit 05173c3),
beside the top's sign-off run and flat timing.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan, tile
     - pass: chain 0 of 3,558 flops (not inverting), chain 1 of 3,559
       (inverting), each pattern out after exactly that many shifts
   * - scan, top
     - fail at first: the simulation ran past its 600 s time-out at shift
       3,672 of 4,094, with the machine loaded by the sign-off run and flat
       timing; run again alone (``make check-scan-top``, 10 min 17 s in all)
       it passed: 24 chains, 69,389 flops, chains 0 to 15 of 4,068 to 4,070
       flops, chains 16 to 23 of 536 or 537, each pattern out after exactly
       that many shifts
   * - reset, tile
     - pass: ``clu_out_valid``, ``hit_out_valid`` known from cycle 0,
       ``clu_out_column_valid`` from cycle 1, in the netlist and the RTL
   * - reset, top
     - pass: ``link_valid``, ``hit_out_valid`` and ``lost_sectors`` known from
       cycle 0 in the netlist and the RTL
   * - threshold flavours
     - pass: SLVT 0.7% of 73,771 logic cells in the tile, 0.5% of 56,512 in
       the top (35% allowed)
   * - floorplan, tile
     - pass: die 110.592 x 165.780 um (aspect 1.499), 52.1% after placement
       and 55.2% in the final database

The top's scan simulation took 4.3 minutes on the placed top-r1 and over ten
minutes on top-e8e, whose chains are longer by the load and result stages
(4,068 against 3,957 flops) and whose netlist holds the ECO's delay buffers;
its 600 s time-out is too close for a loaded machine, which is listed as
open. The time-out was not changed.

Results on top-e9b
------------------

``make own-checks`` ran on the final databases of top-e9b (the top's second
ECO round, ``runs/top_e9.rst``) and tile-r4, alone on the machine, with the
scripts of commit dd08764. Every check passed except the top's scan
simulation, which ran past its 600 s time-out (``check_scan: FAIL tcl_top:
vvp ran past 600 s``): the netlist holds 3,409 delay buffers of the ECO
round, against 1,875 in top-e8e. The time-out was then raised to 1,800 s
(``scripts/check_scan.py``, commit e221382), since ``make signoff`` now runs
the own checks beside the top's sign-off run, and ``make check-scan-top``
passed beside a CI run and a tile flow run in 13 min 59 s (10.7 GB).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan, tile
     - pass: 2 chains, 3,558 and 3,559 flops
   * - scan, top
     - pass at the 1,800 s time-out: 24 chains, 69,389 flops with the tiles'
       (16 core chains of 4,068 to 4,070, 8 receive chains of 536 or 537)
   * - reset, tile and top
     - pass, in the netlist and the RTL
   * - threshold flavours
     - pass: SLVT 0.7% of 73,771 logic cells in the tile, 0.5% of 58,046 in
       the top (35% allowed)
   * - floorplan, tile
     - pass: 52.1% after placement, 55.2% in the final database, aspect
       1.499

Not checked
-----------

The scan check shifts only. It does not capture with ``scan_en`` at 0, and it
does not check the shift timing, which the sign-off command's shift mode
covers. The tile's control outputs are registers of its inputs, so the reset
check finds a missing reset there only because the inputs are unknown during
the reset. The reset check does not follow a sector through the design, and
it does not check the values of the control outputs, only that they are
known.

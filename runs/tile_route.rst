Tile routing and first sign-off run
===================================

Run tile-r1 took the tile from the placement of tile-p4 through the clock tree,
global route with hold repair at SS and FF, detailed routing, fill and GDS
(``make -C flow tile-final`` at eight threads, commit 770591a), and the whole
sign-off command then ran on the result (``signoff run signoff/tcl_tile.toml``
at four cores).

Global route now repairs hold at SS and FF together. The fast corner added
5,779 hold buffers to the 2,033 of the tree, and left +0.3 ps of setup and
+2.1 ps of hold, with no overflow. The clock tree itself is built with SS
alone, because the tree builder stops with CTS-0118 (no master for its dummy
loads) when two corners are loaded.

Detailed routing on M2 to M6 took 69 minutes and ended clean::

   [INFO DRT-0199]   Number of violations = 15593.
   [INFO DRT-0199]   Number of violations = 1879.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Fill needs both flavours, since a gap takes the implant of its neighbours
(DPL-0050, no fillers found for SLVTN).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile-r1
     - limit
   * - setup slack, SS
     - -11.6 ps, 7 endpoints
     - 0
   * - hold slack, FF
     - -4.8 ps, 1 endpoint
     - 0
   * - clock-pin slew, TT
     - 64.8 ps on 5 pins
     - 60 ps
   * - port registers from the mean arrival, SS
     - 38.5 ps
     - 50 ps
   * - clock arrival, SS
     - 320 ps mean, 75 ps skew
     - ---
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0
   * - DRC
     - 0 judged (12,154 markers in rules that stock blocks break)
     - 0
   * - static IR drop, workload power
     - 0.365% VSS, 0.358% VDD
     - 0.5%
   * - power, TT, workload
     - 18.68 mW
     - ---
   * - placed cells, utilization
     - 79,827, 63.1%
     - ---
   * - wire, vias
     - 442,254 um, 754,084
     - ---

Equivalence, structure, crossings, electrical, grid, LVS (the trace that the
command makes for ASAP7), coverage and mutants passed. The gate-level runs
all stopped at the first clock edge on the assertion in ``tcl_reset_sync``,
which compared its output with a sample that random start values had left
unset. The assertion now starts after the first falling edge.

Extraction
----------

The flow's own report after routing showed -51 ps of hold on the tile's input
paths, where sign-off showed -4.8 ps. The flow's session had 80,598
unannotated drivers: ``extract_parasitics`` annotates nothing by itself, and
the timer had fallen back to no wire load. The flow now writes the SPEF and
reads it back, once for each corner, after giving the cut layers the
platform's via resistances as the sign-off command does. An ECO round built
on the unannotated figures tried to repair 1,899 hold endpoints and failed
global routing with congestion (GRT-0116).

With the parasitics read back, the same ECO needed one resize and seven hold
buffers, but the incremental detailed route then rerouted every net of the
tile, with about two million markers in its first iteration, and was stopped.
A metal ECO on the routed tile is left open.

Run tile-r2
-----------

Run tile-r2 took the causes into the stages ahead of routing instead (commit
e81632f for the flow). After the tree, each clock leaf net with a register pin
over 45 ps of estimated slew is split in two, with a copy of its driver on the
far half, so that both halves stay at the same depth (six nets, all in the
load unit). The placement estimate had read 58.7 ps where the extracted tile
read 69.1 ps at SS and 64.8 ps at TT on the worst pin. Global route repairs
setup with a 15 ps margin, since the routed tile of tile-r1 read 12 ps worse
than the global-route estimate. Global route added 5,710 hold buffers and
ended at +0.4 ps setup and +3.3 ps hold with no overflow; detailed routing
took 69 minutes and ended with no violation.

The sign-off command's timing group (``--only timing``) then ran on it.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-r1
     - tile-r2
   * - setup slack, func, SS / TT / FF
     - -11.6 / +107.8 / +127.6 ps
     - +12.1 / +107.4 / +127.5 ps
   * - hold slack, func, SS / TT / FF
     - +4.8 / -0.4 / -4.8 ps
     - +7.1 / +5.1 / +0.4 ps
   * - clock-pin slew, TT
     - 64.8 ps on 5 pins
     - 45.9 ps
   * - port registers from the mean arrival, SS
     - 38.5 ps
     - 38.2 ps
   * - data-pin slew, SS
     - within 320 ps
     - 325.5 ps on 3 pins, against 320
   * - flow's own final report (SS and FF, extracted)
     - not annotated
     - +12.2 ps setup, +0.2 ps hold

Slack and the clock checks pass in both modes at every corner, with 0.4 ps of hold to spare at
FF, less than the 4 to 6 ps by which flat timing can read worse than the
block alone. Three data pins now exceed the Liberty slew limit at SS by up to
5.5 ps. The whole sign-off run was not repeated on tile-r2; the figures of
the other checks are those of tile-r1.

Slew ECO and the whole sign-off run
-----------------------------------

The three pins over the slew limit are loads of one net, ``_008593_``, which an
INVx3 (LVT) at y = 25 um drives to eleven loads up to y = 139 um. The ECO stage
(``flow/eco.tcl``, then ``flow/eco_apply.py``) reads the router's database,
extracts it, lists each driver of a net with a data pin over the limit at SS
and checks its SLVT twin in the same session. The flavours of a cell share one
layout apart from the threshold implant, so the swap moves no cell and changes
no wire. The swaps are then made on the routed database as the router wrote
it, and the fill stage follows. The stage's own stops (no SLVT twin, a pin
still over its limit, a negative slack after the swap) were not exercised,
since none of them arose.

::

    before setup_wns_ps 12.2 hold_wns_ps 0.2 slew_violators 3
    swap _067040_ INVx3_ASAP7_75t_L INVx3_ASAP7_75t_SL
    after setup_wns_ps 12.2 hold_wns_ps 0.2 slew_violators 0

The first version of the stage wrote its database from the session that had
run the extraction, which drops the router's patches. The sign-off routing
check then found 12,503 M2 min-area and 4,543 M3 corner-spacing markers, and
LVS found seven M2 stubs of the database missing from the GDS. Writing the
swaps onto the router's own database cured both.

The gate-level runs from random and all-ones starts stopped on a hazard
assertion of the result collector, which checked its state while a reset
synchronizer, started at 1, read released before the bench's reset reached it.
The testbench now holds the design's assertions off until its reset has acted
(``$assertoff`` until the reset cycles have passed), and all 18 gate-level runs
pass.

The whole sign-off run on tile-r2 with the ECO (commit ee1908a, 1,125 s on six
cores) ends in SIGNOFF PASS, with 26 checks passed. Its figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-r2 with the ECO
     - limit
   * - setup slack, func, SS / TT / FF
     - +12.1 / +107.4 / +127.5 ps
     - 0
   * - hold slack, func, SS / TT / FF
     - +7.1 / +5.1 / +0.4 ps
     - 0
   * - data-pin slew, SS (worst, ``_069664_/B``)
     - 313.1 ps
     - 320 ps
   * - clock-pin slew, TT
     - 45.9 ps
     - 60 ps
   * - port registers from the mean arrival, SS / TT / FF
     - 38.2 / 30.0 / 26.0 ps
     - 50 ps
   * - clock latency and skew, SS
     - 316.9 ps, 76.2 ps
     - ---
   * - static IR drop, VDD / VSS
     - 0.369% / 0.364%
     - 0.5%
   * - power, TT, workload
     - 18.67 mW
     - ---
   * - placed cells, utilization
     - 79,779, 63.1%
     - ---
   * - wire, vias
     - 441,847 um, 753,289
     - ---
   * - DRC
     - 0 judged (12,236 markers in 12 rules that stock blocks break too, on 36 of 176 windows)
     - 0
   * - mutants, all / control
     - 96.7% / 95.0%
     - ---

Two mutants survive: bit 5 of the column sum's reset constant
(``rtl/tcl_tile_column_sum.sv``:51) and ``u_load.track_stage`` stuck at 1
(``rtl/tcl_tile_load.sv``:233). The hold slack at FF is 0.4 ps, less than the
4 to 6 ps by which flat timing can read worse than the tile alone.

Top-r8 ECO: DRT-1231 in the repair session's routing
=====================================================

The ECO stage of the top (``make -C flow top-eco``) starts from top-r8's
routed database and its threshold swaps (``runs/top_r8.rst``). Its repair
session (``flow/eco_setup.tcl``) puts 1,483 delay buffers before the short
hold endpoints in four timed passes and routes the changed nets again. On
top-r8 that routing stopped on DRT-1231 in the router's second iteration.
The runs below are all on the same routed database, in build folders of
their own, each a ``make -C flow top-eco`` of the commit named.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - threads
     - what changed
     - result
   * - top-e8a
     - c761e43
     - 8
     - drivers of pins within 10 ps of the slew limit step up in size (13
       resized; the BUFx24 driver of the configuration gates' scan-enable
       net has no larger size); on DRT-1231 the wires of the named pin's
       cell go and the router runs again, three attempts
     - stopped: DRT-1231 in the second iteration of every attempt, each on
       another pin that the repair had not touched:
       ``g_result[0].u_stage.answer[38]_reg/SE``,
       ``g_result[6].u_stage.answer[12]_reg/SE``,
       ``g_load[5].u_stage.load_data1[29]_reg/SI``; about 45 minutes an
       attempt (iterations 0 and 1 about 20 minutes each)
   * - top-e8b
     - 80c012a (branch)
     - 6
     - six access points a pin at least (the router's default is three)
     - stopped by hand after DRT-1231 on ``answer[38]_reg/SE`` again in the
       second iteration; pin access gave 12,402 access points against 10,974
   * - top-e8c
     - 4c30af5 (branch)
     - 8
     - every signal wire goes before routing, and the router lays the whole
       top again on the guides that the database keeps for every net
     - routed with no violation (23,798, 3,035, 1,862, 29, 8, then 6 from
       the 7th to the 43rd iteration, 0 at the 62nd), 6,117 s for the
       session; by the flow's extraction setup -2.9 ps, hold +2.3 ps, no
       slew violator; the slew and hold round (``eco.tcl``) then stopped on
       the negative setup, as it is written to
   * - top-e8d
     - 8e9e98a (main)
     - 7
     - as top-e8c, and the nets still near the slew limit after resizing get
       a buffer at their far loads in the same session (one net: 15 of the
       43 scan-enable loads of the configuration's clock gates moved to a
       BUFx6f, 90.2 um from the BUFx24)
     - routed past the second iteration (23,854, 2,880, 1,648, 53, 13, 13,
       then 6); the same 6 M6 shorts on the same three nets as top-e8c, so
       the access points a pin do not cause them; stopped by hand at the
       session's end among the router's last iterations, before the slew and
       hold round

   * - top-e8e
     - 05173c3 (main)
     - 8
     - as top-e8d, with a hold margin of 8 ps in the repair session, and
       threshold swaps found again on the rerouted top (``eco_1/``) before
       the slew and hold round
     - routed with no violation (23,929, 2,666, 1,695, 58, 13, then 8 from
       the 7th to the 43rd iteration, 0 at the 54th), 5,085 s for the
       session; by the flow's extraction setup +3.5 ps, hold +6.2 ps at FF,
       no slew violator; no swap and no edit in the rounds after it, and
       ``eco_check.tcl`` passed

Diagnosis
---------

Pin access found points for every pin in each attempt (``#stdCellPinNoAp
= 0`` over 63,621 instances), so the pins do have access points. The router
raises DRT-1231 in ``FlexDRWorker::initNet_term`` when a worker's box cuts a
pin but none of its access points lies inside the box (read in the router's
source, not traced on these pins). The likely reading, not checked against
the workers' boxes here: the second iteration places its workers at another
offset than the first two and rips up the nets in boxes with violations, and
a pin whose access points all lie on one side of a box edge stops it. The repair session's buffers crowd the
result and load stages (their registers are the hold endpoints), which puts
the violations of the first iterations there. Destroying the named cell's
wires cleared that one pin, and the next attempt stopped on the next one; six
access points a pin did not move the first one's points into the box. The
trap is named in ``signoff help closing`` (asap7, "An ECO's detailed_route
on a routed block can stop ten minutes in with DRT-1231"), where destroying
every wire and keeping the guides also served.

Repair session before routing (top-e8a to top-e8d, same figures)::

    eco_setup: before setup_wns_ps 5.0 setup_tns_ps 0.0 hold_wns_ps -28.3 setup_violations 0
    eco_setup: hold pass 1, 849 endpoints under 5.0 ps, 849 buffers
    eco_setup: hold pass 2, 418 endpoints under 5.0 ps, 418 buffers
    eco_setup: hold pass 3, 154 endpoints under 5.0 ps, 154 buffers
    eco_setup: hold pass 4, 62 endpoints under 5.0 ps, 62 buffers
    eco_setup: slew step 1, 11 drivers, 11 resized
    eco_setup: slew step 2, 2 drivers, 2 resized
    eco_setup: slew driver load_slew3274 (BUFx24_ASAP7_75t_L) has no larger size

A first form of top-e8d made the slew split with ``insert_buffer``, which
sent the global router over every changed net at once; it was still in
``mazeRouteMSMD`` after 15 minutes and was stopped. The split buffer is now
made in the database like the delay buffers, and legalised with them.

Whole reroute (top-e8c)
-----------------------

Routing the whole top again passed the iteration where every incremental
attempt stopped, and converged like the route stage (23,686, 2,798, 1,719,
40, ..., 0 there), but held six shorts from the 7th iteration to the 43rd
and reached no violation only at the 62nd, about 15 minutes of the
session. (An earlier form of this record, written while the run was at
those iterations, said that no iteration removed them; the log of the
finished run, read later, shows 5, 4, 2 and 0 violations in the 44th to
62nd iterations, and an empty ``eco_drc.rpt``.) The six were::

    violation type: Short
        srcs: inst:u_tile6 net:eco_hold_752_net
        bbox = (834.4850, 56.0000) - (834.9870, 56.0320) on Layer M6
    violation type: Short
        srcs: net:VDD net:eco_hold_752_net
        bbox = (834.4850, 56.0000) - (834.9870, 56.0320) on Layer M6

and the same pair at x = 29.94 um (``eco_hold_1022_net``, tile 0's
``load_data0[12]``) and at x = 118.58 um (``eco_hold_710_net``, tile 0's
``load_data1[42]``). Each is a delay buffer's output net into a tile input
pin. The tile's pins are M5 rectangles 0.5 um tall on its south edge
(y = 51.84 to 52.34 um), and the delay buffer stands in the row just south
of the pin (y = 49.41 um), because the repair session places it at the pin.
Each marker is an M6 shape 0.5 um wide and 32 nm tall at y = 56.0 um, 4.2 um
inside the tile's outline, on the tile's lowest M6 VDD strap (y = 4.02 to
4.308 um in the tile's abstract), where the abstract blocks M6 over the
whole tile. Why the router put a shape of these nets there, 3.7 um north of
the pin, was not found: the route database was not opened. The router's
report after the 60th iteration still held two of them, then 32 nm tall at
y = 52.544 um, just north of the pins' top edge, so the router was reaching
the M5 pins from M6 above, where the abstract blocks M6; it found another
approach in the 62nd iteration. Since they cost about 15 minutes and leave
no marker, the flow was not changed for them.

Setup after the whole reroute read -2.9 ps by the flow's extraction, against
+5.1 ps estimated before routing: the reroute moved every wire, not only the
changed ones (``signoff help closing`` reports slack within 7 ps for this
on a block). The threshold swaps (``flow/eco_vt.tcl``) need no routing and
met a larger loss on top-r8 (-103.4 to +5.0 ps); running them again on the
rerouted database, before the slew and hold round, is the next step. Hold
(+2.3 ps at FF by the flow) and slew (no violator) were met by the flow's
extraction on top-e8c; sign-off has not read this database.
Threshold swaps after the reroute (trial)
-----------------------------------------

Outside make, ``flow/eco_extract.tcl`` and ``flow/eco_vt.tcl`` ran (four
threads, 61 s and 99 s) on top-e8c's rerouted database in a scratch folder.
The flow's extraction read the two collector gather registers short
(``gather_data[4]``: -2.9 ps, ``gather_data[16]``: -0.7 ps; the next
endpoint, the column-0 read enable of the cluster table, +6.3 ps), and two
SLVT swaps met them::

    before setup_wns_ps -2.9 setup_tns_ps -3.6 hold_wns_ps 2.3
    swap place10426 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
    swap _41038_ OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_SL
    after setup_wns_ps 1.2 setup_tns_ps 0.0 hold_wns_ps 2.3 swaps 2 passes 14

The ECO stage now runs these swaps after the repair session (``eco_1/``),
and the repair session's hold margin is 8 ps instead of 5, so that the
reroute's loss (2.7 ps at FF on top-e8c) leaves the worst endpoint above the
3 ps under which the slew and hold round would buffer again and route the
whole top once more. Neither change has been run through make.

Top-e8e: the ECO stage through make
-----------------------------------

``THREADS=8 make -C flow top-eco`` at commit 05173c3 reran the stage from
top-r8's routed database (build folder of top-r8; the tile's stages were up
to date and did not run). The repair session's own lines::

    eco_setup: before setup_wns_ps 5.0 setup_tns_ps 0.0 hold_wns_ps -28.3 setup_violations 0
    eco_setup: hold pass 1, 1032 endpoints under 8.0 ps, 1032 buffers
    eco_setup: hold pass 2, 547 endpoints under 8.0 ps, 547 buffers
    eco_setup: hold pass 3, 205 endpoints under 8.0 ps, 205 buffers
    eco_setup: hold pass 4, 91 endpoints under 8.0 ps, 91 buffers
    eco_setup: slew split of net3274: 43 loads, far 90.2 um, 15 moved to eco_split_0
    eco_setup: edits new_cells 1876 resized_cells 12 hold_buffers 1875 hold_skipped 0 slew_splits 1 rerouted_nets 2931
    eco_setup: after repair (changed nets estimated) setup_wns_ps 5.1 setup_tns_ps 0.0 hold_wns_ps 8.0 setup_violations 0

The router held 8 violations from its 7th to its 43rd iteration (M6 shorts
at tile pins fed by delay buffers, at y = 56.0 um as on top-e8c) and reached
none at the 54th; the session took 5,085 s, 1 h 19 min of it in detailed
routing, with a peak of 20.3 GB. On the rerouted top the flow's extraction
read setup +3.5 ps and hold +6.2 ps at FF, so the threshold swaps of
``eco_1/`` found nothing to swap, and the slew and hold round planned no
edit::

    before setup_wns_ps 3.5 setup_tns_ps 0.0 hold_wns_ps 6.2
    after setup_wns_ps 3.5 setup_tns_ps 0.0 hold_wns_ps 6.2 swaps 0 passes 1
    before setup_wns_ps 3.5 hold_wns_ps 6.2 slew_violators 0
    after setup_wns_ps 3.5 hold_wns_ps 6.2 slew_violators 0 route_violations 0

The stage's times: eco_setup 5,085 s, eco_extract 45 s, eco_vt 56 s,
eco 92 s, eco_check 95 s. ``make signoff-top`` then wrote fill, GDS, bumps
and the final reports (about 6 minutes).

Sign-off preview on top-e8c (outside make)
------------------------------------------

While top-e8e ran, top-e8c's rerouted database with the two SLVT swaps of
the trial above went through fill, GDS, bumps and the final stage by hand
(``flow/stage.sh`` with the make file's commands, six threads) and into a
whole sign-off run in a scratch folder, without ``--record``. It passed
slack and electrical except that the pending rows for them had nothing left
to fail, and passed every other check it reached (lvs, grid, placement,
power, drc, crossings, ir and the function checks); it was stopped in its
routing check when top-e8e was ready, to free the machine. This database was
not made by make and is not kept.

Sign-off of top-e8e
-------------------

With the rows ``tcl_top:slack``, ``tcl_top:routing`` and
``tcl_top:electrical`` taken out of ``signoff/pending``, the whole sign-off
run top-s8e (``make signoff-top``, eight jobs, 78 minutes) passed 28 checks
and failed one, ``levels``: "tcl_tile: no run of its own has judged this
GDS". The tile's own run tile-s5 judged the same GDS (the same SHA-256), but
in another folder; the check reads the tile's run under ``build/signoff``.
Its figures, recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - check
     - top-s8e
   * - setup, worst of every mode and corner
     - +3.5 ps (func, SS, ``g_result[2].u_stage.selected_reg`` to
       ``u_collector.gather_data[16]_reg``)
   * - hold, worst
     - +6.2 ps (FF, ``g_load[3].u_stage.load_data0[43]_reg`` to
       ``u_tile3/load_data0[43]``)
   * - slew, capacitance
     - 0 pins over; worst slew 315.3 ps at SS (320 ps allowed)
   * - clocks
     - port registers within 22.5 ps (core_clk) and 32.6 ps (rx_clk) of the
       mean at SS; clock-pin slew 36.3 ps at TT
   * - routing, drc, lvs
     - 0 markers, 0 opens, 0 shorts; 258 rules of the deck with no marker;
       LVS 7 of 7
   * - power, ir
     - 97.5 mW, of which 65.6 mW in macros; drop 1.127% (VDD) and 1.056%
       (VSS); in this run the tiles' power was not their own run's, since
       that run was not found (see ``levels``)
   * - goals
     - latency 193 cycles, sector spacing 64, die 218,362 um2

The run was repeated as top-s8f, with the tile's run tile-s6 beside it
(``make -j 2 signoff-tile signoff-top``, as ``make signoff`` then ran them),
so that the tile's run would stand under ``build/signoff/tcl_tile``. Tile-s6
ended in SIGNOFF PASS with 27 checks and the figures of tile-s5 (same
database) after about 35 minutes. Top-s8f, about 95 minutes beside it and
the steps below, gave the figures of top-s8e and failed ``levels`` with the
same line, although tile-s6 had passed long before its end; its power check
(finished before tile-s6) noted that the tile's power was only what its
Liberty states, and read 97.5 mW. So a top's run started beside the tile's
does not see it: both the tiles' power and the ``levels`` verdict are taken
from the tile's run as it stands when the top's run needs it (read here from
the notes; the command's source was not read).

A power and drop run on the top (``--only power,ir``, its own folder),
started after tile-s6 had ended, counted each tile at its run's 21.01 mW::

    power total 265.6 mW on the run test=workload, mode func, corner TT
    ir drop/VSS 1.091 % (at most 1.9), 7.64 mV at u_track_table.g_macro[2].u_sram.u_macro (515.096, 14.736)
    ir drop/VDD 1.1549 % (at most 1.9), 8.08 mV at u_track_table.g_macro[1].u_sram.u_macro (468.44, 15.12)

``make signoff`` now starts the top's sign-off run only after the tile's has
ended (the tile's run still goes beside the top's layout), and ``make
signoff-top`` stops when the tile's run is missing. That stop was seen to
fire once, in a work tree whose build folder holds no tile run (``make -o
top-layout signoff-top``): "signoff-top: run make signoff-tile first", exit
2.

The whole run was then made again, top-s8g, after tile-s6 had ended
(``signoff run signoff/tcl_top.toml -j 8 --record``, its own folder):
SIGNOFF PASS with 29 checks passed, in 74 minutes::

    PASS  power        4 of 4 items passed, 2206 s
            note: each tcl_tile counts with the 21.01 mW of its own run
    PASS  ir           2 of 2 items passed, 4104 s
    PASS  routing      6 of 6 items passed, 4446 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tcl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its timing, slew, clock, routing and DRC figures are those of top-s8e in the
table above (same database); power is 265.6 mW and the drop 1.155% (VDD, 8.08 mV at the track-table SRAM of
``g_macro[1]``) and 1.091% (VSS, 7.64 mV at ``g_macro[2]``), as in the power
and drop run.
Its figures are the top's rows of ``runs/signoff.csv``.

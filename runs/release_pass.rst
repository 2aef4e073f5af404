The release pass (rel-1)
========================

``make signoff`` in a fresh clone of main, with an empty build folder of its
own, the flow's twelve threads, and nothing else running beside it but the
short probes named below. It is the first pass of both levels in one make
run; the signed-off databases before it (tile-r4, top-r8 with top-e9b) were
built stage by stage.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - time (UTC, 2026-12-25)
     - step
   * - 13:12
     - ``make signoff`` started on commit 2f28a28 (run tile-r5, the tile's
       flow)
   * - 13:35
     - the clone moved to commit 692870f during the tile's detailed route:
       that commit changes the views' measurement (``flow/view_derate.tcl``),
       the top's keep list (``flow/settings/tcl_top.tcl``) and documents, and
       no stage that reads them had run yet, so every stage of the pass ran
       with the files of 692870f
   * - 14:05
     - tile flow and views done (53 minutes); the tile's recorded sign-off
       run (tile-s7, three jobs) and the top's layout (top-r9) start side by
       side
   * - 14:47
     - tile-s7: SIGNOFF PASS (42 minutes)
   * - 14:48 to 15:29
     - the tile's release bars (tile-x1, ``signoff run
       signoff/tcl_tile.toml --release -j 3 --out build/release/tcl_tile``,
       beside the top's layout): SIGNOFF PASS, 27 checks (41 minutes)
   * - 16:33
     - the pass stopped in the top's ECO plan (``flow/eco.tcl``), 3 h 20 min
       after its start (cause below)
   * - 17:13
     - ``make signoff`` again in the same build folder on commit c9850ce
       (the fix): stages whose inputs kept their content were not run again
   * - after 17:19
     - the machine was shut down while the top's ECO repair
       (``eco_setup.tcl``) ran again; its build folder did not survive, and
       no figure of the resumed pass was read

The tile (tile-r5, tile-s7, tile-x1)
------------------------------------

The tile's flow repeats tile-r4 exactly: the same final summary and ECO
plan, and the same three Liberty views and abstract, byte for byte, so the
top of this pass reads the same tile views as top-e9b did. Stage times
(seconds): synthesis 48, global placement 204, tree 142, global route 467,
detailed route 1,046, ECO plan 80, ECO route 706, ECO check 80, final 90,
views 70, 68 and 72.

tile-s7 (``signoff run signoff/tcl_tile.toml -j 3 --record``, from
``make signoff``) ends in SIGNOFF PASS with 26 checks passed and wrote the
same 17 figures as tile-s5 to ``runs/signoff.csv``: setup +16.3 ps, hold
+2.0 ps, 21.01 mW. Its lock check was not applicable, since the sign-off
command found no locked copy to compare beside the clone; it passes in the
project's working tree. tile-x1, the release bars on the same database,
compared its 19 record items with ``runs/signoff.csv`` (all passed) and
ended in SIGNOFF PASS with 27 checks passed (lock, frozen, macros, antenna,
rebuilt, levels and faults not applicable).

The top to its route (top-r9)
-----------------------------

The top differs from top-r8, which was placed against the nominal tile
views and built stage by stage at eight threads (``runs/top_r8.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - top-r9 (this pass)
     - top-r8
   * - after the tree: WNS, hold buffers
     - -25.4 ps, 840
     - -11.5 ps, 787
   * - register tree at SS: earliest, mean, latest arrival
     - 567.9, 591.5, 646.5 ps
     - 559.1, 579.9, 617.3 ps
   * - tile clock pins: arrival, skew between tiles
     - 326.9 to 329.2 ps, 2.4 ps
     - 301.0 to 303.8 ps, 2.8 ps
   * - after global route: WNS, hold buffers, overflow
     - -15.6 ps, 1,268, 0
     - -14.4 ps, 1,288, 0
   * - detailed route: markers, time
     - 0, 2,424 s (twelve threads)
     - 0, 5,611 s (six threads)
   * - threshold swaps on the routed top (``eco_vt.tcl``): before, after
     - -49.3 ps, +4.0 ps with 28 swaps (hold -43.6 ps)
     - -103.4 ps, +5.0 ps with 87 swaps (hold -38.5 ps)
   * - ECO repair and whole reroute (``eco_setup.tcl``)
     - 4,861 hold buffers; after the reroute +2.4 ps setup, -0.8 ps hold;
       3,720 s
     - 3,409 hold buffers and one slew split; after the reroute +2.2 ps
       setup, +3.2 ps hold; 3,466 s
   * - threshold swaps on the reroute
     - 1 swap, +3.9 ps setup
     - 3 swaps, +3.6 ps setup

Where it stopped
----------------

top-e9b's reroute left every hold endpoint at +3.2 ps or more, so its last
ECO plan was empty and the plan's hold branch never ran at the top. Here the
reroute left two tile inputs short of hold at FF, and the plan stopped on
the first::

   [WARNING STA-0363] pin 'u_tile0/clu_in_data\[38\]' not found.
   [ERROR STA-2200] get_property object is null.
   Error: eco.tcl, 132 STA-2200

The plan looked each endpoint up with the brackets escaped, which finds a
register's pin (its instance name holds the brackets) but not a bit of a
block's bus pin. Had the lookup worked, ``eco_route.tcl`` would have put the
delay buffer at the tile's origin, its south-west corner, not at the pin.
A timing probe on a copy of the database (``eco.spef`` of the plan's own
extraction, SS and FF) listed the endpoints within the plan's 3 ps margin:
all five are tile inputs.

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold slack at FF (ps)
     - setup slack (ps)
   * - ``u_tile0/clu_in_data[38]``
     - -0.77
     - 655.6
   * - ``u_tile0/clu_in_data[25]``
     - -0.03
     - 621.1
   * - ``u_tile4/load_data1[46]``
     - +2.00
     - 587.1
   * - ``u_tile5/load_data0[1]``
     - +2.46
     - 620.6
   * - ``u_tile4/load_data1[60]``
     - +2.98
     - 654.4

Fix (c9850ce): the plan finds a pin by its escaped name and else by its name
as printed, stops if that gives no single pin, and gives a block's pin the
split edit with that pin alone at the pin's centre (one BUFx6f driving it),
which ``eco_route.tcl`` already makes. On the copy, the fixed plan wrote
these five edits, and the edit and legalisation half of ``eco_route.tcl``
(run on the copy, routing left out) put each buffer beside its pin (for
example 18.52, 72.36 um for the pin at 21.85, 72.40 um on tile 0's west
edge). The reroute with these edits had not been run on the copy.

``flow/eco.tcl`` is also an input of the tile's ECO, so the second
``make signoff`` ran the tile's ECO plan, route and check again: the routed
database came out the same, and the tile's final stage and views were not
run again, their inputs unchanged. The tile's sign-off run is a make target
without a file and ran again beside the top's layout, recording the same
figures.

The end of rel-1
----------------

The resumed pass ran the tile's ECO again (its routed database the same,
byte for byte) and restarted the top's ECO round from ``eco_apply``; the
machine was shut down during the top's ECO repair, about an hour before the
plan with the fixed lookup would have run. The build folder of rel-1 was
lost with it, so the figures above are the last that rel-1 gave, and the
reroute with the five split edits has still not been run.

The next pass (rel-2)
---------------------

``make signoff`` in a fresh clone of c9850ce with an empty build folder, on
the replacement machine, started at 18:33 UTC on 2026-12-25. This machine
runs the same stages about a third slower than rel-1's (the tile's global
route 688 s against 467 s, its detailed route 1,417 s against 1,046 s, at
the same twelve threads), so the pass takes longer than the six hours
estimated.

.. list-table::
   :header-rows: 1

   * - time (UTC, 2026-12-25)
     - step
   * - 18:33
     - ``make signoff`` started on commit c9850ce (tile-r6)
   * - 19:38
     - tile flow and views done (65 minutes); the tile's sign-off run
       (tile-s8) and the top's layout (top-r10) start side by side
   * - 20:28
     - tile-s8: SIGNOFF PASS, 26 checks (50 minutes)
   * - 20:30
     - top-r10's global route done; the make was stopped to move the clone
       to efa6d7b, which splits the top's ECO round into two stages
       (below). The interrupt (SIGINT) did not end the router, which had
       just started, and the restarting script began a second ``make
       signoff`` beside it two minutes later; both were ended with SIGTERM
       at 20:40, before either wrote a database, and the route stage,
       whose log both had written, was run again from the start
   * - 20:40
     - ``make signoff`` again in the same build folder on commit efa6d7b:
       the tile's flow and the top to its global route were not run again,
       their inputs unchanged; the tile's sign-off run, a make target
       without a file, ran again beside the top's detailed route
   * - 21:29
     - the tile's sign-off run again: SIGNOFF PASS, 26 checks, the same
       figures
   * - 21:35
     - top-r10 routed (3,182 s, 0 markers); threshold swaps and the ECO
       repair session start
   * - 22:42
     - repair session done (3,980 s)
   * - 22:46
     - the ECO plan (114 s) writes the five split edits; the reroute of the
       whole top starts
   * - 23:46
     - reroute done (3,546 s, 0 markers at the router's 62nd iteration)
   * - 23:47
     - ``eco_check.tcl`` stops the pass: setup -8.5 ps (figures below)

The tile (tile-r6, tile-s8) repeats tile-r5: the same final figures (setup
+16.3 ps, hold +2.0 ps, 21.01 mW, 69,287 cells after synthesis), and the
sign-off run wrote ``runs/signoff.csv`` with no change, byte for byte. Stage
times (seconds): synthesis 49, global placement 223, tree 201, global route
688, detailed route 1,417, ECO plan 94, ECO route 760, ECO check 94, final
110, views 78, 76 and 71. The top up to its global route repeats top-r9:
after the tree -25.4 ps and 840 hold buffers, register arrival 567.9, 591.5
and 646.5 ps; after global route -15.6 ps, 1,268 hold buffers, no overflow
(tree 1,010 s, global route 1,204 s).

Between the two makes, commit 149f494 made a failed recipe remove its
target (``.DELETE_ON_ERROR`` in ``flow/Makefile``): before it, a database
whose check failed in the same recipe (``eco_check.tcl`` after the ECO
route) stayed in place, and the next make took it as done. Commit efa6d7b
gave the top's ECO round two stages with a digest each, the repair session
(to ``eco/route.odb``) and the plan with its reroute and check (to
``eco/eco.odb``): a change to the plan, or a pass stopped in its reroute,
now starts again from the repaired database. The single digest had also
left out ``eco_extract.tcl`` and ``eco_vt.tcl``, which the round runs on its
first reroute; the repair stage's digest names them.

The top in rel-2 (top-r10) repeats top-r9 up to its ECO plan: detailed route
with no marker (3,182 s against 2,424 s); threshold swaps -49.3 ps to +4.0 ps
with 28 swaps (hold -43.6 ps); the repair session's six hold passes put the
same 4,861 delay buffers (1,987, 1,474, 976, 336, 69 and 19) and its
reroute ended with no marker at the router's 62nd iteration; after it the
swaps read +2.4 ps setup and -0.8 ps hold and one swap gave +3.9 ps. The
fixed plan then wrote the five split edits of the table above, with the
same figures, and the whole top was routed again (65,577 nets, 3,546 s):
the router's violations stayed between 4 and 14 from about its 40th
iteration, all shorts on M6 at the tiles' south edge (y 56.0 um) between
the repair session's delay-buffer nets into tile pins and the tile's
abstract or VDD, and reached zero at its 62nd iteration, as the repair
session's own reroute had. The check then read::

   eco_check: after setup_wns_ps -8.5 hold_wns_ps 1.9 slew_violators 0 route_violations 0
   Error: eco_check.tcl, 53 eco_check: negative max slack after the round

The splits met hold (-0.8 ps to +1.9 ps), but routing every net again moved
the setup slack by 12.4 ps. The repair session's own reroute had done the
same on a smaller scale (+5.2 ps estimated to +2.4 ps), which is why the
round runs the threshold swaps again in ``eco_1/``; the plan's reroute had
no such step. The check's failure removed ``eco/eco.odb`` (commit 149f494),
the only copy of the reroute, so its failing paths could not be read.

Fix (c695043, not yet run): the plan stage keeps its reroute in
``eco/routed.odb``, runs the threshold swaps on it in ``eco_2/``
(``eco_extract.tcl``, ``eco_vt.tcl``, ``eco_apply.py``, as in ``eco_1/``) and
checks the swapped database. Swaps leave every wire in place and are undone
where they would take a cell below the hold floor at FF.

A probe of the new lines on rel-2's repaired database (``eco/route.odb``,
the plan and reroute left out, in folders of its own, since removed): the
swaps found nothing to do (+3.9 ps against the 3 ps margin, no swap),
``eco_apply.py`` wrote the database that the check reads, and
``eco_check.tcl`` read it and stopped on the hold of -0.8 ps that the plan
exists to fix (59 s, 63 s, 3 s and about 100 s). The paths of the stage's
new steps hold; the swaps on a rerouted database with a setup miss have not
been run.

The end of rel-2
----------------

The build folder survived into the next session. ``make signoff`` in it on
dbefb14 (2026-12-26, 00:23 UTC) ran the plan stage again from the repair
stage's database, as the split digests intended; the tile's sign-off run,
a make target without a file, ran a third time beside it.

.. list-table::
   :header-rows: 1

   * - time (UTC, 2026-12-26)
     - step
   * - 00:23
     - ``make signoff`` on dbefb14: the plan stage (top-e10) starts from
       ``eco/route.odb``; the tile's sign-off run beside it
   * - 00:25 to 01:30
     - the plan writes the same five split edits (95 s); the whole top is
       routed again (3,907 s, 65,577 nets; the router's violations stood at
       14 for most of its iterations and reached 0 at its 62nd, as in rel-2's
       first try)
   * - about 01:15
     - the tile's sign-off run: SIGNOFF PASS, 26 checks, the same figures
   * - 01:33
     - threshold swaps on the reroute (``eco_2/``): setup -8.5 ps to
       +3.2 ps with four swaps, hold +1.9 ps; ``eco_check.tcl`` passes
       (setup +3.2 ps, hold +1.9 ps, no slew violator, no marker)
   * - 01:38 to 02:16
     - the tile's release bars (tile-x2, ``make release-tile``, four jobs,
       beside the top's final stages and the start of its sign-off run):
       SIGNOFF PASS, 27 checks, its 19 record items equal to
       ``runs/signoff.csv``
   * - 01:55
     - the top's final stages done; its sign-off run, flat timing and the
       own checks start
   * - 02:05
     - flat timing stops in func at SS: setup +3.2 ps and hold +20.1 ps
       met, but the tiles' clock pins stand 17.6 ps apart between tiles 3
       and 4, over the 10 ps that the tile's west-port hold budget assumes
   * - 02:18
     - the make is stopped (SIGTERM to its process group; nothing was left
       running); the own checks had passed on both levels
   * - 02:20
     - ``make signoff`` again on 03ef938, which adds the clock-pin stage
       (below): the stage, the top's final stages (fill, stream, bumps,
       final report and the drop analysis, 651 s) and the tile's sign-off run
       once more
   * - 02:28
     - the clock-pin stage: one swap, worst step 17.6 ps to 6.7 ps at SS;
       ``eco_check.tcl``: setup +3.2 ps, hold +4.8 ps (stage 3 minutes)
   * - 02:40
     - the top's final stages done (drop analysis 651 s); the top's views
       written beside the tile's sign-off run (``make -C flow top-views``,
       three corners side by side, 125 to 140 s each)
   * - 03:09
     - the tile's sign-off run: SIGNOFF PASS, 26 checks, the same figures
       (its fourth run on this database); the top's sign-off run (top-s10),
       flat timing and the own checks start
   * - 03:37
     - the own checks pass on both levels: scan shift (2 and 24 chains),
       four-state reset, threshold flavours (SLVT 0.7% and 0.5%), tile
       floorplan (52.1% after placement, aspect 1.499)
   * - 03:48
     - flat timing in func at FF: the tiles' clock pins 11.4 ps apart
       (tiles 3 and 4) and the top's port registers up to 50.6 ps from the
       clock's mean; flat timing stops there (the make's flat target runs
       without -k); shift mode was run after it by hand
       (``make -k flat-timing FLAT_RUNS="shift_SS shift_TT shift_FF"``)
   * - 04:52
     - top-s10: SIGNOFF PASS, 28 checks (5,567 s); ``runs/signoff.csv``
       takes its figures; the make ends in error, from flat timing

The tiles' clock pins (top-e10)
-------------------------------

``top_cts.tcl`` gives the tiles a clock tree of their own along the row
below them: a binary tree of BUFx16f buffers, each midway between its two
children, so that every tile pin sees the same buffers and wire lengths. The
placement estimate reads it so; the routed wires do not.
``scripts/tile_clock_pins.tcl`` (SS, the midpoint of the early and late
arrival, with the extraction named) on the databases of rel-2:

.. list-table:: tile clock pins at SS, ps
   :header-rows: 1

   * - database
     - tiles 0 to 7
     - worst step between neighbours
   * - global route, placement estimate
     - 329.2, 328.9, 328.4, 328.0, 327.6, 327.2, 327.2, 326.9
     - 0.5
   * - detailed route (``route.odb``, its ECO extraction)
     - 345.1, 350.0, 351.6, 350.0, 360.7, 361.4, 351.3, 348.2
     - 10.7 (tiles 3 and 4)
   * - repair session's reroute (``eco/route.odb``)
     - 345.3, 349.9, 350.9, 347.1, 365.3, 365.6, 355.1, 351.7
     - 18.2 (tiles 3 and 4)
   * - plan's reroute and swaps (``eco/eco.odb``)
     - 347.5, 352.1, 353.1, 349.4, 366.1, 366.3, 357.3, 353.9
     - 16.7 (tiles 3 and 4)

Reading the arrivals along the tree on ``eco/eco.odb`` (SS, its check's
extraction): the wire from ``clktile_tcl_tile_1`` to its western child
``clktile_tcl_tile_1_0``, the branch above tiles 4 and 5, takes 37.6 ps
(262.5 ps at the driver's output, 300.1 ps at the child's input), where the
net's other branch and the two branches of its western twin
``clktile_tcl_tile_0`` take 28.3, 25.8 and 26.0 ps; the slower input edge
also makes the child 3 ps slower than its twins. The two nets have the same
routed length (240.2 and 240.4 um, 220 and 230 um of it on M6), but the
eastern one carries 17 um of M4 where the western carries 7 um (routed
length by layer, read from the database's wires), and M4 has 20 ohm/um
against M6's 12 in the platform's layer figures. Ten more microns of M4 next
to the driver, ahead of the branch's load, would add a few picoseconds;
where on the net the M4 lies was not read, so this is the likely cause, not
a shown one. Each full reroute of the top draws the buffers' access anew,
and the step grew from 10.7 ps at the first route to 18.2 ps at the repair
session's reroute. top-e9b had read 9.2 ps (``runs/flat_timing.rst``),
within the limit by 0.8 ps.

Fix (03ef938): a last stage of the round, ``eco_clock/``
(``flow/eco_clock_pins.tcl``), reads the late rising arrival at each tile's
clock pin on the extracted wires, as flat timing does, tries every LVT
buffer of the tiles' tree on its SLVT twin, keeps the swap that narrows the
worst step between neighbours most without taking setup below its floor,
and repeats until the step is 7 ps or less (3 ps inside the limit) or no
swap narrows it; it stops the make if the step is still over 10 ps.
``eco_apply.py`` makes the swaps and ``eco_check.tcl`` judges setup, hold,
slew and routing again at SS and FF. At 03ef938 the stage read SS alone, and
on rel-2 one swap did it there:

.. code-block:: text

   before worst_step_ps 17.6 (u_tile3 to u_tile4) setup_wns_ps 3.2
   pins u_tile0 369.4 u_tile1 374.3 u_tile2 375.3 u_tile3 371.4 u_tile4 389.0 u_tile5 389.2 u_tile6 379.8 u_tile7 376.2
   pass 1: swap clktile_tcl_tile_1_0 BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL, worst step 6.7 ps (u_tile3 to u_tile4)
   after worst_step_ps 6.7 (u_tile3 to u_tile4) setup_wns_ps 3.2 swaps 1
   pins u_tile0 369.4 u_tile1 374.3 u_tile2 375.3 u_tile3 371.4 u_tile4 378.1 u_tile5 378.3 u_tile6 379.8 u_tile7 376.3
   eco_check: after setup_wns_ps 3.2 hold_wns_ps 4.8 slew_violators 0 route_violations 0

The worst hold at FF went from +1.9 ps to +4.8 ps, since the earlier clock
at tiles 4 and 5 gives their inputs from the top more room. The same stage
ran first on a copy of the database outside make, with the same result, and
its stop fired there on a limit and target of 2 ps that the tree cannot
reach (two swaps, 4.9 ps, ``eco_clock_pins: neighbouring tiles' clock pins
still 4.9 ps apart, over 2 ps``, exit 1).

Flat timing of the pass then read the step between tiles 3 and 4 at every
corner: 6.7 ps at SS, 9.2 ps at TT and 11.4 ps at FF. A threshold swap gains
less at the fast corners, while the wires' mismatch stays, so one swap chosen
at SS leaves FF over the limit.

Fix (7610002, not yet run in a pass): the stage times the tile pins at SS,
TT and FF, each corner in a session of its own that makes the swaps chosen
so far and tries each remaining buffer alone, and keeps the swap that
narrows the worst step over the three corners. On a copy of rel-2's
plan-stage database (``eco/eco.odb``, outside make, two threads a session):

.. code-block:: text

   before worst_step_ps 17.6 (SS, u_tile3 to u_tile4) setup_wns_ps 3.2
   pins SS u_tile0 369.4 u_tile1 374.3 u_tile2 375.3 u_tile3 371.4 u_tile4 389.0 u_tile5 389.2 u_tile6 379.8 u_tile7 376.2
   pins TT u_tile0 293.9 u_tile1 298.6 u_tile2 299.4 u_tile3 295.6 u_tile4 311.5 u_tile5 311.8 u_tile6 303.1 u_tile7 299.7
   pins FF u_tile0 249.8 u_tile1 254.4 u_tile2 255.1 u_tile3 251.4 u_tile4 266.4 u_tile5 266.6 u_tile6 258.6 u_tile7 255.1
   pass 1: swap clktile_tcl_tile_1 to BUFx16f_ASAP7_75t_SL, worst step 10.8 ps (FF, u_tile3 to u_tile4), setup 3.2 ps
   pass 2: swap clktile_tcl_tile_1_0 to BUFx16f_ASAP7_75t_SL, worst step 7.2 ps (FF, u_tile3 to u_tile4), setup 3.2 ps
   pass 3: no swap narrows the worst step
   after worst_step_ps 7.2 (FF, u_tile3 to u_tile4) setup_wns_ps 3.2 swaps 2
   pins SS u_tile0 369.4 u_tile1 374.3 u_tile2 375.3 u_tile3 371.4 u_tile4 366.3 u_tile5 366.6 u_tile6 368.1 u_tile7 364.5
   pins TT u_tile0 293.9 u_tile1 298.6 u_tile2 299.4 u_tile3 295.6 u_tile4 297.5 u_tile5 297.7 u_tile6 296.0 u_tile7 292.5
   pins FF u_tile0 249.8 u_tile1 254.4 u_tile2 255.1 u_tile3 251.4 u_tile4 258.6 u_tile5 258.8 u_tile6 254.5 u_tile7 251.1

``eco_apply.py`` and ``eco_check.tcl`` on the copy: setup +3.2 ps, hold
+4.8 ps, no slew violator, no marker. The stop fired on the 2 ps limit
(``still 7.2 ps apart, over 2 ps``, exit 1). The three sessions and the
passes took about five minutes at two threads. Flat timing has not been run
on this result.

The cause, the router's layer choice at the tree's buffers, stays: routing
the tiles' tree before the other nets, or on M5 and above with a rule of its
own, would remove it at the route and has not been tried.

Sign-off of the pass (top-s10, tile-s8, tile-x2)
------------------------------------------------

top-s10 (``signoff run signoff/tcl_top.toml -j 10 --record``, from ``make
signoff``, beside flat timing and the own checks) ends in SIGNOFF PASS with
28 checks passed (lock, frozen, antenna, rebuilt, faults and record not
applicable; the lock has no locked copy to compare beside the clone, and
top-s9, which counted 29, ran in the project's working tree).
It wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - top-s10 (rel-2: top-r10, top-e10)
     - top-s9 (top-e9b)
   * - setup, worst mode and corner
     - +3.2 ps (func, SS, ``g_result[1].u_stage.selected_reg`` to
       ``u_collector.gather_data[17]_reg``)
     - +3.6 ps (the same pair of stages, slice 0 and bit 4)
   * - hold, worst mode and corner
     - +4.8 ps (FF, ``g_load[7].u_stage.load_data1[20]_reg`` to
       ``u_tile7/load_data1[20]``)
     - +3.2 ps (FF, inside the top)
   * - slew and capacitance
     - 0 pins over, worst 303.1 ps (``place10456/A``, SS), 19.57 fF of
       23.04
     - 0 pins over, worst 317.4 ps
   * - clock slew at TT, port registers from the mean (core_clk, SS)
     - 34.3 ps, 34.8 ps (99 registers; 18.6 ps at TT, 13.4 ps at FF)
     - 36.2 ps, 22.0 ps
   * - routing, DRC, LVS
     - 0 opens, shorts and rule violations of 65,715 nets; deck clean on
       its windows; 7 of 7
     - the same
   * - power at the workload (TT), static drop
     - 266.3 mW; 1.155% (VDD), 1.092% (VSS), at the track-table SRAMs
     - 266.0 mW; 1.155%, 1.091%
   * - cell area, wire length
     - 9,220.8 um2, 764,902 um
     - 9,127.6 um2, 769,492 um

The tile's sign-off run ran four times on tile-r6 in this pass, each time
SIGNOFF PASS with 26 checks and the same figures; ``runs/signoff.csv`` is
unchanged for the tile. tile-x2, the tile's release bars on the same
database, passed 27 checks with its 19 record items equal to the record.

Flat timing and the own checks of the pass
------------------------------------------

``make flat-timing`` on rel-2's final databases (the top after the clock-pin
stage of 03ef938, with the tile of tile-r6), one session of four threads at
a time:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - tiles 3 to 4 (ps)
     - top's ``core_clk`` port registers from the mean (ps)
     - verdict
   * - func, SS
     - +3.2
     - +20.1
     - 6.7
     - 34.2
     - pass
   * - func, TT
     - +130.0
     - +13.6
     - 9.2
     - within 50
     - pass
   * - func, FF
     - +183.9
     - +0.4
     - 11.4
     - 50.6
     - fail (both)
   * - shift, SS
     - +311.6
     - +22.7
     - 6.7
     - within 50
     - pass
   * - shift, TT
     - +468.3
     - +15.4
     - 9.2
     - within 50
     - pass
   * - shift, FF
     - +559.5
     - +5.5
     - 11.4
     - within 50
     - fail (tiles)

Setup and hold are met in every mode and corner, flat as at the top. Two
of the script's own limits are missed at FF. The step between tiles 3 and 4
is the clock-pin stage's single corner (above); the stage of 7610002 reads
7.2 ps at FF on the same database but has not been run through the final
stages and flat timing. The top's 99 ``core_clk`` port registers lead the
mean of all ``core_clk`` registers of both levels (in which the tiles'
56,936 weigh most) by up to 34.2 ps at SS and 50.6 ps at FF; top-e9b read 23.9 ps and 42.5 ps
(``runs/flat_timing.rst``). The tiles' clock pins stand about 25 ps later
against the top's registers than in top-r8 (326.9 to 329.2 ps at the tree of
top-r9 and top-r10, 301.0 to 303.8 ps at top-r8's, where the register tree's
mean moved by 11.6 ps), and routing adds 16 to 39 ps more to the tiles' tree
than the tree stage's estimate on M5 (the first table above). The tree stage
balances the tiles against that estimate, so the tiles' registers land late
at every corner, most at FF, where the top's register tree shrinks more.
The clock-pin stage's swaps of 7610002 move tiles 4 to 7 earlier and narrow
this too, by about 2 ps at FF as estimated from the arrivals above (not
measured); a fix at the cause
(the tile tree built against its routed delay) has not been made.

The own checks (``make own-checks``) passed on both final databases beside
the top's sign-off run: scan shift of both levels (the top's 24 chains of
536 to 4,070 flops), the four-state reset of both levels at the netlist and
the RTL, the threshold flavours (SLVT 0.7% in the tile, 0.5% in the top)
and the tile's floorplan (52.1% after placement, aspect 1.499).

Wall time of rel-2
------------------

18:33 to 23:47 on 2026-12-25 (5 h 14 min, the tile's flow, the top to its
plan, ten minutes lost at 20:30), then 00:23 to 04:52 on 2026-12-26 (4 h
29 min: the plan stage again, the clock-pin stage from 02:20, the final
stages, the tile's and the top's sign-off runs, flat timing and the own
checks; 25 minutes of it were the first final stages and sign-off start
before the make was stopped at 02:18). The pass took four makes on commits
c9850ce, efa6d7b, dbefb14 and 03ef938; each make ran again only the stages
whose inputs' content had changed. An uninterrupted ``make signoff`` from an
empty build folder has not run to its end. The release bars on the top
(``make release-top``, about 95 minutes by top-s10's time) were not run on
top-e10; they ran on top-e10b (top-x1, below).

The three-corner clock-pin stage on rel-2 (top-e10b)
----------------------------------------------------

After top-s10 the clone moved to a6a02a6 (the flow of 7610002), and ``make
-C flow top-gds top-final`` then ``make -C flow -j 3 top-views`` ran in
rel-2's build folder (05:00 to 05:20 UTC): the clock-pin stage's digest
changed, so it ran again from ``eco/eco.odb`` (extraction 61 s, the three
corners' sessions 393 s at twelve threads, ``eco_check`` 104 s), followed
by the top's final stages and its views. The stage chose the same two swaps
as on the copy (``clktile_tcl_tile_1``, ``clktile_tcl_tile_1_0``; 7.2 ps at
FF), and ``eco_check.tcl`` read setup +3.2 ps, hold +4.8 ps, no slew
violator, no marker; the final summary reads the same. This database,
top-e10b, replaces top-e10 in that build folder; it has not had a sign-off
run.

``make -k -j 3 flat-timing`` on it with tile-r6 (three sessions of four
threads side by side, 05:08 to 05:29) passed in every mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - worst step between neighbours' clock pins (ps)
     - top's ``core_clk`` port registers from the mean (ps)
   * - func, SS
     - +3.2
     - +18.1
     - 5.1 (tiles 3 and 4)
     - 29.4
   * - func, TT
     - +133.8
     - +13.6
     - 4.7 (tiles 0 and 1)
     - 41.1
   * - func, FF
     - +185.7
     - +2.0
     - 7.2 (tiles 3 and 4)
     - 48.9
   * - shift, SS
     - +315.4
     - +18.1
     - 5.1
     - 29.9 (500 allowed in shift)
   * - shift, TT
     - +470.6
     - +15.4
     - 4.7
     - 30.9
   * - shift, FF
     - +560.3
     - +5.5
     - 7.2
     - 35.7

Both limits that top-e10 missed are met: tiles 3 and 4 from 11.4 ps to
7.2 ps at FF, and the top's port registers from 50.6 ps to 48.9 ps, since
tiles 4 to 7 now clock earlier and the clock's mean moves with them. The
port-register margin is 1.1 ps at FF; its cause, the tiles' tree routing
slower than the tree stage's estimate, stays. ``make own-checks`` on top-e10b and tile-r6
(05:33 to 05:55, alone but for a CI run in another clone) passed: scan shift
and four-state reset of both levels, threshold flavours (SLVT 0.7% and
0.5%) and the tile's floorplan.

One ``make signoff`` on top-e10b (top-s11, tile-s9, tile-x3)
-------------------------------------------------------------

rel-2's clone moved to 2ba0f5d (records only since a6a02a6) and ran ``make
signoff`` once, uninterrupted, in its build folder (06:15 to 09:07 UTC,
2 h 52 min wall, 18.2 GB peak, nothing else running but the tile's release
bars below). No flow stage ran: every stage's digest equalled that of the
database already there (the tile of tile-r6, the top of top-e10b), so the
make ran the sign-off command on both levels, flat timing and the own
checks. The build folder was filled by the four earlier makes of the pass
and by the clock-pin stage's run of a6a02a6; a single make from an empty
build folder to the end has still not run.

.. list-table::
   :header-rows: 1

   * - run
     - time (UTC)
     - result
   * - tile-s9 (``signoff run signoff/tcl_tile.toml -j 3 --record``)
     - 06:15 to 07:19
     - SIGNOFF PASS, 26 checks; the tile's 17 figures in
       ``runs/signoff.csv`` unchanged (setup +16.3 ps, hold +2.0 ps,
       21.01 mW)
   * - tile-x3 (``make release-tile``, four jobs, started by hand beside
       tile-s9's last checks and the top's run)
     - 07:16 to 07:59
     - SIGNOFF PASS, 27 checks; its 19 record items equal to
       ``runs/signoff.csv``
   * - top-s11 (``signoff run signoff/tcl_top.toml -j 10 --record``, on
       top-e10b)
     - 07:20 to 09:06
     - SIGNOFF PASS, 28 checks (lock, frozen, antenna, rebuilt, faults and
       record not applicable: no locked copy beside the clone)
   * - flat timing (``make -j1 flat-timing``, beside top-s11)
     - 07:20 to 08:30
     - passes in every mode and corner, the same figures as flat-e10b
       (above)
   * - own checks (``make -k check-scan check-reset check-vt
       check-floorplan``, beside top-s11)
     - 07:20 to 07:37
     - pass: scan shift and four-state reset of both levels, SLVT 0.7% and
       0.5%, the tile's floorplan

top-s11's figures against top-s10's (top-e10, one swap in the tiles' tree):

.. list-table::
   :header-rows: 1

   * - figure
     - top-s11 (top-e10b)
     - top-s10 (top-e10)
   * - setup, worst (func, SS)
     - +3.232 ps, ``g_result[1].u_stage.selected_reg`` to
       ``u_collector.gather_data[17]_reg``
     - +3.232 ps, the same path
   * - hold, worst (FF)
     - +4.849 ps, ``clu_data[1598]_reg`` to ``u_tile0/clu_in_data[62]``
     - +4.816 ps
   * - port registers from the mean, ``core_clk``, SS / TT / FF
     - 34.8 / 18.6 / 13.4 ps (50 allowed)
     - 34.8 ps at SS
   * - clock-pin slew at TT
     - 34.3 ps (60 allowed)
     - 34.3 ps
   * - data slew, worst
     - 303.1 ps at SS (320 allowed), 0 pins over
     - 303.1 ps
   * - static drop at 266.31 mW (TT, workload)
     - 1.155% VDD (8.09 mV at track-table SRAM 1), 1.092% VSS (7.64 mV at
       track-table SRAM 2)
     - 1.155%, 1.092% at 266.305 mW
   * - routing, DRC, LVS
     - 0 markers in the judged rules; LVS clean (metal traced to the pins)
     - the same

The two swaps of 7610002 moved the top's figures by less than 0.1 ps; they
changed the tiles' clock arrivals at the top (tile pins within 7.2 ps at
FF, flat timing) and nothing at the top's own registers. ``runs/signoff.csv``
takes top-s11's figures (hold 0.004849 ns, 266.31 mW; the other 15 top
figures unchanged).

top-s11's mutant check kept one survivor among the two it drew (survivor 96:
``u_tile5.u_load.word_valid`` stuck at 1 in the configuration stage), one
of the four named in the specification (``runs/mutants.rst``), and passed.

The top's release bars (top-x1)
-------------------------------

``make release-top`` (``signoff run signoff/tcl_top.toml --release -j 10
--out build/release/tcl_top``) ran in rel-2's clone on top-e10b after
top-s11 had written its figures to ``runs/signoff.csv`` (09:15 to 10:33
UTC, alone but for a CI run in another clone). It ended in SIGNOFF PASS
with 29 checks passed (lock, frozen, antenna, rebuilt and faults not
applicable): its 19 record items equal to ``runs/signoff.csv`` (setup
0.003232 ns, hold 0.004849 ns, 266.31 mW, 66,210 timed endpoints), the
mutant check at the release's bar passed with one survivor of two draws.
With tile-x3 on the tile, both levels have passed the release bars on the
databases of the release's ``make signoff`` (2ba0f5d): that commit is
release 1.0.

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

Where rel-2 stands
------------------

The build folder of rel-2 holds the tile's final database and views, its
sign-off run (SIGNOFF PASS), and the top's repaired database
(``eco/route.odb``, the repair stage's result). ``make signoff`` in it on
c695043 or later runs the plan stage again (about 70 minutes: plan, reroute,
swaps, check), the tile's sign-off run beside it, the top's final stages,
the top's sign-off run with flat timing and the own checks, if the folder
survives; ``make release`` follows. Wall time so far: 18:33 to 23:47 (5 h
14 min), the ten minutes lost at 20:30 included.

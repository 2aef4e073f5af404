Hold and tile clock pins by clock-tree swaps (tile-r9, tile-s13, tile-s14, top-r14)
===================================================================================

top-r13's ECO round stopped on hold at FF after the plan's whole reroute
(``runs/layout_r13.rst``): -1.40 ps at
``u_track_table.g_macro[2].u_sram.u_macro/wd_in[30]`` and -0.22 ps at
``u_tile7/load_data1[37]``, every cell of both data paths LVT already. The
build folder of top-r13 did not survive into this session, so
``make signoff`` ran from an empty build folder at commit 9e8275b with the
round's new hold session in place (the flow of the next commit), at twelve
threads.

The hold session
----------------

``flow/eco_hold.tcl`` brings each endpoint short of the plan's hold margin
(3 ps at FF) up to it by threshold swaps in the clock tree of its capturing
cell. The clock tree is built of LVT buffers, so each clock cell on the
capture clock's path that the launch clock's path does not share is tried
alone on its SLVT twin, which brings the capture edge earlier. Each trial is
timed on the whole design at SS and FF, and the one that lowers the sum of
the endpoints' shortfalls most is kept if setup at SS stays at or above 3 ps
(or its value before, if lower) and no endpoint falls below the lower of
zero and the worst hold before. No wire changes, so nothing is routed again.

The round runs it three times: on the repair session's swapped reroute
before the plan (``eco_h1/``), so that the plan buffers only what the swaps
cannot mend and the whole top is routed again only for that; after the
plan's reroute and its threshold swaps (``eco_h2/``), to mend what that
reroute moved, before ``eco_check.tcl``; and in the clock-pin stage after
its swaps, with the tiles' own tree (``clktile_*``) and the trunk's balance
buffers (``clkbal_*``) left as they are. The repair stage's database is now
``eco/repaired.odb``; the plan stage writes ``eco/route.odb`` from it.

Trials on tile-r9's routed tile
-------------------------------

A copy of tile-r9's ``route.odb`` (before the tile's own ECO round: setup
+17.5 ps, hold -6.1 ps) served as the trial input, with the margin set to
8 ps (``ECO_HOLD_MARGIN``, for trials only) so that the session had 203
endpoints to work on. The tile's own flow does not run the session.

The first trial timed each swap in the session as the timer updated it.
Its 29 swaps read setup +12.8 ps and hold +5.1 ps there, but +17.3 ps and
+2.8 ps in a new session on the swapped database (the same SPEF), which
``eco_check.tcl`` read as well (+17.3 ps, +2.8 ps; it then stopped on the
ten slew pins that the tile's own ECO round mends). The two sessions agree on
the clock path to the capturing register (181.96 ps at FF) and differ at the
input port's launch: the SDC's ``at_mean_arrival`` chooses the reference
register for the port budgets when the SDC is read, so the session kept the
register chosen before the swaps (153.83 ps) where a new session chose
another (151.50 ps). Reading the constraints again in the session gave the
new session's figures exactly. Reading them takes about a minute a time on
the tile: a trial that read them again around every trial swap had made 29
trial swaps in 30 minutes and was stopped.

The session now times each trial without a new reading, which is right for
paths between registers and macros, and times the chosen swap again with
the constraints read; a swap that then misses a floor or does not lower the
shortfall is undone and not tried again. The second trial (one thread, 30
passes, 1,905 s) made 18 swaps and undid 9: setup +17.5 to +14.5 ps, hold
-6.1 to +2.1 ps, 203 to 103 endpoints under 8 ps, shortfall 763.2 to
221.5 ps. A new session on the database that ``eco_apply.py`` wrote from its
list read +14.54 ps and +2.10 ps, the session's own figures. A third trial
after the session took each pass's path from the path search rather than by
the endpoint's name (a name with brackets is a pattern to ``get_pins``)
repeated the second's 30 passes and its swap list exactly (1,992 s).

Bad inputs: a swap list with an instance that the database does not hold
stopped the session (``no instance no_such_cell or no master
BUFx8_ASAP7_75t_SL``), and so did a folder without the SPEF (``no
.../eco_vt.spef; eco_extract.tcl writes it``).

Tile
----

tile-r9 repeated tile-r8: the same stages from synthesis (69,287 cells),
setup +16.3 ps and hold +1.6 ps at the final stage, in 54 minutes (stage
times: synthesis 56 s, global placement 193 s, tree 154 s, global route
482 s, detailed route 1,050 s, ECO plan 83 s, ECO route 735 s, ECO check
85 s, final 75 s, views 56, 58 and 44 s). Its sign-off run tile-s13,
recorded, went beside the top's layout and ended in SIGNOFF PASS with 27
checks; ``runs/signoff.csv`` is unchanged.

Top
---

Synthesis gives 44,395 cells, as in top-r13, and every stage up to the
plan repeats top-r13's figures; the stages ran about twice as fast on this
machine (route 2,123 s against 4,034 s).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - note
     - time
   * - clock tree
     - +0.6
     - 0
     - +10.1
     - 932 hold buffers
     - 872 s
   * - global route
     - -34.2
     - -471.8
     - +7.2
     - 39 setup endpoints, 1,195 hold buffers, no overflow
     - 1,436 s
   * - detailed route
     - ---
     - ---
     - ---
     - 0 markers, 0 antenna violations
     - 2,123 s
   * - threshold swaps on the routed top (``eco_vt``)
     - -47.2 to +3.3
     - -351.2 to 0
     - -38.7
     - 43 swaps in 6 passes
     - 86 s
   * - ECO repair and whole reroute (``eco_setup``)
     - +5.3 (changed nets estimated)
     - 0
     - +8.0 (estimated)
     - 2,597 hold buffers, 9 resized, one slew split; the reroute ended with
       0 violations at its 62nd iteration, as top-r13's did
     - 2,678 s
   * - threshold swaps on the reroute (``eco_1``)
     - -0.3 to +4.1
     - -0.3 to 0
     - +2.6
     - 2 swaps
     - 76 s
   * - hold session before the plan (``eco_h1``)
     - +4.1
     - 0
     - +2.6 to +4.1
     - one endpoint under the 3 ps margin,
       ``g_result[5].u_stage.res_pair[0]_reg/D`` at +2.55 ps (the one that
       top-r13's plan buffered); one swap, ``clkleaf_369`` BUFx5 LVT to
       SLVT, lifts it over the margin and leaves none under it
     - 109 s
   * - slew and hold plan (``eco.tcl``)
     - +4.1
     - 0
     - +4.1
     - no edit, so no reroute; the repair session's router report stands
     - 65 s
   * - threshold swaps (``eco_2``) and hold session (``eco_h2``)
     - +4.1
     - 0
     - +4.1
     - no swap in either
     - 178 s
   * - ``eco_check``
     - +4.1
     - 0
     - +4.1
     - no slew violator, no router violation: the check passes
     - 89 s
   * - clock-pin stage (``eco_clock``), first make
     - +4.1
     - 0
     - +4.1
     - worst step between neighbouring tiles' clock pins 21.0 ps before
       (SS, tiles 3 to 4); three swaps to 12.8 ps (FF, tiles 1 to 2), then
       no swap narrowed the worst step, and the stage stopped over the
       10 ps limit
     - 569 s
   * - clock-pin stage, second make (02a4985)
     - +4.1
     - 0
     - +4.1
     - six swaps to 9.3 ps (FF, tiles 1 to 2; excess over the 7 ps target
       43.1 ps after the first swap, 3.3 ps after the sixth); the hold
       session after them found no endpoint under the margin; ``eco_check``
       passes with no slew violator and no router violation
     - 721 s
   * - fill, stream and final report
     - +4.1
     - 0
     - +4.1
     - no slew or capacitance violation
     - 121 s

The first make stopped in the clock-pin stage. The routed tiles' clock
pins came in three groups at FF: tiles 0 and 1 at 219 ps, tiles 2 and 3 at
233 ps and tiles 4 to 7 at 247 to 251 ps, so that one step closed only by
widening the next: with tiles 4 to 7 brought earlier, a swap on the branch
of tiles 2 and 3 narrowed the step from tile 1 (12.8 ps) but widened the
one to tile 4 to 14.0 ps, and the stage, which kept only a swap that
narrowed the worst step over the three corners, stopped at 12.8 ps. The
next commit (02a4985) makes it keep the swap that lowers the steps' excess
over the 7 ps target, summed over neighbours and corners; its passes took
the eastern branch first and then that of tiles 2 and 3, and a second
``make signoff`` went on from the clock-pin stage, every earlier stage's
inputs unchanged. That make ran the tile's sign-off run again (tile-s14),
since the target has no file.

The plan stage took 8 minutes where top-r13's took 68 (its one delay buffer
took a whole reroute of 3,743 s), and its hold is +4.1 ps where top-r13's
reroute left -1.4 ps. In the hold session's line for a kept swap, "worst
hold" reads the margin (3.00 ps) when no endpoint is left under it; the
session's last line gives the worst hold itself (+4.1 ps).

The final report reads setup +4.1 ps and hold +4.1 ps with no slew or
capacitance violation, and the flow's own static drop analysis from the
bumps reads 12.5 mV on VDD and 11.8 mV on VSS at 0.7 V (1.79% and 1.69%);
the sign-off run's figure, at the workload's power, is the one that counts
against the 1.9% limit and has not run.

Own checks on the final databases
---------------------------------

``make own-checks`` on tile-r9's and top-r14's final databases, beside the
tile's second sign-off run, passed every check: scan shift on both levels
(the tile's 2 chains of 3,558 and 3,559 flops, the top's 24 chains), reset
on both levels against the RTL, the SLVT share (tile 0.7%, top 0.8%, at
most 35%), the tile's floorplan after placement (52.1%) and at the end, and
the top's floorplan check, which ran here on a final top database for the
first time (die 983.88 x 221.94 um, 1,161 pins, 12,513 scan flops in 24
chains): one north row of tiles, channels of at most 10 um, receive lanes on
the south edge, link list on the east edge, no signal wire above M7.

Flat timing
-----------

``make -k flat-timing FLAT_OUT=build/flat_r14``, one mode and corner at a
time at four threads (a first start with two at a time was stopped when
memory ran short beside the tile's sign-off run):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - tile clock pins, worst step (ps, 10 allowed)
     - ``core_clk`` top port registers from the clock's mean (ps, 50 allowed in func)
     - verdict
   * - func SS
     - +4.1
     - +0.2
     - 6.7
     - 58.5
     - FAIL on the port registers
   * - func TT
     - +157.8
     - +9.5
     - 6.0
     - 32.6
     - pass
   * - func FF
     - +208.8
     - +4.1
     - 9.3 (tiles 1 to 2)
     - 34.7
     - pass
   * - shift SS
     - +323.6
     - +7.6
     - ---
     - 54.5 (500 allowed)
     - pass
   * - shift TT
     - +480.1
     - +11.0
     - ---
     - 35.8 (500 allowed)
     - pass
   * - shift FF
     - +565.2
     - +4.1
     - ---
     - 26.8 (500 allowed)
     - pass

Every session annotated every driver but the 3,434 open outputs, and timed
every register of the func mode. The miss is the one of earlier layouts at
SS (56.8 ps on top-r1, ``runs/flat_timing.rst``), now 58.5 ps: the 101
``core_clk`` registers on the top's port paths reach 559.5 to 615.2 ps at
SS, against the mean of all ``core_clk`` registers of both levels,
556.7 ps, which the tiles' 56,936 registers set (their means 588.5 to
599.5 ps at the register, their port registers 528.2 to 565.7 ps). The
clock-pin stage's six SLVT swaps in the tiles' own tree brought six of the
tiles' clocks earlier by 10.5 to 38.1 ps at SS (tile 4 from 360.4 to
322.3 ps at its clock pin, as that stage reads it), and with them the mean, while the top's port
registers kept their arrivals. Release 1.0 read 48.9 ps at FF, with two
such swaps. A mend has to bring the latest of the top's port registers
earlier, or the tiles later, without widening the tiles' steps; none has
been tried. A probe in a scratch folder (the flat session's set-up at SS,
the registers on the paths from ``hit_in_*`` and ``link_ready`` and to
``hit_out_*``, ``link_valid``, ``link_data*`` and ``lost_sectors*``,
ranked by the clock pin's late rising arrival) put the collector's
link-side registers last: ``u_collector.in_flight[3]_reg`` (leaf
``clkleaf_390``), ``link_valid_reg`` (``clkleaf_486``), the read pointer
(``clkleaf_407``, ``clkleaf_418``, ``clkleaf_406``) and ``link_data`` bits
(``clkleaf_475``, ``clkleaf_448``, ``clkleaf_456``), all at the east end of
the top's tree. Its arrivals read up to 656.5 ps, above the flat script's
615.2 ps, since it reads the pin's arrival where the script reads its own
latency measure, so only its order is taken from it.

Sign-off
--------

No whole sign-off run of top-r14 has run: the top's run needs the tile's
run of the same make to have ended, which the second make ran again as
tile-s14 (SIGNOFF PASS, 27 checks, ``runs/signoff.csv`` unchanged), and too
little of the session was left for a run of about 95 minutes. That make
was stopped when its top-layout and tile sign-off line had ended, before
its sign-off line could start, so that flat timing and the own checks,
already running by hand, were not started twice.

A run of the sign-off command's timing group alone (``signoff run
signoff/tcl_top.toml --only timing -j 3 --out
build/signoff/tcl_top_timing``, PARTIAL by its nature, not a sign-off)
ran on the final database beside flat timing:

- slack: 54 of 54 items passed (setup, hold and the other checks in every
  mode, ``func``, ``shift`` and ``scan_enable``, at every corner);
- electrical: 19 of 19 items passed;
- parasitics: 3 of 3 items passed;
- corners: 14 of 14 items passed;
- exceptions: 3 of 3 items passed;
- clocks: 24 of 24 items passed (the tree, edges, and the registers at
  ports near their mean arrival as the top's view sees them, with the
  tiles as their views);
- constrained: 26 of 26 items passed;
- sdc: 30 of 30 items passed.

It ended SIGNOFF PARTIAL (8 checks passed, the others not run) in 3,250 s,
with setup slack +4.13 ps and hold slack +4.13 ps, 113,330 timed endpoints
and 16 exceptions over 47,685 endpoints. Its clocks check reads the top's
port registers against the top's own mean, which the tiles' registers do
not enter; flat timing reads them against the mean over both levels, and
that is where func SS misses (above).

The gate-level check alone (``signoff run signoff/tcl_top.toml --only
gatesim -j 4 --out build/signoff/tcl_top_gatesim``, 259 s) passed 24 of
24 items: each of the twelve bench runs passes on the synthesised and on the
final netlist from three random starts and from all ones.

In the ``scan_enable`` mode at SS, ``scan_en`` reaches its latest load,
tile 7's ``scan_en`` pin, 3.61 ns after the port through the top's buffer
tree, and tile 7's view asks 1.45 ns of setup there, so the path needs
5.06 ns of the 10 ns shift period that the interface gives it (slack
+4.94 ns; tile 0 +5.09 ns next).

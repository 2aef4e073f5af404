Top-r8: balanced register tree, tiles ahead of the registers, repair ECO
=======================================================================

Run top-r8 starts from the placed top of top-r7 (same synthesis, floorplan
and placement, ``flow/top_cts.tcl`` changed) and was run stage by stage
through ``flow/stage.sh``, as the make file runs it, at eight threads for the
tree and global route and at six for detailed routing (a second tree ran
beside it).

Cause
-----

Sign-off's checks on top-r7's routed database (partial run, slack, clocks
and electrical read from ``report.json``) failed on four things only:
setup -48.7 ps at SS from ``link_ready`` into the collector's
``in_flight`` counter, hold -27.6 ps at FF on 859 endpoints (load stages into
the tiles) and -4.4 ps at TT on 8, one core_clk port register 71.7 ps from
the mean arrival against 50, and three pins over the slew limit.

The register tree was read leaf by leaf on top-c9's database (an own
script: the clock input and register arrivals of each of the 1,565 leaf
drivers, and the trunk buffers above them). The tree builder's trunk over the
980 um strip reached the core_clk leaf drivers from 351 to 541 ps: its
branches differ by up to five buffer levels (the branch ``clkbuf_3_4`` and its
109 leaf drivers at 459 to 481 ps against 545 to 649 ps east of it), and the
rx_clk trunk spread 352 to 407 ps.

Tree: trunk balanced by delay
-----------------------------

``flow/top_cts.tcl`` now brings every leaf driver up to the latest one's
input arrival: from the root down, each trunk buffer, and each leaf driver
itself, gets as many BUFx4 in front of its input as the earliest leaf below
it can take, in five passes, each timed again and each using the step that
the pass before measured. Three trials of the tree stage decided the form:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - core_clk leaf inputs at the end (ps)
     - what it showed
   * - top-c10a
     - fixed step of 18 ps, three passes (stopped)
     - 598.8 to 682.8 after 494 buffers
     - a BUFx4 adds 25 ps, so each pass overshot and the latest leaf moved up
       76 ps in the first
   * - top-c10b
     - step measured after each pass (stopped)
     - 471.2 to 533.7
     - the earliest leaf drivers share their net with late ones, so only a
       buffer in front of the leaf driver itself can delay them
   * - top-c10
     - leaf drivers take buffers too (run top-r8)
     - 521.5 to 556.0, 446 buffers (rx_clk 387.4 to 422.1, 238)
     - used
   * - top-c10x
     - top-c10 with legalising before each pass, and a useful-skew probe
     - registers 559.1 to 684.8, SRAM pins up to 110.9 ps from their targets,
       959 hold buffers
     - worse than top-c10; not used

The useful-skew probe of top-c10x looked for registers that capture an input
port's path short of 40 ps and could be clocked later: the four
``in_flight`` registers capture ``link_ready`` at -11.6 to +25.8 ps but their
own paths into the cluster-table read enable of column 0 (west end) had -1.4
to -37.0 ps before repair, so none could be moved. The counter sits between
the east link port and the west cluster table, and both of its sides are
long; that probe is not in the flow.

The tiles were balanced to the registers' mean at SS. Their tree is mostly
wire and their own latency shrinks less than the register tree from SS to
FF, so at FF the tiles' registers were clocked about 60 ps after the load
stages. On routed top-r7 (extracted wires, an own query at SS and FF) the
paths into the tiles kept 59.8 ps of setup at SS and missed hold by 27.6 ps
at FF, and the paths out of them kept 115.1 ps of setup at SS and 31.4 ps of
hold at FF. The tiles are now tapped 30 ps before the registers' mean at SS.
Where even the earliest tap leaves the tiles late, the register tree is
delayed at the root buffer's net only: top-c10a had delayed the east half's
branch net, which skewed the balanced trunk.

.. list-table::
   :header-rows: 1

   * - tree stage
     - top-c9 (top-r7)
     - top-c10 (top-r8)
   * - core_clk registers at SS, min / mean / max
     - 455.8 / 546.5 / 638.0 ps
     - 559.1 / 579.9 / 617.3 ps
   * - rx_clk registers at SS
     - 351.5 / 381.3 / 425.8 ps
     - 389.4 / 410.0 / 424.7 ps
   * - tiles' offset from the registers' mean
     - -2.5 ps
     - -35.9 ps
   * - setup, hold after the stage's repair
     - -13.9 ps, +6.8 ps
     - -11.5 ps (2 endpoints), +10.0 ps
   * - hold buffers at the tree
     - 838
     - 787

Global route (top-g11)
----------------------

::

    unrepaired_wns_ps -4.6
    unrepaired_hold_wns_ps -29.5
    wns_ps -14.4
    tns_ps -97.0
    hold_wns_ps 8.5
    setup_violations 13
    hold_buffers 1288

Hold buffers fell from 1,668 (top-g10) to 1,288. The worst setup paths are
the collector's word register into the cluster-table read enable of column
0 (-14.4 ps) and the read pointers of lane 5's FIFO into the unpacker.

Detailed route
--------------

The router (six threads, beside the second tree) reached zero violations in
seven iterations (23,686, 2,798, 1,719, ..., 3, 0) in 5,611 s, with no
antenna violation.

ECO stage
---------

On top-r7 the ECO stage had stopped on negative setup, and the tile's slew
and hold round gives an endpoint one BUFx2 a round while each round costs a
detailed route of the whole top (its 0th iteration ran at about 2.5 minutes
for each tenth of the die on a trial with 17 changed nets). The top's ECO
stage now runs a repair session first (``flow/eco_setup.tcl``, in
``build/tcl_top/eco_0``): on the extracted wires it resizes for setup with
``repair_timing``, puts delay buffers in front of each endpoint short of
5 ps of hold in timed passes (or, where the endpoint cannot spare 30 ps of
setup, at the first load pin of its short path that can), resizes for setup
again, legalises only the new and resized cells and routes their nets once.
The tile's round (``eco.tcl``) then plans on the result in ``eco/`` and routes
again only if it finds an edit; ``eco_check.tcl`` judges the end.

Three trials on top-r7's swapped database, without the routing step, shaped
the session:

- the resizer could resize but not buffer there (RSZ-0075, and
  ``repair_design`` stopped on RSZ-0074: it builds changed nets from global
  routes, which a routed database lacks), so the delay buffers are made in
  the database and legalised once;
- ``insert_buffer`` legalised the whole top after each buffer (about 20 s
  each), which is why the buffers are made in the database;
- with the extracted wires read after the constraints the top timed +3.2 ps
  where sign-off had read -48.7 ps, so they are read first, as in
  ``eco_vt.tcl``;
- the slack property is in ps already: read as seconds, every endpoint
  seemed to have setup to spare, and buffers before the collector's gather
  register took setup to -16.2 ps. The gather register's short and long
  paths come from different tiles through one OR, so its buffer now goes on
  the short path.

With all four, the session took top-r7 from -49.3 ps setup and -27.6 ps hold
to +5.2 and +5.0 ps (changed nets estimated), with 9 cells resized and 2,248
buffers. Without ``eco_vt.spef`` the session stops at once (seen on an empty
folder); its stop on an unparsed line of the hold report has not been
provoked.

On top-r8 the threshold session needed 87 swaps in 15 passes to take setup
from -103.4 to +5.0 ps (hold -28.3 ps at FF), and the repair session then
placed 1,483 delay buffers in four passes (849, 418, 154 and 62 endpoints
under 5 ps) and resized one cell::

    eco_setup: before setup_wns_ps 5.0 setup_tns_ps 0.0 hold_wns_ps -28.3 setup_violations 0
    eco_setup: edits new_cells 1483 resized_cells 1 hold_buffers 1483 hold_skipped 0 rerouted_nets 2333
    eco_setup: after repair (changed nets estimated) setup_wns_ps 5.1 setup_tns_ps 0.0 hold_wns_ps 5.0 setup_violations 0

The session's detailed route then ran for 35 minutes (0th iteration 1,106
violations, 1st 353) and stopped in the 2nd with DRT-1231, a pin without an
access point (``g_result[0].u_stage.answer[38]_reg/SE``), the trap that
``signoff help closing`` names for ECO routing on a routed block. So ``make``
gives no final database of top-r8 either. The session now catches DRT-1231,
destroys the wires of the named pin's cell and routes again, up to three
times (commit 9658861); that retry had not been run when this record was
written.

Partial sign-off run on the swapped database (top-s8)
-----------------------------------------------------

Beside the make chain, the threshold-swapped routed database
(``eco_0/route.odb``, before the repair session) went by hand through the
fill, stream and bump stages (``flow/stage.sh`` with the make file's
commands) in a copy of the build folder, and
``signoff run signoff/tcl_top.toml --only slack,clocks,electrical -j 12``
read it (run top-s8, not recorded; an ``--only`` run is no sign-off). The
make file does not build this database.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, SS
     - +5.0
     - +13.1
   * - func, TT
     - +168.3
     - -9.9 (85 endpoints)
   * - func, FF
     - +237.4
     - -29.2 (560 endpoints)
   * - shift, SS / TT / FF
     - +144.3 / +363.8 / +486.0
     - +13.1 / -9.9 / -29.2

Setup now passes at every mode and corner by the sign-off command's own
extraction: ``link_ready`` into ``in_flight`` no longer binds (it was -48.7 ps
on top-s7), and the worst path is a receive FIFO's read pointer into its
synchroniser's first stage under its own bound. Hold fails where the repair
session would have buffered: the worst FF paths run from the through-bus
input ports ``hit_in_data`` into tile 0 (the tiles' registers are still
clocked after the top's at FF) and from the receive FIFOs' valid registers
into their entries. Electrical: 5 pins over the 320 ps slew limit at SS
(worst 337.3 ps at ``_40871_/C``) and 3 at FF (the scan-enable pins of the
configuration's clock gates, 322.1 ps), which the slew round of the ECO
stage has not yet met on this layout.

Clocks pass, 16 of 16 items (3,097 s): the core_clk port registers lie
within 22.0 ps of the mean at SS (limit 50; 71.7 ps on top-s7), 21.3 ps at
TT and 20.7 ps at FF, the rx_clk ones within 33.0 ps (limit 128), and the
clock-pin slew at TT is 36.7 ps (limit 60). The repair session adds no clock
cell, so this holds for the ECO's result as well; the ``tcl_top:clocks`` row
leaves ``signoff/pending``.

What stays open
---------------

- The ECO stage's routing: one route of the whole top takes 35 minutes or
  more, and DRT-1231 stopped it once. The retry is untried.
- Hold at FF after routing (-28.3 ps by the flow, -29.2 ps by sign-off on
  560 endpoints; -9.9 ps at TT on 85): the tiles tapped 30 ps early did not
  lower it against top-r7 (-27.6 ps), and the worst paths are now the
  through-bus inputs into tile 0. The repair session's buffers are the cure
  that remains to be routed.
- Slew: 5 pins at SS and 3 at FF over 320 ps on top-s8, for the ECO's slew
  round.
- The threshold session needed 87 SLVT swaps on top-r8 against 10 on top-r7:
  the routed top read -103.4 ps before them, against -14.4 ps at global
  route. Which paths lost that much in routing was not read.

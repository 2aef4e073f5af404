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
     - routed past the second iteration (violations 23,798, 3,035, 1,862,
       29, 8, then 6 to the 64th), 6,117 s for the session; 6 shorts left
       on M6 (below); by the flow's extraction setup -2.9 ps, hold +2.3 ps,
       no slew violator; the slew and hold round (``eco.tcl``) then stopped
       on the negative setup, as it is written to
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
40, ..., 0 there) except for six shorts that no later iteration removed::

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
the pin, was not found: the route database was not opened. Not yet tried: a
routing blockage at the top over the tiles' south edge strip, or delay
buffers for tile pins placed a few rows south of the pin, so that the
router approaches the pin as the route stage did (it had no marker there).

Setup after the whole reroute read -2.9 ps by the flow's extraction, against
+5.1 ps estimated before routing: the reroute moved every wire, not only the
changed ones (``signoff help closing`` reports slack within 7 ps for this
on a block). The threshold swaps (``flow/eco_vt.tcl``) need no routing and
met a larger loss on top-r8 (-103.4 to +5.0 ps); running them again on the
rerouted database, before the slew and hold round, is the next step. Hold
(+2.3 ps at FF by the flow) and slew (no violator) were met by the flow's
extraction on top-e8c; sign-off has not read this database.
What stays open
---------------

- Setup after the whole reroute (-2.9 ps on top-e8c by the flow): threshold
  swaps on the rerouted database are not yet a step of the ECO stage.
- The six M6 shorts at three tile pins fed by delay buffers (top-e8c).
- The repair session's new stops (a net near the slew limit without driver
  or load, no far load found) have not been seen to fire on a bad input.
- top-e8d (commit 8e9e98a) did not finish; its timing after the reroute
  was not read. The make file now holds the later form (commit 05173c3:
  hold margin 8 ps, threshold swaps after the reroute), which has not run.
- No sign-off run has read any of these databases.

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

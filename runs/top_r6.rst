Top-r6: routed top with the lighter SRAM grid
==============================================

Run top-r6 is the detailed route of top-g9 (commit f336a46, placement and
tree of top-p7 and top-c8, SRAM grid of top-g5), restarted from its global
route database with the flow of commit 11abc18, whose stages after global
route are unchanged. It is the first top on the present flow with a
finished route.

Route
-----

The router reached zero violations after five iterations in 70 minutes at
eight threads. The first two iterations repeat the figures of the earlier
attempt exactly, and the lighter SRAM grid let the third clear the M6
markers that had stalled top-r5 over the cluster-table SRAMs.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 23,067
   * - 1
     - 2,974
   * - 2
     - 1,835
   * - 3
     - 52
   * - 4
     - 0

The routed top holds 770,103 um of wire and 643,977 vias, with no antenna
violation. Fill brought the rows to 76% (1,317,128 filler cells).

Final report
------------

The flow's final report (``flow/top_final.tcl``, SS and FF, extracted
parasitics) reads::

    wns_ps -46.2
    tns_ps -472.7
    hold_wns_ps -69.8
    hold_tns_ps -16556.9
    setup_violations 34
    hold_violations 1125
    slew_violations 10

Hold at FF was never repaired. The top's global-route stage opened its
database with SS alone, while the tile's stage opens SS and FF, so its
+3.8 ps was an SS figure. At FF the load-stage registers beside each tile
miss hold into the tile's ``load_data`` inputs by up to 69.8 ps. The tile
clock pins lead those registers by 80 ps at SS but only 24 ps at FF, since
the tile pins' tree and the register tree do not scale alike between the
corners, and the tile's own hold requirement at those inputs falls only from
155.5 to 124.9 ps. The same paths have 785 ps of setup slack at SS. At SS the
routed top misses hold by 21.6 ps between two writeback registers whose
clocks arrive 178 ps apart (464 and 643 ps), where global route had read
at least +3.8 ps.

::

    Startpoint: g_load[5].u_stage.load_data0[12]_reg
    Endpoint: u_tile5 (rising edge-triggered flip-flop clocked by core_clk)
    Corner: FF
     277.6  277.6   clock network delay (propagated)
     253.4  253.4   clock network delay (propagated)
     124.9  383.6   library hold time
            -69.8   slack (VIOLATED)

Setup misses by 46.2 ps from the result stage of tile 1 into the
collector's gather register, through five BUFx6f repeaters on the way along
the strip, with the capture clock 71 ps before the launch (459 against
530 ps). The ten slew pins are the scan-enable pins of the configuration's
clock gates (worst 340 ps against 320 ps) and one repeater input.

The flow's drop analysis on the routed top at the tool's default activity
reads 18.0 mV on VDD (2.57%) and 15.6 mV on VSS (2.23%).

Sign-off power and drop
-----------------------

The sign-off command's power and drop checks alone were run on top-r6
(``signoff run signoff/tcl_top.toml --only power,ir -j 4``, with the feed
points that ``make top-bumps`` wrote from its final database). Both passed::

    PASS  power        4 of 4 items passed, 436 s
    ir pass 1.3749 % (at most 1.9), 9.62 mV at u_cluster_table.g_column[0].u_sram.u_macro (25.78, 20.88)
    ir pass 1.5654 % (at most 1.9), 11 mV at u_cluster_table.g_column[2].u_sram.u_macro (66.388, 21.264)
    figures: power_mw=263.67

The first line is VSS and the second VDD. The workload draws 263.7 mW, of
which the tiles and SRAMs take 233.7 mW and the top's own cells 30 mW, so the
flow's analysis at the tool's default activity (18.0 and 15.6 mV) overstates
the strip's current. The worst points are the cluster-table SRAMs that the
flow's analysis named, so the spread placement of top-r7 is kept for its
margin. The pending row for the top's drop was removed, since the check
fails while a pending row names an item that passes.

Changes taken into top-r7
-------------------------

- Global route repairs hold at SS and FF, with a margin of 20 ps in place of
  10, to cover the 25 ps by which routing moved hold against the stage's
  estimate (``flow/top_global_route.tcl``).
- The cluster-table SRAMs are spread along the strip (``runs/top_ir_sram.rst``).
- An ECO stage on the routed top (below).

ECO stage on the routed top
---------------------------

The top's ECO round first swaps cells on the paths short of setup to their
SLVT twins (``flow/eco_extract.tcl``, ``flow/eco_vt.tcl``), makes the swaps
on the router's database (``flow/eco_apply.py``), and then runs the tile's
slew and hold round (``flow/eco.tcl``, ``flow/eco_route.tcl``,
``flow/eco_check.tcl``) in ``build/tcl_top/eco/``. Fill reads its result.
On top-r6's routed database, the threshold session alone (four threads) gave::

    eco_vt: before setup_wns_ps -46.2 setup_tns_ps -472.7 hold_wns_ps -69.8
    eco_vt: after setup_wns_ps -10.0 setup_tns_ps -10.7 hold_wns_ps -69.8 swaps 44 passes 9

Two faults of the first version were found on that database. Swaps made
after an extraction in the same session were timed wrongly, so extraction
now runs in a session of its own. The timer's cached worst slack read
-683 ps after the second swap where its worst path had -36.8 ps, so the
session's figures and its hold test now come from the path search. The rest
of the round was not run on top-r6, since the FF hold misses of 70 ps are
beyond one delay buffer an endpoint.

Not checked: top-r6 had no sign-off run beyond power and drop, and no ECO
round was routed on it.

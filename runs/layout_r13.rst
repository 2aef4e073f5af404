Layout of the third mend (tile-s12, top-r13)
============================================

The mend of ``runs/receive_faults_3.rst`` (bench-10) changes the top's RTL,
so ``make signoff`` at commit 0808943 laid the top out again from synthesis,
at twelve threads in the build folder of top-r12. The tile's flow stages were
unchanged and did not run. The tile's sign-off run went beside the top's
layout.

Tile
----

tile-s12 (recorded) ended in SIGNOFF PASS with 27 checks on the database of
tile-r8 and wrote the figures of tile-s11 into ``runs/signoff.csv``
unchanged: setup slack 16.3 ps, hold 2.0 ps, drop 0.364% at 21.01 mW.

Top
---

Synthesis gives 44,395 cells (44,421 in top-r12).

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
     - 1,699 s
   * - global route
     - -34.2
     - -471.8
     - +7.2
     - 39 setup endpoints, 1,195 hold buffers, no overflow on any layer
     - 1,960 s
   * - detailed route
     - ---
     - ---
     - ---
     - 0 markers, 0 antenna violations
     - 4,034 s
   * - threshold swaps on the routed top (``eco_vt``)
     - -47.2 to +3.3
     - -351.2 to 0
     - -38.7
     - 43 swaps in 6 passes
     - 109 s
   * - ECO repair and whole reroute (``eco_setup``)
     - +5.3 (changed nets estimated)
     - 0
     - +8.0 (estimated)
     - 2,597 hold buffers in six passes (1,239, 815, 329, 163, 47, 4), 9
       resized, one slew split. The reroute of 59,390 nets ended with 0
       violations at its 62nd iteration and 0 antenna violations
     - 4,158 s
   * - threshold swaps on the reroute (``eco_1``)
     - -0.3 to +4.1
     - -0.3 to 0
     - +2.6
     - 2 swaps
     - 83 s
   * - slew and hold plan (``eco.tcl``)
     - +4.1
     - 0
     - +2.6
     - one delay buffer (``g_result[5].u_stage.res_pair[0]_reg/D``, hold
       2.55 ps, under the plan's 3 ps) and no slew violator. The whole top is routed
       again (``top_eco_route.tcl``)
     - 137 s
   * - the plan's whole reroute
     - -6.8
     - -7.6
     - -1.4
     - 0 violations at the 62nd iteration, the same M6 shorts held from the
       6th to the 42nd as in the repair session's reroute
     - 3,743 s
   * - threshold swaps on it (``eco_2``), then ``eco_check``
     - +3.6
     - 0
     - -1.4
     - 4 swaps, no slew violator, no router violation. ``eco_check`` stops
       the stage on the negative hold slack
     - 81 s

The worst paths at global route were the synchronous reset's buffer tree
from ``core_rst_sync_n_reg`` into the writeback's lane registers (-34.2 ps,
with the launch register's clock 85 ps later than the capture's) and the
receive FIFO's read pointer into ``u_unpacker.pending_number`` (-26.4 ps).
The threshold swaps on the routed wires met them. Among the 43 are four
buffers of the reset tree's worst path (``place11882``, ``place11884``,
``place13887``, ``place13888``).

The repair session's whole reroute held eight markers from its 6th to its
42nd iteration: four M6 shorts, each reported against the tile's
obstruction and against ``VDD``, at y = 56.06 um inside the tiles' south
edge, on the output nets of hold buffers in front of tile load-bus pins
(``eco_hold_841``, ``1724``, ``2323``, ``2333``). They fell to six at the
45th, three at the 50th, and none at the 62nd. top-r12 had stopped its
reroute by hand at the 21st iteration with twelve such markers unchanged
since the 4th (``runs/layout_r12.rst``). Here the router's later
iterations cleared them, as top-e8c's had (six M6 shorts at three tile
pins from the 7th to the 43rd iteration, cleared by the 62nd). The stage
was therefore left unchanged, and the buffers still stand at their load
pins.

Where the round stopped
-----------------------

The plan's reroute moved the worst hold slack at FF from +2.6 ps to
-1.4 ps, as the repair session's reroute had moved it from +8.0 ps
(estimated) to +2.6 ps. ``eco_check`` stopped the plan stage with
``negative min slack after the round``, and make removed ``eco/eco.odb`` and
left the reroute in ``eco/routed.odb``. The same swaps applied to that
database outside make (``eco_apply.py`` with ``eco_2/eco_swaps.txt``) and
timed on ``eco_2``'s extracted wires give two hold violators at FF:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold slack (ps)
     - data path after the launch register
   * - ``u_track_table.g_macro[2].u_sram.u_macro/wd_in[30]``
     - -1.40
     - two HB4xp67, INVx1, BUFx2 and the repair session's ``eco_hold_813``
       (BUFx2), every cell LVT
   * - ``u_tile7/load_data1[37]``
     - -0.22
     - INVx1 and ``eco_hold_604`` (BUFx2), both LVT
   * - ``u_tile7/load_data0[16]``, ``u_tile7/load_data1[62]``
     - +0.26, +0.34
     - (next endpoints)

Each whole reroute moves hold by a few ps either way, so a plan stage that
buffers the endpoints under a margin and then routes the whole top again can
leave new misses. Slower threshold swaps, which change no wire, cannot mend
these two: their cells are LVT already, and the flow reads no RVT library.
The round needs a last repair on the routed database that does not route the
whole top again, such as delay buffers whose nets alone are routed, or SLVT
swaps in the clock tree of the capturing SRAM or tile, which bring its clock
earlier as the clock-pin stage does for the tiles. Neither has been tried. The top of
this round has therefore no final database, sign-off run, flat timing or own
checks.

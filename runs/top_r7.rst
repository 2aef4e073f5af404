Top-r7: spread cluster table, hold at both corners, ECO stage
=============================================================

Run top-r7 builds the top from its synthesis (commit c779904 and later, the
tile of tile-r4) with three changes over top-r6: the cluster-table SRAMs
one to a bump pitch (``runs/top_ir_sram.rst``), hold repaired at SS and FF in
the global-route stage, and the ECO stage on the routed top
(``runs/top_r6.rst``). Every stage ran at eight threads through
``make -C flow top-gds top-final``.

Clock tree and global route
---------------------------

The tree stage (top-c9) read -13.9 ps setup and +6.8 ps hold at SS with 838
hold buffers. The register tree still spreads 456 to 638 ps at SS, and the
tile clock pins lie within 2.8 ps of each other (0.5 ps between neighbours).

Global route first ran with a hold margin of 20 ps at both corners. That put
12,928 endpoints under the margin, and the repair had not ended after an
hour, so the run was stopped. With 10 ps (top-g10, commit d9729d1), 2,009
endpoints took 1,378 hold buffers in the repair and 1,668 over the stage.

::

    unrepaired_wns_ps -15.4
    unrepaired_hold_wns_ps -53.3
    wns_ps -11.3
    tns_ps -55.3
    hold_wns_ps 3.6
    setup_violations 12
    hold_buffers 1668

No layer overflowed. The worst setup paths ran from the sector-number
register and from the read pointer of lane 4's FIFO into the unpacker.

Detailed route
--------------

The router reached zero violations after seven iterations (23,580, 2,795,
1,883, 24, 11, 5, 0) in 70 minutes, with 768,292 um of wire and 644,269 vias
and no antenna violation.

ECO stage
---------

The threshold session found nothing to gain on the worst path, and the slew
and hold round then stopped on negative setup, as it must::

    eco_vt: before setup_wns_ps -49.2 setup_tns_ps -181.8 hold_wns_ps -27.6
    eco_vt: after setup_wns_ps -49.3 setup_tns_ps -100.6 hold_wns_ps -27.6 swaps 10 passes 8
    eco: before setup_wns_ps -49.3 hold_wns_ps -27.6 slew_violators 3
    Error: eco.tcl, 66 eco: negative setup slack on the routed tile; this round repairs only slew and hold

So ``make`` gives no final database of top-r7. The worst path runs from the
``link_ready`` port on the east edge to the collector's ``in_flight``
counter, along the strip through three repeaters of about 73 ps each, with
every cell already SLVT. Its port budget counts from the mean register
arrival (576.7 ps), while the capture register's clock arrives at 491.9 ps.
The register tree's spread, not the path's cells, is the cause, and an ECO
cannot mend it.

::

    Startpoint: link_ready (input port clocked by core_clk)
    Endpoint: u_collector.in_flight[3]_reg
     576.7  576.7   clock network delay (propagated)
     400.0  976.7 ^ input external delay
     491.9 1491.9   clock network delay (propagated)
            -49.2   slack (VIOLATED)

The next two paths are the same port into ``in_flight[2]`` (-37.8 ps) and
the result stage of tile 0 into the gather register (-36.7 ps, capture clock
86 ps before launch). Hold at FF misses by up to 27.6 ps on 859 endpoints,
again at the load stages into the tiles, where global route had read at
least +3.6 ps: routed clock wires moved hold by about 30 ps against the
stage's estimate.

Database for the sign-off figures
---------------------------------

To read the sign-off command's figures on this layout, the threshold-swapped
routed database (``build/tcl_top/eco_1/route.odb``) was copied by hand to
``build/tcl_top/eco/eco.odb``, and ``make -C flow top-gds top-final`` then
ran fill, stream, bumps and the final report on it. This final database has
no slew or hold round, and a clean ``make`` does not reproduce it. Its final
report reads -49.3 ps setup (3 endpoints), -27.6 ps hold (859 endpoints) and
3 slew pins.

Partial sign-off run on that database
-------------------------------------

A sign-off run of part of the checks (run top-s7, not recorded, at twelve
cores) read that hand-made final database. Its ``report.json`` gives the
verdict FAIL and lists drc, lvs, equivalence, the function checks and the
rest as not run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, macros, grid, power, ir, corners, parasitics, sdc,
       constrained, exceptions
     - pass (drop 1.12% VDD, 1.05% VSS at the track-table SRAMs; 95.99 mW on
       the workload at TT)
   * - routing
     - every item passes (no open, short or rule violation in 60,676 nets);
       fails only because the pending row ``tcl_top:routing`` still stands
   * - antenna
     - n/a (the kit has no antenna rules)
   * - slack
     - setup -48.7 ps at SS (``link_ready`` into ``in_flight[3]``, 3
       endpoints); hold -27.6 ps at FF (859 endpoints) and -4.4 ps at TT (8),
       load stages into the tiles; shift mode likewise
   * - clocks
     - clock-pin slew 35.9 ps at TT (limit 60) passes; one core_clk port
       register (``u_writeback.g_lane[2].u_divider.next_shift[70]_reg``)
       71.7 ps before the mean at SS, 58.2 at TT, 51.0 at FF (limit 50)
   * - electrical
     - 3 pins over the 320 ps slew limit at SS (worst 377.9 ps), 1 at TT

What stays open
---------------

- The register tree's spread (456 to 638 ps) sets the top's worst setup
  paths and its hold shifts. The tree needs balancing against the registers'
  places, or the ``link_ready`` logic of the collector placed by the east
  edge.
- Hold after routing: the flow repairs hold on global-route parasitics,
  which read the clock wires about 30 ps off at FF. Either the clock nets'
  estimate or a hold repair on extracted wires before the ECO is needed.
- The tile clock pins lead the load-stage registers by about 67 ps at FF
  here (80 ps at SS in top-r6), so the tile inputs need hold buffers at FF.

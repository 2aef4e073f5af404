Derates in the timing views
===========================

Flat timing of top-e8e with tile-r4 missed hold at FF by 5.9 ps on the load
bus into the tiles, where the top's sign-off run, which times each tile by its
Liberty view, read +6.2 ps (``runs/flat_timing.rst``). The tile's FF view
gave the hold constraint of ``load_data0[8]`` as 123.5 ps (fall), against
135.4 ps in a session of the tile alone.

Cause
-----

``write_timing_model`` leaves out ``set_timing_derate``. In one ``sta``
session of tile-r4 at FF (final netlist, the views' SPEF, the functional SDC
with ``TIMING_VIEW`` set, propagated clocks), a model written with the SDC's
derates and one written after ``unset_timing_derate`` were the same file
apart from the library name. Both give 123.5 ps, and the figure is the
nominal one: the tile alone times the path with a derated tree of 187.3 ps
(178.4 ps x 1.05, late capture), 6.0 ps of library hold and a derated data
path of 57.9 ps (60.9 ps x 0.95, early data). Without the derates,
178.4 + 6.0 - 60.9 = 123.5 ps.

At the top, the view's clock-to-output arcs are cell delays and take the
top's own derates, as the tile's registers would. A check arc's constraint
is taken as written, so the tile's OCV on its input paths, about 5% of its
tree and data path, is lost in every setup and hold constraint of the view.

Fix
---

``flow/views.tcl`` now measures every input's check constraints with the
timer in the view's own session, after ``write_timing_model``
(``flow/view_derate.tcl``): each input, for each clock port that its arcs
name, gets an input delay of 0 after that clock's edge, clock uncertainty is
set to 0 and output delays are unset, and the port's worst hold and setup
slack for a rising and a falling input give the constraint (hold =
-slack, setup = period - slack). The measurement runs twice, with the SDC's
derates and after ``unset_timing_derate``. ``flow/view_derate.py`` then
requires the nominal figures to equal the model's arcs within 0.5 ps, arc for
arc, and only then writes the derated figures into the view. An arc without
a figure, a figure without an arc, an unparsed line, or a miss of the
tolerance stops the views stage before the file is touched. The report is
``reports/views_derate_CORNER.txt`` of each level.

The port slack comes from one timing update. A first version searched each
port's paths with ``find_timing_paths`` (11 minutes at FF on tile-r4); the
two gave the same figures within 0.0005 ps on all 3,080 arcs, with and
without derates. A port whose SDC input delay refers to another clock's
reference register cannot take a new delay in its place (the sign-off
command's ``sdc.tcl`` refuses, since ``sta`` crashes after such a delay is
removed); such a port takes the new delay beside the old one and its paths
are searched one by one, counting only those that the clock captures. At the
top this is the resets, which both domains synchronize.

Tile-r4, views rewritten on the same database:

.. list-table::
   :header-rows: 1

   * - corner
     - arcs
     - largest miss, nominal against model (ps)
     - setup, derated minus nominal, mean (range) (ps)
     - hold, derated minus nominal, mean (range) (ps)
   * - SS
     - 3,080
     - 0.000
     - +19.82 (+13.57 to +87.48)
     - +17.26 (+12.58 to +22.55)
   * - TT
     - 3,080
     - 0.000
     - +14.97 (+10.51 to +67.28)
     - +13.21 (+10.95 to +17.23)
   * - FF
     - 3,080
     - 0.000
     - +12.33 (+8.80 to +56.13)
     - +10.96 (+9.13 to +14.45)

The largest setup shift is on ``scan_en`` (its long paths into the clock
gates); the FF hold constraint of ``load_data0[8]`` becomes 135.44 ps
(fall), the figure of the tile alone. The placed tile's views of
``make test`` (ideal clocks, placement parasitics) pass the same comparison
(largest miss 0.001 ps at FF) and shift by +2.6 ps of hold on average.

The top's own views (hand-off only) match the model on every arc except
those of three inputs, which ``flow/settings/tcl_top.tcl`` names with the
reason and which are left as written and listed in the report: the setup
arcs of ``core_rst_n`` and ``rx_rst_n``, bounded by the SDC's
``set_max_delay -ignore_clock_latency`` rather than by a cycle (about 340 ps
apart to ``core_clk`` and 1,780 ps to ``rx_clk``), and the setup arcs of
``scan_en`` into ``rx_clk`` (about 2,250 ps apart; why was not found). On
top-e8e at FF, 3,224 arcs, largest miss on the others 0.001 ps.

Seen failing
~~~~~~~~~~~~

``flow/view_derate.py`` on a copy of the FF model of tile-r4, exit 1 each
time and the view unchanged:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - one nominal figure moved by 1 ps
     - ``clu_in_data[182] core_clk setup_rising fall: view -93.655 ps,
       nominal measurement -92.655 ps``
   * - the last nominal figure left out
     - ``arc without a nominal figure: tile_index[0] core_clk setup_rising
       fall`` and ``the nominal and derated figures name different arcs``
   * - a check type misspelt in one line
     - ``nominal_unparsed.txt:5: unparsed line``
   * - the top's views before the keep list
     - 10 problems on the reset and ``scan_en`` arcs above

The ``scan_en`` arcs into ``rx_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe on top-e9b at FF (final netlist, the views' SPEF, the same SDC
steps) found the cause. With ``scan_en``'s input delay moved to ``rx_clk``,
the port's slack is the worst over every clock that captures its paths: the
``rx_clk``-to-``core_clk`` paths into the tiles' ``scan_en`` pins, bounded by
the SDC's ``set_max_delay 1000 -ignore_clock_latency``, read -1,594.7 ps,
which gave the measured 4,154.7 ps (2,560 ps period less that slack). The
worst path that ``rx_clk`` captures (a receive FIFO entry's scan enable) has
+618.8 ps, which is 1,941.2 ps, the model's arc (1,941.176 ps). The
measurement now searches, path by path and counting only the clock's own
captures, every port whose arcs name more than one clock port. On top-e9b
with the flow of this change (scratch output, not the build), ``scan_en``
equals the model on every arc at each corner (largest miss on all arcs
0.001 ps at FF), its setup arcs into ``rx_clk`` take their derates (up to
+124.3 ps, its long paths into the FIFO entries and clock gates), and it
left the keep list. The resets stay in it: their setup arcs still read
about 1,780 ps from the model's to ``rx_clk`` and find no path that
``core_clk`` captures, since ``set_max_delay -ignore_clock_latency`` bounds
them rather than a cycle. The tile's views of tile-r4, written again with
the changed measurement, are the same files byte for byte at every corner
(Liberty, check figures and abstract), since each tile input's arcs name one
clock port.

Not done: the clock-to-output arcs are left nominal, as the top derates them;
a user who times the views without derates reads the tile's outputs about
5% early at the late corner. The cause inside ``write_timing_model`` was not
looked for in its source.

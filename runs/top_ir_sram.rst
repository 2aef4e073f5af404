Top IR drop against the cluster-table placement
===============================================

The four cluster-table SRAMs (8.36 x 33.6 um each, ``fakeram7_128x64``)
stood side by side at the west end of the strip, 20.3 um apart with their
centres at x = 25.8, 46.1, 66.4 and 86.7 um. The strip has one bump row
(y 10.97 um), with VDD columns at x = 16.94 um plus multiples of 100 um and VSS
columns 50 um east of them. Column 0 of the table therefore sat 9 um from a VDD
column and column 2 0.5 um from the VSS column at 66.94 um, so that the other
net of each had to reach a bump 40 to 50 um away. Both nets missed 1.9% at
those two SRAMs. Only the placement of the cluster table was changed
in this record. The grid settings, the track table and the rest of the
floorplan are those of commit 6ea4b2b.

Every figure below comes from the flow's own analysis (``flow/top_ir.tcl``,
STAGE=place) on a placed top at the tool's default activity, with the tiles
and SRAMs at the power that the sign-off command counts. None of them is a
sign-off figure.

Runs
----

The baseline is the existing ``place.odb`` of the present placement, analysed
again without a new placement::

   DESIGN=tcl_top OUT=build/tcl_top STAGE=bumps flow/stage.sh bumps openroad -python -exit \
     flow/bumps.py build/tcl_top/place.odb build/tcl_top/baseline/bumps.toml build/tcl_top/bumps
   DESIGN=tcl_top OUT=build/tcl_top STAGE=place THREADS=4 flow/stage.sh place_ir openroad -no_splash -exit flow/top_ir.tcl
   DESIGN=tcl_top OUT=build/tcl_top STAGE=report_place THREADS=4 flow/stage.sh report_place openroad -no_splash -exit flow/report_timing.tcl

Each variant was run from the synthesised netlist in a build folder of its
own (``build/spread_a``, ``build/spread_b``), by the stages of the top in
``flow/Makefile`` called one after another with THREADS=4: floorplan,
``top_macros.py``, taps, ``scan_swap.py``, ``top_pins.py``, grid, global
placement, ``scan_stitch.py``, gate, repair, detailed placement and the
report stage, then ``bumps.py`` on ``place.odb`` and ``top_ir.tcl``. The bump
feed points were written to the build folder only, and
``signoff/tcl_top_bumps.toml`` was not touched.

``flow/top_macros.py`` now places each cluster-table SRAM centred at an offset
from the first bump column (``cluster_table_x`` in
``flow/settings/tcl_top.tcl``, in um). The pins stay on the east edge (MY),
towards the write multiplexers and the unpacker and scheduler logic, which
all lie east of the table. The receive-lane pins on the south edge follow the
table's span, as ``top_pins.py`` already spreads them under it.

.. list-table::
   :header-rows: 1

   * - placement
     - ``cluster_table_x`` (um)
     - SRAM centres (um)
   * - present
     - (packed from x = 21.6 um at 12 um gaps)
     - 25.8, 46.1, 66.4, 86.7
   * - spread (taken)
     - 25 75 125 175
     - 41.8, 91.9, 141.6, 191.7
   * - two pairs
     - 15 35 65 85
     - 31.8, 51.7, 81.9, 101.8

The spread placement puts one SRAM midway between each pair of neighbouring
VDD and VSS columns, so that both nets reach a bump 25 um away and no bump
feeds more than two SRAMs. The pairs keep the table within the present 100 um
by centring each pair midway between two columns.

Results
-------

.. list-table::
   :header-rows: 1

   * - placement
     - VDD
     - VSS
     - worst cluster-table SRAM, VDD and VSS (mV)
     - analysed power (mW)
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
   * - present
     - 2.53%
     - 2.20%
     - 17.71, 15.41
     - 303
     - +4.1
     - 0
     - +10.4
     - 48,776
   * - spread (taken)
     - 1.70%
     - 1.59%
     - 11.31, 10.61
     - 302
     - +7.2
     - 0
     - +14.9
     - 48,561
   * - two pairs
     - 2.40%
     - 2.03%
     - 16.79, 14.17
     - 305
     - +1.9
     - 0
     - +14.5
     - 48,807

Timing is at SS after detailed placement, from ``reports/place_summary.txt``
of each build folder. No run has a failing setup endpoint.

With the spread placement the worst point of both nets moved off the cluster
table to the track table, which was not changed and reads as before::

   present  VDD  u_cluster_table.g_column[2]  (66.39, 21.26)   17.71 mV
            VDD  place9576 (logic)            (52.60, 31.59)   16.14 mV
            VSS  u_cluster_table.g_column[0]  (25.78, 20.88)   15.41 mV
            VSS  _48252_ (logic)              (39.50, 15.66)   12.91 mV
   spread   VDD  u_track_table.g_macro[1]     (468.44, 15.12)  11.87 mV
            VDD  u_cluster_table.g_column[3]  (191.67, 21.26)  11.31 mV
            VSS  u_track_table.g_macro[2]     (515.10, 14.74)  11.14 mV
            VSS  u_cluster_table.g_column[1]  (91.88, 20.88)   10.61 mV
   pairs    VDD  u_cluster_table.g_column[2]  (81.94, 21.26)   16.79 mV
            VSS  place9749 (logic)            (38.50, 31.32)   14.19 mV

Diagnosis
---------

The drop at the table follows how many SRAMs share a bump of each net, and
how far their current runs along M8 to it. In the pairs the SRAMs of columns
1 and 2 stand 15 um either side of the VSS column at 66.94 um, so the VDD
current of both runs 35 um to the VDD columns at 16.94 and 116.94 um, and VDD
still reads 2.40%. Avoiding a bump column is therefore not enough. At one
SRAM to a bump pitch each net carries at most two SRAMs' current 25 um, and
the dense logic beside the write multiplexers is spread with them (worst
logic point 11.1 mV against 16.1 mV).

The track table now limits both nets (11.87 mV, 1.70%, and 11.14 mV, 1.59%).
Its SRAMs of index 1 and 2 sit within 2 um of the VSS column at 466.94 um and
the VDD column at 516.94 um, as the cluster table did. That leaves about 0.2
points of margin on VDD and 0.3 on VSS against 1.9% in this analysis.

The spread costs nothing measurable at placement. WNS moved from +4.1 to
+7.2 ps and the detailed placer's HPWL was 643,383 um (pairs 651,503 um). None
of the 20 worst paths of any group in the spread run's setup report touches
the cluster table. In the pairs run one does, ending at
``u_cluster_table.g_column[0].u_sram.read_enable_reg`` with +26.5 ps. The
grid stage gave the same 112 PDN-0110 warnings as before, all at the
track-table SRAMs' edges.

Not checked
-----------

A placement with SRAMs 100 um apart (one to each VDD and VSS column pair) was
not run. The spread top has not been through the clock tree, global or
detailed route, so neither the routing of the table's 256-bit write and read
buses over the longer span nor the sign-off drop has been checked. The
baseline's timing is the report stage on the existing ``place.odb``, not a
fresh placement, and the difference of a few ps between runs is within the
placer's variation from one floorplan to the next. The HPWL of the present
placement was not read. The runs table in ``runs/README.rst`` was not updated.

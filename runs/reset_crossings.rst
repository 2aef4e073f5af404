Reset crossings in the scan_enable mode (top-r15, crossings check)
=================================================================

A whole sign-off run of the top fails its crossings check with one item,
``unlisted/scan_enable``: four crossings with no ``[[crossing]]`` entry,
``core_rst_n`` into ``u_core_reset.stage[0]_reg`` (``core_clk``) and
``u_core_reset_rx.stage[0]_reg`` (``rx_clk``), and ``rx_rst_n`` into
``u_rx_reset.stage[0]_reg`` (``rx_clk``) and ``u_rx_reset_core.stage[0]_reg``
(``core_clk``).

Cause
-----

The reset entry in ``signoff/tcl_top.toml`` named the func mode alone. The
crossings check searches each mode of the configuration but shift (a mode
that only shifts the chains), and in the ``scan_enable`` mode it holds
``scan_en`` at 0, as the ``[[inserted]]`` entry says, so that the mode's
netlist is the func one: the same four first stages take the raw resets,
and no entry covered them there. The design is unchanged; the entry now
names both modes, and the check verifies the reset scheme's structure (each
raw reset reaches only two-stage synchronizer chains) in each.

Runs
----

``make signoff`` from an empty build folder at commit f6d6aea (flow of
02a4985, twelve threads; the top's layout of this make is top-r15). The
sign-off command (version 1.6d) ran the crossings check alone
(``--only crossings``) on top-r15's placed database
(``build/tcl_top/place.odb``, scan chains stitched) from two copies of the
top's configuration that differ only in the reset entry's modes:

.. list-table::
   :header-rows: 1

   * - reset entry's modes
     - crossings check
     - items
   * - ``func``
     - FAIL
     - 7 of 8; ``unlisted/scan_enable``: the four crossings above, with
       drafts naming the reset scheme for each reset
   * - ``func``, ``scan_enable``
     - PASS
     - 8 of 8; ``unlisted/func`` and ``unlisted/scan_enable`` 0,
       ``reset/core_rst_n`` 4 crossings, both FIFO synchronizers 32 each,
       the FIFO entries 50,368 (qualified)

The same make went on to top-r15's final database: its ECO round and
clock-pin stage repeat top-r14's figures (``eco_check`` setup +4.1 ps, hold
+4.1 ps, no slew violator, no router violation; six clock-pin swaps, worst
step 9.3 ps at FF, ``runs/layout_r14.rst``), and the tile's sign-off run of
this make (tile-s15) ended in SIGNOFF PASS with 27 checks. The crossings
check alone with the committed configuration (``--only crossings``, out
folder ``build/signoff/tcl_top_crossings``) on top-r15's final database:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``clocked/func``, ``clocked/scan_enable``
     - pass, 0 registers whose clock pin takes no clock of the SDC
   * - ``unlisted/func``, ``unlisted/scan_enable``
     - pass, 0 crossings with no entry
   * - ``synchroniser/g_lane*.u_fifo.u_write_sync.async_in*``
     - pass, 32 crossings
   * - ``synchroniser/g_lane*.u_fifo.read_gray[*``
     - pass, 32 crossings
   * - ``qualified/g_lane*.u_fifo.g_entry*.entry_word*``
     - pass, 50,368 crossings
   * - ``reset/core_rst_n``
     - pass, 4 crossings

The check names the shift mode as not searched (it only shifts the
chains) and takes ``scan_en`` and every ``scan_in`` as 0.

The make's whole sign-off run of the top (top-s15, the committed
configuration, ``-j 10``) was stopped about 55 minutes in, before its end,
so it has no verdict. By then its crossings check had passed 8 of 8 as
above, and lock, size, design, structure, equiv, coverage, bench, gatesim
(24 of 24), placement, grid, mutants, rtl, lvs, drc and macros had passed;
none had failed, and routing, power, ir, the timing group, goals and levels
had not ended. Flat timing beside it failed again in func at SS on the
top's ``core_clk`` port registers (58.5 ps from the clock's mean over both
levels, limit 50) and passed in func at TT and FF.

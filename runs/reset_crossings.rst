Reset crossings in the scan_enable mode (top-r15 placed, crossings check)
=========================================================================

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

Not run here: the check on the final database and a whole sign-off run of
the top with the new entry.

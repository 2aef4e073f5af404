Receive lane faults (bench-8)
=============================

Four faults of the lane parsers and the barrier in ``rtl/tcl_unpacker.sv``
lost good sectors or filled a receive FIFO on input that keeps the
interface's rules, or on sender faults whose outcome the interface defines.
Each has a new part at the end of a bench run, built by the case generator
from the reference model, and each part fails on the unpacker of release 1.0
(2ba0f5d) and passes on the mended one. The runs' own earlier parts are
unchanged, byte for byte.

Faults and mends
----------------

A barrier taken while lane 0 ran a CONFIG packet taken in DONE left lane 0's
broken mark set, so the next good sector was lost and counted. The barrier now
clears lane 0's marks while it is parked in a CONFIG packet.

A lane that discarded after a header of the wrong type was not done, so the
barrier waited for its next start word while the other lanes read nothing and
their FIFOs overflowed at the full rate. A discarding lane now counts as done
with a broken packet. At its next start word it takes the header at once,
unless the lanes have begun a sector under another number (registered from
the first SECTOR header after each barrier), in which case it waits in DONE
for that sector's barrier. A wrong header also starts an alignment, as does a
sector lost on unequal sector numbers, so lanes left a sector apart come back
into step.

A packet dropped for want of storage was marked broken and so took no part in
the alignment after a release. Lanes a sector apart under a link stall were
never compared, and a FIFO overflowed. The drop now has its own mark, and the
packet keeps its number for the comparison.

After a release that put lane 0 a sector ahead with a header-only packet, the
barrier held only while a done lane already had its next word, so it decided
the sector before the older lanes' next headers had crossed and counted it
lost. While the numbers differ the barrier now also waits ``SETTLE_CYCLES`` = 8
cycles once every lane is done, which covers the sender's skew of two
``rx_clk`` cycles and a cycle of the crossing. A lane with a wrong number then
ends the wait, and the sector is lost, rather than holding the barrier for a
whole sector.

The reference model (``model/tcl_model.py``) had the second, third and fourth
faults too, and takes the same mends: a discarding lane counts as done, a
dropped packet keeps its number, and the barrier waits ``SETTLE_LINES`` = 3
``rx_clk`` lines for an older lane's next word. The regenerated cases of the
other eight runs are unchanged.

Bench runs
----------

``signoff run signoff/tcl_top.toml --only design,bench`` on the mended RTL and
on a copy with the unpacker of 2ba0f5d, both with the new cases:

.. list-table::
   :header-rows: 1

   * - run, new part
     - unpacker of 2ba0f5d
     - mended unpacker
   * - ``config_after_short``: lane 0 breaks a sector (wrong type, cut short)
       and runs a CONFIG packet, whole or cut, over its barrier; a dropped
       sector while lane 0 runs CONFIG packets
     - ``BENCH FAIL link word ... names sector 0799, expected sector 205``
     - pass, 3 lost and counted, every following sector linked under the new
       configuration
   * - ``random``: a wrong header on one lane at the full rate, a pause of
       2 us, then sectors 100 ns apart; a wrong header on each lane in turn
       and a wrong sector number, each at the full rate before a short gap
     - receive FIFO assertion, ``g_lane[0].u_fifo``
     - pass, ``lost_sectors`` 54 (3 of the run's own, 26 before the pause,
       3 for each lane and 1 for the number)
   * - ``link_stall``: an rx reset under a link stall that leaves lanes 3, 5
       and 6 a sector behind
     - receive FIFO assertion, ``g_lane[3].u_fifo``
     - pass, every sector after the stall linked
   * - ``reset_framing``: lane 0 a sector ahead after an rx release, with a
       header-only packet, and the same after a release inside a CONFIG
       packet; a wrong sector number on one lane of the first sector after a
       release, whose wait ends after ``SETTLE_CYCLES``
     - ``BENCH FAIL link word ... names sector 0f3e, expected sector 119``
     - pass, ``lost_sectors`` 2 (1 of the run's own, 1 for the number)

With the mended unpacker every run passes, with the worst latency at 193
cycles and the sector spacing at 64.00 cycles. The bench has twelve runs, the
most that the sign-off command takes, so the new parts follow existing runs
rather than standing as runs of their own.

The highest FIFO occupancy (``tests/fifo_peak/run.py`` over all twelve runs)
rose on the track lanes of ``link_stall`` from 3 to 4 of 8, in the realignment
under the stall; the other runs are as before.

The function checks (``signoff run signoff/tcl_top.toml --only
lock,design,bench,coverage,mutants -j 4``) passed on the mended RTL with the
wrong header on one lane only, but three mutants of the new logic survived:
``lane_done`` of one lane without the discard term, ``header_known`` of lane 3
held at 1, and ``lane_adrift`` taken in every state, which keeps the
alignment on. The wrong header on each lane in turn catches the first two, and
the wrong sector number at the full rate, lost and counted only while the
lanes are aligned, catches the third; the bench passes without a mutant. The checks then passed
with 30 of 30 mutants caught and 19 of 20 in control logic, the survivor being
the ``config_stage`` mutant that ``runs/mutants.rst`` explains, and with 100%
of lines and 327 of 328 branches covered. The branch left out was the end of
the alignment wait, which only a lane with a wrong number reaches, so the
wrong number after a release was added to ``reset_framing``. Every branch is
then covered (328 of 328).

The model's tests gained one case for each of the second, third and fourth
faults, which fail on the model before the mends; the first fault was not in
the model, and its test passes on both.

Not run here: the layout of the mended top, its sign-off run, flat timing,
gate-level simulation of its netlists and the own checks on it.

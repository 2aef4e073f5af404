Late start word after a discarded sector (bench-10)
===================================================

After the mends of bench-9 (``runs/receive_faults_2.rst``, commit 2edba08)
a lane that discarded after a header of the wrong type still counted as done
for every sector, also for one that the other lanes had just begun, while its
own packet of that sector could still arrive within the sender's skew of two
``rx_clk`` cycles. When the other seven packets of that sector were short
enough to end before the lane's start word reached the unpacker, the barrier
decided the sector without it and lost it. The lane then took its late header
as the first header of the next sector, that sector was lost on unequal
numbers, the lane waited in DONE while its next packet filled its FIFO, and
the lanes stayed a sector apart until a reset.

Mend
----

A lane in SYNC with a broken packet counts as done for the sector of that
packet, as before. Once that sector is decided the packet is marked decided
(``stale``, added in bench-9 for the rx reset), and from then on the lane
counts as done only when ``pending_old`` is set, ``OWED_CYCLES`` = 16 core
cycles after the other lanes' first header of the begun sector. That is the
bound that ``owed`` already uses for a start word under another number: the
lane's own start word comes well within it. A start word that arrives in
time is taken as the lane's header of that sector (``owed`` is 0 before
``pending_old``), so the sector can link. A sector that the other lanes
begin while no start word comes on the lane is decided after the 16 cycles
and lost, as before. Read from the RTL and not run: when every lane discards,
the unpacker of 2edba08 took a barrier, and counted a lost sector, in every
cycle after the first, since marked lanes counted as done with no sector
begun. Now the first barrier marks them, and none follows until a sector is
begun.

The reference model counts a stale discarding lane as done only
``OWED_LINES`` = 6 lines after the other lanes' first header
(``Receiver.pending_old``, shared with ``owed``).

Bench
-----

``rx_phase`` gains a part after its own (the bench takes at most twelve runs,
and this run steps the phase of ``rx_clk`` against ``core_clk``): twenty
groups of four sectors. In each, one lane's header of N has type 12 and its
payload follows (lane 1 with 16 tracks and 76 clusters in the first group,
then random lanes and counts). N+1, 36 lines
later, has 0 to 3 tracks and 0 to 4 clusters, and that lane's header comes
one or two lines after the others'. N+2 and N+3 follow 25 lines apart.

.. list-table::
   :header-rows: 1

   * - unpacker
     - ``rx_phase``
   * - 2edba08 (bench-9)
     - receive FIFO assertion, ``g_lane[1].u_fifo``
   * - mended
     - pass, ``lost_sectors`` 20, every N+1, N+2 and N+3 linked

``signoff run signoff/tcl_top.toml --only lock,design,bench -j 6`` ran on the
mended RTL and on a copy of the tree with the unpacker of 2edba08 and the
same cases. Only ``rx_phase`` fails on the old unpacker. The other eleven
runs' cases are unchanged byte for byte (regenerated and compared). The model
of 2edba08 loses N+1 of the first group (its test
``test_late_start_word_after_a_discarded_sector_links_that_sector`` fails
there).

With the mend, ``signoff run signoff/tcl_top.toml --only
lock,design,bench,coverage,mutants -j 4`` passes: worst latency 193 cycles,
sector spacing 64.00 cycles, 898 of 898 lines and 336 of 336 branches
covered, 30 of 30 mutants caught and 19 of 20 in control logic (survivor 97,
the ``config_stage`` mutant of ``runs/mutants.rst``). The highest FIFO
occupancy (``tests/fifo_peak/run.py``) is 3 of 8 on both lane kinds in
``rx_phase`` at every phase step, and as before in the other runs.

Not run here: gate-level simulation of the mended netlists (the sign-off run
does it), and a part in which the late start word comes between 6 lines and
16 core cycles after the others' first header, where the model and the
design would differ (the open item on ``OWED_CYCLES`` in the README).

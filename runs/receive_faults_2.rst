Receive lane faults after the first mends (bench-9)
===================================================

The four mends of ``runs/receive_faults.rst`` (bench-8) brought five faults
of their own into the lane parsers and the barrier of
``rtl/tcl_unpacker.sv``. On input that keeps the interface's rules, or that
carries a header of the wrong type or a wrong sector number, the unpacker of
bench-8 (commit 5bdb43e) filled a receive FIFO, lost a good sector, or
counted a sector twice, where release 1.0 lost and counted each faulty
sector once. Each fault has a new part at the end of a bench run, built by
the case generator from the reference model; each part fails on the
unpacker of 5bdb43e and passes on the mended one. The runs' own earlier
parts, and the parts added in bench-8, are unchanged byte for byte.

Faults and mends
----------------

1. A discarding lane's start word that reached the unpacker in the cycle of
   the barrier deciding its faulty sector was compared with that sector's
   number, which is registered until the cycle after the barrier, so the lane
   waited in DONE for the next sector's barrier with its header unread, and
   its packet filled the FIFO. In the barrier's cycle the start word is now
   taken at once (``owed`` leaves out the barrier's cycle).

2. A discarding lane's start word of the wrong type, or a SECTOR start word
   under another number that was the lane's own packet of the sector the
   other lanes had begun, sent the lane to DONE to wait for that sector's
   barrier while its own payload arrived behind the header. A start word of
   the wrong type now keeps the lane in SYNC with a new broken packet. A
   SECTOR start word under another number waits only when the other lanes
   took their first header of that sector ``OWED_CYCLES`` = 16 core cycles or
   more before (``pending_age``): the lane's own packet comes within the
   sender's skew of two ``rx_clk`` cycles and the crossing, and the header of
   a later sector at least 64 ns after the sector's start. A CONFIG start
   word always waits, since it is never a sector's packet. The waiting case
   stays as before: a later sector's header that reaches the unpacker while
   the other lanes still hold words of the current one.

3. The alignment was started again by every header of the wrong type and
   every sector lost on unequal numbers, and ran until a sector was accepted,
   so a single wrong number was taken for a lane a sector apart: lanes
   dropped good packets uncounted, or waited in DONE until a FIFO filled.
   Under a link stall no sector is accepted, so one loss kept the alignment
   on for the whole stall. The alignment now runs only after a release, and
   ends at the first barrier whose eight packets are unbroken (dropped for
   want of storage or not) under one sector number, accepted or not.

4. In the alignment after a release, a lane whose first header carried a
   wrong number newer than the others' made them drop their packets as older
   and take the next sector, and then waited in DONE with its own next packet
   arriving behind, since the barrier waited as long as any done lane held a
   word. While the numbers differ, a done lane whose next word has arrived
   now drops its packet whatever its number, and for ``SETTLE_CYCLES`` = 8
   cycles after any such drop, while some lane is still reading, a done lane
   whose next word arrives drops its packet too (``window``), which covers a
   wrong number that equals the next sector's. A lane a sector ahead gets its
   next word only a sector later, so these drops leave it alone. The barrier
   waits while a drop is pending, and for ``SETTLE_CYCLES`` once all lanes
   are done with numbers that differ. The order of the numbers (the signed
   16-bit difference) is no longer needed and is gone.

5. A lane that discarded on over the barrier of its faulty sector counted as
   a lane with a sector begun, so an rx reset while it still discarded
   counted that sector a second time. A discarding lane now marks its broken
   packet as decided at the barrier (``stale``), and such a lane no longer
   counts as started.

The reference model (``model/tcl_model.py``) takes the same rules: a start
word of the wrong type keeps the lane discarding, a SECTOR start word waits
only ``OWED_LINES`` = 6 ``rx_clk`` lines or more after the other lanes' first
header (a CONFIG start word always), the alignment runs only after a release
and ends at the first agreement, a done lane with its next word drops its
packet while the numbers differ and for ``SETTLE_LINES`` = 3 lines after a
drop while a lane still reads, and a lane that discarded on over a barrier
does not count as started. The design counts 16 core cycles where the model
counts 6 lines (15.36 ns); no run puts a discarding lane's start word between
3 and 22 lines after the other lanes' first header, so the two never differ
on the bench's input. The model of 5bdb43e, run on the new cases, gives other
outcomes than the parts expect in ``short_after_full``, ``phi_wrap`` and
``rx_reset`` (faults 2 to 5; for fault 5, ``lost_sectors`` 9 where 5 is
expected), and the expected ones in ``step4`` and ``link_stall``: it had no
fault 1, and its lanes have no FIFO to fill, so the waits of fault 3 under
the stall change no outcome there. The regenerated cases of the runs without
a new part are unchanged.

Bench runs
----------

The new parts, each after its run's own part (the bench takes at most twelve
runs):

.. list-table::
   :header-rows: 1

   * - run, new part
     - unpacker of 5bdb43e
     - mended unpacker
   * - ``step4``: forty pairs of sectors; a cluster lane's header of N has
       the wrong type, and its start word of N+1 comes at the earliest edge,
       right after the track lanes' last words of N; the phase of the two
       clocks moves by 0.36 core cycles a pair (fault 1)
     - receive FIFO assertion, ``g_lane[4].u_fifo``
     - pass, ``lost_sectors`` 40, every N+1 linked
   * - ``short_after_full``: twenty triples; one lane's header of N has the
       wrong type and is its packet alone, its start word of N+1 within the
       skew of the others is of the wrong type again or carries a wrong
       number, with its payload (fault 2)
     - receive FIFO assertion, ``g_lane[0].u_fifo``
     - pass, ``lost_sectors`` 40, every N+2 linked
   * - ``phi_wrap``: twelve groups back to back; N with a wrong number
       (newer or older) or a header of the wrong type on one lane, N+1 with a
       wrong number on one lane, four good sectors (fault 3)
     - receive FIFO assertion, ``g_lane[0].u_fifo``
     - pass, ``lost_sectors`` 24, every good sector linked
   * - ``link_stall``: full sectors back to back under a link stall, all
       dropped for want of storage, two with a newer wrong number on lane 7
       and eight sectors later on lane 2, then the stall ends (fault 3)
     - receive FIFO assertion, ``g_lane[2].u_fifo``
     - pass, both counted once beside the drops, every sector after the
       stall linked
   * - ``rx_reset``: four sectors with a header of the wrong type on one lane,
       each followed by 400 ns without input and an rx reset (fault 5); then
       six rx releases while the lanes are idle, each followed by a first
       sector with a wrong number on one lane (lanes 3, 0, 5, 0, 6 and 7;
       newer, older, and equal to the next sector's number) and full sectors
       right after it (fault 4); last a release whose first sector has a wrong
       number and no sector within the wait, and whose second sector has a
       wrong number with a full sector right after it
     - receive FIFO assertion, ``g_lane[3].u_fifo`` (fault 4); with the
       fault-4 part left out of the cases, ``BENCH FAIL lost_sectors is 9,
       expected 5`` (fault 5)
     - pass, ``lost_sectors`` 6, each first sector dropped uncounted and every
       sector after it linked; in the last release the first sector lost and
       counted, the second dropped uncounted

``signoff run signoff/tcl_top.toml --only lock,design,bench -j 3`` ran on the
mended RTL and on a copy of the tree with the unpacker of 5bdb43e and the
same cases. A second copy with the ``rx_reset`` run rebuilt without its
fault-4 part showed fault 5 on its own. With the mended unpacker every run
passes, with the worst latency at 193 cycles and the sector spacing at 64.00
cycles; the runs of bench-8's parts (``random``, ``config_after_short``,
``link_stall``, ``reset_framing``) pass too.

Fault 4's part uses rx resets only. A core reset starts the same alignment
(both releases reset the parsers and set ``aligning``), but the model makes
every earlier sector of its run a may sector at a core reset, which would
weaken the checks of the run's own part; the core-reset release of the issue's
input is therefore not run.

The highest FIFO occupancy (``tests/fifo_peak/run.py`` over all twelve runs)
is as before: 4 of 8 on both lane kinds in ``reset_framing`` and
``link_stall``, 3 of 8 on the track lanes and 3 or 4 of 8 on the cluster lanes
in the other runs.

The function checks (``signoff run signoff/tcl_top.toml --only
lock,design,bench,coverage,mutants -j 3``) first passed with a new survivor
among the control mutants: ``&number_match`` held at 1 in the end of the
alignment (survivor 100), which ends it at any barrier with whole packets.
No part then had a sector lost on unequal numbers inside an alignment with
more of the alignment to come, so the last release of ``rx_reset``'s new
part was added (its first sector lost and counted, its second dropped
uncounted, which an ended alignment would count). The checks then passed
with 30 of 30 mutants caught and 19 of 20 in control logic, the survivor
being the ``config_stage`` mutant that ``runs/mutants.rst`` explains, and
with 898 of 898 lines and 336 of 336 branches covered.

The model's tests gained a case for each fault, and their run checks follow
the new parts.

Not run here: the layout of the mended top, its sign-off run, flat timing,
gate-level simulation of its netlists and the own checks on it.

Mutant survivors
================

The function checks of both levels (``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 4``) passed at commit 440e0b8 with two
survivors each. Two of the four are now caught by new checks, and two change
no port, which the specification now explains under Tile.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - answer
   * - top, 11
     - ``u_scheduler.pass_set``, the output of its reset multiplexer inverted
     - caught by the bench's latency check, first in ``link_stall``
   * - tile, 12
     - bit 5 of the reset value of column 0's ``weight_sum``
     - caught by the tile's own bench, ``seed=2``
   * - top, 95
     - ``word_valid`` held at 1 in ``config_stage`` of ``u_tile5``
     - no effect at any port (specification, Tile)
   * - tile, 101
     - ``track_stage`` held at 1 in ``track_write``
     - no effect at any port (specification, Tile)

Mutant 11 inverts the whole next-state value of ``pass_set``, not only its
reset value, so the pointer toggles in every cycle without a pass-1 start and
holds at one. Two sets are never ready for pass 1 at the same time, because a
set is loaded only after its previous sector's pass 2, so the toggling pointer
only delays some pass-1 starts by one cycle. Every link stays correct. On a
scratch copy of the RTL with the same change, nine runs took one cycle more
than on the design, seven of them 193 cycles against 192. The bench now fails
a timed sector whose latency exceeds the schedule's 192 cycles
(``SCHEDULE_LATENCY`` in ``tb/tcl_tb.sv``), and the copy then failed seven of
the twelve runs::

   BENCH FAIL sector 50 linked 193 cycles after its last word, above the schedule's 192 at 5701.500 ns

The reset value alone, inverted on a scratch copy, delays sector 0 behind
sector 1 and fails ``workload`` at once, so ``pass_set`` is read before the
first pass.

Mutant 12 adds 32 to column 0's weight sum while the tile is in reset. The
top's dividers take the sums only with a valid group, and reset reaches the
top logic one cycle before the tiles, so no top port shows it. The tile now
has a bench of its own, ``tb/tcl_tile_tb.sv``, added as an extra bench of
``signoff/tcl_tile.toml``. It checks the tile's pass-through rules of
``doc/interface.rst`` (stream, through-bus and sums, and the tile adding 0 in
reset) in every cycle across random resets::

   BENCH FAIL sum_out weight 6e8876e432f5 time b51a9dc7b24a9ec978ac40ecfc53 differs from sum_in weight 6e8876e432d5 time b51a9dc7b24a9ec978ac40ecfc53 one cycle earlier, reset 1 at 2.000 ns

Mutants 95 and 101 only rewrite a register set from unpack registers that have
not changed since they were last written, or write tracks that the same load
overwrites or marks invalid. On scratch copies with either change held in
all eight tiles, a digest of every tile output port in every cycle equalled
the design's in all twelve runs. The tile's assertion that no set is written
while a group reads it fails on mutant 101 in an ordinary simulation, but
mutants are simulated without the design's assertions, and the bench cannot
reach inside the design.

.. list-table::
   :header-rows: 1

   * - figure
     - before (440e0b8)
     - after (be8f7a7)
   * - top mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - tile mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - top coverage, lines and branches
     - 99.2%, 98.4%
     - 99.2%, 98.4%
   * - tile coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - bench simulation time, top and tile configurations
     - 16.6 s, 14.4 s
     - 17.4 s, 17.7 s
   * - worst bench latency
     - 192 cycles
     - 192 cycles

Both survivors left are control draws, and both levels stay above the bars.
A stage added on the latency path must now raise ``SCHEDULE_LATENCY`` together
with the specification's latency table, or every run with a full sector fails.
The extra bench does not count at a release, where tile mutant 12 survives
again. Not run: gate-level simulation of the new bench check and of the tile
bench, and every check after the function checks.

Design review
=============

The plan was reviewed once before design work, against the requirements
alone. Each finding below names its failing case, the change made, and the
bench run or flow run that covers it. Runs are the testbench runs of
``tb/tcl_tb.sv`` (``+test=NAME``) unless named otherwise. Findings R1 to R10
come from that review. Findings D1 to D5 were found while the specification
was written, and D6 by the bench, and they are handled the same way. Findings
S1 to S6 come from a later reading of the plan, and each was run on the
design as it stood before anything was changed. The register stages of the
result bus (``runs/result_bus.rst``) were reviewed after the RTL freeze
against the requirements and the changed sections alone. That review worked
request and answer alignment, back-to-back reads, credit under
``link_ready`` back-pressure, resets in mid-readout and the first read after
a reset through a cycle-accurate simulation of the stages and the collector
against the design before the change, and found no failing case. Its two
remarks are E1 and E2.

The later change that moved the load bus's second register into a stage beside
each tile (``g_load[k].u_stage``) and decoded the collector's tile select in
each result stage was reviewed against the sections on the load bus,
scheduling, readout, latency and reset. The register count from the load
sequencer's fetch stage to every tile's load ports is two before and after the
change, and both valid registers are still reset by ``core_rst_sync_n``, so
``load_valid`` is 0 at every edge at which a tile samples ``tile_rst_n``. No
signal, constraint or bench line names the removed ``relay_*`` or
``select_tile`` registers. The ``selected`` register of each stage is loaded
from ``return_word`` at the same edge as ``select_valid``, so it always belongs
to the word written into the link FIFO in the next cycle. Because both travel
with reset valid bits, a word of unknown or scan-loaded value in ``answer`` or
``selected`` can reach a FIFO entry only if the request word itself is
unknown, which no reset leaves.

The old and new ``tcl_top`` were simulated side by side in Verilator under the
stimulus of every bench case (seed 1, with registers started at zero and at
random values), and under 40 runs of ``workload``, ``random``,
``backpressure`` and ``reset_framing`` with random pulses on ``core_rst_n``
and ``rx_rst_n`` (up to 20 a run) and random ``link_ready``. Every output port
was compared at every ``core_clk`` cycle, with ``link_data`` and
``hit_out_data`` compared only while their valid is high, since these registers
have no reset. No cycle differed after the first four cycles of a run, in
which the reset synchronizers still hold random start values. The bench passed
every case with latency 192 cycles and sector spacing 64.00. A stage that also
selects tile 0 while tile 1 is read made the comparison fail in ``random``,
``step4`` and ``short_after_full``. Its remark is E3.

The collector's gather register after the OR of the eight answers, with the
link FIFO at nine entries and a credit of nine, was reviewed against the
requirements, the readout and latency sections and the collector alone. A
cycle-accurate simulation of the changed collector, eight result stages and
a tile model that answers one cycle after its read carried 1,021 sectors of 0
to 128 tracks (33,982 words) under ``link_ready`` held high, random at 75% and
12%, toggled every cycle and held low for 300 of every 400 cycles. Every word
came out once, in order and with its data. At most nine words were in flight
and nine entries full, the pointers wrapped from index 8 to 0 with no bubble,
and with ``link_ready`` high the first word left nine cycles and the 64th 72
cycles after the first issue. A credit of ten overflowed the FIFO, and eight
entries left 168 idle cycles, so the simulation sees both faults. Reads still
reach the tiles four cycles after ``readout_done``. The review found no
failing case. Its remark, that the short-sector figures of the latency
section predate the change, is E4. The real tile, the scheduler and resets in
mid-readout were not part of that simulation; the project's bench passed every
case with the change at a worst latency of 193 cycles and sector spacing
64.00.

Not checked: a four-state or gate-level simulation (Verilator is two-state, so
X propagation was reasoned only), the synthesized netlist (whether
``(* keep *)`` holds eight copies of the load stage), scan stitching of the
new registers, and timing.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - With the record fields in listed order, one cluster time in four
       straddles two table rows. Writebacks then need 40 masked writes per
       column and sector, the write port is busy 64 of 64 cycles, and groups
       21 to 31 enter pass 2 before their refined time is written.
     - The time field sits at bits 47:32 of both records, so every time lies
       in one row and each writeback is one masked write.
     - ``workload`` (every pair in window, every link compared with the
       model); the stream generator asserts that no pass-2 row read comes
       before the writeback of any time in that row.
   * - R2
     - serious
     - A CONFIG packet decoded into live registers is picked up by the load of
       the sector before it, when a short sector ends early on lane 0.
     - A staging copy is committed when the packet is whole, and the committed
       copy is bound to a sector's buffer at its lane-0 header.
     - ``config_after_short``
   * - R3
     - serious
     - A receive FIFO reset from one side only replays stale entries or keeps
       taking words while the reader is in reset.
     - Each reset is carried into the other domain, both pointer sets are
       cleared while either is asserted, and each lane resynchronizes at its
       first start word. An interrupted sector is lost and counted.
     - ``rx_reset``, ``core_reset``; the four-state reset simulation.
   * - R4
     - serious
     - At three columns the last link leaves at A + 208; at five or six,
       pass 2 reads a refined time before it is written.
     - C is fixed at 4. The first synthesis records the tile's cell count.
     - First-synthesis record in ``runs/``.
   * - R5
     - serious
     - A short sector after a full one waited for a full-length pass and an
       eight-tile readout, 209 cycles after its last word.
     - Passes take max(1, ceil(m/4)) groups and only the tiles holding tracks
       are loaded and read.
     - ``short_after_full``, ``random``; ``FIGURE latency_cycles`` in every
       run, held to 200 by the goal ``bench_max_latency_cycles``.
   * - R6
     - serious
     - Storage chosen by the header's sector number puts every sector of one
       chip (n, n+4, n+8) into one buffer and slot.
     - Buffers, register sets and slots follow a local count of accepted
       sectors.
     - ``step4``
   * - R7
     - minor
     - The phi test abs(dphi mod 4096) is not symmetric across the wrap.
     - dphi = ((phi_c - phi_t + 2048) mod 4096) - 2048, compared in magnitude.
     - ``phi_wrap``; the model's own tests.
   * - R8
     - minor
     - IR drop taken over the whole workload includes fill and drain.
     - The workload prints ``full_start_ns`` and ``full_end_ns`` around its
       steady part, and power is taken over that window.
     - ``workload``; signoff power and ir at both levels.
   * - R9
     - minor
     - The top's units count nearer 21,000 cells than 17,000.
     - The first synthesis counts them; nothing is padded or cut.
     - First-synthesis record in ``runs/``.
   * - R10
     - minor
     - A 16-word cluster-lane FIFO has no margin when writebacks take every
       write cycle of a 32-cycle burst.
     - The receiver writes first until a writeback entry is due.
     - ``workload`` at the full input rate; every receive FIFO asserts that no
       word arrives while it is full.
   * - D1
     - minor
     - At the full input rate there is no idle cycle between packets, so a
       lane reset during sustained full-rate traffic cannot resynchronize
       until the sender leaves a gap.
     - None in the design. In the system a sector arrives every 100 ns, which
       leaves 14 idle ``rx_clk`` cycles per sector. The interface states the
       rule.
     - ``rx_reset``, ``core_reset`` at the 100 ns cadence.
   * - D2
     - minor
     - A packet that starts in the first ``rx_clk`` cycle after a reset release
       loses its header to the synchronizer delay.
     - None. The interface states that lane words are taken from the third
       edge after the release and that such a packet is discarded whole.
     - ``rx_reset``, ``core_reset`` send a sector in that cycle.
   * - D3
     - minor
     - ``link_ready`` low for more than about a third of the cycles at the
       100 ns cadence stops the array and then fills the receive FIFOs.
     - None. The interface states the duty the receiver must give.
     - ``backpressure``
   * - D4
     - minor
     - The sector number in the header is otherwise unused, so a lane that
       slips by one packet would go unnoticed.
     - The eight headers of a sector must carry one sector number, or the
       sector is lost and counted.
     - Model tests; ``random``.
   * - D5
     - minor
     - The full-rate latency budget of about 188 cycles leaves 12 cycles
       against the limit of 200.
     - Every stage on the path is counted in the specification's latency
       table.
     - ``workload``; ``FIGURE latency_cycles``.
   * - D6
     - serious
     - Full sectors at the 100 ns cadence: the refined-time writebacks of one
       sector hold the cluster-table write ports for their 32-cycle burst
       while the next sector's cluster words arrive, so every second sector
       is accepted 18 to 25 cycles late, its load starts late, and its last
       link leaves 210 to 219 cycles after its last word.
     - The load starts when the four track packets are whole and agree, and
       pass 1 waits for acceptance. Lane 0 takes CONFIG packets while it
       waits at the sector barrier.
     - ``random``, ``short_after_full``, ``config_after_short``;
       ``runs/bench_latency.rst``.
   * - S1
     - serious
     - A reset released in mid-packet, with a sector every 100 ns: the
       unpacker runs behind the FIFOs and sees an empty FIFO between any two
       words, so an idle-then-valid test on its side takes word 11 or 12 as a
       header, and on lane 0 a CONFIG packet can change the windows.
     - None in the design. The start flag is formed on the ``rx_clk`` side
       from the lane's valid bit in the cycle before and stored with the word,
       so the words after the release are not start words and are discarded.
     - ``reset_framing``, whose words after each mid-packet release read as
       CONFIG and SECTOR headers.
   * - S2
     - serious
     - Full sectors arrive at the full rate and ``link_ready`` falls for
       several hundred cycles as a readout starts. Pass 2 already waited for
       the readout of its set, so no links mixed, but the next SECTOR headers
       waited in their FIFOs for storage, and the lanes, which have no ready,
       overflowed the track-lane FIFOs.
     - A sector whose buffer or slot is still in use at its header is dropped
       whole, binds no configuration and is counted in ``lost_sectors``. The
       interface states the rule. A buffer counts as free in the cycle of its
       ``sector_drop``, so the sector taken just after a lost or realigned
       one keeps its storage.
     - ``link_stall`` (stalls of 300, 700 and 400 cycles, dropped sectors
       counted); ``reset_framing`` for the freed buffer; the model's tests.
   * - S3
     - serious
     - The writeback burst of a full sector held a cluster column's write
       port for about 30 cycles. Cluster FIFOs reached 12 of 16 entries, and
       when a sector of 32 tracks and 128 clusters preceded a full one at the
       full rate, the late sector barrier overflowed the track-lane FIFOs at
       every ``rx_clk`` phase.
     - Each writeback is due one cycle before the read of its row, and R2 and
       R3 of a block go as one write, so the receiver keeps a cycle in four.
       The highest occupancy is 4 of 8, and the cluster FIFOs went from 16
       entries to 8.
     - ``rx_phase`` at 16 ``rx_clk`` phases; ``make test-fifo``; the full
       assertion of every FIFO.
   * - S4
     - serious
     - Each reset fell asynchronously into registers with synchronous reset.
       A fall near a clock edge can clear the cluster-table write address
       while the write enable stays 1 for that cycle, overwriting a row of
       slot 0, and ``core_rst_n`` can make ``link_valid`` metastable. Zero-delay
       simulation does not show it and static timing does not time it.
     - Both edges of each reset pass two plain stages in each domain. The
       interface states a minimum width of four ``rx_clk`` cycles with both
       clocks running, derived in the specification, and the two more cycles
       before ``link_valid`` and ``hit_out_valid`` fall.
     - Each synchronizer asserts that its output moves only at a rising edge,
       which fired in ``rx_reset`` and in the mid-packet and alignment
       releases (now ``reset_framing``) before the change; crossing entries
       for the resets and FIFOs, not yet run for want of a final netlist.
   * - S5
     - serious
     - A release inside a CONFIG packet that runs straight into a SECTOR
       header, or between the starts of skewed packets, makes one lane start a
       sector later than the others. With storage chosen by a local count, a
       quarter of the tracks can come from the next sector. In the design as
       built the numbers were compared, so every later sector was lost and the
       waiting lanes overran their FIFOs.
     - After a release the lanes align: until they first agree on a sector
       number, a lane that has its whole packet and whose next word has
       arrived drops that packet while the lanes' numbers differ. The
       mechanism as it now stands is described in the specification,
       Unpacker.
     - ``reset_framing`` (a release inside a CONFIG packet for each reset,
       lane 0 late, a cluster lane early after its tracks were loaded); the
       model's tests.
   * - S6
     - serious
     - A sector with no tracks gave no link word, and no word named its
       sector, so a receiver that missed one sector, empty or lost, took the
       next sector's links for it.
     - The track index, which follows from the word's place, gives way to 14
       bits of the sector number in every word, and a sector with no tracks
       gives one word with both last bits set. A full sector is still 64
       words.
     - ``step4`` (sectors 4, 8 and 12 with 8 empty, and more empty and odd
       sectors); the bench checks the sector number of every word.
   * - E1
     - minor
     - The floorplan section gave the south strip as 45 um in one place and
       51.84 um in another. Only 51.84 um adds up to the top's die height
       with the tile of tile-r3 (4.32 + 165.78 + 51.84 = 221.94 um).
     - The text names one height, taken from the settings.
     - ``scripts/check_floorplan.py`` on the placed top (die from the
       tile's abstract).
   * - E2
     - minor
     - The 384 answer registers beside the tiles are clocked every cycle,
       although a tile's result word changes only after a read.
     - None. Nothing fails, and a gate on a delayed ``res_read`` would add a
       clock gate per tile to the top's tree for a small saving in clock
       power.
     - Power of the workload run at sign-off.
   * - E3
     - minor
     - A result stage of tile 0 that also answers while tile 1 is read gave
       no wrong link word in ``workload``, so that case alone does not show a
       fault in the decoded select. The cause was not traced.
     - None. The cases ``random``, ``step4`` and ``short_after_full`` fail
       on such a stage at their first sector.
     - Side-by-side simulation of the old and new top on every bench case.
   * - E4
     - minor
     - The latency section's figures for short sectors (63 to 190 cycles) were
       measured before the gather register, and the bench reports only the
       worst sector of each run.
     - The section states them as figures from before the change and says
       that the register adds one cycle to every link word.
     - The bench's latency check (``SCHEDULE_LATENCY`` of 193 in
       ``tb/tcl_tb.sv``) on every case.

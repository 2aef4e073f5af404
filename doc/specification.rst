Specification
=============

MONTAGUE-TCL is the track-to-cluster timing linker of a trigger correlator. It
takes a sector of up to 128 tracker tracks and 128 timing-layer clusters,
refines each cluster's time as the weighted mean time of its compatible tracks,
and links every track to its best cluster against the refined times. It is
built in ASAP7 for a 1.0 GHz core clock as a top level, ``tcl_top``, holding
eight hardened copies of one tile, ``tcl_tile``, eight SRAM macros and the top
logic. Ports, formats and the linking rules are in :doc:`interface`; this
document gives the structure, the schedule and the sizes that follow from them.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
   * - tile
     - ``tcl_tile``
     - ``u_tile0`` to ``u_tile7``
     - 27,000
   * - top
     - ``tcl_top``
     - one
     - 17,000, tiles excluded

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional period
     - shift period
     - registers
   * - ``core_clk``
     - ``core_clk``
     - 1.0 ns
     - 10 ns
     - tiles and all top logic but the receive write side
   * - ``rx_clk``
     - ``rx_clk``
     - 2.56 ns
     - 10 ns
     - write side of the eight receive FIFOs

The clocks are asynchronous. The modes are ``func`` and ``shift``
(``scan_en`` at 1). The number of columns C, the clusters tested in one cycle,
is 4. At C = 4 one cluster lane feeds one column and a full sector's two passes
take 2 x 32 = 64 cycles, the time in which the receive lanes deliver one full
sector.

Neighbouring tiles exchange the cluster stream, the chain sums and the
through-bus from register to register, so their clock pins must see
``core_clk`` within 10 ps of each other at every corner. Each tile holds its
east outputs until 20 ps after its mean register clock arrival, and its west
inputs are timed for hold with a minimum input delay of 10 ps, which covers
that skew. The top's port registers are balanced to the tiles' mean register
arrival in the same way.

Data flow
---------

Each receive lane has an asynchronous FIFO (Gray-coded pointers, two-stage
synchronizers). The core side reads an entry straight from its ``rx_clk``
registers, no earlier than two ``core_clk`` edges after the first synchronizer
stage has taken the write pointer that covers the entry. The unpacker parses
the lane packets in the core domain, writes track words into the track table
and cluster words into the cluster table as they arrive, passes CONFIG payload
words to the configuration decoder, and accepts a sector once all eight
packets are whole. The sector scheduler then loads the sector's tracks into a
free register set of the tiles over the load bus, streams its clusters through
the tile row four a cycle in pass 1, divides the column sums that leave tile 7
into refined times, writes them back over the clusters' time fields, streams
the clusters again in pass 2, and reads every track's best cluster out of the
tiles into the link list.

Storage
-------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - organisation
     - per sector
   * - track table
     - 4 x ``fakeram7_128x64``, single port
     - buffers A and B (sector parity) x banks 0 and 1 (lanes 0-1 and 2-3);
       row = 32 x (lane mod 2) + word
     - 48 rows written and 48 read per bank
   * - cluster table
     - 4 x ``fakeregfile_128x64``, one read and one write port
     - one macro per column (lane 4+c); four sector slots;
       row = 32 x slot + word
     - 24 rows written, 32 masked writebacks, 48 reads per column

Buffers and slots follow a local count n of accepted sectors: buffer n mod 2,
register set n mod 2, slot n mod 4. A slot is read until its sector's pass 2
ends, by which time the next two sectors have begun to arrive, so four slots
are kept. The SRAMs sit behind ``tcl_sram_sp`` and ``tcl_sram_1r1w``. Both
macros have typical timing views only and carry a 10% derate, so their
figures are estimates.

Tile
----

A tile holds 16 tracks in each of two register sets. Per track and set it keeps
time, phi, eta, valid and three values derived at load: the class's time window
(12 bits), weight (5 bits) and weight times time (21 bits). Per set it keeps
the eta and phi windows. The pair array has 16 x 4 comparators shared by both
passes.

.. list-table:: Tile pipeline, group on ``clu_in`` at cycle T
   :header-rows: 1

   * - cycle
     - pass 1
     - pass 2
   * - T
     - the stream is registered twice: for ``clu_out`` at the east edge, and
       for the compare, with the set select registered three times per slice
       (track time, angles, windows and masks)
     - as pass 1
   * - T+1
     - compare: 64 window tests, registered as one mask per set
     - compare: 64 window tests and abs(dt)
   * - T+2
     - weights and products selected by the masks, carry-save reduction of
       the 16 terms to two vectors per column
     - nearest of the four columns per track
   * - T+3
     - chain stage: ``sum_in`` plus the carry-save pair through a 3:2
       compressor row and the 28-bit and 12-bit adders, registered to
       ``sum_out`` at T+4
     - update of the running best, readable by ``res_read`` from T+4

Of the west ports only ``sum_in`` feeds logic ahead of a register, through
the chain stage, and ``clu_in_valid`` drives the enable of the compare copy's
clock gate. The south ports (``load_*``, ``res_*``) pass through the unpack
stage and the result multiplexer, which their 400 ps budget allows. No output
register feeds anything but its port. The set select was first taken straight
from ``clu_in_set`` and fanned out to about 1,600 multiplexers, which cost
147 ps after placement (``runs/tile_placement.rst``).

Word pairs on the load bus take two cycles to the register set: the first
unpacks the records, the second looks up the class window and weight and forms
weight times time. A pair at T is used by groups from T+4.

The unpack registers change only when the tile captures a pair, which also
sets ``word_valid``. The top never sends a pair on an edge at which the tile
samples its reset, because the tile's reset is one register behind that of the
load sequencer, which clears ``load_valid`` first. Writing a register set again from them in a later cycle therefore
stores the same values. Two enables of ``tcl_tile_load`` can be held at 1 with
no effect at any port, and their sign-off mutants cannot be caught.

- With ``word_valid`` held in ``config_stage``, the last configuration pair is
  written again, unchanged, until the next capture.
- With ``track_stage`` held in ``track_write``, a configuration pair also
  writes tracks of the set being loaded. The same load overwrites them in a
  tile that holds tracks, and the track count marks them invalid in every
  other tile.

The tile also has a bench of its own, ``tb/tcl_tile_tb.sv``, run with two
seeds. It drives random groups, sums, through-bus words and resets, with
every column of a pass-1 group empty, and checks in every cycle that the
stream and through-bus ports repeat their inputs one cycle later and that the
tile adds 0 to the sums, in reset as well. The top's bench cannot see these
ports while no group is valid.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - receive FIFO x8
     - ``tcl_rx_fifo``
     - 65-bit words (start flag and data), 8 deep
   * - unpacker
     - ``tcl_unpacker``
     - lane parsers, sector acceptance, table writes, lost-sector count
   * - configuration decoder
     - ``tcl_config_decoder``
     - staging copy, committed copy, one bound copy per buffer
   * - track table
     - ``tcl_track_table``
     - four single-port macros, write by the unpacker, read by the load
       sequencer, never both on one macro
   * - cluster table
     - ``tcl_cluster_table``
     - four 1R1W macros and the write-port arbiter
   * - sector scheduler
     - ``tcl_sector_scheduler``
     - set and pass order, load sequencer, stream generator
   * - load sequencer
     - ``tcl_load_sequencer``
     - four configuration pairs, then six track pairs per tile that holds
       tracks
   * - stream generator
     - ``tcl_stream_generator``
     - reads three rows per four groups per column and assembles records
   * - writeback
     - ``tcl_writeback``, ``tcl_divider``
     - four radix-4 divider lanes and the writeback queue per column, which
       writes R2 and R3 of a block together
   * - result collector
     - ``tcl_result_collector``
     - reads the tiles, packs links with the sector number, drives the link
       list
   * - load stage x8
     - ``tcl_load_stage``
     - the second register stage of the load bus, beside each tile
   * - result stage x8
     - ``tcl_result_stage``
     - one register stage each way between the collector and a tile, and the
       tile's decoded select

Unpacker
~~~~~~~~

Each lane parser is in one of four states: SYNC (discarding words up to a
start word), HEADER, DATA (payload words remaining) and DONE (waiting for the
other lanes). A parser enters SYNC after a reset, and after a header of the
wrong type with its packet marked broken. In the second case it counts as
done for the sector of that packet. Once that sector is decided the parser
marks the packet as decided (``stale``), so that an rx reset counts no sector
for it. It then counts as done for the next sector only when ``OWED_CYCLES`` = 16
cycles have passed since the first header of that sector was taken, because
its own start word of that sector can come until then. A sector decided
without it is lost. A start word of the wrong type keeps it in SYNC
with a new broken packet. At its next other start word such a parser takes
the header at once, unless the lanes have already begun a sector and the word
is a CONFIG header, or a SECTOR header under another number and
``OWED_CYCLES`` cycles have passed since the first header of that sector. It
then waits in DONE for the barrier. The sender's skew of two
``rx_clk`` cycles (5.12 ns) and the crossing bring the lane's own packet of
that sector well within the 16 cycles, and sectors start at least 64 ns apart,
so a later sector's header comes well after them. In the barrier's own cycle
the word is taken at once, since it opens the next sector. The number of the
begun sector is registered from the first SECTOR header taken after each
barrier.

Lane 0 may take a CONFIG packet while it waits in DONE, but no SECTOR header.
A barrier taken while lane 0 runs such a CONFIG packet clears lane 0's marks,
so the packet runs on and the next SECTOR header starts clean. A lane takes a
SECTOR header at once. If the buffer (track lanes) or slot (cluster lanes) of
the next accepted sector is still in use, the lane marks its packet dropped
and reads the payload out without writing it, so the sector is lost at the
barrier. A buffer counts as free in the cycle of its ``sector_drop``, because
the lanes can take the next header in that cycle, one cycle before the
scheduler clears ``buffer_busy``. Lane 0 binds the committed configuration to
the buffer when it takes the header and the buffer is free. Each track bank
takes one word a cycle, alternating between its two lanes when both have one.
A cluster lane writes its column when the table grants the port. Once the four
track lanes are in DONE with whole packets that agree, the unpacker reports
the sector for loading (``sector_load``). When all eight parsers are done, the
sector is accepted (``sector_accept``) or lost (``sector_drop`` if it was
reported for loading), the local count advances on acceptance, and the
parsers return to HEADER, except a parser that discards.

The unpacker is aligning after a reset, until a barrier finds all eight
packets unbroken (dropped ones included) under one sector number. In that time
each lane that holds a SECTOR header compares its sector number with lane 0's.
A dropped packet takes part, and a broken one does not. While the numbers
differ, a lane in DONE whose FIFO holds its next word returns to HEADER and
drops its packet. For ``SETTLE_CYCLES`` = 8 cycles after a drop, while some
lane is not done, a lane in DONE whose FIFO holds its next word drops its
packet too, whichever the numbers. The decision is registered, and the barrier
waits while one is pending. Once all lanes are done with numbers that differ,
it waits for ``SETTLE_CYCLES`` cycles more. The next words of the lanes behind
arrive within the sender's skew of two ``rx_clk`` cycles (5.12 ns) and a cycle
of the crossing, so they move before the sector is decided, while a lane a
sector ahead gets its next word a sector later. A lane whose number is wrong
is dropped with them when the next sector's words come within the wait, and
otherwise the sector is lost. If the dropped packets are track packets that
were already reported for loading, ``sector_drop`` frees the buffer and the
register set. Track and cluster words of the new packets overwrite the dropped
ones in the same buffer and slot, because the local count has not advanced.

Scheduling
~~~~~~~~~~

Passes go through the array in a fixed order: pass 1 of sector n, its pass 2,
then pass 1 of sector n+1. A pass of a sector with m clusters is max(1,
ceil(m/4)) groups on consecutive cycles. Pass 2 of a sector begins
``PASS_DISTANCE`` = 32 cycles after its pass 1 began, so a full sector's pass 2
follows pass 1 directly. The constraints on the start cycle S of pass 1 are:

- the load of the sector's set began at cycle L, and the last pair of tile t-1
  has been on the load bus four cycles before group 0 reaches that tile:
  S >= L + P + 14 + 5(t - 1) for t tiles holding tracks, where P = 2 is the
  number of load bus register stages, and S >= L + P + 8 when no tile holds a
  track;
- the sector has been accepted;
- the array is free: the previous sector's pass 2 has ended.

Pass 1 begins in the first cycle that meets all three. A start one cycle later
still links every sector correctly and shows only in the latency, so the bench
fails any timed sector whose latency exceeds the figure derived under Latency.

The load of a sector begins as soon as its four track packets are whole and
agree, before the cluster lanes have finished. This matters because the
refined-time writebacks of the previous sector hold the cluster-table write
ports for about 32 cycles, which can delay the last cluster words of the next
sector by up to 25 cycles. A sector that is then lost runs no pass, and its set
and buffer are freed once the load has ended.

A load of set b waits until the last pass-2 group of the set's previous
sector entered tile 0 at least eight cycles earlier, since the configuration
reaches every tile at once. A pass 2 of set b waits until the readout of the
set's previous sector has ended.

Refinement
~~~~~~~~~~

Tile 7 gives the column sums of group j of a pass that entered tile 0 at S+j
at cycle S+j+11. The four divider lanes compute floor(S/W) with two quotient
bits a stage, 16 bits in eight stages after an input stage, and take the
cluster's own time when W is 0. The result moves west in register stages to
the cluster table, where it is one masked row write. A row needed by a pass-2
group is read two cycles before the group enters tile 0, at S + j + 30 for
group j, and the row W2 of a block holds the times of records R2 and R3 and is
read with R2. The queue entry of group j reaches the write port at S + j + 24
and is due one cycle before the read of its row, at S + j + 29, or S + j + 28
for R3. When R2 and R3 are both queued they go as one write with both masks,
so a full sector takes 24 writes per column instead of 32. An R2 entry alone
at the head is held for the one cycle in which its R3 is pushed, unless it is
due.

Readout
~~~~~~~

The result collector starts when the scheduler reports that a sector's last
pass-2 group is on tile 0's ``clu_in``. It reads tile t no earlier than four
cycles after that group reached it, eight pairs a tile from tile 0 up, for the
tiles that hold tracks, and packs each pair into a link word. A sector with
no tracks is one read of tile 0, whose invalid tracks read 0. The low 14 bits
of the sector number come from lane 0's header register with ``sector_load``
and travel with the sector through the scheduler's waiting and set registers
to the collector, and with each request to its link word. Requests run
through a link FIFO with credit, so that ``link_ready`` can stop the readout
at any cycle. A pass 2 waits until the readout of its set's previous sector
has ended, so a long stall stops the array instead of overwriting results.

The load bus has two register stages. The first is in the load sequencer and
the second is copied beside every tile, so that no path both crosses the row
and reaches a tile's load ports in one cycle. The pair takes the place of the
sequencer's relay and bus registers, so no cycle is added, and every copy is
reset with the sequencer. Setup at global route failed by 201.9 ps at tile
7's ``load_index`` pins while one sequencer register drove the row (run
top-g5, ``runs/top_r3.rst``).

The result bus has a register stage in each direction beside every tile, so
that no path both crosses the 900 um row and passes a tile's south port in one
cycle. A request is registered three times in the collector and a fourth time
in the stage of each tile, and reaches the tiles four cycles after its issue.
The answer of a tile is registered once more in its stage, beside a register
of the collector's tile select decoded for that tile. A stage gives zero unless
its tile's word is due, so the collector only ORs the eight answers. With the
select held in one collector register, the paths through its 48-bit
multiplexer into the FIFO entries failed setup by 107.3 ps at global route
(run top-g5). The two stages take the place of the collector's last request
register and its select register. Setup at SS failed by 121.7 ps at the
tiles' ``res_pair`` pins, and by 225.5 ps at the tile registers behind them,
while one collector register drove the row (run top-r1,
``runs/result_bus.rst``).

The OR of the eight answers is registered once more in the collector's gather
register before it is written into the link FIFO, so that the answer of tile 0
crosses the row into one register and not into the FIFO's write multiplexers.
That path failed setup by 18.6 ps at global route without it (run top-g7,
``runs/top_r4.rst``). The gather register adds one cycle, so a word takes nine
cycles from issue to ``link_valid`` and holds its credit for nine cycles at
the least. The link FIFO therefore has nine entries, with pointers made of an
index from 0 to 8 and a wrap bit, to carry one word a cycle.

Receive FIFO depths
~~~~~~~~~~~~~~~~~~~

A lane delivers at most one word every 2.56 core cycles, and a word becomes
visible to the core side two to three core cycles after it is written (two
synchronizer stages and the pointer compare). The write side sees a read two
``rx_clk`` cycles late, so its full flag counts up to two words more than the
core side holds.

A track bank takes one word a cycle and alternates between its two lanes, so
a track lane is drained at least every second cycle. A track lane stops only
in DONE, until the sector barrier, which waits for the last cluster words to
be written. A cluster lane shares its column's write port with the
writebacks. The receiver is written first unless an entry is due, and R0, R1
and the R2-R3 pair of a block fall due on three cycles out of four, so the
receiver has at least one cycle in four. Over the 36 cycles from S + 24 to
S + 59 a full sector needs 24 writes and leaves 12 cycles for the 14 words
that arrive, so the backlog of a cluster lane, and the delay of the barrier
behind it, grow by two words at most. Both lane kinds therefore need at most
about five entries in the view of the full flag, and all eight FIFOs have
eight.

With the 32 unpaired writes due four cycles after they arrived, as first
built, the receiver lost the port for about 30 cycles: cluster FIFOs of 16
entries reached 12, and the delayed barrier overflowed the 8-entry track
FIFOs when a sector of 32 tracks and 128 clusters preceded a full one at the
full rate (``runs/bench_links.rst``). Every FIFO asserts that no word arrives
while it is full. The bench run ``rx_phase`` repeats that pattern, at 100 ns
spacing and at the full rate, at 16 phases of ``rx_clk`` 1/16 ns apart, and
``make test-fifo`` reports the highest count that each full flag saw.

.. list-table::
   :header-rows: 1

   * - runs
     - track lanes
     - cluster lanes
   * - ``rx_phase``, each of 16 phases
     - 3 of 8
     - 3 of 8
   * - ``reset_framing`` and ``link_stall``, lanes realigning after a release
     - 4 of 8
     - 4 of 8
   * - the other nine runs
     - 3 of 8
     - 3 or 4 of 8

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Four two-stage synchronizers carry each reset into each domain, on both edges,
and every register behind them resets synchronously. The write side of the
receive FIFOs is reset by either reset's ``rx_clk`` copy, and the read side
and the unpacker by either ``core_clk`` copy. The minimum width of four
``rx_clk`` cycles (10.24 ns) follows from the FIFO pointers, which must be
zero on both sides before either side leaves reset. After the port falls, the
``rx_clk`` copy falls within two ``rx_clk`` cycles and the write pointer is
cleared at the third edge, 7.68 ns at most. Its Gray code then crosses in two
``core_clk`` cycles, so the read side sees zero after 9.68 ns at most. The
``core_clk`` copy rises no earlier than 1 ns after the port rises, so a width
above 8.68 ns keeps the read side in reset until then. The read pointer,
cleared within 3 ns, crosses the other way in two ``rx_clk`` cycles (8.12 ns),
and the write side leaves reset no earlier than 2.56 ns after the port rises,
which needs 5.56 ns. Four ``rx_clk`` cycles meet the first bound with 1.5 ns to
spare.

Latency
~~~~~~~

The latency limit is 200 core cycles from a sector's last input word (cycle A,
the ``rx_clk`` edge that takes it) to its last link word, with ``link_ready``
high. For a full sector with the array free it is made up as follows.

.. list-table::
   :header-rows: 1

   * - step
     - cycle
   * - FIFO write, two-stage pointer synchronizer, parse and table write
     - A + 6
   * - track packets whole, load begins (L)
     - A + 6 or earlier
   * - four configuration pairs and 48 track pairs, two load bus stages,
       pass 1 begins (S = L + 52, the formula above with t = 8)
     - A + 58
   * - pass 2 begins (S + 32), last pass-2 group on tile 0 (E = S + 63)
     - A + 121
   * - first result read reaches the tiles (E + 4), first link word (E + 9,
       one cycle for the gather register)
     - A + 130
   * - last of 64 link words (E + 72)
     - A + 193

The bench measures the worst case over every sector of every run
(``FIGURE latency_cycles``). The worst over every run is 193 cycles with the
gather register. Before it, the full input rate gave 192 cycles, full sectors
followed by short ones at the 100 ns cadence 192, and short sectors alone 63
to 190; the gather register adds one cycle to every link word. In the run with back-pressure, the cycles in which
``link_ready`` withheld an offered word are not counted, because the limit
assumes a ready receiver. In ``link_stall`` the sectors that end after a stall
begins, up to the next pause in the input, are not timed, since at the full
input rate the queue behind a long stall shrinks only as sectors are
dropped. The reserve against the limit is seven cycles. The result stages
beside the tiles add no cycle, since they replace two collector stages, nor do
the load stages, which replace a sequencer stage. The collector's gather
register adds one (entered above), and a stage added anywhere else on this
path must be entered here.

Size
----

The flow synthesizes each level flat, and that count is held to the limit of
the size check, which allows 1.5 times the specified figure. The flat tile
and top are 1.28 and 1.33 times their limits, and 2.57 and 2.65 times the
plan's estimates. The figures below are from the RTL of the last change
(commit 9e981c0, the collector's gather register), counted with
``make unit-cells`` at commit c761e43; the flow's own synthesis of the same
RTL gives 69,287 cells for the tile and 45,124 for the top (run top-r8).

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - limit (``cells``)
     - flat synthesis
     - hierarchy kept
   * - tile
     - 27,000
     - 54,000
     - 69,287
     - 97,709
   * - top, tiles and SRAMs excluded
     - 17,000
     - 34,000
     - 45,108
     - 47,939

``scripts/unit_cells.py`` runs the flow's synthesis a second time with every
module kept apart and counts the cells of each unit. The units add up to more
than the flat netlist because ABC then maps each module on its own; at the
RTL of commit fd059dc, with the hierarchy flattened just before mapping, the
tile came to 70,053 cells and the top to 42,451 (flat 69,287 and 42,505), so
optimization across module boundaries accounts for little of the difference.
The shares show where the cells are, not what a unit adds to the flat count.

.. list-table:: Tile units, hierarchy kept
   :header-rows: 1

   * - unit
     - module
     - instances
     - cells
     - share
   * - track slices
     - ``tcl_tile_slice``
     - 16
     - 62,720
     - 64.2%
   * - pair tests, inside the slices
     - ``tcl_tile_pair_test``
     - 64
     - 39,744
     - 40.7%
   * - column sums
     - ``tcl_tile_column_sum``
     - 4
     - 21,024
     - 21.5%
   * - carry-save trees, inside the column sums
     - ``tcl_tile_carry_save``
     - 8
     - 20,028
     - 20.5%
   * - load port
     - ``tcl_tile_load``
     - 1
     - 8,320
     - 8.5%
   * - chain stage
     - ``tcl_tile_chain``
     - 1
     - 2,194
     - 2.2%
   * - stream and through registers, set select, result readout and four
       clock gates
     - ``tcl_tile``
     - 1
     - 3,451
     - 3.5%

.. list-table:: Top units, hierarchy kept
   :header-rows: 1

   * - unit
     - module
     - instances
     - cells
     - share
   * - writeback
     - ``tcl_writeback``
     - 1
     - 15,566
     - 32.5%
   * - divider lanes, inside the writeback
     - ``tcl_divider``
     - 4
     - 10,380
     - 21.7%
   * - receive FIFOs
     - ``tcl_rx_fifo``
     - 8
     - 11,840
     - 24.7%
   * - sector scheduler
     - ``tcl_sector_scheduler``
     - 1
     - 4,813
     - 10.0%
   * - load sequencer, inside the scheduler
     - ``tcl_load_sequencer``
     - 1
     - 1,618
     - 3.4%
   * - stream generator, inside the scheduler
     - ``tcl_stream_generator``
     - 1
     - 2,009
     - 4.2%
   * - unpacker
     - ``tcl_unpacker``
     - 1
     - 4,868
     - 10.2%
   * - result collector
     - ``tcl_result_collector``
     - 1
     - 3,536
     - 7.4%
   * - configuration decoder
     - ``tcl_config_decoder``
     - 1
     - 2,390
     - 5.0%
   * - load stages beside the tiles
     - ``tcl_load_stage``
     - 8
     - 2,200
     - 4.6%
   * - cluster table
     - ``tcl_cluster_table``
     - 1
     - 1,256
     - 2.6%
   * - result stages beside the tiles
     - ``tcl_result_stage``
     - 8
     - 920
     - 1.9%
   * - track table
     - ``tcl_track_table``
     - 1
     - 524
     - 1.1%
   * - reset synchronizers and the top's own logic
     - ``tcl_reset_sync``, ``tcl_top``
     - 5
     - 26
     - 0.1%

The tile is over its plan mainly in its 64 pair tests (621 cells each) and
the carry-save trees of the column sums. The column count C nevertheless
stays 4. With three columns a full sector needs ceil(128/3) = 43 groups a
pass, so pass 2 cannot begin until S + 43 and its last group enters tile 0 at
E = S + 85 instead of S + 63. The load (S = L + 52) and the readout (E + 71)
do not depend on C, so the Latency table above becomes A + 214 for the last
link word, 14 cycles over the limit. The two passes would also hold the array
for 86 cycles a sector, while the lanes deliver a full sector every 64 cycles
at the full rate. Finding R4 of :doc:`design_review` gave A + 208 from the
plan's schedule, before the Latency table was set, and both figures exceed
the limit.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. A later RTL change
needs a reason from a report, a review or a failing test, and is recorded in
``runs/``. The outlines at the freeze are:

.. list-table::
   :header-rows: 1

   * - level
     - die width (um)
     - die height (um)
     - die area (um2)
     - source
   * - tile
     - 105.624
     - 157.410
     - 16,626
     - routed tile, runs tile-r1 and tile-r2
   * - top
     - 944.136
     - 213.570
     - 201,639
     - routed top, run top-r1

The top's die was 922.536 um wide at the freeze, from the placed top. It grew
to 944.136 um when the margins at the ends of the tile row were widened to
21.6 um for the through-bus wires and port buffers (Floorplan, below).

Floorplan
---------

Utilization is the area of the standard cells and taps over the core area,
measured after placement and its repair and before the clock tree. The tile
is held at 52% and 1.5 tall to 1 wide. Run tile-r2 placed 9,236 um2 of cells
and taps (57.5% of its 16,063 um2 core, since its outline had come from the
synthesized area), so 52% needs 17,762 um2 of core. That is 2,008 sites
(108.432 um) by 606 rows (163.62 um), and with 1.08 um margins a die of
110.592 um by 165.78 um (18,334 um2, 1.499 tall to wide).
``scripts/check_floorplan.py`` holds the placed tile to 50.5% to 53.5%.
The stream, sum and through-bus ports sit on the west
and east edges at identical offsets on M4 and M6, so that each faces its
neighbour across the channel, and the load, result, scan, clock and reset
ports sit on the south edge on M3 and M5. Tile signals use M2 to M6.

The top takes its die from the tile's abstract by query: eight tiles with
7.99 um channels and a 21.6 um margin at each end, over a 51.84 um strip and
a 4.32 um margin at the north edge. With the tile of tile-r3 that is 983.9 um
by 221.9 um (218,362 um2). The eight tiles stand in one row along
the north edge, tile 0 at the west, with 7.99 um channels and a 21.6 um margin
at each end. Each margin carries the 364 stream and sum wires that turn into
tile 0 or out of tile 7, which take about 8 um of M3, M5 and M7 at 46 tracks a
um after derating, and rows for the buffers of the 257 through-bus ports
beside them. With 10.8 um margins and no rows there, the port buffers were
placed in the strip, so each through-bus bit crossed the margin twice and
global routing overflowed at both ends of the row. The strip along
the south holds the SRAMs and the top logic: the cluster-table macros under
tile 0, near the stream generator, the track-table macros in the middle, and
the dividers and the result collector in the south-east beside the chain's
exit and the link pins on the east edge. The result and load stages of tile
k (``g_result[k].u_stage``, ``g_load[k].u_stage``) are placed in a band of the
strip under tile k, beside the tile's south pins. Receive lane pins are on the south edge, ``hit_in_*`` on
the west and ``hit_out_*`` on the east along the tile row. Top signals use M2
to M7, and M8 and M9 carry power only.

Power grid
----------

The tile has M1 and M2 rails under every row and M5 vertical and M6
horizontal straps on a 5.4 um pitch. M6 has about 2,460 tracks over the
tile's height, and the west-east ports and their routes need about 620. A
VDD and VSS pair of M6 straps blocks 12 tracks, so the 5.4 um pitch costs 14%
of M6 and leaves about 2,100. The tile's supply pins are its M6 straps. The
top joins them from M7, with M8 and M9 above, and feeds the grid from bumps on
a 50 um pitch that alternate VDD and VSS. The array holds every bump whose
16 um pad fits on the die and is centred on it (20 by 5 bumps on the die of
tile-r3), and the M8 and M9 straps (2 um wide on a 6.25 um pair pitch) put
several straps of each net under every pad. The static drop allowed at
full-occupancy power is 2.4% (3% at 1.25 times that power), shared as 0.5% in
the tile and 1.9% at the top, because the drops of the two levels add. Each
SRAM counts 4 mW. Power is taken over the workload run's steady window,
between ``full_start_ns`` and ``full_end_ns``.


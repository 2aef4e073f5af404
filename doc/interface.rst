Interface
=========

MONTAGUE-TCL receives one trigger sector at a time on eight receive lanes and
returns, for every track of the sector, the cluster it is linked to and that
cluster's refined time. This document gives what is seen at the ports of
``tcl_top`` and of the hardened tile ``tcl_tile``, fully enough to build a
checker from. Cycle numbers count rising edges of ``core_clk`` unless another
clock is named.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - use
   * - ``core_clk``
     - 1
     - in
     - ---
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core domain reset, active low
   * - ``rx_clk``
     - 1
     - in
     - ---
     - receive word clock, 390.625 MHz, asynchronous to ``core_clk``
   * - ``rx_rst_n``
     - 1
     - in
     - async
     - receive domain reset, active low
   * - ``rx_lane_valid``
     - 8
     - in
     - ``rx_clk``
     - one valid bit per lane
   * - ``rx_lane_data``
     - 512
     - in
     - ``rx_clk``
     - lane i in bits 64i+63 to 64i
   * - ``hit_in_valid``, ``hit_in_data``
     - 1, 256
     - in
     - ``core_clk``
     - raw-hit through-bus from the west
   * - ``hit_out_valid``, ``hit_out_data``
     - 1, 256
     - out
     - ``core_clk``
     - raw-hit through-bus to the east
   * - ``link_valid``, ``link_data``
     - 1, 64
     - out
     - ``core_clk``
     - link list words
   * - ``link_ready``
     - 1
     - in
     - ``core_clk``
     - link list flow control
   * - ``lost_sectors``
     - 8
     - out
     - ``core_clk``
     - count of sectors dropped, wraps at 256
   * - ``scan_en``
     - 1
     - in
     - ---
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 24, 24
     - in, out
     - scan
     - scan chains, see `Scan`_

Records
-------

Tracks and clusters are 48-bit records. Angles count 4096 steps to a full
turn. Times are unsigned in the time-layer unit.

.. list-table::
   :header-rows: 1

   * - record
     - bits
     - field
   * - track
     - 47:32
     - time, unsigned
   * -
     - 31:20
     - phi, unsigned
   * -
     - 19:8
     - eta, two's complement
   * -
     - 7:4
     - resolution class
   * -
     - 3:0
     - flags, carried and not used
   * - cluster
     - 47:32
     - time, unsigned
   * -
     - 31:20
     - phi, unsigned
   * -
     - 19:8
     - eta, two's complement
   * -
     - 7:0
     - flags, carried and not used

Four records are packed into three 64-bit words. The 192-bit block
{R3, R2, R1, R0} holds record R0 in bits 47:0 and is sent as W0 = bits 63:0,
W1 = bits 127:64 and W2 = bits 191:128. Every time field lies inside one word:

.. list-table::
   :header-rows: 1

   * - record in block
     - word
     - time bits in that word
   * - R0
     - W0
     - 47:32
   * - R1
     - W1
     - 31:16
   * - R2
     - W2
     - 15:0
   * - R3
     - W2
     - 63:48

A last block with fewer than four records is sent as ceil(48n/64) words for
n records, and the unused bits of its last word are ignored.

Receive lanes
-------------

Lanes 0 to 3 carry tracks and lanes 4 to 7 carry clusters. Track i of a sector
rides lane i mod 4 as that lane's record floor(i/4). Cluster j rides lane
4 + (j mod 4) as that lane's record floor(j/4). A lane word is taken on a rising
edge of ``rx_clk`` where its valid bit is 1.

A packet is a header word followed by its payload words, sent on consecutive
``rx_clk`` cycles. A word whose valid bit follows a cycle with the bit at 0 is
a start word. A sector is one SECTOR packet on each of the eight lanes.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - type: 1 SECTOR, 2 CONFIG
   * - 59:44
     - sector number (SECTOR only, ignored in a CONFIG header)
   * - 43:8
     - reserved, sent as 0 and ignored
   * - 7:0
     - record count of the sector, 0 to 128 (SECTOR only, ignored in a CONFIG
       header): tracks on lanes 0 to 3, clusters on lanes 4 to 7

A lane whose sector has n records carries floor((n + 3 - k)/4) of them, where k
is the lane's place in its group of four (lane mod 4), and its SECTOR packet has
ceil(3m/4) payload words for m records. A header whose count exceeds 128 sets
its packet's length by the same formula. A full sector is 25 words on every
lane.

The sender starts the eight packets of a sector together, within two
``rx_clk`` cycles of each other, and starts the next sector's packets only
after the longest packet of this one has ended. Sectors start at least 64 ns
apart. CONFIG packets ride lane 0 only, between the packets of two sectors.

A sector is accepted when all eight packets have arrived whole, carry one
sector number, the four track lanes carry one count, the four cluster lanes
carry one count, and no count exceeds 128. Otherwise the sector is lost:
nothing of it is linked and ``lost_sectors`` counts it once. A packet is
broken when a start word arrives before its last payload word, or when its
header has a type other than SECTOR on lanes 1 to 7 or other than SECTOR and
CONFIG on lane 0. The start word that broke a packet is taken as the next
header. A packet with a header of the wrong type runs to the lane's next start
word, and the words up to it are discarded; a start word of the wrong type
begins another such packet. The other lanes go on meanwhile, and the sector of
that header is lost and counted. For a sector that the other lanes begin while
the lane discards, the unpacker waits for the lane's own start word of that
sector until 16 ``core_clk`` cycles after it took their first header of it.
The sender's skew and the crossing bring that word well within this time. A
sector decided without it is lost and counted as well. The lane takes its next start word as a header at once, unless the
other lanes have already begun a sector and the word is a CONFIG header, or a
SECTOR header under another number that reaches the unpacker 16 ``core_clk``
cycles or more after it took their first header of that sector. Such a SECTOR
header belongs to a later sector, since sectors start at least 64 ns apart;
one that comes sooner is the lane's own packet of that sector, and its number
makes the sector lost. In
that case the lane waits until that sector has been lost and counted, and then
takes the start word as a header. A start word that reaches the unpacker in
the cycle in which that sector is decided is taken as a header of the next
sector. A chip sees every fourth
sector number of its phi region, and the linker never chooses storage by it.
The sector number is checked, it aligns the lanes after a reset (see
`Resets`_), and its 14 low bits go out with the sector's links.

Each accepted sector takes a track table buffer and a cluster table slot in
turn and holds them until it has been loaded and streamed. When a SECTOR
header reaches the unpacker while the buffer or slot that the sector needs is
still held, the sector is dropped. Its packets are read whole and discarded,
it binds no configuration, and ``lost_sectors`` counts it once. The next
sector then takes the same buffer and slot. Storage is held this long only
when back-pressure on the link list has stopped the array.

A word that arrives while a lane's receive FIFO is full is dropped. The lane
then misreads its packets up to its next start word, and the sectors that it
misreads are lost or linked wrongly. If the lane comes out of this a sector
apart from the others, every later sector is lost on unequal sector numbers
until a reset, whose alignment brings the lanes back into step (see
`Resets`_). The FIFOs never fill while the sender keeps the rules above,
whatever ``link_ready`` does. A pause inside a packet breaks these rules.

Configuration packet
--------------------

A CONFIG packet is a header and seven payload words. Its values are kept in a
staging copy and take effect, whole, when the seventh word has arrived. A
broken CONFIG packet changes nothing. At each lane-0 SECTOR header, the
configuration in effect is bound to that sector, so a CONFIG packet applies to
every sector whose lane-0 header follows the packet.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - W0
     - 11:0
     - eta window, unsigned
   * - W0
     - 27:16
     - phi window, unsigned
   * - W1 to W4
     - 16k+11 to 16k
     - time window of class 4(w-1)+k, k = 0 to 3, unsigned
   * - W5, W6
     - 8k+4 to 8k
     - weight of class 8(w-5)+k, k = 0 to 7, unsigned

Other bits are ignored. After a core reset every window and weight is 0.

Linking
-------

A track and a cluster are compatible when all three hold:

- abs(eta_c - eta_t) <= eta window, eta as signed 12-bit values;
- abs(dphi) <= phi window, with dphi = ((phi_c - phi_t + 2048) mod 4096) - 2048,
  so that dphi runs from -2048 to 2047 and the test is symmetric across the wrap;
- abs(t_c - t_t) <= the time window of the track's class.

Only tracks with index below the sector's track count and clusters with index
below its cluster count take part.

Pass 1 uses each cluster's received time as t_c. For each cluster, W is the sum
of the weights of its compatible tracks (weight by the track's class) and S is
the sum of weight times track time over the same tracks. The refined time is
floor(S / W), or the cluster's received time when W is 0. W fits 12 bits and S
28 bits.

Pass 2 applies the same test with the refined time as t_c. A track's best
cluster is the compatible cluster with the smallest abs(t_c - t_t), the lower
cluster index on a tie. A track with no compatible cluster is unmatched.

Link list
---------

``link_data`` is taken by the receiver on a rising edge of ``core_clk`` where
``link_valid`` and ``link_ready`` are both 1. While ``link_valid`` is 1 and
``link_ready`` is 0, ``link_valid`` stays 1 and ``link_data`` holds its value.
``link_valid`` does not depend on ``link_ready`` in the same cycle.

Sectors leave in the order they were accepted, and a sector's tracks in index
order, two a word: word p of a sector holds track 2p in bits 31:0 and track
2p+1 in bits 63:32, so the track index follows from the word's place. A sector
of n tracks is max(1, ceil(n/2)) words, and a full sector is 64 words. Every
half carries seven bits of the sector number from the headers, so every word
names its sector modulo 16384.

.. list-table:: Link, 32 bits
   :header-rows: 1

   * - bits
     - field
   * - 31
     - last: this half holds the sector's last track
   * - 30
     - matched
   * - 29:23
     - sector number, bits 6:0 in bits 31:0 of the word and bits 13:7 in
       bits 63:32
   * - 22:16
     - best cluster index, 0 when unmatched
   * - 15:0
     - refined time of the best cluster, 0 when unmatched

When the track count is odd, the upper half of the last word holds no track,
and its bits are 0 apart from the sector number. A sector with no tracks gives
one word that holds no track, with both last bits set. A receiver can thus
count every accepted sector and tell from the sector number whether one was
lost.

At the full input rate (a full sector every 64 ns) the link list carries 64
words every 64 cycles, so ``link_ready`` must be 1 in every cycle. At one
sector every 100 ns the link list needs ``link_ready`` in at least 64% of the
cycles. Back-pressure beyond that first stops the array, which holds each
sector's results until its readout has ended, so the links of two sectors
never mix. Sectors that arrive while the array is stopped find their storage
held and are dropped, see `Receive lanes`_.

Through-bus
-----------

``hit_out_valid`` and ``hit_out_data`` are ``hit_in_valid`` and
``hit_in_data`` eight cycles later, one register stage in each tile. Nothing
else reads the bus.

Resets
------

Each reset passes a two-stage synchronizer in each of the two domains, on
both edges. A reset must be held low for at least four ``rx_clk`` cycles
(10.24 ns) while both clocks run. The logic of a domain is reset from the third
rising edge of its clock after the port falls, so ``link_valid`` is 0 from the
fourth and ``hit_out_valid`` from the fifth rising edge of ``core_clk`` at which
``core_rst_n`` is low. A link word offered before then belongs to a dropped
sector and is to be ignored.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``core_rst_n`` low
     - the core domain is reset: sectors in flight and their links are
       dropped, the configuration returns to 0, ``lost_sectors`` to 0,
       ``link_valid`` and ``hit_out_valid`` are 0. The receive FIFOs are
       emptied and lane words are dropped until the release has reached both
       domains
   * - ``rx_rst_n`` low
     - the receive FIFOs are emptied, lane words are dropped and the
       configuration is kept. A sector whose last word was taken at least
       40 ns before the fall is linked as usual. A sector that started at
       least 10 ns before the fall (its first word taken by then) and whose
       last word comes after it is lost and counted. A sector that started as
       early and was taken whole less than 40 ns before the fall is either
       linked or lost and counted. A sector that starts after the fall is
       neither linked nor counted. A sector that some lanes hold while the
       lanes align counts as started. A CONFIG packet whose last word was
       taken at least 20 ns before the fall applies, and a later one applies
       whole or not at all. Between these figures the outcome is free
   * - either release
     - each lane discards words up to its first start word, which is taken as
       a header, and the lanes align on one sector as described below

Lane words are taken from the third rising edge of ``rx_clk`` after the later
of the two releases (two synchronizer stages). A packet that starts earlier is
discarded whole, because its later words are not start words.
``hit_in_valid`` is taken from the fourth rising edge of ``core_clk`` after
``core_rst_n`` rises. The link list offers no word until a sector has been
accepted after the release.

A lane can find its first start word one sector later than the others. This
happens to lane 0 when the release falls in a CONFIG packet that runs straight
into a SECTOR header, and to any lane whose packet began before the release
while the other lanes began theirs after it. So after a release the lanes
align: until a sector is decided whose eight packets are whole (dropped for
want of storage or not) and carry one sector number, a lane that has its whole
packet and whose next word has arrived drops that packet while the lanes'
sector numbers differ, and takes that word as its next header. Lane 0 is the
reference: the comparison waits until lane 0 holds a SECTOR header, and a
broken packet takes no part. A packet dropped for want of storage carries its
sector number and takes part. For eight ``core_clk`` cycles after such a drop,
while some lane still reads its packet, a lane whose next word arrives drops
its packet too, whatever its number. A lane a sector ahead of the others gets
its next word only a sector later, when they have dropped theirs and caught
up, so these drops take the packets of the lanes behind and that of a lane
whose number is wrong. Packets dropped this way are not counted in
``lost_sectors``. Once all eight lanes have their packets and the numbers
differ, the sector waits at most eight ``core_clk`` cycles for a lane's next
word. That covers the sender's skew of two ``rx_clk`` cycles and the
crossing. The sector is then decided, so a sector whose packets disagree is
lost and counted as usual.

The alignment takes the sector numbers of the first headers after a release
as they come, and it relies on the sender's timing rules above (packets of
one sector within a few ``rx_clk`` cycles of each other, sectors at least
64 ns apart) to pair each lane's first packet with the others'. A wrong sector
number in the first sector after a release makes that sector dropped uncounted
when the next sector's words arrive within the wait, and lost and counted
otherwise, and the lanes align on the next sector. A lane whose first packet
arrives a whole sector apart from the others' in a way those rules exclude,
or a wrong number that equals another lane's number of another sector, can
make the lanes drop the right packets, or agree on the wrong packets, in which
case every later sector is lost until a reset. No bench run sends these; this
is a known weakness, not a tested behaviour.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - cluster table write port (one per column)
     - a receive word and a refined-time writeback
     - the receive word is written first until the writeback entry is due,
       one cycle before the pass-2 read of its row; then the writeback is
       written and the receive word waits in its FIFO. The refined times of
       R2 and R3 of a block, which share a row, are written together
   * - track register set in a tile
     - a load and a pass that still uses the set
     - the load waits until the set's last pass-2 group has passed the tile
   * - result registers of a set
     - a readout and the next pass 2 of the same set
     - the pass waits until the readout has ended
   * - track table buffer, cluster table slot
     - a new sector's packets and a sector that still uses the storage
     - the new sector is dropped and counted in ``lost_sectors``
   * - link list
     - ``link_ready`` low
     - the word is held; readout stops, see `Link list`_

Scan
----

Scan chains shift on ``core_clk`` or ``rx_clk`` with ``scan_en`` at 1, at
100 MHz. Chain c, for c from 0 to 15, is on ``core_clk`` and runs through
chain c mod 2 of tile floor(c/2) and then through a share of the top's own core
registers. Chains 16 to 23 are on ``rx_clk``, one for each receive lane. Until
insertion, ``scan_out`` is 0.

``scan_en`` must change at least 1 ns after a rising edge of either clock, and
at least one shift period (10 ns) before the first edge that must see the new
value. Sign-off times it to every scan flop, clock gate and tile in a mode of
its own (``scan_enable``) against that bound.

Tile ports
----------

``tcl_tile`` has one clock, ``core_clk``, and takes ``core_rst_n`` from a top
register, already synchronized. West and east ports face each other across the
channel between neighbouring tiles.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - edge
     - use
   * - ``clu_in_valid``, ``clu_out_valid``
     - 1
     - west, east
     - cluster group present
   * - ``clu_in_pass``, ``clu_out_pass``
     - 1
     - west, east
     - 0 pass 1, 1 pass 2
   * - ``clu_in_set``, ``clu_out_set``
     - 1
     - west, east
     - register set of the sector
   * - ``clu_in_group``, ``clu_out_group``
     - 5
     - west, east
     - group index j; cluster 4j+c is in column c
   * - ``clu_in_column_valid``, ``clu_out_column_valid``
     - 4
     - west, east
     - cluster present in column c
   * - ``clu_in_data``, ``clu_out_data``
     - 192
     - west, east
     - cluster record of column c in bits 48c+47 to 48c; in pass 2 the time
       field holds the refined time
   * - ``sum_in_weight``, ``sum_out_weight``
     - 48
     - west, east
     - W of column c in bits 12c+11 to 12c
   * - ``sum_in_time``, ``sum_out_time``
     - 112
     - west, east
     - S of column c in bits 28c+27 to 28c
   * - ``hit_in_valid``, ``hit_out_valid``
     - 1
     - west, east
     - through-bus
   * - ``hit_in_data``, ``hit_out_data``
     - 256
     - west, east
     - through-bus
   * - ``tile_index``
     - 3
     - south
     - place of the tile in the row, tied at the top
   * - ``load_valid``, ``load_config``, ``load_set``
     - 1, 1, 1
     - south
     - load bus word pair, configuration or tracks, target set
   * - ``load_tile``, ``load_index``
     - 3, 3
     - south
     - target tile (tracks only) and word pair index
   * - ``load_data0``, ``load_data1``
     - 64, 64
     - south
     - word pair
   * - ``res_read``, ``res_set``, ``res_pair``
     - 1, 1, 3
     - south
     - result read request
   * - ``res_data``
     - 48
     - south
     - results of tracks 2p (bits 23:0) and 2p+1 (bits 47:24)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 2, 2
     - south
     - scan

Load bus
~~~~~~~~

A configuration load is four word pairs, sent to every tile. Pair 0 holds
CONFIG words W0 and W1, pair 1 W2 and W3, pair 2 W4 and W5, pair 3 W6 in
``load_data0`` and the sector's track count in bits 7:0 of ``load_data1``. The
count marks track i of tile t valid when 16t + i is below it, so tiles beyond
the sector's tracks need no track load.

A track load of tile t is six word pairs. Pairs 0 to 2 carry words 3t to 3t+2
of lanes 0 (``load_data0``) and 2 (``load_data1``), pairs 3 to 5 the same words
of lanes 1 and 3, so that tile t holds tracks 16t to 16t+15. Pair words
follow the packing above; tile track 4r+l is record r of the tile's block on
lane l.

A word pair on the load bus at cycle T is used by groups on ``clu_in`` from
cycle T+4 on.

A load can stop after any pair when its sector turns out to be lost. The set
is then used by no pass until its next load, which begins with the
configuration pairs and so sets the valid bit of every track again.

Cluster stream and sums
~~~~~~~~~~~~~~~~~~~~~~~

Each ``clu_out_*`` is ``clu_in_*`` one cycle later. For a pass-1 group on
``clu_in`` at cycle T, ``sum_out_*`` at T+4 is ``sum_in_*`` at T+3 plus this
tile's W and S for each column. In every other cycle the tile adds 0. Tile 0's
``sum_in_*`` is tied to 0, so tile 7 gives each cluster's W and S eleven
cycles after its group entered tile 0.

Results
~~~~~~~

A pass-2 group with index 0 clears the set's results before it is applied. A
``res_read`` at cycle T gives ``res_data`` at T+1, showing every pass-2 group
that was on ``clu_in`` at T-4 or earlier. Each result is {matched, cluster
index (7 bits), refined time (16 bits)}, matched in the top bit; an unmatched
or invalid track reads 0.

Tile reset
~~~~~~~~~~

While ``core_rst_n`` is low, ``clu_out_valid`` and ``hit_out_valid`` are 0 and
the tile adds 0 to the sums. Register sets and results are not cleared.

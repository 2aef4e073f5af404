from collections import deque
from dataclasses import dataclass, field

SECTOR = 1
CONFIG = 2
LANES = 8
TRACK_LANES = 4
MAX_RECORDS = 128
CONFIG_WORDS = 7
CLASSES = 16
WORD_MASK = (1 << 64) - 1
RECORD_MASK = (1 << 48) - 1
LINE_DIGITS = 132

# rx.hex control bits, above the valid byte. the testbench alone reads the
# last two: link_ready is held low while a line has LINK_STALL, and rx_clk is
# delayed by a fraction of a core cycle before a line with PHASE_STEP
RX_RESET = 1
CORE_RESET = 2
LINK_STALL = 4
PHASE_STEP = 8

# a sector or CONFIG that ends this close before a reset may or may not have
# reached the core when the reset hits, so its outcome is left open
RESET_MARGIN = 30

# lines that the barrier waits, while the lanes align, for an older lane's next
# word: the sender's skew of two cycles and one for the crossing
SETTLE_LINES = 3

# a SECTOR start word after a wrong header waits for the barrier of a sector
# that the other lanes began under another number at least this many lines
# earlier, since it is then the header of a later sector; within the sender's
# skew of two lines it is the lane's own packet of that sector. the design
# counts 16 core cycles (6.25 lines)
OWED_LINES = 6

MUST = "must"
MAY = "may"
NEVER = "never"

SYNC = "sync"
HEADER = "header"
DATA = "data"
DONE = "done"
DISCARD = "discard"


class ModelError(Exception):
    pass


# records

def track_record(time, phi, eta, cls, flags=0):
    return ((time & 0xFFFF) << 32 | (phi & 0xFFF) << 20 | (eta & 0xFFF) << 8
            | (cls & 0xF) << 4 | flags & 0xF)


def cluster_record(time, phi, eta, flags=0):
    return (time & 0xFFFF) << 32 | (phi & 0xFFF) << 20 | (eta & 0xFFF) << 8 | flags & 0xFF


def record_time(record):
    return record >> 32 & 0xFFFF


def record_phi(record):
    return record >> 20 & 0xFFF


def record_eta(record):
    eta = record >> 8 & 0xFFF
    return eta - 4096 if eta & 0x800 else eta


def track_class(record):
    return record >> 4 & 0xF


# packing

def block_words(count):
    return (48 * count + 63) // 64


def payload_words(count):
    return (3 * count + 3) // 4


def lane_share(count, place):
    return (count + 3 - place) // 4


def pack_records(records, unused=0):
    words = []
    for base in range(0, len(records), 4):
        group = records[base:base + 4]
        block = 0
        for place, record in enumerate(group):
            block |= (record & RECORD_MASK) << (48 * place)
        size = block_words(len(group))
        spare = 64 * size - 48 * len(group)
        block |= (unused & ((1 << spare) - 1)) << (48 * len(group))
        words.extend(block >> (64 * index) & WORD_MASK for index in range(size))
    return words


def unpack_records(words, count):
    records = []
    for base in range(0, count, 4):
        size = min(4, count - base)
        first = base // 4 * 3
        block = 0
        for index, word in enumerate(words[first:first + block_words(size)]):
            block |= word << (64 * index)
        records.extend(block >> (48 * place) & RECORD_MASK for place in range(size))
    return records


def header_word(kind, number=0, count=0):
    return (kind & 0xF) << 60 | (number & 0xFFFF) << 44 | count & 0xFF


def sector_packets(number, tracks, clusters, unused=(0,) * LANES):
    packets = []
    for lane in range(LANES):
        place = lane % TRACK_LANES
        records = tracks if lane < TRACK_LANES else clusters
        packets.append([header_word(SECTOR, number, len(records))]
                       + pack_records(records[place::TRACK_LANES], unused[lane]))
    return packets


# configuration

CONFIG_FIELDS = (0x0FFF0FFF,) + (0x0FFF0FFF0FFF0FFF,) * 4 + (0x1F1F1F1F1F1F1F1F,) * 2


@dataclass(frozen=True)
class Config:
    eta_window: int = 0
    phi_window: int = 0
    time_windows: tuple = (0,) * CLASSES
    weights: tuple = (0,) * CLASSES

    def words(self, noise=(0,) * CONFIG_WORDS):
        words = [self.eta_window | self.phi_window << 16]
        for word in range(4):
            words.append(sum(self.time_windows[4 * word + k] << 16 * k for k in range(4)))
        for word in range(2):
            words.append(sum(self.weights[8 * word + k] << 8 * k for k in range(8)))
        return [word | extra & ~mask & WORD_MASK
                for word, extra, mask in zip(words, noise, CONFIG_FIELDS)]

    @classmethod
    def from_words(cls, words):
        time_windows = tuple(words[1 + c // 4] >> 16 * (c % 4) & 0xFFF for c in range(CLASSES))
        weights = tuple(words[5 + c // 8] >> 8 * (c % 8) & 0x1F for c in range(CLASSES))
        return cls(words[0] & 0xFFF, words[0] >> 16 & 0xFFF, time_windows, weights)


# linking

def phi_distance(phi_cluster, phi_track):
    return ((phi_cluster - phi_track + 2048) & 0xFFF) - 2048


def compatible(track, cluster, cluster_time, config):
    window = config.time_windows[track_class(track)]
    return (abs(record_eta(cluster) - record_eta(track)) <= config.eta_window
            and abs(phi_distance(record_phi(cluster), record_phi(track))) <= config.phi_window
            and abs(cluster_time - record_time(track)) <= window)


@dataclass
class Linking:
    refined: list
    results: list
    ties: int = 0


def link_sector(tracks, clusters, config):
    track_fields = [(record_time(t), record_phi(t), record_eta(t),
                     config.time_windows[track_class(t)], config.weights[track_class(t)])
                    for t in tracks]
    cluster_times = [record_time(c) for c in clusters]
    cluster_angles = [(record_phi(c), record_eta(c)) for c in clusters]

    # eta and phi hold in both passes
    near = []
    for _, phi, eta, _, _ in track_fields:
        near.append([j for j, (phi_c, eta_c) in enumerate(cluster_angles)
                     if abs(eta_c - eta) <= config.eta_window
                     and abs(((phi_c - phi + 2048) & 0xFFF) - 2048) <= config.phi_window])

    # pass 1
    weight_sum = [0] * len(clusters)
    time_sum = [0] * len(clusters)
    for (time, _, _, window, weight), candidates in zip(track_fields, near):
        for j in candidates:
            if abs(cluster_times[j] - time) <= window:
                weight_sum[j] += weight
                time_sum[j] += weight * time
    if any(w >= 1 << 12 for w in weight_sum) or any(s >= 1 << 28 for s in time_sum):
        raise ModelError("pass 1 sum out of range")
    refined = [s // w if w else t for s, w, t in zip(time_sum, weight_sum, cluster_times)]

    # pass 2
    results = []
    ties = 0
    for (time, _, _, window, _), candidates in zip(track_fields, near):
        best = None
        best_dt = 0
        for j in candidates:
            dt = abs(refined[j] - time)
            if dt > window:
                continue
            if best is None or dt < best_dt:
                best, best_dt = j, dt
            elif dt == best_dt:
                ties += 1
        results.append((1, best, refined[best]) if best is not None else (0, 0, 0))
    return Linking(refined, results, ties)


# each half of a word carries seven bits of the sector number, bits 6:0 in the lower and
# 13:7 in the upper, in place of a track index, which follows from the word's place
SECTOR_BITS = 7


def link_entry(number_bits, last, matched=0, cluster=0, time=0):
    return int(last) << 31 | matched << 30 | number_bits << 23 | cluster << 16 | time


def link_words(results, number):
    halves = (number & 0x7F, number >> SECTOR_BITS & 0x7F)
    if not results:
        return [link_entry(halves[1], True) << 32 | link_entry(halves[0], True)]
    words = []
    for pair in range(0, len(results), 2):
        entries = []
        for half, index in enumerate((pair, pair + 1)):
            if index < len(results):
                entries.append(link_entry(halves[half], index == len(results) - 1, *results[index]))
            else:
                entries.append(link_entry(halves[half], False))
        words.append(entries[1] << 32 | entries[0])
    return words


# receive side

@dataclass
class Packet:
    lane: int
    kind: int
    first_line: int
    last_line: int
    number: int = 0
    count: int = 0
    expected: int = 0
    words: list = field(default_factory=list)
    whole: bool = False
    dropped: bool = False


@dataclass
class Sector:
    number: int
    track_count: int
    cluster_count: int
    first_line: int
    last_line: int
    accepted: bool
    status: str
    local_index: int = -1
    buffer: int = -1
    slot: int = -1
    config: Config = None
    tracks: list = field(default_factory=list)
    clusters: list = field(default_factory=list)
    linking: Linking = None
    words: list = field(default_factory=list)


class Lane:
    def __init__(self, index):
        self.index = index
        self.place = index % TRACK_LANES
        self.clear()

    def clear(self):
        self.state = SYNC
        self.packet = None
        self.parked = None
        self.pending = deque()
        self.stale = False

    # the sector packet held while lane 0 takes a CONFIG packet in DONE
    @property
    def sector_packet(self):
        if self.parked is not None:
            return self.parked
        if self.packet is not None and self.packet.kind == SECTOR:
            return self.packet
        return None

    # a lane that discards after a wrong header counts as done with a broken
    # packet, and once its sector is decided, done for the next one only when
    # its own start word of that one can no longer come
    def done(self, receiver):
        if self.state == DISCARD and self.stale:
            return receiver.pending_old()
        return self.finished

    @property
    def finished(self):
        return self.state in (DONE, DISCARD) or self.parked is not None

    # a sector number that takes part in the alignment, a packet dropped for want
    # of storage included
    @property
    def number(self):
        packet = self.sector_packet
        if packet is None or self.finished and not packet.whole:
            return None
        return packet.number


class Receiver:
    # storage_busy(line, lane, local_index) tells whether the buffer or slot that a SECTOR header
    # needs is still in use. The design decides it from its own timing, so the model takes it
    # from outside; by default storage is always free
    def __init__(self, storage_busy=None):
        self.storage_busy = storage_busy or (lambda line, lane, index: False)
        self.lanes = [Lane(i) for i in range(LANES)]
        self.sectors = []
        self.committed = Config()
        self.bound = [Config(), Config()]
        self.staging = []
        self.commit_lines = []
        self.local_count = 0
        self.lost = 0
        self.lost_known = True
        self.aligning = True
        self.settle_from = None
        self.dropped_line = None
        self.pending_number = None
        self.pending_line = None
        self.previous_valid = 0
        self.taken_from = 0
        self.line = 0

    @property
    def lost_sectors(self):
        return self.lost % 256 if self.lost_known else None

    def run(self, lines):
        for index, line in enumerate(lines):
            self.step(index, line >> 520 & 0xFF, line >> 512 & 0xFF, line & ((1 << 512) - 1))
        return self

    def step(self, line, control, valid, data):
        starts = valid & ~self.previous_valid
        self.previous_valid = valid

        # the later release is seen on the third rx_clk edge after it
        if control & (RX_RESET | CORE_RESET):
            if control & RX_RESET:
                self.rx_reset(line)
            if control & CORE_RESET:
                self.core_reset()
            self.taken_from = line + 3
            return
        if line < self.taken_from:
            return
        self.line = line

        for lane in self.lanes:
            if valid >> lane.index & 1:
                word = data >> 64 * lane.index & WORD_MASK
                lane.pending.append((word, bool(starts >> lane.index & 1), line))
        self.pump()

    # resets

    # a lane that discards on over a barrier has had its sector decided
    def started(self):
        return any(lane.state == DONE or lane.parked is not None
                   or lane.state == DISCARD and not lane.stale
                   or lane.state == DATA and lane.packet.kind == SECTOR
                   for lane in self.lanes)

    def clear_lanes(self):
        for lane in self.lanes:
            lane.clear()
        self.staging = []
        self.aligning = True
        self.settle_from = None
        self.dropped_line = None
        self.pending_number = None

    def rx_reset(self, line):
        if any(line - RESET_MARGIN < commit < line for commit in self.commit_lines):
            raise ModelError(f"CONFIG ends within {RESET_MARGIN} lines of the rx reset at {line}")
        if self.started():
            self.lost += 1
        for sector in self.sectors:
            if sector.status == MUST and sector.last_line > line - RESET_MARGIN:
                sector.status = MAY
                self.lost_known = False
        self.clear_lanes()

    def core_reset(self):
        for sector in self.sectors:
            if sector.status == MUST:
                sector.status = MAY
        self.clear_lanes()
        self.committed = Config()
        self.bound = [Config(), Config()]
        self.commit_lines = []
        self.local_count = 0
        self.lost = 0
        self.lost_known = True

    # lane parsers

    def pump(self):
        while True:
            for lane in self.lanes:
                while lane.pending and (lane.state != DONE or self.config_waits(lane)):
                    self.parse(lane, *lane.pending.popleft())
            if self.realign():
                continue
            if not all(lane.done(self) for lane in self.lanes) or self.realigning():
                return
            self.decide()

    def config_waits(self, lane):
        return lane.index == 0 and lane.pending[0][0] >> 60 == CONFIG

    # alignment after a reset

    # while the numbers differ, and for SETTLE_LINES after a drop while a lane
    # still reads, a done lane whose next word is in drops its packet: a lane a
    # sector ahead gets its next word only a sector later
    def realign(self):
        if not self.aligning:
            return False
        differ = self.numbers_differ()
        reading = not all(lane.done(self) for lane in self.lanes)
        window = self.dropped_line is not None and self.line < self.dropped_line + SETTLE_LINES and reading
        if not differ and not window:
            return False
        moved = False
        for lane in self.lanes:
            if lane.state != DONE or not lane.pending or lane.number is None:
                continue
            lane.state = HEADER
            lane.packet = None
            moved = True
        if moved:
            self.dropped_line = self.line
        return moved

    def numbers_differ(self):
        reference = self.lanes[0].number
        return reference is not None and any(lane.number not in (None, reference)
                                             for lane in self.lanes[1:])

    # the barrier waits for an older lane's next word, but no longer than the
    # sender's skew allows
    def realigning(self):
        if not self.aligning or not self.numbers_differ():
            self.settle_from = None
            return False
        if self.settle_from is None:
            self.settle_from = self.line
        return self.line < self.settle_from + SETTLE_LINES

    # a start word after a wrong header opens the sector that the other lanes are
    # on, unless it is a CONFIG header, or they began that sector under another
    # number OWED_LINES or more before
    def owed(self, word):
        if self.pending_number is None:
            return False
        if word >> 60 == CONFIG:
            return True
        return self.pending_old() and word >> 44 & 0xFFFF != self.pending_number

    def pending_old(self):
        return self.pending_number is not None and self.line - self.pending_line >= OWED_LINES

    @staticmethod
    def known(lane, word):
        return word >> 60 == SECTOR or word >> 60 == CONFIG and lane.index == 0

    # packets

    def parse(self, lane, word, start, line):
        if lane.state == DONE:
            lane.parked = lane.packet
        elif lane.state == SYNC:
            if not start:
                return
            lane.state = HEADER
        elif lane.state == DISCARD:
            if not start:
                return
            if self.known(lane, word) and self.owed(word):
                lane.state = DONE
                lane.pending.appendleft((word, start, line))
                return
            lane.state = HEADER
        elif lane.state == DATA:
            if not start:
                self.payload(lane, word, line)
                return
            self.finish(lane, whole=False)
            if lane.state == DONE:
                lane.pending.appendleft((word, start, line))
                return
        self.header(lane, word, line)

    def header(self, lane, word, line):
        kind = word >> 60
        packet = Packet(lane.index, kind, line, line)
        lane.packet = packet
        if kind == SECTOR:
            packet.number = word >> 44 & 0xFFFF
            if self.pending_number is None:
                self.pending_number = packet.number
                self.pending_line = line
            packet.count = word & 0xFF
            packet.expected = payload_words(lane_share(packet.count, lane.place))
            # a sector without storage is read whole and dropped, and binds no configuration
            packet.dropped = self.storage_busy(line, lane.index, self.local_count)
            if lane.index == 0 and not packet.dropped:
                self.bound[self.local_count % 2] = self.committed
            if packet.expected == 0:
                self.finish(lane, whole=True)
            else:
                lane.state = DATA
        elif kind == CONFIG and lane.index == 0:
            packet.expected = CONFIG_WORDS
            lane.state = DATA
        else:
            # a header of the wrong kind: its packet runs to the next start word
            packet.whole = False
            lane.state = DISCARD
            lane.stale = False

    def payload(self, lane, word, line):
        packet = lane.packet
        packet.words.append(word)
        packet.last_line = line
        if len(packet.words) == packet.expected:
            self.finish(lane, whole=True)

    def finish(self, lane, whole):
        packet = lane.packet
        packet.whole = whole
        if packet.kind == CONFIG and lane.index == 0:
            if whole:
                self.committed = Config.from_words(packet.words)
                self.commit_lines.append(packet.last_line)
            if lane.parked is not None:
                lane.state = DONE
                lane.packet = lane.parked
                lane.parked = None
            else:
                lane.state = HEADER
                lane.packet = None
        else:
            lane.state = DONE

    # sector acceptance

    def decide(self):
        packets = [lane.parked or lane.packet for lane in self.lanes]
        tracks = packets[:TRACK_LANES]
        clusters = packets[TRACK_LANES:]
        accepted = (all(p.whole and p.kind == SECTOR and not p.dropped for p in packets)
                    and len({p.number for p in packets}) == 1
                    and len({p.count for p in tracks}) == 1
                    and len({p.count for p in clusters}) == 1
                    and all(p.count <= MAX_RECORDS for p in packets))
        sector = Sector(number=packets[0].number,
                        track_count=tracks[0].count,
                        cluster_count=clusters[0].count,
                        first_line=min(p.first_line for p in packets),
                        last_line=max(p.last_line for p in packets),
                        accepted=accepted,
                        status=MUST if accepted else NEVER)
        if accepted:
            sector.local_index = self.local_count
            sector.buffer = self.local_count % 2
            sector.slot = self.local_count % 4
            sector.config = self.bound[sector.buffer]
            sector.tracks = merge_lanes([unpack_records(p.words, lane_share(p.count, p.lane % 4))
                                         for p in tracks])
            sector.clusters = merge_lanes([unpack_records(p.words, lane_share(p.count, p.lane % 4))
                                           for p in clusters])
            sector.linking = link_sector(sector.tracks, sector.clusters, sector.config)
            sector.words = link_words(sector.linking.results, sector.number)
            self.local_count += 1
        else:
            self.lost += 1
        # the alignment ends when the lanes first agree on a sector number
        if all(p.whole and p.kind == SECTOR for p in packets) and len({p.number for p in packets}) == 1:
            self.aligning = False
        self.sectors.append(sector)
        self.settle_from = None
        self.pending_number = None

        # a CONFIG packet taken in DONE runs on to its end, and a lane that
        # discards goes on to its next start word
        for lane in self.lanes:
            if lane.parked is not None:
                lane.parked = None
                continue
            if lane.state == DISCARD:
                lane.stale = True
                continue
            lane.state = HEADER
            lane.packet = None


def merge_lanes(lane_records):
    merged = []
    for row in range(max((len(r) for r in lane_records), default=0)):
        merged.extend(r[row] for r in lane_records if row < len(r))
    return merged


# rx.hex lines

def rx_line(control, valid, lane_words):
    data = 0
    for lane, word in enumerate(lane_words):
        data |= (word & WORD_MASK) << 64 * lane
    return (control & 0xFF) << 520 | (valid & 0xFF) << 512 | data


def read_hex(path):
    with open(path) as stream:
        return [int(text, 16) for text in stream.read().split()]


def run_lines(lines, storage_busy=None):
    return Receiver(storage_busy).run(lines)

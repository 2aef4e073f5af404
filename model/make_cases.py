#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tcl_model as model
from tcl_model import Config, cluster_record, track_record

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

RX_PERIOD_NS = 2.56
SECTOR_SPACING = 25
CONFIG_LENGTH = 1 + model.CONFIG_WORDS
LEAD_IN = 10
TAIL = 20
RESET_LENGTH = 6
FULL = model.MAX_RECORDS

LINK = "link"
LOST = "lost"
DROP = "drop"


def slot_line(slot, offset=LEAD_IN):
    # 100 ns is 625/16 rx_clk cycles
    return slot * 625 // 16 + offset


@dataclass
class Sent:
    number: int
    tracks: list
    clusters: list
    start: int
    last_line: int
    lane0_last: int = 0
    expect: str = LINK
    status: str = None
    droppable: bool = False
    timed: bool = True


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.control = []
        self.valid = []
        self.words = []
        self.sent = []
        self.configs = []
        self.resets = []
        self.stalls = []
        self.drops_counted = False
        self.drops_required = False

    def grow(self, length):
        while len(self.valid) < length:
            self.control.append(0)
            self.valid.append(0)
            self.words.append([0] * model.LANES)

    def put(self, line, lane, word):
        self.grow(line + 1)
        if self.valid[line] >> lane & 1:
            raise ValueError(f"lane {lane} already carries a word in line {line}")
        self.valid[line] |= 1 << lane
        self.words[line][lane] = word

    # a lane in discarded has a header of the wrong type, so only that header
    # counts for the sector's last line
    def sector(self, start, number, tracks, clusters, packets=None, cut=None, expect=LINK,
               status=None, skew=(0,) * model.LANES, discarded=()):
        if packets is None:
            unused = [self.rng.getrandbits(64) for _ in range(model.LANES)]
            packets = model.sector_packets(number, tracks, clusters, unused)
        last_line = start
        for lane, words in enumerate(packets):
            first = start + skew[lane]
            for offset, word in enumerate(words):
                if cut is not None and first + offset >= cut:
                    break
                self.put(first + offset, lane, word)
            length = len(words) if cut is None else max(0, min(len(words), cut - first))
            if lane in discarded:
                length = min(length, 1)
            last_line = max(last_line, first + length - 1)
            if lane == 0:
                lane0_last = first + length - 1
        sent = Sent(number & 0xFFFF, tracks, clusters, start, last_line, lane0_last, expect, status)
        self.sent.append(sent)
        return sent

    def config(self, start, config, noise=False):
        extra = [self.rng.getrandbits(64) if noise else 0 for _ in range(model.CONFIG_WORDS)]
        words = [model.header_word(model.CONFIG)] + config.words(extra)
        for offset, word in enumerate(words):
            self.put(start + offset, 0, word)
        self.configs.append((start, start + len(words) - 1))
        return start + len(words) - 1

    def reset(self, start, core=False):
        self.grow(start + RESET_LENGTH)
        for line in range(start, start + RESET_LENGTH):
            self.control[line] |= model.CORE_RESET if core else model.RX_RESET
        self.resets.append((start, start + RESET_LENGTH - 1))

    def stall(self, start, length):
        self.grow(start + length)
        for line in range(start, start + length):
            self.control[line] |= model.LINK_STALL
        self.stalls.append((start, start + length - 1))

    def phase_step(self, line):
        self.grow(line + 1)
        self.control[line] |= model.PHASE_STEP

    def finish(self):
        self.grow(len(self.valid) + TAIL)

    def lines(self):
        return [model.rx_line(control, valid, words)
                for control, valid, words in zip(self.control, self.valid, self.words)]


def check_sender_rules(stimulus):
    events = [(s.start, s.last_line, s.lane0_last, "sector") for s in stimulus.sent if s.expect != DROP]
    events += [(start, end, end, "config") for start, end in stimulus.configs]
    events.sort()
    sector_end = lane0_end = sector_start = None
    for start, end, lane0_last, kind in events:
        if any(sector_start is not None and sector_start < first <= start for first, _ in stimulus.resets):
            sector_end = lane0_end = sector_start = None
        if kind == "sector":
            if sector_start is not None and start - sector_start < SECTOR_SPACING:
                raise ValueError(f"sector at line {start} is closer than 64 ns to the last")
            if sector_end is not None and start <= max(sector_end, lane0_end):
                raise ValueError(f"sector at line {start} starts before line {sector_end} has passed")
            sector_start, sector_end = start, end
        elif lane0_end is not None and start <= lane0_end:
            raise ValueError(f"CONFIG at line {start} overlaps lane 0 up to line {lane0_end}")
        lane0_end = lane0_last


# record contents

def random_config(rng, zero_weights=True):
    weights = tuple(0 if zero_weights and rng.random() < 0.1 else rng.randint(1, 31)
                    for _ in range(model.CLASSES))
    return Config(eta_window=rng.randint(16, 400),
                  phi_window=rng.randint(16, 400),
                  time_windows=tuple(rng.randint(4, 160) for _ in range(model.CLASSES)),
                  weights=weights)


def random_counts(rng):
    special = (0, 1, 2, 3, 4, 5, 127, 128)
    pick = lambda: rng.choice(special) if rng.random() < 0.3 else rng.randint(0, FULL)
    return pick(), pick()


def clamp(value, low, high):
    return max(low, min(high, value))


def random_contents(rng, track_count, cluster_count, config):
    centres = []
    for _ in range(rng.randint(1, 6)):
        phi = rng.choice((0, 4095, rng.randrange(4096)))
        centres.append((rng.randint(-1800, 1800), phi, rng.randint(2000, 63000)))
    eta_spread = config.eta_window * 3 // 2 + 1
    phi_spread = config.phi_window * 3 // 2 + 1
    time_spread = 200

    def place():
        if rng.random() < 0.15:
            return rng.randint(-2048, 2047), rng.randrange(4096), rng.randrange(65536)
        eta, phi, time = rng.choice(centres)
        return (clamp(eta + rng.randint(-eta_spread, eta_spread), -2048, 2047),
                (phi + rng.randint(-phi_spread, phi_spread)) % 4096,
                clamp(time + rng.randint(-time_spread, time_spread), 0, 65535))

    tracks = []
    for _ in range(track_count):
        eta, phi, time = place()
        tracks.append(track_record(time, phi, eta, rng.randrange(16), rng.randrange(16)))
    clusters = []
    for _ in range(cluster_count):
        eta, phi, time = place()
        clusters.append(cluster_record(time, phi, eta, rng.randrange(256)))

    # identical clusters give identical refined times and so ties in pass 2
    if cluster_count >= 2 and rng.random() < 0.3:
        for _ in range(rng.randint(1, 4)):
            first, second = sorted(rng.sample(range(cluster_count), 2))
            clusters[second] = clusters[first]
    return tracks, clusters


def spanned_contents(rng, count):
    base = rng.randint(0, 65535 - 4095)
    tracks = [track_record(base + rng.randint(0, 4095), rng.randrange(4096),
                           rng.randint(-2048, 2047), rng.randrange(16), rng.randrange(16))
              for _ in range(count)]
    clusters = [cluster_record(base + rng.randint(0, 4095), rng.randrange(4096),
                               rng.randint(-2048, 2047), rng.randrange(256))
                for _ in range(count)]
    return tracks, clusters


def open_config(rng):
    return Config(4095, 4095, (4095,) * model.CLASSES,
                  tuple(rng.randint(1, 31) for _ in range(model.CLASSES)))


# runs

def build_workload(rng, stimulus):
    end = stimulus.config(LEAD_IN, open_config(rng))
    start = end + 3
    number = rng.randrange(65536)
    for index in range(40):
        tracks, clusters = spanned_contents(rng, FULL)
        stimulus.sector(start + index * SECTOR_SPACING, number + index, tracks, clusters)


def lost_variant(rng, number, tracks, clusters, kind):
    unused = [rng.getrandbits(64) for _ in range(model.LANES)]
    packets = model.sector_packets(number, tracks, clusters, unused)
    # a fault on a cluster lane leaves the track packets whole, so the sector is
    # lost after its load has begun
    if kind == "number":
        lane = rng.randrange(4, model.LANES)
        packets[lane][0] = model.header_word(model.SECTOR, number + 1, packets[lane][0] & 0xFF)
    else:
        lane = rng.randrange(1, 4) + (4 if kind == "clusters" else 0)
        records = tracks if kind == "tracks" else clusters
        shorter = model.sector_packets(number, records[:-1], records[:-1], unused)
        packets[lane] = shorter[lane]
    return packets


LOST_KINDS = ("number", "tracks", "clusters")


def build_random(rng, stimulus):
    config = random_config(rng)
    stimulus.config(LEAD_IN, config, noise=True)
    number = 0xFFF0 + rng.randrange(8)
    lost_slots = sorted(rng.sample(range(20, 180), 3))
    previous = None
    slot = 1
    plan = []
    while slot < 200:
        if rng.random() < 0.3:
            plan += [(FULL, FULL)] * rng.randint(3, 6)
            plan += [(rng.randint(1, 8), rng.randint(1, 8)) for _ in range(rng.randint(1, 3))]
        else:
            plan += [random_counts(rng) for _ in range(rng.randint(4, 8))]
        while plan and slot < 200:
            if rng.random() < 0.08:
                slot += rng.randint(1, 3)
                continue
            start = slot_line(slot)
            if previous is not None and rng.random() < 0.12 and start - previous.last_line > CONFIG_LENGTH + 1:
                config = random_config(rng)
                first = rng.randint(previous.last_line + 1, start - CONFIG_LENGTH - 1)
                stimulus.config(first, config, noise=True)
            track_count, cluster_count = plan.pop(0)
            tracks, clusters = random_contents(rng, track_count, cluster_count, config)
            if lost_slots and slot >= lost_slots[0] and track_count > 4 and cluster_count > 4:
                lost_slots.pop(0)
                packets = lost_variant(rng, number, tracks, clusters, LOST_KINDS[len(lost_slots)])
                previous = stimulus.sector(start, number, tracks, clusters, packets, expect=LOST)
            else:
                previous = stimulus.sector(start, number, tracks, clusters)
            number += 1
            slot += 1


def build_short_after_full(rng, stimulus):
    config = random_config(rng)
    stimulus.config(LEAD_IN, config)
    number = rng.randrange(65536)
    for slot in range(1, 201):
        count = FULL if slot % 2 else 4
        tracks, clusters = random_contents(rng, count, count, config)
        stimulus.sector(slot_line(slot), number + slot, tracks, clusters)


def build_step4(rng, stimulus):
    config = random_config(rng)
    stimulus.config(LEAD_IN, config)

    # sectors 4, 8 and 12 with 8 empty, then empty and odd sectors in a row
    directed = [(4, 37, 50), (8, 0, 40), (12, 64, 64), (16, 0, 0), (20, 1, 3), (24, 0, FULL),
                (28, FULL, 0), (32, 3, 3)]
    for slot, (number, track_count, cluster_count) in enumerate(directed, start=1):
        tracks, clusters = random_contents(rng, track_count, cluster_count, config)
        stimulus.sector(slot_line(slot), number, tracks, clusters)

    number = 36
    previous = None
    for slot in range(len(directed) + 1, 201):
        start = slot_line(slot)
        if previous is not None and slot % 40 == 0:
            config = random_config(rng)
            stimulus.config(previous.last_line + 2, config)
        tracks, clusters = random_contents(rng, *random_counts(rng), config)
        previous = stimulus.sector(start, number, tracks, clusters)
        number += 4


def wrap_pairs(rng, window):
    directed = {
        2: [(4094, 1), (1, 4094)],
        3: [(4094, 1), (1, 4094)],
    }
    pairs = []
    if window in directed and rng.random() < 0.5:
        pairs.append(rng.choice(directed[window]))
    else:
        low = rng.randint(0, window + 2)
        high = rng.randint(0, window + 2)
        track_phi, cluster_phi = (4096 - low) % 4096, high
        pairs.append((track_phi, cluster_phi) if rng.random() < 0.5 else (cluster_phi, track_phi))
    for region in rng.sample(range(1, 8), rng.randint(2, 6)):
        centre = 512 * region
        offset = rng.randint(-window - 1, window + 1)
        pairs.append((centre, (centre + offset) % 4096))
    return pairs


def build_phi_wrap(rng, stimulus):
    cases = []
    for window in (2, 3):
        cases += [(window, [(4094, 1)]), (window, [(1, 4094)])]
    for window in (0, 1):
        cases += [(window, [(100, 101)]), (window, [(101, 100)])]
    for window in (2047, 2048):
        cases += [(window, [(0, 2048)]), (window, [(2048, 0)])]
    while len(cases) < 199:
        window = rng.choice((0, 1, 2, 3, 4, 5, 8))
        pairs = wrap_pairs(rng, window)
        # every fifth sector is full, so that the edge pairs reach every tile and slice
        while len(cases) % 5 == 4 and len(pairs) < model.MAX_RECORDS:
            pairs += wrap_pairs(rng, window)
        cases.append((window, pairs[:model.MAX_RECORDS]))

    number = rng.randrange(65536)
    window_now = None
    for slot, (window, pairs) in enumerate(cases, start=1):
        start = slot_line(slot)
        if window != window_now:
            weights = tuple(rng.randint(1, 31) for _ in range(model.CLASSES))
            config = Config(4095, window, (4095,) * model.CLASSES, weights)
            stimulus.config(start - CONFIG_LENGTH - 2, config)
            window_now = window
        base = rng.randint(0, 65535 - 4095)
        tracks = []
        clusters = []
        for track_phi, cluster_phi in pairs:
            time = base + rng.randint(0, 4095)
            tracks.append(track_record(time, track_phi, rng.randint(-2048, 2047),
                                       rng.randrange(16), rng.randrange(16)))
            clusters.append(cluster_record(clamp(time + rng.randint(-40, 40), base, base + 4095),
                                           cluster_phi, rng.randint(-2048, 2047), rng.randrange(256)))
        rng.shuffle(tracks)
        rng.shuffle(clusters)
        stimulus.sector(start, number + slot, tracks, clusters)


def linked_words(tracks, clusters, config):
    return model.link_words(model.link_sector(tracks, clusters, config).results, 0)


def compact_contents(rng, count):
    eta, phi, time = rng.randint(-1500, 1500), rng.randrange(4096), rng.randint(1000, 64000)
    tracks = [track_record(time + rng.randint(-150, 150), (phi + rng.randint(-400, 400)) % 4096,
                           eta + rng.randint(-400, 400), rng.randrange(16), rng.randrange(16))
              for _ in range(count)]
    clusters = [cluster_record(time + rng.randint(-150, 150), (phi + rng.randint(-400, 400)) % 4096,
                               eta + rng.randint(-400, 400), rng.randrange(256))
                for _ in range(count)]
    return tracks, clusters


def build_config_after_short(rng, stimulus):
    config = random_config(rng)
    stimulus.config(LEAD_IN, config)
    number = rng.randrange(65536)
    for repeat in range(100):
        cluster_count = (4, FULL, rng.randint(5, FULL - 1))[repeat % 3]
        short = compact_contents(rng, 4)
        full = random_contents(rng, FULL, FULL, config)

        # the new configuration must change both sectors' links
        for _ in range(200):
            clusters = short[1] + random_contents(rng, 0, cluster_count - 4, config)[1]
            update = random_config(rng)
            if (linked_words(short[0], clusters, config) != linked_words(short[0], clusters, update)
                    and linked_words(*full, config) != linked_words(*full, update)):
                break
            short = compact_contents(rng, 4)
        else:
            raise RuntimeError("no configuration found that changes the links")

        # with more clusters than tracks the CONFIG arrives while the cluster lanes still deliver
        first = stimulus.sector(slot_line(2 * repeat + 1), number, short[0], clusters)
        stimulus.config(first.lane0_last + 1 + repeat % 2, update)
        stimulus.sector(slot_line(2 * repeat + 2), number + 1, *full)
        number += 2
        config = update


def build_backpressure(rng, stimulus):
    config = random_config(rng)
    stimulus.config(LEAD_IN, config)
    number = rng.randrange(65536)
    previous = None
    for slot in range(1, 201):
        start = slot_line(slot)
        if previous is not None and rng.random() < 0.05:
            config = random_config(rng)
            stimulus.config(previous.last_line + 1, config)
        if rng.random() < 0.7:
            counts = rng.randint(64, FULL), rng.randint(64, FULL)
        else:
            counts = random_counts(rng)
        tracks, clusters = random_contents(rng, *counts, config)
        previous = stimulus.sector(start, number + slot, tracks, clusters)


def build_reset(rng, stimulus, core):
    config = random_config(rng)
    stimulus.config(LEAD_IN, config)
    number = rng.randrange(65536)
    before = model.MAY if core else model.MUST
    sectors_before = 30 if core else 60

    previous = None
    for slot in range(1, sectors_before + 1):
        tracks, clusters = random_contents(rng, *random_counts(rng), config)
        previous = stimulus.sector(slot_line(slot), number, tracks, clusters, status=before)
        number += 1

    # interrupted sector, reset well after the last whole one
    start = max(slot_line(sectors_before + 1), previous.start + SECTOR_SPACING,
                previous.last_line + 23)
    reset = start + rng.randint(8, 12)
    assert reset - previous.last_line >= 30
    tracks, clusters = random_contents(rng, FULL, FULL, config)
    stimulus.sector(start, number, tracks, clusters, cut=reset + 3, expect=DROP, status=model.NEVER)
    stimulus.reset(reset, core)
    number += 1

    # sector in the first cycle after the release
    tracks, clusters = random_contents(rng, FULL, FULL, config)
    dropped = stimulus.sector(reset + RESET_LENGTH, number, tracks, clusters, expect=DROP,
                              status=model.NEVER)
    number += 1

    resume = dropped.last_line + 6
    if core:
        config = random_config(rng)
        resume = stimulus.config(resume, config) + 2
    slot = sectors_before + 1
    while slot_line(slot) < resume:
        slot += 1
    for slot in range(slot, 200):
        tracks, clusters = random_contents(rng, *random_counts(rng), config)
        stimulus.sector(slot_line(slot), number, tracks, clusters, status=model.MUST)
        number += 1


# a readout begins about 50 lines after its sector's last word, and a sector that ended up to
# 80 lines before a stall may still be read out during it
READOUT_LINES = 51
STALL_MARGIN = 80


def mark_stalled(sectors, stall_start):
    for sent in sectors:
        sent.droppable = sent.start >= stall_start
        sent.timed = sent.last_line < stall_start - STALL_MARGIN


def build_link_stall(rng, stimulus):
    config = random_config(rng, zero_weights=False)
    end = stimulus.config(LEAD_IN, config)
    number = rng.randrange(65536)

    # full rate, stalls of 300 and 700 cycles from the start of a readout
    start = end + 3
    sectors = []
    for index in range(35):
        tracks, clusters = random_contents(rng, FULL, FULL, config)
        sectors.append(stimulus.sector(start + index * SECTOR_SPACING, number, tracks, clusters))
        number += 1
    first_stall = sectors[5].last_line + READOUT_LINES
    stimulus.stall(first_stall, 117)
    stimulus.stall(sectors[16].last_line + READOUT_LINES, 273)
    mark_stalled(sectors, first_stall)

    # 100 ns cadence, a stall of 400 cycles, and a new configuration before every sector from the
    # fifth on, so that a dropped sector binding its configuration would change a waiting one
    slot = (sectors[-1].last_line + 300) * 16 // 625 + 1
    sectors = []
    for index in range(14):
        if index >= 4:
            config = random_config(rng, zero_weights=False)
            stimulus.config(sectors[-1].last_line + 2, config)
        tracks, clusters = random_contents(rng, FULL, FULL, config)
        sectors.append(stimulus.sector(slot_line(slot + index), number, tracks, clusters))
        number += 1
    stall = sectors[3].last_line + READOUT_LINES
    stimulus.stall(stall, 157)
    mark_stalled(sectors, stall)

    # drained, every sector linked again
    slot = (sectors[-1].last_line + 300) * 16 // 625 + 1
    for index in range(4):
        tracks, clusters = random_contents(rng, FULL, FULL, config)
        stimulus.sector(slot_line(slot + index), number, tracks, clusters)
        number += 1
    stimulus.drops_counted = True
    stimulus.drops_required = True


PHASE_STEPS = 16
PATTERN_LINES = 250


def build_rx_phase(rng, stimulus):
    end = stimulus.config(LEAD_IN, open_config(rng))
    number = rng.randrange(65536)
    base = end + 20

    # the pattern repeats every 640 ns, so only the bench's phase step moves it against core_clk
    for step in range(PHASE_STEPS):
        line = base + step * PATTERN_LINES
        if step:
            stimulus.phase_step(line - 10)
        # two sectors 100 ns apart, then three at the full rate
        pattern = [(0, 32), (39, FULL), (78, 32), (103, FULL), (128, FULL)]
        for offset, track_count in pattern:
            tracks, _ = spanned_contents(rng, track_count)
            _, clusters = spanned_contents(rng, FULL)
            stimulus.sector(line + offset, number, tracks, clusters)
            number += 1


def build_reset_framing(rng, stimulus):
    config = random_config(rng)
    stimulus.config(LEAD_IN, config)
    number = rng.randrange(65536)
    slot = 1

    def sectors(count, status=model.MUST):
        nonlocal slot, number
        for _ in range(count):
            tracks, clusters = random_contents(rng, *random_counts(rng), config)
            stimulus.sector(slot_line(slot), number, tracks, clusters, status=status)
            slot += 1
            number += 1

    # the words after the release read as headers, a CONFIG on lane 0 that
    # closes every window, so that taking one as a header changes the links
    def interrupted(core):
        nonlocal slot, number
        start = slot_line(slot)
        tracks, clusters = random_contents(rng, FULL, FULL, config)
        packets = model.sector_packets(number, tracks, clusters)
        for lane, words in enumerate(packets):
            decoy = (model.header_word(model.CONFIG) if lane == 0
                     else model.header_word(model.SECTOR, number + 1, 0))
            words[10:] = [decoy] * (len(words) - 10)
        stimulus.sector(start, number, tracks, clusters, packets, expect=DROP, status=model.NEVER)
        stimulus.reset(start + 10 - RESET_LENGTH, core)
        slot += 1
        number += 1
        return start

    # one slot is left empty ahead of each rx reset, to keep the earlier sectors clear of it
    def missed(skew=(0,) * model.LANES):
        nonlocal slot, number
        tracks, clusters = random_contents(rng, FULL, FULL, config)
        sent = stimulus.sector(slot_line(slot), number, tracks, clusters, expect=DROP,
                               status=model.NEVER, skew=skew)
        slot += 1
        number += 1
        return sent

    # both core resets come first, because a core reset clears lost_sectors and the count at
    # the end must cover every rx reset. the sectors between the two are therefore may sectors

    # core reset released in a CONFIG packet that runs straight into the lane-0
    # header: lanes 1 to 7 take the sector, lane 0 takes the next one after a
    # CONFIG packet of its own
    sectors(8, model.MAY)
    start = slot_line(slot)
    stimulus.config(start - CONFIG_LENGTH, random_config(rng))
    stimulus.reset(start - 4 - RESET_LENGTH, core=True)
    sent = missed()
    config = random_config(rng)
    stimulus.config(sent.last_line + 2, config)
    sectors(10, model.MAY)

    # core reset in mid-packet
    sectors(12, model.MAY)
    start = interrupted(core=True)
    config = random_config(rng)
    stimulus.config(start + 28, config)
    sectors(20)

    # rx reset in mid-packet, after a short sector so that the reset is well clear of it
    tracks, clusters = random_contents(rng, rng.randint(1, 8), rng.randint(1, 8), config)
    stimulus.sector(slot_line(slot), number, tracks, clusters, status=model.MUST)
    slot += 1
    number += 1
    interrupted(core=False)
    sectors(20)

    # rx reset released in a CONFIG packet, with the next sector straight after
    slot += 1
    start = slot_line(slot)
    stimulus.config(start - CONFIG_LENGTH, random_config(rng))
    stimulus.reset(start - 5 - RESET_LENGTH)
    missed()
    sectors(10)

    # lane 0 starts two cycles after the other lanes and alone takes the sector
    slot += 1
    start = slot_line(slot)
    stimulus.reset(start - 1 - RESET_LENGTH)
    missed(skew=(2,) + (0,) * (model.LANES - 1))
    sectors(10)

    # cluster lane 4 starts two cycles early and misses the sector, whose tracks are loaded
    slot += 1
    start = slot_line(slot)
    stimulus.reset(start - 1 - RESET_LENGTH)
    missed(skew=(2, 2, 2, 2, 0, 2, 2, 2))
    sectors(10)


def changing_config(rng, contents, config):
    for _ in range(200):
        update = random_config(rng)
        if linked_words(*contents, config) != linked_words(*contents, update):
            return update
    raise RuntimeError("no configuration found that changes the links")


def config_barrier_segment(rng, stimulus, begin):
    config = random_config(rng)
    stimulus.config(begin, config)
    number = rng.randrange(65536)
    slot = 1

    def sectors(count, config, status=model.MUST):
        nonlocal slot, number
        sent = None
        for _ in range(count):
            sent = stimulus.sector(slot_line(slot, begin), number, *compact_contents(rng, FULL), status=status)
            slot += 1
            number += 1
        return sent

    # lane 0 breaks sector N and then runs a CONFIG packet over N's barrier, so
    # that the first sector after it links under the new configuration only if
    # lane 0 left the barrier with a clean packet
    def broken_lane0(kind, config):
        nonlocal slot, number
        start = slot_line(slot, begin)
        tracks, clusters = random_contents(rng, 18, 48, config)
        packets = model.sector_packets(number, tracks, clusters)
        if kind == "cut":
            packets[0] = packets[0][:3]
        else:
            packets[0][0] = model.header_word(0, number, len(tracks))
        stimulus.sector(start, number, tracks, clusters, packets, expect=LOST,
                        skew=(0,) + (2,) * (model.LANES - 1))
        number += 1
        following = compact_contents(rng, FULL)
        update = changing_config(rng, following, config)
        config_start = start + len(packets[0]) + 1
        if kind == "open":
            words = [model.header_word(model.CONFIG)] + update.words()[:3]
            for offset, word in enumerate(words):
                stimulus.put(config_start + offset, 0, word)
            update = config
        else:
            stimulus.config(config_start, update)
        slot += 1
        stimulus.sector(slot_line(slot, begin), number, *following, status=model.MUST)
        slot += 1
        number += 1
        return update

    sectors(4, config)
    config = broken_lane0("type", config)
    sectors(3, config)
    config = broken_lane0("cut", config)
    sectors(3, config)
    config = broken_lane0("open", config)
    sectors(3, config)

    # link stall until new sectors are dropped, then a dropped sector whose
    # cluster lanes run on while lane 0 takes three CONFIG packets in a row
    stalled = []
    start = slot_line(slot, begin)
    for index in range(6):
        tracks, clusters = random_contents(rng, FULL, FULL, config)
        stalled.append(stimulus.sector(start + index * SECTOR_SPACING, number, tracks, clusters))
        number += 1
    stimulus.stall(stalled[0].last_line + READOUT_LINES, 1400)
    start = stalled[-1].start + SECTOR_SPACING + 4
    tracks, clusters = random_contents(rng, 20, FULL, config)
    stalled.append(stimulus.sector(start, number, tracks, clusters,
                                   skew=(0,) * model.TRACK_LANES + (2,) * model.TRACK_LANES))
    number += 1
    following = compact_contents(rng, FULL)
    line = start + 5
    for _ in range(3):
        config = random_config(rng)
        line = stimulus.config(line, config) + 1
    config = changing_config(rng, following, config)
    line = stimulus.config(line, config) + 1
    mark_stalled(stalled, stalled[0].last_line + READOUT_LINES)

    # the array drains, and the next sector links under the last configuration
    slot = (stalled[0].last_line + READOUT_LINES + 1400 + 1200 - begin) * 16 // 625 + 1
    stimulus.sector(slot_line(slot, begin), number, *following, status=model.MUST)
    number += 1
    slot += 1
    sectors(3, config)
    stimulus.drops_counted = True
    stimulus.drops_required = True


def wrong_type_segment(rng, stimulus, begin):
    end = stimulus.config(begin, open_config(rng))
    number = rng.randrange(65536)

    # full rate with no gap, so that the lane with the wrong header finds no
    # start word before the pause
    start = end + 3
    lane = rng.randrange(1, model.LANES)
    for index in range(30):
        tracks, clusters = spanned_contents(rng, FULL)
        if index == 4:
            packets = model.sector_packets(number, tracks, clusters)
            packets[lane][0] = model.header_word(0, number, FULL)
        else:
            packets = None
        expect = LOST if index >= 4 else LINK
        stimulus.sector(start + index * SECTOR_SPACING, number, tracks, clusters, packets, expect=expect)
        number += 1

    # a pause of 2 us, then sectors 100 ns apart
    slot = (start + 30 * SECTOR_SPACING + 780 - begin) * 16 // 625 + 1
    for index in range(12):
        tracks, clusters = spanned_contents(rng, FULL)
        stimulus.sector(slot_line(slot + index, begin), number, tracks, clusters, status=model.MUST)
        number += 1

    # a wrong header on each lane in turn, and last a wrong sector number on
    # one lane, at the full rate and each followed by a short gap
    line = slot_line(slot + 12, begin)
    for fault in list(range(model.LANES)) + ["number"]:
        for index in range(4):
            tracks, clusters = spanned_contents(rng, FULL)
            packets = model.sector_packets(number, tracks, clusters)
            if index == 1 and fault == "number":
                wrong = rng.randrange(model.LANES)
                packets[wrong][0] = model.header_word(model.SECTOR, number + 1, FULL)
            elif index == 1:
                packets[fault][0] = model.header_word(0, number, FULL)
            lost = index >= 1 if fault != "number" else index == 1
            stimulus.sector(line, number, tracks, clusters, packets, expect=LOST if lost else LINK)
            line += SECTOR_SPACING
            number += 1
        line += 5
        tracks, clusters = spanned_contents(rng, FULL)
        stimulus.sector(line, number, tracks, clusters, status=model.MUST)
        line += SECTOR_SPACING
        number += 1


def stall_reset_segment(rng, stimulus, begin):
    config = random_config(rng, zero_weights=False)
    end = stimulus.config(begin, config)
    number = rng.randrange(65536)

    # full sectors 102.4 ns apart under a link stall, so that storage is held
    # and every later packet is dropped for want of it
    start = end + 3
    spacing = 40
    sectors = []
    for index in range(5):
        tracks, clusters = random_contents(rng, FULL, FULL, config)
        sectors.append(stimulus.sector(start + index * spacing, number, tracks, clusters))
        number += 1
    stall_start = sectors[0].last_line + READOUT_LINES

    # a short sector keeps the rx reset clear of the last whole one
    line = start + 5 * spacing
    tracks, clusters = random_contents(rng, 3, 3, config)
    sectors.append(stimulus.sector(line, number, tracks, clusters))
    number += 1

    # lanes 3, 5 and 6 start sector N one cycle late and alone take it after
    # the release, so the other lanes find N+1
    line += spacing
    late = tuple(1 if lane in (3, 5, 6) else 0 for lane in range(model.LANES))
    stimulus.reset(line + 1 - 3 - RESET_LENGTH + 1)
    tracks, clusters = random_contents(rng, FULL, FULL, config)
    stimulus.sector(line, number, tracks, clusters, expect=DROP, status=model.NEVER, skew=late)
    number += 1
    for index in range(1, 6):
        tracks, clusters = random_contents(rng, 120, FULL, config)
        sectors.append(stimulus.sector(line + index * spacing, number, tracks, clusters))
        number += 1
    stall_end = sectors[-1].last_line + 200
    stimulus.stall(stall_start, stall_end - stall_start)
    mark_stalled(sectors, stall_start)

    # the stall ends and every sector links again
    slot = (stall_end + 1200 - begin) * 16 // 625 + 1
    for index in range(10):
        tracks, clusters = random_contents(rng, *random_counts(rng), config)
        stimulus.sector(slot_line(slot + index, begin), number, tracks, clusters, status=model.MUST)
        number += 1
    stimulus.drops_counted = True
    stimulus.drops_required = True


def lane0_ahead_segment(rng, stimulus, begin):
    config = random_config(rng)
    stimulus.config(begin, config)
    number = rng.randrange(65536)
    spacing = 40
    ahead = (0,) + (2,) * (model.LANES - 1)

    def sectors(line, count, status=model.MUST):
        nonlocal number
        for _ in range(count):
            tracks, clusters = random_contents(rng, *random_counts(rng), config)
            stimulus.sector(line, number, tracks, clusters, status=status)
            line += spacing
            number += 1
        return line

    # lane 0 leads each sector by two cycles, and the release falls between
    # its start of N and the other lanes', so lane 0 alone finds N+1, whose
    # lane-0 packet is a header alone
    def ahead_after(line, core, config_run):
        nonlocal number, config
        tracks, clusters = random_contents(rng, 3, 3, config)
        stimulus.sector(line, number, tracks, clusters, status=model.MAY if core else model.MUST)
        number += 1
        line += 2 * spacing
        if config_run:
            config = random_config(rng)
            stimulus.config(line - CONFIG_LENGTH, config)
            stimulus.reset(line - 4 - RESET_LENGTH, core)
        else:
            stimulus.reset(line + 1 - 3 - RESET_LENGTH + 1, core)
        tracks, clusters = random_contents(rng, FULL, FULL, config)
        stimulus.sector(line, number, tracks, clusters, expect=DROP, status=model.NEVER,
                        skew=(0,) * model.LANES if config_run else ahead)
        number += 1
        line += spacing
        _, clusters = random_contents(rng, 0, rng.randint(40, FULL), config)
        stimulus.sector(line, number, [], clusters, status=model.MUST, skew=ahead)
        number += 1
        return line + spacing

    line = sectors(slot_line(1, begin), 10)
    line = ahead_after(line, core=False, config_run=False)
    line = sectors(line, 10)
    line = ahead_after(line, core=False, config_run=True)
    line = sectors(line, 10)

    # a wrong sector number on one lane of the first sector after a release:
    # no older lane's next word comes, so the wait ends and the sector is lost
    tracks, clusters = random_contents(rng, 3, 3, config)
    stimulus.sector(line, number, tracks, clusters, status=model.MUST)
    number += 1
    line += 2 * spacing
    stimulus.reset(line - 4 - RESET_LENGTH)
    tracks, clusters = random_contents(rng, FULL, FULL, config)
    packets = model.sector_packets(number, tracks, clusters)
    wrong = rng.randrange(model.LANES)
    packets[wrong][0] = model.header_word(model.SECTOR, number + rng.choice((-1, 1)), FULL)
    stimulus.sector(line, number, tracks, clusters, packets, expect=LOST)
    number += 1
    sectors(line + spacing, 5)



def barrier_start_segment(rng, stimulus, begin):
    end = stimulus.config(begin, open_config(rng))
    number = rng.randrange(65536)

    # a cluster lane's header of sector N has the wrong type, and its next
    # start word, N+1's header, comes at the earliest edge, right after the
    # track lanes' last words of N: the start word meets N's barrier at some
    # phase of the two clocks, which moves by 0.36 core cycles a pair
    line = end + 3
    for _ in range(40):
        tracks, _ = spanned_contents(rng, FULL)
        packets = model.sector_packets(number, tracks, [])
        wrong = rng.randrange(model.TRACK_LANES, model.LANES)
        packets[wrong][0] = model.header_word(rng.choice((0, 3, 4, 5, 15)), number, 0)
        stimulus.sector(line, number, tracks, [], packets, expect=LOST)
        number += 1
        skew = [rng.randint(0, 2) for _ in range(model.LANES)]
        skew[0] = 2
        skew[wrong] = 0
        tracks, clusters = spanned_contents(rng, FULL)
        stimulus.sector(line + SECTOR_SPACING, number, tracks, clusters, status=model.MUST,
                        skew=tuple(skew))
        number += 1
        line += 56


def wrong_restart_segment(rng, stimulus, begin):
    end = stimulus.config(begin, open_config(rng))
    number = rng.randrange(65536)

    # one lane's header of sector N has the wrong type and is its packet
    # alone; that lane's header of N+1, a start word within the sender's skew
    # of the other lanes' headers, is of the wrong type again or carries a
    # wrong sector number, and its payload follows
    line = end + 3
    for index in range(20):
        lane = rng.randrange(model.LANES)
        tracks, _ = spanned_contents(rng, 7)
        _, clusters = spanned_contents(rng, 2)
        packets = model.sector_packets(number, tracks, clusters)
        packets[lane] = [model.header_word(5, number, packets[lane][0] & 0xFF)]
        skew = [rng.randint(0, 1) for _ in range(model.LANES)]
        skew[lane] = 1
        stimulus.sector(line, number, tracks, clusters, packets, expect=LOST, skew=tuple(skew))
        number += 1

        tracks, _ = spanned_contents(rng, 83)
        _, clusters = spanned_contents(rng, 32)
        packets = model.sector_packets(number, tracks, clusters)
        count = packets[lane][0] & 0xFF
        if index % 2:
            wrong = (number + rng.randint(1, 65535)) & 0xFFFF
            packets[lane][0] = model.header_word(model.SECTOR, wrong, count)
        else:
            packets[lane][0] = model.header_word(8, number, count)
        skew = [rng.randint(0, 1) for _ in range(model.LANES)]
        skew[lane] = 1
        stimulus.sector(line + 40, number, tracks, clusters, packets, expect=LOST, skew=tuple(skew),
                        discarded=() if index % 2 else (lane,))
        number += 1

        tracks, clusters = spanned_contents(rng, FULL)
        stimulus.sector(line + 80, number, tracks, clusters, status=model.MUST)
        number += 1
        line += 110


def wrong_number_segment(rng, stimulus, begin):
    end = stimulus.config(begin, open_config(rng))
    number = rng.randrange(16384) * 4

    # back to back: sector N with a wrong sector number (newer or older) or a
    # header of the wrong type on one lane, N+1 with a wrong sector number on
    # one lane, then good sectors, every one of which links
    line = end + 3
    for index in range(12):
        kind = ("newer", "older", "type")[index % 3]
        tracks, clusters = spanned_contents(rng, FULL)
        packets = model.sector_packets(number, tracks, clusters)
        lane = 2 if index == 0 else rng.randrange(model.LANES)
        if kind == "type":
            packets[lane][0] = model.header_word(rng.choice((0, 3, 9)), number, FULL)
        else:
            step = 0x200 if index == 0 else 4 * rng.randint(1, 0x1FFF)
            wrong = number + step if kind == "newer" else number - step
            packets[lane][0] = model.header_word(model.SECTOR, wrong & 0xFFFF, FULL)
        stimulus.sector(line, number, tracks, clusters, packets, expect=LOST)
        number = (number + 4) & 0xFFFF
        line += 26

        tracks, _ = spanned_contents(rng, FULL)
        _, clusters = spanned_contents(rng, 100)
        packets = model.sector_packets(number, tracks, clusters)
        lane = 0 if index == 0 else rng.randrange(model.LANES)
        step = 0xF5C if index == 0 else 4 * rng.randint(1, 0x1FFF)
        newer = index == 0 or rng.random() < 0.5
        wrong = number + step if newer else number - step
        packets[lane][0] = model.header_word(model.SECTOR, wrong & 0xFFFF, packets[lane][0] & 0xFF)
        stimulus.sector(line, number, tracks, clusters, packets, expect=LOST)
        number = (number + 4) & 0xFFFF
        line += 26

        for _ in range(4):
            tracks, clusters = spanned_contents(rng, FULL)
            stimulus.sector(line, number, tracks, clusters, status=model.MUST)
            number = (number + 4) & 0xFFFF
            line += 26


def stall_number_segment(rng, stimulus, begin):
    config = random_config(rng, zero_weights=False)
    end = stimulus.config(begin, config)
    number = rng.randrange(65536)

    # full sectors back to back under a link stall, so that every sector is
    # dropped for want of storage and none is accepted; two of them also carry
    # a newer wrong sector number, on lane 7 and eight sectors later on lane 2
    start = end + 3
    spacing = 26
    sectors = []
    for index in range(20):
        tracks, clusters = random_contents(rng, FULL, FULL, config)
        packets = None
        expect = LINK
        if index in (8, 16):
            packets = model.sector_packets(number, tracks, clusters)
            lane = 7 if index == 8 else 2
            wrong = (number + rng.randint(1, 0x7FFF)) & 0xFFFF
            packets[lane][0] = model.header_word(model.SECTOR, wrong, FULL)
            expect = LOST
        sectors.append(stimulus.sector(start + index * spacing, number, tracks, clusters, packets,
                                       expect=expect))
        number += 1
    stall_start = sectors[0].last_line + READOUT_LINES
    stall_end = sectors[-1].last_line + 200
    stimulus.stall(stall_start, stall_end - stall_start)
    mark_stalled(sectors, stall_start)

    # the stall ends and every sector links again
    slot = (stall_end + 1200 - begin) * 16 // 625 + 1
    for index in range(10):
        tracks, clusters = random_contents(rng, *random_counts(rng), config)
        stimulus.sector(slot_line(slot + index, begin), number, tracks, clusters, status=model.MUST)
        number += 1


def first_number_segment(rng, stimulus, begin):
    config = random_config(rng)
    stimulus.config(begin, config)
    number = rng.randrange(16384) * 4
    line = slot_line(1, begin)

    # an rx reset released while the lanes are idle, then a first sector with a
    # wrong sector number on one lane and full sectors right after it. which
    # of the first sectors are dropped is the alignment's; none may fill a
    # FIFO, and the sectors after them link. a core reset starts the same
    # alignment, but here it would make every earlier sector of the run a may
    cases = [(3, 8), (0, 8), (5, -8), (0, -8), (6, 0x4000), (7, 4)]
    for lane, step in cases:
        line += 40
        stimulus.reset(line)
        line += RESET_LENGTH + 10
        tracks, clusters = random_contents(rng, 125, 53, config)
        packets = model.sector_packets(number, tracks, clusters)
        packets[lane][0] = model.header_word(model.SECTOR, (number + step) & 0xFFFF, packets[lane][0] & 0xFF)
        stimulus.sector(line, number, tracks, clusters, packets, expect=DROP, status=model.NEVER)
        number = (number + 4) & 0xFFFF
        for offset in (26, 53):
            tracks, clusters = random_contents(rng, FULL, FULL, config)
            stimulus.sector(line + offset, number, tracks, clusters, status=model.MUST)
            number = (number + 4) & 0xFFFF
        line += 53 + SECTOR_SPACING
        for _ in range(4):
            tracks, clusters = random_contents(rng, *random_counts(rng), config)
            stimulus.sector(line, number, tracks, clusters, status=model.MUST)
            number = (number + 4) & 0xFFFF
            line += 40

    # a first sector with a wrong number and no sector close behind it is lost
    # and counted, and the alignment goes on: the second sector's wrong number,
    # with a full sector right after it, is dropped uncounted
    line += 40
    stimulus.reset(line)
    line += RESET_LENGTH + 10
    for lane, offset in ((4, 40), (2, 26)):
        tracks, clusters = random_contents(rng, FULL, FULL, config)
        packets = model.sector_packets(number, tracks, clusters)
        packets[lane][0] = model.header_word(model.SECTOR, (number + 8) & 0xFFFF, FULL)
        stimulus.sector(line, number, tracks, clusters, packets, expect=LOST if offset == 40 else DROP,
                        status=model.NEVER)
        number = (number + 4) & 0xFFFF
        line += offset
    for _ in range(3):
        tracks, clusters = random_contents(rng, FULL, FULL, config)
        stimulus.sector(line, number, tracks, clusters, status=model.MUST)
        number = (number + 4) & 0xFFFF
        line += 26


def discard_reset_segment(rng, stimulus, begin):
    config = random_config(rng)
    stimulus.config(begin, config)
    number = rng.randrange(65536)
    slot = 1

    # a sector whose header on one lane has the wrong type, lost and counted
    # at its barrier; that lane discards on, and 400 ns later an rx reset,
    # which must not count the sector again
    for lane in (3, 0, 6, 1):
        for _ in range(3):
            tracks, clusters = random_contents(rng, *random_counts(rng), config)
            stimulus.sector(slot_line(slot, begin), number, tracks, clusters, status=model.MUST)
            slot += 1
            number += 1
        tracks, clusters = random_contents(rng, FULL, FULL, config)
        packets = model.sector_packets(number, tracks, clusters)
        packets[lane][0] = model.header_word(0, number, FULL)
        sent = stimulus.sector(slot_line(slot, begin), number, tracks, clusters, packets, expect=LOST)
        number += 1
        reset = sent.last_line + 157
        stimulus.reset(reset)
        slot = (reset + RESET_LENGTH + 10 - begin) * 16 // 625 + 1
    for _ in range(3):
        tracks, clusters = random_contents(rng, *random_counts(rng), config)
        stimulus.sector(slot_line(slot, begin), number, tracks, clusters, status=model.MUST)
        slot += 1
        number += 1


def late_start_segment(rng, stimulus, begin):
    end = stimulus.config(begin, open_config(rng))
    number = 0x0090

    # one lane's header of sector N has the wrong type, and that lane's start
    # word of N+1 comes one or two cycles after the other lanes' headers of
    # N+1, whose packets are so short that they end before it is read. the
    # lane must take that word as its own packet of N+1, which then links
    line = end + 3
    for index in range(20):
        if index == 0:
            lane, late, counts, next_counts = 1, 2, (16, 76), (1, 3)
        else:
            lane = rng.randrange(model.LANES)
            late = rng.randint(1, 2)
            counts = (rng.randint(0, 60), rng.randint(0, 90))
            next_counts = (rng.randint(0, 3), rng.randint(0, 4))
        tracks, _ = spanned_contents(rng, counts[0])
        _, clusters = spanned_contents(rng, counts[1])
        packets = model.sector_packets(number, tracks, clusters)
        packets[lane][0] = model.header_word(12, number, packets[lane][0] & 0xFF)
        stimulus.sector(line, number, tracks, clusters, packets, expect=LOST, discarded=(lane,))
        number = (number + 4) & 0xFFFF

        tracks, _ = spanned_contents(rng, next_counts[0])
        _, clusters = spanned_contents(rng, next_counts[1])
        skew = [0] * model.LANES
        skew[lane] = late
        stimulus.sector(line + 36, number, tracks, clusters, status=model.MUST, skew=tuple(skew))
        number = (number + 4) & 0xFFFF

        for offset, (track_count, cluster_count) in ((61, (32, 20)), (86, (82, 111))):
            if index:
                track_count, cluster_count = random_counts(rng)
            tracks, _ = spanned_contents(rng, track_count)
            _, clusters = spanned_contents(rng, cluster_count)
            stimulus.sector(line + offset, number, tracks, clusters, status=model.MUST)
            number = (number + 4) & 0xFFFF
        line += 126


# each segment follows its run after a gap, so the run's own part is unchanged
SEGMENT_GAP = 400


def followed_by(build, segment):
    def build_both(rng, stimulus):
        build(rng, stimulus)
        segment(rng, stimulus, len(stimulus.valid) + SEGMENT_GAP)
    return build_both

RUNS = {
    "workload": (1101, build_workload, 0),
    "random": (1102, followed_by(build_random, wrong_type_segment), 54),
    "short_after_full": (1103, followed_by(build_short_after_full, wrong_restart_segment), 40),
    "step4": (1104, followed_by(build_step4, barrier_start_segment), 40),
    "phi_wrap": (1105, followed_by(build_phi_wrap, wrong_number_segment), 24),
    "config_after_short": (1106, followed_by(build_config_after_short, config_barrier_segment), 3),
    "backpressure": (1107, build_backpressure, 0),
    "rx_reset": (1108, followed_by(followed_by(lambda rng, stimulus: build_reset(rng, stimulus, core=False),
                                               discard_reset_segment), first_number_segment), 6),
    "core_reset": (1109, lambda rng, stimulus: build_reset(rng, stimulus, core=True), 0),
    "link_stall": (1110, followed_by(followed_by(build_link_stall, stall_reset_segment),
                                     stall_number_segment), 2),
    "rx_phase": (1111, followed_by(build_rx_phase, late_start_segment), 20),
    "reset_framing": (1112, followed_by(build_reset_framing, lane0_ahead_segment), 2),
}


@dataclass
class Case:
    name: str
    stimulus: Stimulus
    receiver: model.Receiver
    statuses: list
    files: dict


def generate(name):
    seed, builder, expected_lost = RUNS[name]
    rng = random.Random(seed)
    stimulus = Stimulus(rng)
    builder(rng, stimulus)
    stimulus.finish()
    check_sender_rules(stimulus)
    lines = stimulus.lines()
    receiver = model.run_lines(lines)

    # every sector the model decides must be one that was sent
    decided = {sector.last_line: sector for sector in receiver.sectors}
    if len(decided) != len(receiver.sectors):
        raise RuntimeError(f"{name}: two sectors end in one line")
    statuses = []
    link_lines = []
    sector_lines = []
    for sent in stimulus.sent:
        sector = decided.pop(sent.last_line, None)
        if sector is None:
            if sent.expect != DROP:
                raise RuntimeError(f"{name}: sector at line {sent.start} not seen by the model")
            status = model.NEVER
        else:
            if sent.expect == DROP or sector.accepted != (sent.expect == LINK):
                raise RuntimeError(f"{name}: sector at line {sent.start} decided as {sector.status}")
            if sector.accepted and (sector.number != sent.number or sector.tracks != sent.tracks
                                    or sector.clusters != sent.clusters):
                raise RuntimeError(f"{name}: sector at line {sent.start} read back wrongly")
            status = sector.status
        if sent.status is not None and status != sent.status:
            raise RuntimeError(f"{name}: sector at line {sent.start} is {status}, not {sent.status}")

        # a sector that may find no free storage is expected as may
        if sent.droppable and status == model.MUST:
            status = model.MAY
        statuses.append(status)
        flags = {model.MUST: 1, model.MAY: 2}.get(status, 0)
        words = sector.words if flags else []
        first = len(link_lines) if words else 0
        link_lines += [f"{word:016x}" for word in words]
        untimed = 0 if sent.timed else 1
        entry = (sent.number << 96 | untimed << 90 | flags << 88 | sent.last_line << 56
                 | len(words) << 40 | first << 8)
        sector_lines.append(f"{entry:028x}")
    if decided:
        raise RuntimeError(f"{name}: the model decided sectors that were not sent")

    lost = receiver.lost_sectors
    if lost != expected_lost:
        raise RuntimeError(f"{name}: lost_sectors is {lost}, expected {expected_lost}")
    options = int(stimulus.drops_counted) | int(stimulus.drops_required) << 1
    meta = [len(lines), len(sector_lines), len(link_lines), 0xFFFFFFFF if lost is None else lost, options]
    files = {
        "rx.hex": "".join(f"{line:0{model.LINE_DIGITS}x}\n" for line in lines),
        "sectors.hex": "".join(f"{line}\n" for line in sector_lines),
        "links.hex": "".join(f"{line}\n" for line in link_lines),
        "meta.hex": "".join(f"{value:08x}\n" for value in meta),
    }
    return Case(name, stimulus, receiver, statuses, files)


def main():
    parser = argparse.ArgumentParser(description="write the testbench runs")
    parser.add_argument("runs", nargs="*", metavar="run", help=", ".join(RUNS))
    parser.add_argument("--out", type=Path, default=CASES)
    arguments = parser.parse_args()
    unknown = set(arguments.runs) - set(RUNS)
    if unknown:
        parser.error(f"unknown run {', '.join(sorted(unknown))}")

    for name in arguments.runs or RUNS:
        case = generate(name)
        folder = arguments.out / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in case.files.items():
            (folder / file_name).write_text(text)
        lines = len(case.stimulus.valid)
        sectors = len(case.stimulus.sent)
        ties = sum(s.linking.ties for s in case.receiver.sectors if s.linking)
        counts = {status: case.statuses.count(status) for status in (model.MUST, model.MAY, model.NEVER)}
        print(f"{name:20s} {lines:6d} lines {lines * RX_PERIOD_NS:9.0f} ns {sectors:4d} sectors "
              f"{counts[model.MUST]:4d} must {counts[model.MAY]:3d} may {counts[model.NEVER]:2d} never "
              f"{ties:5d} ties")


if __name__ == "__main__":
    main()

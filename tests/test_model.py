import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases
import tcl_model as model
from tcl_model import Config, cluster_record, track_record

OPEN = Config(4095, 4095, (4095,) * 16, tuple(range(1, 17)))
CLOSED = Config(0, 0, (0,) * 16, (1,) * 16)


def config_with(eta=4095, phi=4095, windows=None, weights=None):
    return Config(eta, phi, tuple(windows or (4095,) * 16), tuple(weights or (1,) * 16))


def stimulus():
    return make_cases.Stimulus(random.Random(7))


def receive(stim):
    stim.finish()
    return model.run_lines(stim.lines())


def spanned(count, seed=1):
    return make_cases.spanned_contents(random.Random(seed), count)


# pair test

def test_pair_window_edges():
    config = config_with(eta=10, phi=20, windows=[0, 0, 0, 5] + [0] * 12)
    track = track_record(1000, 50, -5, 3)
    assert model.compatible(track, cluster_record(1005, 70, 5), 1005, config)
    assert model.compatible(track, cluster_record(995, 30, -15), 995, config)
    assert not model.compatible(track, cluster_record(1006, 70, 5), 1006, config)
    assert not model.compatible(track, cluster_record(994, 50, -5), 994, config)
    assert not model.compatible(track, cluster_record(1000, 71, -5), 1000, config)
    assert not model.compatible(track, cluster_record(1000, 29, -5), 1000, config)
    assert not model.compatible(track, cluster_record(1000, 50, 6), 1000, config)
    assert not model.compatible(track, cluster_record(1000, 50, -16), 1000, config)

    # class 2 has window 0
    exact = track_record(1000, 50, -5, 2)
    assert model.compatible(exact, cluster_record(1000, 50, -5), 1000, config)
    assert not model.compatible(exact, cluster_record(1001, 50, -5), 1001, config)


def test_eta_is_signed():
    track = track_record(0, 0, -2048, 0)
    cluster = cluster_record(0, 0, 2047)
    assert model.record_eta(track) == -2048
    assert model.compatible(track, cluster, 0, config_with(eta=4095))
    assert not model.compatible(track, cluster, 0, config_with(eta=4094))


def test_phi_wrap_both_ways():
    for track_phi, cluster_phi in ((4094, 1), (1, 4094)):
        track = track_record(0, track_phi, 0, 0)
        cluster = cluster_record(0, cluster_phi, 0)
        assert not model.compatible(track, cluster, 0, config_with(phi=2))
        assert model.compatible(track, cluster, 0, config_with(phi=3))
    for track_phi, cluster_phi in ((100, 101), (101, 100)):
        track = track_record(0, track_phi, 0, 0)
        cluster = cluster_record(0, cluster_phi, 0)
        assert not model.compatible(track, cluster, 0, config_with(phi=0))
        assert model.compatible(track, cluster, 0, config_with(phi=1))
    for track_phi, cluster_phi in ((0, 2048), (2048, 0)):
        track = track_record(0, track_phi, 0, 0)
        cluster = cluster_record(0, cluster_phi, 0)
        assert not model.compatible(track, cluster, 0, config_with(phi=2047))
        assert model.compatible(track, cluster, 0, config_with(phi=2048))
    assert model.phi_distance(1, 4094) == 3
    assert model.phi_distance(4094, 1) == -3


@pytest.mark.parametrize("track_phi, cluster_phi, window, matched", [
    (4094, 1, 2, 0), (4094, 1, 3, 1), (1, 4094, 2, 0), (1, 4094, 3, 1),
    (100, 101, 0, 0), (100, 101, 1, 1), (101, 100, 0, 0), (101, 100, 1, 1),
    (0, 2048, 2047, 0), (0, 2048, 2048, 1), (2048, 0, 2047, 0), (2048, 0, 2048, 1),
])
def test_phi_wrap_in_linking(track_phi, cluster_phi, window, matched):
    track = track_record(50, track_phi, 0, 0)
    cluster = cluster_record(50, cluster_phi, 0)
    (result,) = model.link_sector([track], [cluster], config_with(phi=window)).results
    assert result == ((1, 0, 50) if matched else (0, 0, 0))


def test_phi_symmetric():
    rng = random.Random(3)
    for _ in range(3000):
        first = rng.randrange(4096)
        second = rng.choice((rng.randrange(4096), (first + rng.randint(-9, 9)) % 4096,
                             (first + 2048 + rng.randint(-2, 2)) % 4096))
        config = config_with(phi=rng.choice((0, 1, 2, 3, 8, 2047, 2048, rng.randrange(4096))))
        forward = model.compatible(track_record(0, first, 0, 0), cluster_record(0, second, 0), 0, config)
        backward = model.compatible(track_record(0, second, 0, 0), cluster_record(0, first, 0), 0, config)
        assert forward == backward


# refinement and best cluster

def test_refined_time_floor():
    config = config_with(windows=[20, 3] + [0] * 14, weights=[1, 1] + [0] * 14)
    tracks = [track_record(100, 0, 0, 0), track_record(117, 0, 0, 1)]
    linking = model.link_sector(tracks, [cluster_record(118, 0, 0)], config)

    # S = 217 and W = 2, so the refined time is 108 and track 1 falls out in pass 2
    assert linking.refined == [108]
    assert linking.results == [(1, 0, 108), (0, 0, 0)]


def test_refined_time_weights():
    config = config_with(weights=[0, 1, 2] + [0] * 13)
    tracks = [track_record(10, 0, 0, 1), track_record(11, 0, 0, 2)]
    linking = model.link_sector(tracks, [cluster_record(12, 0, 0)], config)
    assert linking.refined == [10]


def test_own_time_when_no_weight():
    config = config_with(eta=5, windows=[50] * 16, weights=[0] + [7] * 15)
    tracks = [track_record(200, 0, 0, 0), track_record(210, 0, 0, 0)]
    clusters = [cluster_record(230, 0, 0), cluster_record(205, 0, 100)]
    linking = model.link_sector(tracks, clusters, config)
    assert linking.refined == [230, 205]
    assert linking.results == [(1, 0, 230), (1, 0, 230)]


def test_tie_takes_lower_index():
    config = config_with(windows=[10] * 16, weights=[0] * 16)
    track = track_record(500, 0, 0, 0)
    far = cluster_record(700, 0, 0)
    below = cluster_record(495, 0, 0)
    above = cluster_record(505, 0, 0)
    assert model.link_sector([track], [far, below, above], config).results == [(1, 1, 495)]
    assert model.link_sector([track], [far, above, below], config).results == [(1, 1, 505)]
    nearer = cluster_record(502, 0, 0)
    assert model.link_sector([track], [far, above, below, nearer], config).results == [(1, 3, 502)]


def reference_linking(tracks, clusters, config):
    refined = []
    for cluster in clusters:
        own = model.record_time(cluster)
        chosen = [t for t in tracks if model.compatible(t, cluster, own, config)]
        weight = sum(config.weights[model.track_class(t)] for t in chosen)
        total = sum(config.weights[model.track_class(t)] * model.record_time(t) for t in chosen)
        refined.append(total // weight if weight else own)
    results = []
    for track in tracks:
        found = [(abs(refined[j] - model.record_time(track)), j) for j, cluster in enumerate(clusters)
                 if model.compatible(track, cluster, refined[j], config)]
        if found:
            _, best = min(found)
            results.append((1, best, refined[best]))
        else:
            results.append((0, 0, 0))
    return refined, results


def test_linking_against_pairwise_reference():
    rng = random.Random(11)
    for _ in range(25):
        config = make_cases.random_config(rng)
        counts = rng.randint(0, 40), rng.randint(0, 40)
        tracks, clusters = make_cases.random_contents(rng, *counts, config)
        linking = model.link_sector(tracks, clusters, config)
        assert (linking.refined, linking.results) == reference_linking(tracks, clusters, config)


# packing

def test_time_field_places():
    times = [0x1111, 0x2222, 0x3333, 0x4444]
    words = model.pack_records([cluster_record(t, 0, 0) for t in times])
    assert len(words) == 3
    assert words[0] >> 32 & 0xFFFF == 0x1111
    assert words[1] >> 16 & 0xFFFF == 0x2222
    assert words[2] & 0xFFFF == 0x3333
    assert words[2] >> 48 & 0xFFFF == 0x4444


def test_packing_round_trip():
    rng = random.Random(5)
    for count in list(range(0, 12)) + [126, 127, 128]:
        records = [rng.getrandbits(48) for _ in range(count)]
        words = model.pack_records(records, rng.getrandbits(64))
        assert len(words) == (3 * count + 3) // 4
        assert model.unpack_records(words, count) == records
        assert model.pack_records(records) == [w & m for w, m in zip(words, masks(count))]


def masks(count):
    spare = 64 * len(model.pack_records([0] * count)) - 48 * count
    result = [model.WORD_MASK] * len(model.pack_records([0] * count))
    if spare:
        result[-1] = (1 << (64 - spare)) - 1
    return result


def test_lane_split_round_trip():
    rng = random.Random(6)
    for tracks_count, clusters_count in ((0, 0), (1, 0), (5, 3), (127, 128), (128, 128), (128, 1)):
        tracks = [track_record(rng.randrange(65536), rng.randrange(4096), rng.randint(-2048, 2047),
                               rng.randrange(16), rng.randrange(16)) for _ in range(tracks_count)]
        clusters = [cluster_record(rng.randrange(65536), rng.randrange(4096),
                                   rng.randint(-2048, 2047), rng.randrange(256))
                    for _ in range(clusters_count)]
        packets = model.sector_packets(9, tracks, clusters, [rng.getrandbits(64) for _ in range(8)])
        for lane, words in enumerate(packets):
            count = tracks_count if lane < 4 else clusters_count
            assert words[0] >> 60 == model.SECTOR
            assert len(words) == 1 + (3 * ((count + 3 - lane % 4) // 4) + 3) // 4
        stim = stimulus()
        stim.sector(20, 9, tracks, clusters, packets)
        (sector,) = receive(stim).sectors
        assert sector.tracks == tracks and sector.clusters == clusters
    assert all(len(words) == 25 for words in packets[:4])


# link words

def test_link_word_fields():
    results = [(1, 5, 0x1234), (0, 0, 0), (1, 127, 0xFFFF)]
    number = 0x2A5B
    low, high = 0x5B << 23, 0x54 << 23
    assert model.link_words(results, number) == [
        (high | 0) << 32 | low | 0x40051234,
        (high | 0) << 32 | low | 0xC07FFFFF,
    ]
    assert model.link_words(results[:2], number) == [(high | 0x80000000) << 32 | low | 0x40051234]
    assert len(model.link_words([(0, 0, 0)] * 128, number)) == 64


def test_sector_number_in_every_half():
    for count in (1, 2, 5, 128):
        for word in model.link_words([(1, 3, 77)] * count, 0xBEEF):
            assert (word >> 55 & 0x7F) << 7 | (word >> 23 & 0x7F) == 0xBEEF & 0x3FFF
    assert model.link_words([], 0x3FFF) == [0xBF800000BF800000]


def test_one_word_for_empty_sector():
    stim = stimulus()
    stim.config(10, OPEN)
    stim.sector(30, 4, [], [])
    stim.sector(60, 8, *spanned(3))
    stim.sector(100, 12, [], spanned(5)[1])
    first, second, third = receive(stim).sectors
    assert first.status == third.status == model.MUST
    assert first.words == [0x8000000082000000]
    assert third.words == [0x8000000086000000]
    assert len(second.words) == 2 and second.words[1] >> 32 == 0
    assert [word >> 23 & 0x7F for word in second.words] == [8, 8]
    assert second.words[1] >> 31 & 1 == 1


# stream, acceptance and lost sectors

def test_full_rate_back_to_back():
    stim = stimulus()
    stim.config(10, OPEN)
    for index in range(3):
        stim.sector(20 + 25 * index, index, *spanned(128, index))
    receiver = receive(stim)
    assert [s.status for s in receiver.sectors] == [model.MUST] * 3
    assert receiver.lost_sectors == 0


def test_broken_packet_is_lost_and_counted():
    stim = stimulus()
    stim.config(10, OPEN)
    stim.sector(30, 1, *spanned(16))
    packets = model.sector_packets(2, *spanned(16, 2))
    packets[5] = packets[5][:3]
    stim.sector(70, 2, *spanned(16, 2), packets=packets, expect=make_cases.LOST)
    stim.sector(110, 3, *spanned(16, 3))
    receiver = receive(stim)
    assert [s.status for s in receiver.sectors] == [model.MUST, model.NEVER, model.MUST]
    assert receiver.sectors[2].tracks == spanned(16, 3)[0]
    assert receiver.lost_sectors == 1


def test_wrong_header_kind_runs_to_next_start_word():
    stim = stimulus()
    stim.config(10, OPEN)
    packets = model.sector_packets(2, *spanned(16, 2))
    packets[3][0] = model.header_word(0x7, 2, 16)
    stim.sector(30, 2, *spanned(16, 2), packets=packets, expect=make_cases.LOST)
    stim.sector(70, 3, *spanned(16, 3))
    receiver = receive(stim)
    assert [s.status for s in receiver.sectors] == [model.NEVER, model.MUST]
    assert receiver.sectors[1].tracks == spanned(16, 3)[0]
    assert receiver.lost_sectors == 1


def test_mismatches_are_lost_and_counted():
    tracks, clusters = spanned(20)
    variants = []

    packets = model.sector_packets(4, tracks, clusters)
    packets[6][0] = model.header_word(model.SECTOR, 5, 20)
    variants.append(packets)

    packets = model.sector_packets(4, tracks, clusters)
    packets[2] = model.sector_packets(4, tracks[:19], clusters)[2]
    variants.append(packets)

    packets = model.sector_packets(4, tracks, clusters)
    packets[7] = model.sector_packets(4, tracks, clusters[:19])[7]
    variants.append(packets)

    variants.append(model.sector_packets(4, (tracks * 7)[:129], clusters))

    packets = model.sector_packets(4, tracks, clusters)
    packets[3] = [model.header_word(model.CONFIG)]
    variants.append(packets)

    stim = stimulus()
    stim.config(10, OPEN)
    line = 30
    for packets in variants:
        stim.sector(line, 4, tracks, clusters, packets=packets)
        line += 40
    stim.sector(line, 4, tracks, clusters)
    receiver = receive(stim)
    assert [s.status for s in receiver.sectors] == [model.NEVER] * len(variants) + [model.MUST]
    assert receiver.lost_sectors == len(variants)


def test_lost_count_wraps():
    stim = stimulus()
    tracks, clusters = spanned(1)
    for index in range(257):
        packets = model.sector_packets(index, tracks, clusters)
        packets[1][0] = model.header_word(model.SECTOR, index + 1, 1)
        stim.sector(10 + 30 * index, index, tracks, clusters, packets=packets)
    assert receive(stim).lost_sectors == 1


def test_sector_without_storage_is_dropped_whole():
    stim = stimulus()
    stim.config(10, OPEN)
    for index in range(3):
        stim.sector(30 + 40 * index, index, *spanned(16, index))
    stim.finish()
    second = stim.sent[1].start
    busy = lambda line, lane, local_index: line == second and lane == 5
    receiver = model.run_lines(stim.lines(), busy)
    first, dropped, third = receiver.sectors
    assert dropped.status == model.NEVER and receiver.lost_sectors == 1
    assert (third.local_index, third.buffer, third.slot) == (1, 1, 1)
    assert third.tracks == spanned(16, 2)[0]


def test_dropped_sector_binds_no_configuration():
    stim = stimulus()
    stim.config(10, OPEN)
    stim.sector(30, 1, *spanned(8, 1))
    stim.sector(70, 2, *spanned(8, 2))
    stim.config(110, CLOSED)
    stim.sector(130, 3, *spanned(8, 3))
    stim.finish()
    busy = lambda line, lane, local_index: line == 130
    receiver = model.run_lines(stim.lines(), busy)
    assert [s.status for s in receiver.sectors] == [model.MUST, model.MUST, model.NEVER]
    assert receiver.bound[0] == OPEN and receiver.committed == CLOSED
    assert receiver.lost_sectors == 1


# configuration

def test_config_binds_at_lane0_header():
    short = spanned(4, 4)
    full = spanned(128, 5)
    stim = stimulus()
    stim.config(10, OPEN)
    first = stim.sector(30, 1, *short)
    stim.config(first.last_line + 1, CLOSED)
    stim.sector(70, 2, *full)
    receiver = receive(stim)
    old, new = receiver.sectors
    assert old.config == OPEN and new.config == CLOSED
    assert old.words == model.link_words(model.link_sector(*short, OPEN).results, 1)
    assert old.words != model.link_words(model.link_sector(*short, CLOSED).results, 1)
    assert new.words == model.link_words(model.link_sector(*full, CLOSED).results, 2)


def test_config_while_cluster_lanes_busy():
    tracks, _ = spanned(4, 6)
    _, clusters = spanned(128, 6)
    stim = stimulus()
    stim.config(10, OPEN)
    first = stim.sector(30, 1, tracks, clusters)
    stim.config(first.start + 2, CLOSED)
    stim.sector(first.last_line + 5, 2, tracks, clusters)
    old, new = receive(stim).sectors
    assert old.config == OPEN and new.config == CLOSED


def test_broken_config_changes_nothing():
    stim = stimulus()
    stim.config(10, OPEN)
    for offset, word in enumerate([model.header_word(model.CONFIG)] + CLOSED.words()[:4]):
        stim.put(30 + offset, 0, word)
    stim.sector(36, 1, *spanned(8))
    (sector,) = receive(stim).sectors
    assert sector.status == model.MUST and sector.config == OPEN


def test_config_fields_and_ignored_bits():
    config = Config(0xABC, 0x123, tuple(range(100, 116)), tuple(range(16, 32)))
    noise = [random.Random(8).getrandbits(64) for _ in range(7)]
    words = config.words(noise)
    assert words[0] & 0x0FFF0FFF == 0x01230ABC
    assert words[2] >> 16 & 0xFFF == 105
    assert words[6] >> 8 & 0x1F == 25
    assert Config.from_words(words) == config


# storage follows the local count

def test_local_count_with_step4_numbers():
    stim = stimulus()
    stim.config(10, OPEN)
    tracks, clusters = spanned(12)
    for index in range(6):
        packets = None
        if index == 2:
            packets = model.sector_packets(101 + 4 * index, tracks, clusters)
            packets[4][0] = model.header_word(model.SECTOR, 0, 12)
        stim.sector(30 + 40 * index, 101 + 4 * index, tracks, clusters, packets=packets)
    sectors = receive(stim).sectors
    accepted = [s for s in sectors if s.accepted]
    assert [s.local_index for s in accepted] == [0, 1, 2, 3, 4]
    assert [s.buffer for s in accepted] == [0, 1, 0, 1, 0]
    assert [s.slot for s in accepted] == [0, 1, 2, 3, 0]
    assert len({tuple(s.linking.results) for s in accepted}) == 1
    assert [s.words[0] >> 23 & 0x7F for s in accepted] == [101, 105, 113, 117, 121]


def test_bound_config_follows_buffer():
    stim = stimulus()
    stim.config(10, OPEN)
    tracks, clusters = spanned(6)
    stim.sector(30, 0, tracks, clusters)
    packets = model.sector_packets(4, tracks, clusters)
    packets[1][0] = model.header_word(model.SECTOR, 5, 6)
    stim.sector(70, 4, tracks, clusters, packets=packets)
    stim.config(100, CLOSED)
    stim.sector(120, 8, tracks, clusters)
    first, lost, third = receive(stim).sectors
    assert lost.status == model.NEVER
    assert third.buffer == 1 and third.config == CLOSED


# resets

def test_rx_reset_loses_interrupted_sector():
    stim = stimulus()
    stim.config(10, OPEN)
    stim.sector(30, 1, *spanned(128, 1))
    stim.sector(100, 2, *spanned(128, 2), cut=115)
    stim.reset(110)
    stim.sector(116, 3, *spanned(128, 3))
    stim.sector(150, 4, *spanned(8, 4))
    receiver = receive(stim)
    assert [s.number for s in receiver.sectors] == [1, 4]
    assert [s.status for s in receiver.sectors] == [model.MUST, model.MUST]
    assert receiver.sectors[1].config == OPEN
    assert receiver.lost_sectors == 1


def test_words_taken_from_third_edge_after_release():
    for start, taken in ((117, False), (118, True)):
        stim = stimulus()
        stim.reset(110)
        stim.sector(start, 1, *spanned(8, 1))
        receiver = receive(stim)
        assert [s.number for s in receiver.sectors] == ([1] if taken else [])
        assert receiver.lost_sectors == 0


def test_reset_close_to_sector_leaves_it_open():
    stim = stimulus()
    stim.config(10, OPEN)
    sent = stim.sector(30, 1, *spanned(8))
    stim.reset(sent.last_line + 20)
    receiver = receive(stim)
    assert receiver.sectors[0].status == model.MAY
    assert receiver.lost_sectors is None


def test_core_reset_clears_config_and_count():
    stim = stimulus()
    stim.config(10, OPEN)
    packets = model.sector_packets(1, *spanned(8))
    packets[4][0] = model.header_word(model.SECTOR, 2, 8)
    stim.sector(30, 1, *spanned(8), packets=packets)
    stim.sector(70, 2, *spanned(8))
    stim.sector(110, 3, *spanned(128), cut=125)
    stim.reset(120, core=True)
    stim.sector(140, 4, *spanned(8))
    receiver = receive(stim)
    lost, before, after = receiver.sectors
    assert before.status == model.MAY and after.status == model.MUST
    assert after.config == Config() and after.local_index == 0
    assert receiver.lost_sectors == 0


def test_release_in_config_before_header_aligns_lanes():
    stim = stimulus()
    stim.config(10, OPEN)
    stim.sector(30, 1, *spanned(16, 1))
    stim.config(92, CLOSED)
    stim.reset(89)
    stim.sector(100, 2, *spanned(128, 2), expect=make_cases.DROP)
    stim.sector(140, 3, *spanned(128, 3))
    receiver = receive(stim)
    assert [s.number for s in receiver.sectors] == [1, 3]
    assert [s.status for s in receiver.sectors] == [model.MUST, model.MUST]
    assert receiver.sectors[1].tracks == spanned(128, 3)[0]
    assert receiver.sectors[1].config == OPEN
    assert receiver.lost_sectors == 0


def test_late_lane_after_release_realigns():
    for late in (0, 5):
        skew = [2 if lane != late else 0 for lane in range(8)] if late else [2] + [0] * 7
        stim = stimulus()
        stim.config(10, OPEN)
        stim.reset(93)
        stim.sector(100, 7, *spanned(128, 7), expect=make_cases.DROP, skew=skew)
        stim.sector(140, 8, *spanned(128, 8))
        receiver = receive(stim)
        assert [s.number for s in receiver.sectors] == [8]
        assert receiver.sectors[0].clusters == spanned(128, 8)[1]
        assert receiver.lost_sectors == 0


def test_packet_without_storage_takes_part_in_alignment():
    stim = stimulus()
    stim.config(10, OPEN)
    stim.reset(93)
    stim.sector(100, 7, *spanned(128, 7), expect=make_cases.DROP, skew=[2] * 5 + [0] + [2] * 2)
    stim.sector(140, 8, *spanned(128, 8))
    stim.sector(180, 9, *spanned(128, 9))
    stim.finish()
    busy = lambda line, lane, local_index: lane == 0 and line == 102
    receiver = model.run_lines(stim.lines(), busy)
    assert [(s.number, s.status) for s in receiver.sectors] == [(8, model.MUST), (9, model.MUST)]
    assert receiver.sectors[0].clusters == spanned(128, 8)[1]
    assert receiver.lost_sectors == 0


def test_numbers_compared_across_the_wrap():
    stim = stimulus()
    stim.config(10, OPEN)
    stim.reset(93)
    stim.sector(100, 0xFFFE, *spanned(128, 1), expect=make_cases.DROP, skew=[2] + [0] * 7)
    stim.sector(140, 0x0002, *spanned(128, 2))
    receiver = receive(stim)
    assert [s.number for s in receiver.sectors] == [2]


def test_alignment_ends_when_lanes_first_agree():
    tracks, clusters = spanned(128, 2)
    packets = model.sector_packets(2, tracks, clusters)
    packets[6] = [model.header_word(model.SECTOR, 3, 128)] + packets[6][1:5]
    stim = stimulus()
    stim.config(10, OPEN)
    stim.sector(30, 1, *spanned(16, 1))
    stim.sector(70, 2, tracks, clusters, packets=packets, expect=make_cases.LOST)
    stim.sector(110, 3, *spanned(128, 3))
    receiver = receive(stim)
    assert [s.status for s in receiver.sectors] == [model.MUST, model.NEVER, model.MUST]
    assert receiver.lost_sectors == 1
    assert not receiver.aligning

    stim = stimulus()
    stim.sector(30, 1, *spanned(16, 1))
    stim.reset(60)
    assert receive(stim).aligning

    # a sector lost on its counts, with one number on every lane, ends it too
    tracks, clusters = spanned(128, 5)
    packets = model.sector_packets(1, tracks, clusters)
    packets[5] = model.sector_packets(1, tracks, clusters[:-4])[5]
    stim = stimulus()
    stim.sector(30, 1, tracks, clusters, packets=packets, expect=make_cases.LOST)
    receiver = receive(stim)
    assert receiver.lost_sectors == 1 and not receiver.aligning


def test_header_number_fault_before_first_accept_is_lost():
    tracks, clusters = spanned(128, 4)
    packets = model.sector_packets(1, tracks, clusters)
    packets[6][0] = model.header_word(model.SECTOR, 2, 128)
    stim = stimulus()
    stim.config(10, OPEN)
    stim.sector(30, 1, tracks, clusters, packets=packets, expect=make_cases.LOST)
    stim.sector(30 + 39, 2, tracks, clusters)
    receiver = receive(stim)
    assert [s.status for s in receiver.sectors] == [model.NEVER, model.MUST]
    assert receiver.sectors[1].clusters == clusters
    assert receiver.lost_sectors == 1


# generated runs

def test_sender_rules_checked():
    stim = stimulus()
    stim.sector(10, 1, [], [])
    stim.sector(34, 2, [], [])
    with pytest.raises(ValueError):
        make_cases.check_sender_rules(stim)


@pytest.fixture(scope="module")
def cases():
    return {name: make_cases.generate(name) for name in make_cases.RUNS}


@pytest.mark.parametrize("name", list(make_cases.RUNS))
def test_run_files_regenerate(cases, name):
    folder = ROOT / "tests" / "cases" / name
    for file_name, text in cases[name].files.items():
        assert (folder / file_name).read_text() == text, file_name


@pytest.mark.parametrize("name", list(make_cases.RUNS))
def test_run_files_agree(cases, name):
    files = cases[name].files
    rx, sectors, links = (files[f].split() for f in ("rx.hex", "sectors.hex", "links.hex"))
    meta = [int(value, 16) for value in files["meta.hex"].split()]
    assert meta[:3] == [len(rx), len(sectors), len(links)] and len(meta) == 5
    assert all(len(line) == 132 for line in rx) and all(len(line) == 28 for line in sectors)
    assert all(len(line) == 16 for line in links)
    position = 0
    for line in sectors:
        value = int(line, 16)
        flags, count, first = value >> 88 & 0x3, value >> 40 & 0xFFFF, value >> 8 & 0xFFFFFFFF
        assert flags in (0, 1, 2) and value & 0xFF == 0 and value >> 91 & 0x1F == 0
        if flags == 0:
            assert count == 0
        assert first == (position if count else 0)
        position += count
        last = value >> 56 & 0xFFFFFFFF
        assert int(rx[last], 16) >> 512 & 0xFF
    assert position == len(links)


def test_run_contents(cases):
    assert sum(s.linking.ties for s in cases["random"].receiver.sectors if s.linking) > 0
    counts = {s.track_count for s in cases["random"].receiver.sectors}
    assert {0, 1, 127, 128} <= counts
    # the rx reset run's own sector, four wrong headers discarded over an rx
    # reset, each counted once, six first sectors dropped in alignments, and
    # a first sector lost and counted before a second one dropped
    assert cases["rx_reset"].receiver.lost_sectors == 6
    assert cases["rx_reset"].statuses.count(model.NEVER) == 14
    assert cases["rx_reset"].statuses[-3:] == [model.MUST] * 3
    assert cases["core_reset"].statuses.count(model.MAY) > 0
    assert cases["core_reset"].statuses.count(model.NEVER) == 2
    framing = cases["reset_framing"]
    assert framing.statuses.count(model.NEVER) == 9
    assert framing.receiver.lost_sectors == 2
    assert framing.statuses[-5:] == [model.MUST] * 5

    # a wrong header at the full rate loses its sector and every one up to the pause
    assert cases["random"].receiver.lost_sectors == 54
    assert cases["random"].statuses[-1] == model.MUST
    assert cases["random"].statuses.count(model.NEVER) == 54
    assert cases["config_after_short"].receiver.lost_sectors == 3
    assert cases["config_after_short"].statuses[-4:] == [model.MUST] * 4

    # forty start words at the earliest edge after a discarded header, twenty
    # second faulty headers on the discarding lane, twelve pairs of faulty
    # sector numbers back to back: each faulty sector lost once
    for name, lost in (("step4", 40), ("short_after_full", 40), ("phi_wrap", 24)):
        assert cases[name].receiver.lost_sectors == lost
        assert cases[name].statuses.count(model.NEVER) == lost
        assert cases[name].statuses[-1] == model.MUST


def test_stall_and_phase_runs(cases):
    stalled = cases["link_stall"]
    assert [end - start + 1 for start, end in stalled.stimulus.stalls] == [117, 273, 157, 589, 643]
    assert stalled.receiver.lost_sectors == 2
    assert stalled.stimulus.drops_counted and stalled.stimulus.drops_required
    assert stalled.statuses.count(model.MAY) > 20
    assert stalled.statuses[-10:] == [model.MUST] * 10
    assert not any(s.timed for s in stalled.stimulus.sent if s.droppable)

    phase = cases["rx_phase"]
    steps = [c for c in phase.stimulus.control if c & model.PHASE_STEP]
    assert len(steps) == make_cases.PHASE_STEPS - 1
    counts = [(s.track_count, s.cluster_count) for s in phase.receiver.sectors[:5]]
    assert counts == [(32, 128), (128, 128), (32, 128), (128, 128), (128, 128)]
    sectors = phase.receiver.sectors
    assert all(s.status == model.MUST for s in sectors[:80])
    # its segment: a faulty sector in each group of four, the other three linked
    assert [s.status for s in sectors[80:]] == [model.NEVER, model.MUST, model.MUST, model.MUST] * 20
    assert phase.receiver.lost_sectors == 20


# receive faults whose outcome the interface defines

def test_wrong_header_at_full_rate_loses_sectors_up_to_the_pause():
    stim = stimulus()
    stim.config(10, OPEN)
    for index in range(6):
        tracks, clusters = spanned(128, 20 + index)
        packets = model.sector_packets(30 + index, tracks, clusters)
        if index == 1:
            packets[3][0] = model.header_word(0, 31, 128)
        stim.sector(20 + 25 * index, 30 + index, tracks, clusters, packets,
                    expect=make_cases.LINK if index == 0 else make_cases.LOST)
    stim.sector(400, 36, *spanned(128, 26))
    stim.sector(440, 37, *spanned(128, 27))
    receiver = receive(stim)
    assert [s.status for s in receiver.sectors] == [model.MUST] + [model.NEVER] * 5 + [model.MUST] * 2
    assert [s.number for s in receiver.sectors[-2:]] == [36, 37]
    assert receiver.lost_sectors == 5
    assert receiver.sectors[-1].clusters == spanned(128, 27)[1]


def test_config_after_wrong_lane0_header_waits_for_the_barrier():
    update = config_with(eta=5, phi=5)
    for kind in ("type", "cut"):
        stim = stimulus()
        stim.config(10, OPEN)
        tracks, clusters = spanned(18, 3)[0], spanned(48, 3)[1]
        packets = model.sector_packets(5, tracks, clusters)
        if kind == "type":
            packets[0][0] = model.header_word(0, 5, 18)
        else:
            packets[0] = packets[0][:3]
        stim.sector(100, 5, tracks, clusters, packets, expect=make_cases.LOST, skew=[0] + [2] * 7)
        stim.config(106, update)
        stim.sector(125, 6, *spanned(128, 6))
        receiver = receive(stim)
        assert [s.status for s in receiver.sectors] == [model.NEVER, model.MUST]
        assert receiver.sectors[1].number == 6
        assert receiver.sectors[1].config == update
        assert receiver.lost_sectors == 1


def test_lane0_ahead_after_release_waits_for_older_lanes():
    stim = stimulus()
    stim.config(10, OPEN)
    stim.reset(93)
    ahead = [0] + [2] * 7
    stim.sector(100, 7, *spanned(128, 7), expect=make_cases.DROP, skew=ahead)
    clusters = spanned(64, 8)[1]
    stim.sector(140, 8, [], clusters, skew=ahead)
    stim.sector(180, 9, *spanned(128, 9), skew=ahead)
    receiver = receive(stim)
    assert [(s.number, s.status) for s in receiver.sectors] == [(8, model.MUST), (9, model.MUST)]
    assert receiver.sectors[0].clusters == clusters
    assert receiver.lost_sectors == 0


def test_start_word_at_the_barrier_opens_the_next_sector():
    stim = stimulus()
    stim.config(10, OPEN)
    tracks = spanned(128, 3)[0]
    packets = model.sector_packets(5, tracks, [])
    packets[6][0] = model.header_word(4, 5, 0)
    stim.sector(100, 5, tracks, [], packets, expect=make_cases.LOST)
    stim.sector(125, 6, *spanned(128, 4), skew=[2] + [0] * 7)
    receiver = receive(stim)
    assert [s.status for s in receiver.sectors] == [model.NEVER, model.MUST]
    assert receiver.lost_sectors == 1


def test_second_faulty_header_on_the_discarding_lane():
    for kind in ("type", "number"):
        stim = stimulus()
        stim.config(10, OPEN)
        tracks, clusters = spanned(7, 1)[0], spanned(2, 1)[1]
        packets = model.sector_packets(5, tracks, clusters)
        packets[1] = [model.header_word(5, 5, 7)]
        stim.sector(100, 5, tracks, clusters, packets, expect=make_cases.LOST, skew=[0, 1] + [0] * 6)
        tracks, clusters = spanned(83, 2)[0], spanned(32, 2)[1]
        packets = model.sector_packets(6, tracks, clusters)
        if kind == "type":
            packets[1][0] = model.header_word(8, 6, 83)
        else:
            packets[1][0] = model.header_word(model.SECTOR, 0x1234, 83)
        skew = [0, 1, 0, 0, 1, 1, 1, 0]
        stim.sector(140, 6, tracks, clusters, packets, expect=make_cases.LOST, skew=skew,
                    discarded=(1,) if kind == "type" else ())
        stim.sector(180, 7, *spanned(128, 3))
        receiver = receive(stim)
        assert [s.status for s in receiver.sectors] == [model.NEVER, model.NEVER, model.MUST]
        assert receiver.lost_sectors == 2

    # a start word that comes OWED_LINES or more after the other lanes' headers
    # of another number is a later sector's, and waits for their barrier
    receiver = model.Receiver()
    receiver.pending_number, receiver.pending_line, receiver.line = 6, 140, 140 + model.OWED_LINES
    assert receiver.owed(model.header_word(model.SECTOR, 7, 0))
    assert not receiver.owed(model.header_word(model.SECTOR, 6, 0))
    receiver.line -= 1
    assert not receiver.owed(model.header_word(model.SECTOR, 7, 0))
    assert receiver.owed(model.header_word(model.CONFIG))


def test_wrong_numbers_after_a_loss_do_not_align():
    stim = stimulus()
    stim.config(10, OPEN)
    stim.sector(30, 0x01F8, *spanned(128, 1))
    tracks, clusters = spanned(128, 2)
    packets = model.sector_packets(0x01FC, tracks, clusters)
    packets[2][0] = model.header_word(model.SECTOR, 0x03FC, 128)
    stim.sector(56, 0x01FC, tracks, clusters, packets, expect=make_cases.LOST)
    tracks, clusters = spanned(128, 3)[0], spanned(100, 3)[1]
    packets = model.sector_packets(0x0200, tracks, clusters)
    packets[0][0] = model.header_word(model.SECTOR, 0x115C, 128)
    stim.sector(82, 0x0200, tracks, clusters, packets, expect=make_cases.LOST)
    for index in range(3):
        stim.sector(108 + 26 * index, 0x0204 + 4 * index, *spanned(128, 4 + index))
    receiver = receive(stim)
    assert [s.status for s in receiver.sectors] == [model.MUST] + [model.NEVER] * 2 + [model.MUST] * 3
    assert receiver.lost_sectors == 2
    assert not receiver.aligning


def test_wrong_first_number_after_release_drops_and_aligns():
    for lane, wrong in ((3, 8), (0, 8), (5, -8), (7, 4)):
        stim = stimulus()
        stim.config(10, OPEN)
        stim.reset(50)
        tracks, clusters = spanned(125, 1)[0], spanned(53, 1)[1]
        packets = model.sector_packets(0x100, tracks, clusters)
        packets[lane][0] = model.header_word(model.SECTOR, 0x100 + wrong, packets[lane][0] & 0xFF)
        stim.sector(70, 0x100, tracks, clusters, packets, expect=make_cases.DROP)
        stim.sector(96, 0x104, *spanned(128, 2))
        stim.sector(123, 0x108, *spanned(128, 3))
        receiver = receive(stim)
        assert [(s.number, s.status) for s in receiver.sectors] == [(0x104, model.MUST), (0x108, model.MUST)]
        assert receiver.lost_sectors == 0
        assert max(len(lane.pending) for lane in receiver.lanes) == 0


def test_rx_reset_after_a_discarded_header_counts_nothing_more():
    stim = stimulus()
    stim.config(10, OPEN)
    tracks, clusters = spanned(128, 1)
    packets = model.sector_packets(5, tracks, clusters)
    packets[3][0] = model.header_word(0, 5, 128)
    stim.sector(30, 5, tracks, clusters, packets, expect=make_cases.LOST)
    stim.reset(30 + 25 + 157)
    stim.sector(240, 6, *spanned(128, 2))
    receiver = receive(stim)
    assert [s.status for s in receiver.sectors] == [model.NEVER, model.MUST]
    assert receiver.lost_sectors == 1


def test_late_start_word_after_a_discarded_sector_links_that_sector():
    stim = stimulus()
    stim.config(10, OPEN)
    tracks, clusters = spanned(16, 1)[0], spanned(76, 1)[1]
    packets = model.sector_packets(0x90, tracks, clusters)
    packets[1][0] = model.header_word(12, 0x90, packets[1][0] & 0xFF)
    stim.sector(30, 0x90, tracks, clusters, packets, expect=make_cases.LOST, discarded=(1,))
    stim.sector(66, 0x94, spanned(1, 2)[0], spanned(3, 2)[1], skew=[0, 2] + [0] * 6)
    stim.sector(91, 0x98, spanned(32, 3)[0], spanned(20, 3)[1])
    stim.sector(116, 0x9C, spanned(82, 4)[0], spanned(111, 4)[1])
    receiver = receive(stim)
    assert [(s.number, s.status) for s in receiver.sectors] == [
        (0x90, model.NEVER), (0x94, model.MUST), (0x98, model.MUST), (0x9C, model.MUST)]
    assert receiver.lost_sectors == 1

    # a lane that discards past a barrier is done for the next sector only
    # OWED_LINES after the other lanes' first header of it
    lane = model.Lane(1)
    lane.state, lane.stale = model.DISCARD, True
    receiver = model.Receiver()
    assert not lane.done(receiver)
    receiver.pending_number, receiver.pending_line, receiver.line = 0x94, 66, 66 + model.OWED_LINES - 1
    assert not lane.done(receiver)
    receiver.line += 1
    assert lane.done(receiver)
    lane.stale = False
    receiver.pending_number = None
    assert lane.done(receiver)

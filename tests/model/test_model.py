"""Unit tests of the bit-exact model against hand-worked cases of the specification."""

import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import geometry  # noqa: E402
import koyukuk_model as model  # noqa: E402
from koyukuk_model import (ChannelSettings, FitSettings, Hit, Settings, Tables, rhu, road_word, sat,  # noqa: E402
                           strip_word)


# Arithmetic

def test_rhu_rounds_half_up():
    assert rhu(5, 1) == 3
    assert rhu(-5, 1) == -2
    assert rhu(-3, 1) == -1
    assert rhu(512, 10) == 1
    assert rhu(511, 10) == 0
    assert rhu(-512, 10) == 0
    assert rhu(-513, 10) == -1


def test_sat_clamps_to_width():
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768
    assert sat(4096, 13) == 4095
    assert sat(-4097, 13) == -4096
    assert sat(-256, 9) == -256
    assert sat(300, 9) == 255


def test_sine_table():
    table = model.SIN_TABLE
    assert table[0] == 0
    assert table[64] == 16384
    assert table[128] == 0
    assert table[192] == -16384
    assert table[32] == 11585
    for index in range(256):
        exact = 16384 * math.sin(2 * math.pi * index / 256) + 0.5
        # no entry sits near a rounding boundary, so float error cannot move it
        assert abs(exact - round(exact)) > 1e-6 or abs(exact - math.floor(exact)) > 1e-6
        assert table[index] == -table[(256 - index) % 256]


# Channels

def layer_tables(pedestal=0, bad=0):
    tables = Tables()
    for layer in range(4):
        for group in range(256):
            tables.write(layer, group, bad | (pedestal << 8))
    return tables


def centroids(strips, channel=ChannelSettings(), tables=None, layer=0):
    tables = tables or layer_tables()
    kept = [(strip, model.strip_value(tables, layer, strip, ph)) for strip, ph in strips]
    return model.find_centroids(kept, channel)


def test_centroid_three_strips():
    found = centroids([(99, 10), (100, 40), (101, 30)])
    assert len(found) == 1
    # num = -10 + 30 = 20, den = 80, floor((160 + 80) / 160) = 1
    assert found[0].pos == 401
    assert found[0].center == 100
    assert found[0].den == 80


def test_centroid_rounds_toward_negative_infinity():
    found = centroids([(99, 30), (100, 40), (101, 10)])
    # num = -20, floor((-160 + 80) / 160) = floor(-0.5) = -1
    assert found[0].pos == 399


def test_centre_is_lowest_address_on_a_tie():
    found = centroids([(50, 40), (51, 40), (52, 10)])
    assert found[0].center == 50
    # window 49..51: num = 40, den = 80, floor(400 / 160) = 2
    assert found[0].pos == 202


def test_five_strip_window_counts_non_members_as_zero():
    channel = ChannelSettings(t1=8, t2=16, five=True)
    # strip 102 is present but below T1, so it is not a member
    found = centroids([(100, 50), (101, 30), (102, 7), (103, 60)], channel)
    assert [c.center for c in found] == [100, 103]
    assert found[0].den == 80
    assert found[0].pos == 400 + (8 * 30 + 80) // 160


def test_five_strip_window_weights_outer_strips_twice():
    channel = ChannelSettings(t1=8, t2=16, five=True)
    # num = -2 * 13 - 30 + 20 + 2 * 10 = -16, den = 13 + 30 + 50 + 20 + 10 = 123
    found = centroids([(98, 13), (99, 30), (100, 50), (101, 20), (102, 10)], channel)
    assert found[0].den == 123
    assert found[0].pos == 400 + (8 * -16 + 123) // 246
    assert found[0].pos == 399
    # one count less on the odd outer strip: num = -14, floor(11 / 244) = 0
    found = centroids([(98, 12), (99, 30), (100, 50), (101, 20), (102, 10)], channel)
    assert found[0].pos == 400


def test_long_cluster_uses_the_window_only():
    found = centroids([(10 + k, 20 + k) for k in range(8)])
    assert len(found) == 1
    assert found[0].center == 17
    assert found[0].den == 26 + 27
    assert found[0].pos == 68 + (8 * -26 + 53) // 106


def test_gap_and_threshold_end_clusters():
    found = centroids([(10, 40), (12, 40), (13, 5), (14, 40)])
    assert [c.center for c in found] == [10, 12, 14]


def test_t2_rejects_weak_clusters():
    found = centroids([(10, 12), (11, 15), (20, 16)])
    assert [c.center for c in found] == [20]


def test_zero_sum_gives_the_centre():
    channel = ChannelSettings(t1=0, t2=0)
    found = centroids([(30, 0)], channel)
    assert found[0].pos == 120


def test_sector_edges():
    found = centroids([(0, 50), (1, 50)])
    assert found[0].pos == 0 + (8 * 50 + 100) // 200
    channel = ChannelSettings(five=True)
    found = centroids([(2045, 40), (2046, 40), (2047, 40)], channel)
    assert found[0].center == 2045
    assert found[0].pos == 4 * 2045 + (8 * 120 + 120) // 240
    assert found[0].pos < 8192


def test_bad_strips_and_pedestals():
    tables = layer_tables(pedestal=20)
    tables.write(0, 12, (1 << 3) | (20 << 8))
    # strip 99 is bad, strip 97 is below the pedestal
    found = centroids([(97, 15), (98, 60), (99, 200), (100, 70)], tables=tables)
    assert [c.center for c in found] == [98, 100]
    assert found[0].den == 40


def test_dedx_codes():
    channel = ChannelSettings(d1=64, d2=160, d3=320)
    assert model.dedx_code(63, channel) == 0
    assert model.dedx_code(64, channel) == 1
    assert model.dedx_code(160, channel) == 2
    assert model.dedx_code(319, channel) == 2
    assert model.dedx_code(320, channel) == 3


# Windows

def test_window_edge_is_inclusive_and_ties_keep_the_earlier_hit():
    entry = model.make_window(100, 2)
    found = [model.Centroid(pos=392, dedx=1, center=98, den=10), model.Centroid(pos=408, dedx=2, center=102, den=10)]
    hit = model.select_hit(0, found, entry)
    assert hit.pos == 392
    outside = [model.Centroid(pos=391, dedx=1, center=98, den=10)]
    assert model.select_hit(0, outside, entry) is None


# Streams and tags

def run(roads, strips, tables=None, settings=None, slots=8):
    return model.run_block(roads, strips, tables or full_tables(), settings, slots=slots)


def full_tables():
    tables = layer_tables()
    for address in range(512):
        tables.write(model.ROAD_TABLE, address, 0)
        tables.write(model.COORD_TABLE, address, 0)
        tables.write(model.MATRIX_TABLE, address, 0)
    return tables


def empty_strips(tag):
    return [strip_word(0, 0, tag, empty=True)]


def test_stale_words_are_dropped_and_flagged():
    roads = [road_word(0, 1, 0, 3, last=True)]
    strips = [[strip_word(5, 50, 2), strip_word(6, 50, 3, last=True)]] + [empty_strips(3) for _ in range(3)]
    outcome = run(roads, strips)
    assert outcome.events[0].layer_flags == 0b0001
    assert outcome.counters[model.dropped_counter(0)] == 1
    assert outcome.counters[model.strips_counter(0)] == 2
    assert outcome.counters[model.MISMATCHES] == 1


def test_newer_tag_closes_the_event_and_waits():
    roads = [road_word(0, 1, 0, 0, last=True), road_word(0, 2, 0, 1, last=True)]
    layer0 = [strip_word(5, 50, 0), strip_word(8, 50, 1, last=True)]
    others = [empty_strips(0) + empty_strips(1) for _ in range(3)]
    outcome = run(roads, [layer0] + others)
    assert [event.layer_flags for event in outcome.events] == [0b0001, 0]
    assert outcome.consumed[0] == 2
    assert outcome.events[1].roads[0].hits[0] is None


def test_missing_event_on_one_layer():
    roads = [road_word(0, 1, 0, tag, last=True) for tag in range(3)]
    layer0 = empty_strips(0) + empty_strips(2)
    others = [empty_strips(0) + empty_strips(1) + empty_strips(2) for _ in range(3)]
    outcome = run(roads, [layer0] + others)
    assert [event.layer_flags for event in outcome.events] == [0, 1, 0]


def test_road_stream_cut_and_tag_jump():
    roads = [road_word(0, 1, 0, 0, last=True), road_word(0, 2, 0, 1), road_word(0, 3, 0, 2, last=True),
             road_word(0, 4, 0, 4, last=True)]
    strips = [empty_strips(0) + empty_strips(1) + empty_strips(2) + empty_strips(4) for _ in range(4)]
    outcome = run(roads, strips)
    assert [event.road_flag for event in outcome.events] == [False, True, True, True]
    assert [event.after_reset for event in outcome.events] == [True, False, False, False]


def test_first_event_after_reset_is_not_checked_for_its_tag():
    roads = [road_word(0, 1, 0, 5, last=True)]
    outcome = run(roads, [empty_strips(5) for _ in range(4)])
    assert not outcome.events[0].road_flag
    assert outcome.events[0].after_reset


def test_repeated_road_delimiter_makes_an_empty_event():
    roads = [road_word(0, 1, 0, 0, last=True), road_word(0, 0, 0, 0, empty=True), road_word(0, 2, 0, 1, last=True)]
    strips = [empty_strips(0) + empty_strips(1) for _ in range(4)]
    outcome = run(roads, strips)
    assert len(outcome.events) == 3
    assert outcome.events[1].road_flag
    assert outcome.events[1].layer_flags == 0b1111
    assert not outcome.events[2].road_flag
    assert outcome.counters[model.ROADS] == 2


def test_out_of_order_strips_are_dropped():
    roads = [road_word(0, 1, 0, 0, last=True)]
    layer0 = [strip_word(10, 60, 0), strip_word(10, 60, 0), strip_word(9, 60, 0), strip_word(11, 60, 0, last=True)]
    outcome = run(roads, [layer0] + [empty_strips(0) for _ in range(3)])
    assert outcome.counters[model.dropped_counter(0)] == 2
    assert outcome.counters[model.strips_counter(0)] == 4
    assert [strip for strip, _ in outcome.layer_events[0][0].kept] == [10, 11]
    assert outcome.events[0].layer_flags == 0


def test_roads_beyond_slots_are_dropped_and_counted():
    roads = [road_word(0, k, 0, 0, last=k == 19) for k in range(20)]
    outcome = run(roads, [empty_strips(0) for _ in range(4)], slots=6)
    event = outcome.events[0]
    assert len(event.roads) == 6
    assert event.trailer >> 19 & 0xF == 14
    outcome = run(roads, [empty_strips(0) for _ in range(4)], slots=2)
    assert outcome.events[0].trailer >> 19 & 0xF == 15
    assert outcome.counters[model.ROADS_DROPPED] == 18
    assert outcome.sticky & 0x20


def test_event_without_roads_still_counts_clusters():
    roads = [road_word(0, 0, 0, 0, empty=True)]
    layer0 = [strip_word(10, 60, 0, last=True)]
    outcome = run(roads, [layer0] + [empty_strips(0) for _ in range(3)])
    assert outcome.events[0].roads == []
    assert outcome.counters[model.clusters_counter(0)] == 1
    assert outcome.counters[model.EVENTS] == 1


# Fit

def flat_matrix_tables(weights=(64, 64, 64, 64), radius=2048, radius_squared=0):
    """Zero matrices, equal radii: every parameter is 0 and the residuals are the phi offsets."""
    tables = full_tables()
    words = [0] * 16
    words[0] = weights[0] << 48
    words[1] = weights[1] << 48
    words[2] = weights[2] << 48
    words[3] = weights[3]
    for index, word in enumerate(words):
        tables.write(model.MATRIX_TABLE, index, word)
    for layer in range(4):
        for segment in range(128):
            phi = [0, 100, (-100) & 0xFFFF, 50][layer]
            tables.write(model.COORD_TABLE, (layer << 7) | segment,
                         phi | (radius << 32) | ((radius_squared & 0xFFFF) << 48))
    return tables


def hits_on(layers):
    return [Hit(layer, 64, 1 + layer % 3) if layer in layers else None for layer in range(4)]


def test_refit_drops_the_largest_term_lowest_layer_on_a_tie():
    tables = flat_matrix_tables()
    result = model.fit_road(hits_on((0, 1, 2, 3)), 0, FitSettings(chi2_thr=0), tables)
    first = result.passes[0]
    assert first.terms == {0: 0, 1: 10000, 2: 10000, 3: 2500}
    assert first.chi2 == rhu(22500, 10)
    assert result.refit and result.excluded == 1
    assert result.passes[1].used == (0, 2, 3)


def test_no_refit_at_the_threshold():
    tables = flat_matrix_tables()
    result = model.fit_road(hits_on((0, 1, 2, 3)), 0, FitSettings(chi2_thr=22), tables)
    assert not result.refit and result.chi2 == 22 and result.excluded == 0


def test_three_hit_road_is_fitted_once():
    tables = flat_matrix_tables()
    result = model.fit_road(hits_on((0, 1, 3)), 0, FitSettings(chi2_thr=0), tables)
    assert not result.refit
    assert result.excluded == 2
    assert result.passes[0].used == (0, 1, 3)
    assert result.dedx == 2


def test_failed_fit_keeps_only_the_hit_mask():
    result = model.fit_road(hits_on((1, 2)), 0, FitSettings(), full_tables())
    assert result.failed and result.hits == 0b0110
    first = model.first_word(3, 9, result)
    second = model.second_word(result)
    assert first == (1 << 30) | (3 << 27) | (9 << 21) | (0b0110 << 17) | (1 << 16)
    assert second == 2 << 30


def test_phi_differences_wrap_modulo_2_16():
    coordinates = {0: (65500, 0, 0), 1: (20, 0, 0), 2: (65000, 0, 0), 3: (100, 0, 0)}
    matrix = [[1024, 0, 0], [0, 1024, 0], [0, 0, 1024]]
    result = model.fit_pass((0, 1, 2, 3), coordinates, matrix, [0, 0, 0, 0])
    assert (result.b, result.kappa, result.phirel) == (56, -500, 136)
    assert result.phi0 == (65500 + 136) & 0xFFFF


def test_chi_square_terms_saturate():
    coordinates = {0: (0, 30000, 0), 1: (30000, 30000, 0), 2: (0, 30000, 0), 3: (0, 30000, 0)}
    zero = [[0, 0, 0], [0, 0, 0], [0, 0, 0]]
    result = model.fit_pass((0, 1, 2, 3), coordinates, zero, [32767, 0, 0, 0])
    # e = -30000, e r / 2048 = -439453 saturates to -32768
    assert result.terms[1] == 0
    result = model.fit_pass((0, 1, 2, 3), coordinates, zero, [0, 32767, 0, 0])
    # t and the residual both saturate at -32768
    assert result.terms[1] == 32768 * 32768
    assert result.chi2 == 65535


def test_beam_spot_correction():
    tables = flat_matrix_tables()
    settings = FitSettings(beam_radius=1000, beam_angle=0x4000)
    result = model.fit_road(hits_on((0, 1, 2, 3)), 0, settings, tables)
    final = result.passes[-1]
    angle = (0x4000 - final.phi0) & 0xFFFF
    index = ((angle + 128) >> 8) & 0xFF
    assert result.b_corrected == sat(final.b + rhu(1000 * model.SIN_TABLE[index], 14), 16)
    assert result.phi0 == ((final.phi0 + 8) >> 4) & 0xFFF


def test_output_fields_saturate():
    fit = model.FitResult(hits=0xF, b=-4096, kappa=255, chi2=63, dedx=3, phi0=4095, excluded=0)
    word = model.second_word(fit)
    assert word >> 17 & 0x1FFF == 0x1000
    assert word >> 8 & 0x1FF == 255
    assert word >> 2 & 0x3F == 63


def test_trailer_layout():
    word = model.trailer_word(5, 8, 20, 0b1010, True, True)
    assert word >> 30 == 3
    assert word >> 27 & 7 == 5
    assert word >> 23 & 0xF == 8
    assert word >> 19 & 0xF == 15
    assert word >> 15 & 0xF == 0b1010
    assert word >> 14 & 1 and word >> 13 & 1
    assert word & 0x1FFF == 0


def test_missing_table_entry_is_an_error():
    tables = Tables()
    with pytest.raises(model.MissingEntry):
        tables.read(model.ROAD_TABLE, 3)


def test_settings_round_trip():
    settings = Settings(channels=(ChannelSettings(t1=3, t2=9, five=True, d1=1, d2=2, d3=3),) * 4,
                        fit=FitSettings(chi2_thr=77, beam_radius=-5, beam_angle=0x8001))
    assert Settings.from_registers(settings.registers()) == settings
    assert Settings.from_registers({}) == Settings()


# Geometry and tables

def test_matrices_recover_an_exact_track():
    report = geometry.MatrixReport({}, [])
    tables = Tables()
    for index, word in enumerate(geometry.matrix_words(0, report)):
        tables.write(model.MATRIX_TABLE, index, word)
    for layer in range(4):
        for segment in range(128):
            tables.write(model.COORD_TABLE, (layer << 7) | segment, geometry.coordinate_entry(layer, segment))
    track = geometry.Track(phi0=0.01, b=80.0, kappa=150.0)
    hits = [Hit(layer, round(4 * (track.coordinate(layer) - 0.5)), 1) for layer in range(4)]
    result = model.fit_road(hits, 0, FitSettings(), tables)
    final = result.passes[0]
    # b comes in the tables' length unit
    assert abs(final.b * geometry.LENGTH_UNIT - track.b) < 25
    assert abs(final.kappa - track.kappa) < 15
    # a quarter strip on layer 0 is about 5 phi units
    assert abs(model.signed(final.phi0 - round(track.phi0 * geometry.PHI_UNITS))) < 10
    assert final.chi2 <= 2


def test_matrix_fields_fit_16_bits():
    report = geometry.MatrixReport({}, [])
    for mset in range(len(geometry.RESOLUTIONS)):
        geometry.matrix_words(mset, report)
    # the 2 um length unit keeps the b row of the three-hit fit without layer 0 in range
    assert report.clamped == []
    assert max(report.largest.values()) <= 32767


def test_coordinate_table_follows_the_strips():
    for layer in range(4):
        for pos in (0, 4100, 8191):
            entry = geometry.coordinate_entry(layer, pos >> 6)
            phi, _, _ = model.hit_coordinates(_single(entry, layer, pos), Hit(layer, pos, 0))
            exact = geometry.phi_of_pos(layer, pos) * geometry.PHI_UNITS
            assert abs(model.signed(phi - round(exact))) <= 1


def _single(entry, layer, pos):
    tables = Tables()
    tables.write(model.COORD_TABLE, (layer << 7) | (pos >> 6), entry)
    return tables


def test_generated_tracks_fit_within_their_resolution():
    rng = random.Random(3)
    report = geometry.MatrixReport({}, [])
    tables = Tables()
    for index, word in enumerate(geometry.matrix_words(0, report)):
        tables.write(model.MATRIX_TABLE, index, word)
    for layer in range(4):
        for segment in range(128):
            tables.write(model.COORD_TABLE, (layer << 7) | segment, geometry.coordinate_entry(layer, segment))
    errors = []
    for _ in range(200):
        track = geometry.random_track(rng, -0.05, 0.05)
        hits = []
        for layer in range(4):
            coordinate = track.coordinate(layer) + rng.gauss(0, 15 / geometry.PITCH)
            hits.append(Hit(layer, round(4 * (coordinate - 0.5)), 1))
        result = model.fit_road(hits, 0, FitSettings(), tables)
        errors.append(result.passes[0].b - track.b)
    rms = math.sqrt(sum(error * error for error in errors) / len(errors))
    assert rms < 90


def test_wide_deposit_reaches_two_strips_either_side():
    rng = random.Random(5)
    for _ in range(100):
        coordinate = rng.uniform(100, 1900)
        signals = geometry.wide_deposit(rng, coordinate)
        center = math.floor(coordinate)
        peak = max(signals.values())
        assert 70 <= sum(signals.values()) <= 200 + 1e-9
        assert signals[center - 2] > 0.02 * peak
        assert signals[center + 2] > 0.02 * peak


def test_spread_road_addresses_cover_the_table():
    import gen_cases
    scene = gen_cases.Scene(random.Random(1), road_seeds=16, spread_roads=True)
    assert len(set(scene.addresses)) == 16
    assert any(address >= 256 for address in scene.addresses)
    assert any(address < 256 for address in scene.addresses)
    for address in scene.addresses:
        assert address in scene.tables.memories[model.ROAD_TABLE]
    assert scene.address_of(40) == 40

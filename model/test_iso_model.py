import pytest

from iso_model import EMPTY, Engine, event_beats, evaluate_event, merge_lists, tile_list


def blank():
    return [[0] * 72 for _ in range(20)]


def band(rows, eta, phi, code):
    rows[eta + 2][phi] = code


def padded(entries, size=8):
    return entries + [EMPTY] * (size - len(entries))


# Sums and isolation

def test_single_seed_sums():
    rows = blank()
    band(rows, 5, 30, 40)
    band(rows, 4, 29, 10)
    band(rows, 6, 31, 5)
    band(rows, 3, 28, 3)
    band(rows, 7, 32, 2)
    assert tile_list(rows, 2, 16, 4) == padded([(55, 1, 5, 6)], 4)
    assert evaluate_event(rows, 16, 4) == padded([(55, 1, 5, 30)])


def test_isolation_boundary_default_ratio():
    rows = blank()
    band(rows, 3, 5, 40)
    band(rows, 5, 5, 10)
    band(rows, 10, 50, 40)
    band(rows, 10, 52, 11)
    assert evaluate_event(rows, 16, 4) == padded([(40, 1, 3, 5), (40, 0, 10, 50)])


def test_ratio_zero_needs_empty_annulus():
    rows = blank()
    band(rows, 2, 20, 30)
    band(rows, 9, 60, 30)
    band(rows, 11, 61, 1)
    assert evaluate_event(rows, 16, 0) == padded([(30, 1, 2, 20), (30, 0, 9, 60)])


def test_ratio_63_boundary():
    rows = blank()
    band(rows, 4, 14, 16)
    for eta, phi in ((2, 12), (2, 16), (6, 12), (6, 16)):
        band(rows, eta, phi, 15)
    band(rows, 4, 16, 3)
    band(rows, 12, 50, 16)
    for eta, phi in ((10, 48), (10, 52), (14, 48), (14, 52)):
        band(rows, eta, phi, 15)
    band(rows, 12, 52, 4)
    assert evaluate_event(rows, 16, 63) == padded([(16, 1, 4, 14), (16, 0, 12, 50)])


def test_plateau_keeps_last_tower_only():
    rows = blank()
    for eta in range(6, 9):
        for phi in range(25, 28):
            band(rows, eta, phi, 20)
    assert evaluate_event(rows, 16, 4) == padded([(80, 0, 8, 27)])
    assert evaluate_event(rows, 16, 63) == padded([(80, 1, 8, 27)])


# Local maximum ties

def test_phi_tie_higher_phi_wins():
    rows = blank()
    band(rows, 4, 20, 30)
    band(rows, 4, 21, 30)
    assert evaluate_event(rows, 16, 4) == padded([(60, 1, 4, 21)])


def test_eta_tie_higher_eta_wins():
    rows = blank()
    band(rows, 7, 40, 30)
    band(rows, 8, 40, 30)
    assert evaluate_event(rows, 16, 4) == padded([(60, 1, 8, 40)])


def test_diagonal_ties_higher_eta_wins():
    rows = blank()
    band(rows, 2, 3, 25)
    band(rows, 3, 4, 25)
    band(rows, 10, 9, 25)
    band(rows, 11, 8, 25)
    assert tile_list(rows, 0, 16, 4) == [(50, 1, 3, 4), (50, 1, 11, 8), EMPTY, EMPTY]


def test_strict_against_later_neighbour():
    rows = blank()
    band(rows, 9, 50, 41)
    band(rows, 9, 51, 40)
    band(rows, 12, 50, 40)
    band(rows, 12, 51, 41)
    assert evaluate_event(rows, 16, 63) == padded([(81, 1, 9, 50), (81, 1, 12, 51)])


def test_phi_wrap_tie_goes_to_phi_0():
    rows = blank()
    band(rows, 6, 71, 50)
    band(rows, 6, 0, 50)
    assert tile_list(rows, 5, 16, 4) == padded([], 4)
    assert tile_list(rows, 0, 16, 4) == padded([(100, 1, 6, 0)], 4)
    assert evaluate_event(rows, 16, 4) == padded([(100, 1, 6, 0)])


def test_windows_across_phi_wrap():
    rows = blank()
    band(rows, 9, 71, 60)
    band(rows, 9, 0, 10)
    band(rows, 9, 1, 7)
    band(rows, 9, 69, 4)
    band(rows, 2, 0, 60)
    band(rows, 2, 70, 15)
    assert tile_list(rows, 5, 16, 4) == padded([(70, 1, 9, 11)], 4)
    assert tile_list(rows, 0, 16, 4) == padded([(60, 1, 2, 0)], 4)
    assert evaluate_event(rows, 16, 4) == padded([(70, 1, 9, 71), (60, 1, 2, 0)])
    assert evaluate_event(rows, 16, 3) == padded([(70, 1, 9, 71), (60, 0, 2, 0)])


def test_tile_border_tie():
    rows = blank()
    band(rows, 0, 11, 40)
    band(rows, 0, 12, 40)
    assert tile_list(rows, 0, 16, 4) == padded([], 4)
    assert tile_list(rows, 1, 16, 4) == padded([(80, 1, 0, 0)], 4)


# Saturation

def test_saturated_seed():
    rows = blank()
    band(rows, 5, 33, 255)
    band(rows, 12, 44, 255)
    band(rows, 12, 45, 255)
    assert evaluate_event(rows, 16, 63) == padded([(4095, 0, 5, 33), (4095, 0, 12, 45)])


def test_saturated_towers_side_by_side_in_eta():
    rows = blank()
    band(rows, 0, 7, 255)
    band(rows, 1, 7, 255)
    assert evaluate_event(rows, 255, 63) == padded([(4095, 0, 1, 7)])


def test_saturation_in_annulus_only():
    rows = blank()
    band(rows, 8, 20, 100)
    band(rows, 10, 22, 255)
    assert evaluate_event(rows, 16, 63) == padded([(4095, 0, 10, 22), (100, 0, 8, 20)])


def test_saturated_halo_in_annulus():
    rows = blank()
    band(rows, 0, 60, 50)
    rows[0][61] = 255
    assert evaluate_event(rows, 16, 63) == padded([(50, 0, 0, 60)])


def test_all_saturated_has_no_seed():
    rows = [[255] * 72 for _ in range(20)]
    assert evaluate_event(rows, 0, 63) == padded([])


# Threshold

def test_threshold_is_inclusive():
    rows = blank()
    band(rows, 7, 7, 20)
    assert evaluate_event(rows, 20, 4) == padded([(20, 1, 7, 7)])
    assert evaluate_event(rows, 21, 4) == padded([])


def test_threshold_zero():
    rows = blank()
    band(rows, 1, 1, 1)
    band(rows, 8, 30, 2)
    band(rows, 15, 70, 1)
    assert evaluate_event(rows, 0, 0) == padded([(2, 1, 8, 30), (1, 1, 1, 1), (1, 1, 15, 70)])
    assert evaluate_event(rows, 2, 0) == padded([(2, 1, 8, 30)])


def test_threshold_zero_on_empty_event():
    assert evaluate_event(blank(), 0, 63) == padded([])


def test_threshold_255():
    rows = blank()
    band(rows, 3, 10, 254)
    band(rows, 9, 66, 255)
    assert evaluate_event(rows, 255, 4) == padded([(4095, 0, 9, 66)])
    assert evaluate_event(rows, 254, 4) == padded([(4095, 0, 9, 66), (254, 1, 3, 10)])


# Band edges and halo rows

def test_halo_below_eta_0():
    rows = blank()
    band(rows, 0, 5, 60)
    rows[1][5] = 90
    band(rows, 0, 20, 60)
    rows[1][20] = 60
    assert tile_list(rows, 0, 16, 4) == padded([], 4)
    assert tile_list(rows, 1, 16, 4) == padded([(120, 1, 0, 8)], 4)


def test_halo_above_eta_15():
    rows = blank()
    band(rows, 15, 30, 60)
    rows[18][30] = 60
    band(rows, 15, 40, 70)
    rows[18][41] = 8
    rows[19][40] = 9
    assert evaluate_event(rows, 16, 4) == padded([(78, 1, 15, 40)])
    rows[18][30] = 59
    assert evaluate_event(rows, 16, 4) == padded([(119, 1, 15, 30), (78, 1, 15, 40)])


def test_halo_towers_are_never_seeds():
    rows = blank()
    for row, phi in ((0, 3), (1, 20), (18, 40), (19, 60)):
        rows[row][phi] = 200
    assert evaluate_event(rows, 16, 4) == padded([])


# Kept lists and merge

def test_tile_order_lower_phi_then_lower_eta():
    rows = blank()
    for eta, phi in ((9, 14), (1, 14), (5, 20), (13, 12)):
        band(rows, eta, phi, 33)
    assert tile_list(rows, 1, 16, 4) == [(33, 1, 13, 0), (33, 1, 1, 2), (33, 1, 9, 2), (33, 1, 5, 8)]


def test_more_than_four_seeds_in_one_tile():
    rows = blank()
    for eta, phi, code in ((0, 36, 20), (3, 39, 30), (6, 42, 40), (9, 45, 50), (12, 47, 60), (15, 37, 70)):
        band(rows, eta, phi, code)
    band(rows, 7, 3, 25)
    assert tile_list(rows, 3, 16, 4) == [(70, 1, 15, 1), (60, 1, 12, 11), (50, 1, 9, 9), (40, 1, 6, 6)]
    assert evaluate_event(rows, 16, 4) == padded(
        [(70, 1, 15, 37), (60, 1, 12, 47), (50, 1, 9, 45), (40, 1, 6, 42), (25, 1, 7, 3)])


def test_exactly_eight_of_nine():
    rows = blank()
    for eta, phi, code in ((2, 2, 90), (10, 8, 30), (4, 15, 80), (5, 30, 70), (12, 33, 70),
                           (1, 40, 60), (8, 55, 50), (14, 66, 40), (6, 70, 35)):
        band(rows, eta, phi, code)
    assert evaluate_event(rows, 16, 4) == [
        (90, 1, 2, 2), (80, 1, 4, 15), (70, 1, 5, 30), (70, 1, 12, 33),
        (60, 1, 1, 40), (50, 1, 8, 55), (40, 1, 14, 66), (35, 1, 6, 70)]


def test_no_seed_gives_empty_lists():
    rows = blank()
    for k in range(6):
        assert tile_list(rows, k, 16, 4) == padded([], 4)
    assert evaluate_event(rows, 16, 4) == padded([])


def test_equal_core_et_between_tiles():
    rows = blank()
    band(rows, 0, 59, 50)
    band(rows, 3, 16, 50)
    band(rows, 7, 4, 50)
    assert evaluate_event(rows, 16, 4) == padded([(50, 1, 7, 4), (50, 1, 3, 16), (50, 1, 0, 59)])


def test_empty_entries_get_no_phi_offset():
    lists = [padded([], 4) for _ in range(6)]
    lists[5] = padded([(12, 1, 3, 4)], 4)
    assert merge_lists(lists) == padded([(12, 1, 3, 64)])


def test_merge_tie_between_tiles():
    lists = [padded([], 4) for _ in range(6)]
    lists[1] = padded([(50, 1, 3, 4)], 4)
    lists[0] = padded([(50, 0, 7, 4)], 4)
    lists[4] = padded([(51, 1, 0, 11)], 4)
    assert merge_lists(lists) == padded([(51, 1, 0, 59), (50, 0, 7, 4), (50, 1, 3, 16)])


def test_merge_keeps_eight_of_24():
    lists = [[(100 - 4 * k - j, 1, j, j) for j in range(4)] for k in range(6)]
    assert merge_lists(lists) == [
        (100, 1, 0, 0), (99, 1, 1, 1), (98, 1, 2, 2), (97, 1, 3, 3),
        (96, 1, 0, 12), (95, 1, 1, 13), (94, 1, 2, 14), (93, 1, 3, 15)]


# Engine framing and counters

def numbered_rows(base):
    return [[(base + 3 * row + phi) % 250 + 1 for phi in range(72)] for row in range(20)]


def send(engine, rows, start=0, stop=40):
    beats = event_beats(rows)
    for index in range(start, stop):
        engine.beat(index == 0, beats[index])


def test_beats_split_by_half_row():
    rows = numbered_rows(0)
    beats = event_beats(rows)
    assert len(beats) == 40
    assert beats[6] == rows[3][:36]
    assert beats[7] == rows[3][36:]


def test_engine_complete_events():
    engine = Engine()
    first_rows = numbered_rows(0)
    second_rows = numbered_rows(7)
    send(engine, first_rows)
    send(engine, second_rows)
    assert engine.events == [first_rows, second_rows]
    assert (engine.beats_dropped, engine.events_dropped) == (0, 0)


def test_engine_stray_beats():
    engine = Engine()
    engine.beat(False, [1] * 36)
    engine.beat(False, [2] * 36)
    send(engine, numbered_rows(0))
    engine.beat(False, [3] * 36)
    assert len(engine.events) == 1
    assert (engine.beats_dropped, engine.events_dropped) == (3, 0)


def test_engine_first_inside_event_drops_partial():
    engine = Engine()
    send(engine, numbered_rows(0), 0, 17)
    send(engine, numbered_rows(5))
    assert engine.events == [numbered_rows(5)]
    assert (engine.beats_dropped, engine.events_dropped) == (0, 1)


def test_engine_first_at_last_beat_drops_partial():
    engine = Engine()
    send(engine, numbered_rows(0), 0, 39)
    send(engine, numbered_rows(5), 0, 1)
    assert engine.events == []
    assert (engine.beats_dropped, engine.events_dropped) == (0, 1)
    send(engine, numbered_rows(5), 1, 40)
    assert engine.events == [numbered_rows(5)]


def test_engine_first_beat_alone_is_an_event_start():
    engine = Engine()
    engine.beat(True, [9] * 36)
    engine.beat(True, [9] * 36)
    engine.beat(True, [9] * 36)
    assert (engine.beats_dropped, engine.events_dropped) == (0, 2)


def test_engine_open_event_waits_through_gaps():
    engine = Engine()
    rows = numbered_rows(11)
    send(engine, rows, 0, 21)
    assert engine.events == []
    assert (engine.beats_dropped, engine.events_dropped) == (0, 0)
    send(engine, rows, 21, 40)
    assert engine.events == [rows]


def test_engine_counters_saturate():
    engine = Engine()
    for _ in range(0x10005):
        engine.beat(False, [0] * 36)
    assert engine.beats_dropped == 0xFFFF
    for _ in range(0x10005):
        engine.beat(True, [0] * 36)
    assert engine.events_dropped == 0xFFFF
    assert engine.events == []


def test_engine_rejects_bad_beat():
    engine = Engine()
    with pytest.raises(ValueError):
        engine.beat(True, [0] * 35)
    with pytest.raises(ValueError):
        engine.beat(True, [256] + [0] * 35)


def test_rejects_bad_settings():
    with pytest.raises(ValueError):
        evaluate_event(blank(), 256, 4)
    with pytest.raises(ValueError):
        evaluate_event(blank(), 16, 64)
    with pytest.raises(ValueError):
        tile_list(blank(), 6, 16, 4)

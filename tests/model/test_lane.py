# Coincidence lane search

import pytest

from l0tp import rules


def search(ref_fine, hits, half_window):
    result = rules.lane_search(ref_fine, hits, half_window)
    return None if result is None else tuple(result)


# d = 256 s + f - f_r, hits as (slot offset, entry, fine, id)
@pytest.mark.parametrize("half_window,hit,expected", [
    # d = +10 at w = 10 and 9
    (10, (0, 0, 110, 0x0011), (110, 0x0011, 10)),
    (9, (0, 0, 110, 0x0011), None),
    # d = -10
    (10, (0, 1, 90, 0x0012), (90, 0x0012, -10)),
    (9, (0, 1, 90, 0x0012), None),
    # slot -1, f = 250: d = -256 + 250 - 100 = -106
    (106, (-1, 0, 250, 0x0013), (250, 0x0013, -106)),
    (105, (-1, 0, 250, 0x0013), None),
    # slot +1, f = 3: d = 256 + 3 - 100 = 159
    (159, (1, 1, 3, 0x0014), (3, 0x0014, 159)),
    (158, (1, 1, 3, 0x0014), None),
])
def test_window_edges(half_window, hit, expected):
    assert search(100, [hit], half_window) == expected


def test_widest_window_reaches_one_slot_each_side():
    # f_r = 0, slot -1 f = 1: d = -255, slot -1 f = 0: d = -256
    assert search(0, [(-1, 0, 1, 0x0021)], 255) == (1, 0x0021, -255)
    assert search(0, [(-1, 0, 0, 0x0021)], 255) is None
    # f_r = 255, slot +1 f = 254: d = 255, f = 255: d = 256
    assert search(255, [(1, 0, 254, 0x0022)], 255) == (254, 0x0022, 255)
    assert search(255, [(1, 0, 255, 0x0022)], 255) is None


def test_half_window_zero():
    assert search(128, [(0, 0, 128, 0x0031)], 0) == (128, 0x0031, 0)
    assert search(128, [(0, 0, 129, 0x0031)], 0) is None
    assert search(128, [(0, 0, 127, 0x0031)], 0) is None
    # slot +1 f = 0 against f_r = 0 is d = 256, never a match
    assert search(0, [(1, 0, 0, 0x0031)], 0) is None


def test_no_hits():
    assert search(100, [], 255) is None


def test_smallest_distance_wins():
    hits = [(0, 0, 94, 0x0041), (0, 1, 105, 0x0042), (1, 0, 0, 0x0043)]
    # d = -6, +5, +156
    assert search(100, hits, 200) == (105, 0x0042, 5)


def test_tie_negative_wins():
    # d = +5 listed first, d = -5 must still win
    hits = [(0, 1, 105, 0x0052), (0, 0, 95, 0x0051)]
    assert search(100, hits, 5) == (95, 0x0051, -5)


def test_tie_negative_wins_across_slots():
    # f_r = 2: slot -1 f = 253 gives d = -5, slot 0 f = 7 gives d = +5
    hits = [(0, 0, 7, 0x0054), (-1, 1, 253, 0x0053)]
    assert search(2, hits, 10) == (253, 0x0053, -5)
    # f_r = 252: slot 0 f = 247 gives d = -5, slot +1 f = 1 gives d = +5
    hits = [(1, 0, 1, 0x0056), (0, 1, 247, 0x0055)]
    assert search(252, hits, 10) == (247, 0x0055, -5)


def test_tie_lower_entry_wins():
    # equal fine times in one slot give equal d
    hits = [(0, 1, 97, 0x0062), (0, 0, 97, 0x0061)]
    assert search(100, hits, 3) == (97, 0x0061, -3)
    hits = [(-1, 1, 250, 0x0064), (-1, 0, 250, 0x0063)]
    assert search(10, hits, 20) == (250, 0x0063, -16)


def test_six_entries():
    hits = [(-1, 0, 10, 0x0071), (-1, 1, 200, 0x0072),
            (0, 0, 30, 0x0073), (0, 1, 250, 0x0074),
            (1, 0, 60, 0x0075), (1, 1, 61, 0x0076)]
    # f_r = 130: d = -376, -186, -100, +120, +186, +187
    assert search(130, hits, 255) == (30, 0x0073, -100)
    assert search(130, hits, 99) is None

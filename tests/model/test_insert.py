# Late, future and slot insert

import pytest

from l0tp import rules

MOD32 = 1 << 32
GUARD = 4
FUTURE = 512


# hand-worked edges, L = n - D + 1, late when t - L <= 4, future when t - n > 512
EDGE_TABLE = [
    # D = 64, n = 1000, L = 937, last late t = 941
    (941, 1000, 64, "L"),
    (942, 1000, 64, "A"),
    (1000, 1000, 64, "A"),
    (1512, 1000, 64, "A"),
    (1513, 1000, 64, "F"),
    # D = 1525, n = 1000, L = -524, last late t = -520
    (MOD32 - 520, 1000, 1525, "L"),
    (MOD32 - 519, 1000, 1525, "A"),
    # D = 1525, n = 1525, L = 1, last late t = 5
    (5, 1525, 1525, "L"),
    (6, 1525, 1525, "A"),
    # n = 0xFFFFFF00, future edge n + 512 wraps to 256
    (256, 0xFFFFFF00, 64, "A"),
    (257, 0xFFFFFF00, 64, "F"),
    # n = 0xFFFFFF00, D = 64, last late t = n - 59
    (0xFFFFFEC5, 0xFFFFFF00, 64, "L"),
    (0xFFFFFEC6, 0xFFFFFF00, 64, "A"),
    # n = 10, D = 64, last late t = -49
    (MOD32 - 49, 10, 64, "L"),
    (MOD32 - 48, 10, 64, "A"),
    # t - n = -2^31 reads as the most negative difference, so late
    (1000 + (1 << 31), 1000, 64, "L"),
    # t - n = 2^31 - 1 is far ahead
    (999 + (1 << 31), 1000, 64, "F"),
]


@pytest.mark.parametrize("t,n,horizon,expected", EDGE_TABLE)
def test_classify_table(t, n, horizon, expected):
    assert rules.classify(t, n, horizon) == expected


# sweep every offset around both edges for both horizon limits and wrapping n
@pytest.mark.parametrize("horizon", [64, 1200, 1525])
@pytest.mark.parametrize("n", [5000, 3, 1524, 0xFFFFFFFF, 0xFFFFFE80])
@pytest.mark.parametrize("step", range(-3, 4))
def test_classify_late_edge(horizon, n, step):
    last_late = (n - horizon + 1 + GUARD) % MOD32
    t = (last_late + step) % MOD32
    expected = "L" if step <= 0 else "A"
    assert rules.classify(t, n, horizon) == expected
    assert rules.classify(t, n, horizon, guard=GUARD, future=FUTURE) == expected


@pytest.mark.parametrize("horizon", [64, 1525])
@pytest.mark.parametrize("n", [5000, 0, 0xFFFFFE00, 0xFFFFFF00])
@pytest.mark.parametrize("step", range(-3, 4))
def test_classify_future_edge(horizon, n, step):
    t = (n + FUTURE + step) % MOD32
    expected = "A" if step <= 0 else "F"
    assert rules.classify(t, n, horizon) == expected


def test_classify_guard_and_future_arguments():
    # guard 0 moves the last late slot onto L itself, 937 for D = 64, n = 1000
    assert rules.classify(937, 1000, 64, guard=0) == "L"
    assert rules.classify(938, 1000, 64, guard=0) == "A"
    # future 100 puts the edge at n + 100
    assert rules.classify(1100, 1000, 64, future=100) == "A"
    assert rules.classify(1101, 1000, 64, future=100) == "F"


def entries(result):
    new, collided = result
    return [tuple(e) for e in new], bool(collided)


def test_insert_empty_slot():
    assert entries(rules.slot_insert([], 40, 0x0101)) == ([(40, 0x0101)], False)


def test_insert_smaller_fine_moves_entry0_behind():
    assert entries(rules.slot_insert([(40, 0x0101)], 39, 0x0202)) == \
        ([(39, 0x0202), (40, 0x0101)], False)


def test_insert_larger_fine_goes_to_entry1():
    assert entries(rules.slot_insert([(40, 0x0101)], 41, 0x0202)) == \
        ([(40, 0x0101), (41, 0x0202)], False)


def test_insert_equal_fine_goes_behind():
    assert entries(rules.slot_insert([(40, 0x0101)], 40, 0x0202)) == \
        ([(40, 0x0101), (40, 0x0202)], False)


def test_insert_extreme_fine_values():
    assert entries(rules.slot_insert([(0, 0x0001)], 255, 0x0002)) == \
        ([(0, 0x0001), (255, 0x0002)], False)
    assert entries(rules.slot_insert([(255, 0x0001)], 0, 0x0002)) == \
        ([(0, 0x0002), (255, 0x0001)], False)


@pytest.mark.parametrize("fine", [0, 10, 20, 30, 255])
def test_third_insert_collides_and_leaves_slot(fine):
    full = [(10, 0x0A0A), (20, 0x1414)]
    assert entries(rules.slot_insert(list(full), fine, 0x7777)) == (full, True)


def test_sequence_of_three_inserts():
    # 30 then 10 gives (10, 30), and 20 collides although it lies between
    slot, hit = entries(rules.slot_insert([], 30, 0x0003))
    assert (slot, hit) == ([(30, 0x0003)], False)
    slot, hit = entries(rules.slot_insert(slot, 10, 0x0001))
    assert (slot, hit) == ([(10, 0x0001), (30, 0x0003)], False)
    slot, hit = entries(rules.slot_insert(slot, 20, 0x0002))
    assert (slot, hit) == ([(10, 0x0001), (30, 0x0003)], True)


def test_three_equal_fine_times():
    slot, _ = entries(rules.slot_insert([], 77, 0x0001))
    slot, _ = entries(rules.slot_insert(slot, 77, 0x0002))
    assert slot == [(77, 0x0001), (77, 0x0002)]
    slot, hit = entries(rules.slot_insert(slot, 77, 0x0003))
    assert (slot, hit) == ([(77, 0x0001), (77, 0x0002)], True)

# Ordering buffer, candidate waits and lost ticks

import numpy as np

from l0tp import core, order
from l0tp.model import Model


def every_tick(ticks, counts, low, high):
    # load every tick one by one, as the core does
    table = dict(zip(ticks.tolist(), counts.tolist()))
    held = []
    sender_free = None
    result = {}
    for tick in range(low, high + 1):
        cycle = 2 * (tick - low)
        held = [(release, empty) for release, empty in held if release >= cycle - 1]
        count = table.get(tick, 0)
        if len(held) >= order.SLOTS:
            result[tick] = (False, 0)
            continue
        if count:
            start = cycle + order.SEND_CYCLES
            if sender_free is not None:
                start = max(start, sender_free)
            sender_free = start + count
            held.append((start + count, False))
            result[tick] = (True, start - cycle - order.SEND_CYCLES)
        else:
            held.append((cycle + order.EMPTY_RELEASE_CYCLES, True))
            result[tick] = (True, 0)
    has = np.array([result[t][0] for t in ticks.tolist()], dtype=bool)
    wait = np.array([result[t][1] for t in ticks.tolist()], dtype=np.int64)
    return has, wait


def test_lone_ticks_do_not_wait():
    ticks = np.array([10, 40, 90])
    has, wait = order.Buffer().run(ticks, np.array([10, 4, 1]), 0, 0, 200)
    assert has.all()
    assert wait.tolist() == [0, 0, 0]


def test_four_candidates_a_tick_wait_two_cycles_more_each_tick():
    ticks = np.arange(5, 9)
    has, wait = order.Buffer().run(ticks, np.full(4, 4), 0, 0, 50)
    assert has.all()
    assert wait.tolist() == [0, 2, 4, 6]


def test_full_buffer_loses_whole_ticks():
    # ten candidates a tick fill the eight slots after a few ticks
    ticks = np.arange(20, 40)
    has, wait = order.Buffer().run(ticks, np.full(20, 10), 0, 0, 100)
    assert not has.all()
    assert has[:5].all()
    reference = every_tick(ticks, np.full(20, 10), 0, 100)
    assert has.tolist() == reference[0].tolist()
    assert wait.tolist() == reference[1].tolist()


def test_skipped_empty_ticks_match_loading_every_tick():
    rng = np.random.default_rng(7)
    for _ in range(40):
        low, high = -50, 1500
        ticks = np.unique(rng.integers(low, high + 1, rng.integers(1, 600)))
        counts = rng.integers(1, 11, len(ticks))
        has, wait = order.Buffer().run(ticks, counts, 0, low, high)
        expected_has, expected_wait = every_tick(ticks, counts, low, high)
        assert has.tolist() == expected_has.tolist()
        assert wait[has].tolist() == expected_wait[has].tolist()


def test_buffer_carries_over_to_the_next_run():
    buffer = order.Buffer()
    buffer.run(np.arange(80, 100), np.full(20, 10), 0, 0, 99)
    first = buffer.last_load + 4
    has, wait = buffer.run(np.array([0, 1, 2]), np.array([1, 1, 1]), first, 0, 40)
    assert has.tolist() == [True, False, False]
    assert wait[0] == 58
    has, wait = order.Buffer().run(np.array([0, 1, 2]), np.array([1, 1, 1]), 0, 0, 40)
    assert has.all() and wait.tolist() == [0, 0, 0]


def test_merge_reports_last_member_and_joins():
    size = 4
    candidates = core.Candidates(
        tick=np.array([5, 5, 5, 9]), fine=np.array([10, 20, 200, 10]),
        stream=np.array([0, 1, 2, 0]), entry=np.zeros(size, dtype=np.int64),
        fired=np.ones(size, dtype=np.int64), triggered=np.ones(size, dtype=np.int64),
        control=np.zeros(size, dtype=bool), searched=np.full(size, 31),
        found=np.zeros((5, size), dtype=bool), rfine=np.zeros((5, size), dtype=np.int64),
        rid=np.zeros((5, size), dtype=np.int64), rdiff=np.zeros((5, size), dtype=np.int64))
    triggers, joined = core.merge_candidates(candidates, 64)
    assert joined == 1
    assert triggers.joins.tolist() == [1]
    assert triggers.last.tolist() == [1, 2, 3]




class Stub:
    # the parts of the model that the lost tick check reads
    def __init__(self, lines, lost):
        self.lines = lines
        self.out = type('Out', (), {})()
        self.out.lost_ticks = lost
        self.out.agreed = {}
        self.differences = []

    def trace_lines(self, kind):
        assert kind == 'COVF'
        return self.lines

    def differ(self, kind, text):
        self.differences.append('%s: %s' % (kind, text))

    def agree(self, kind, count=1):
        self.out.agreed[kind] = self.out.agreed.get(kind, 0) + count


def test_lost_ticks_agree_with_the_trace():
    stub = Stub([dict(tick=0x63e, count=4)], [(1, 0x63e, 4)])
    Model.check_lost_ticks(stub)
    assert stub.differences == []
    assert stub.out.agreed == {'COVF': 1}


def test_lost_tick_check_fails_on_a_wrong_line():
    stub = Stub([dict(tick=0x63e, count=3)], [(1, 0x63e, 4)])
    Model.check_lost_ticks(stub)
    assert len(stub.differences) == 2
    stub = Stub([], [(1, 0x63e, 4)])
    Model.check_lost_ticks(stub)
    assert stub.differences == ['COVF: tick 63e lost 4 candidates in the model, none in the RTL']
    stub = Stub([dict(tick=0x10, count=2)], [])
    Model.check_lost_ticks(stub)
    assert stub.differences == ['COVF: tick 10 lost 2 candidates in the RTL, none in the model']


def test_order_cycles_follow_the_window_strobe():
    # centre c is strobed in cycle 2 (c + D + 1) + 1 and loaded four cycles later
    assert order.load_cycle(0, 1200) == 2 * 1201 + 5
    assert order.freeze_cycle(100, 1) == 203
    joins = np.array([0])
    assert order.join_cycles(joins, np.array([0]), np.array([3]), 1200).tolist() == [
        2 * 1201 + 5 + 13 + 3]

# Late-primitive spy: collector, entry and record formats, trace checks

import struct

import numpy as np

from l0tp import formats, model, registers, spy
from l0tp.spy import Collector, Entry

TICK = model.TICK_PS


def entry(stream, t=0x100, fine=0x20, id=0x1234, late=5):
    return Entry(stream, t, fine, id, late)


def fill_fifo(collector, cycle, count):
    # put entries straight into the spy FIFO, as if moved long ago
    for k in range(count):
        item = entry(k % 5, t=k)
        item.entered = cycle
        item.counted = cycle + 1
        collector.fifo.append(item)


# collector


def test_staging_takes_32_entries_of_a_stream_and_refuses_the_next():
    collector = Collector()
    fill_fifo(collector, 0, spy.FIFO_DEPTH)
    decisions = [collector.offer(10 + 2 * k, entry(3, t=k), True) for k in range(40)]
    assert decisions == ['Q'] * 32 + ['R'] * 8
    assert collector.staged(3) == 32
    assert len(collector.fifo) == spy.FIFO_DEPTH


def test_disabled_stream_is_refused_with_room_to_spare():
    collector = Collector()
    assert collector.offer(10, entry(1), False) == 'R'
    assert collector.offer(12, entry(1), True) == 'Q'
    assert collector.held() == 1


def test_entries_on_their_way_count_against_the_staging_fifo():
    # one entry a cycle moves out, but an entry stays on its way for STAGE_CYCLES
    collector = Collector()
    for k in range(spy.STAGING_DEPTH):
        collector.staging[2].append(entry(2, t=k))
        collector.staging[2][-1].ready = 10 ** 6
    assert collector.offer(100, entry(2), True) == 'R'
    collector = Collector()
    for k in range(spy.STAGING_DEPTH - 1):
        collector.staging[2].append(entry(2, t=k))
        collector.staging[2][-1].ready = 10 ** 6
    assert collector.offer(100, entry(2, t=99), True) == 'Q'
    assert collector.offer(101, entry(2, t=98), True) == 'R'


def test_entry_reaches_the_builder_five_cycles_after_its_count():
    # staged in the next cycle, moved in the one after, written two cycles
    # later and counted from the cycle after the write
    collector = Collector()
    collector.offer(50, entry(0), True)
    collector.advance(52)
    assert not collector.fifo and collector.staged(0) == 1
    collector.advance(53)
    assert collector.staged(0) == 0
    assert [(item.entered, item.counted) for item in collector.fifo] == [(54, 55)]
    assert (collector.count(54), collector.count(55)) == (0, 1)


def test_round_robin_serves_streams_in_turn_one_entry_a_cycle():
    collector = Collector()
    for k in range(3):
        for stream in (4, 0, 2):
            collector.offer(10 + 2 * k, entry(stream, t=k), True)
    collector.advance(100)
    order = [(item.stream, item.t) for item in collector.fifo]
    assert order == [(0, 0), (2, 0), (4, 0), (0, 1), (2, 1), (4, 1), (0, 2), (2, 2), (4, 2)]
    cycles = [item.entered for item in collector.fifo]
    assert cycles == sorted(cycles) and len(set(cycles)) == len(cycles)


def test_round_robin_goes_on_after_the_stream_served_last():
    collector = Collector()
    collector.offer(10, entry(3), True)
    collector.advance(30)
    for stream in (1, 4, 2):
        collector.offer(40, entry(stream), True)
    collector.advance(60)
    assert [item.stream for item in collector.fifo] == [3, 4, 1, 2]


def test_full_spy_fifo_stops_the_round_robin_and_backs_up_into_staging():
    collector = Collector()
    fill_fifo(collector, 0, spy.FIFO_DEPTH - 2)
    for k in range(40):
        collector.offer(10 + 2 * k, entry(1, t=k), True)
    assert len(collector.fifo) == spy.FIFO_DEPTH
    assert collector.staged(1) == spy.STAGING_DEPTH
    available, own, taken = collector.take(200, 8)
    assert (available, own, len(taken)) == (spy.FIFO_DEPTH, 8, 8)
    collector.advance(201)
    # the take's cycle started with a full FIFO, so nothing moved in it
    assert len(collector.fifo) == spy.FIFO_DEPTH - 8
    collector.advance(209)
    assert len(collector.fifo) == spy.FIFO_DEPTH
    assert [item.t for item in collector.fifo][-8:] == list(range(2, 10))


def test_entries_staged_before_the_cut_move_ahead_of_later_ones():
    collector = Collector()
    fill_fifo(collector, 0, spy.FIFO_DEPTH)
    for k in range(3):
        collector.offer(10 + 2 * k, entry(4, t=k), True)
    collector.advance(100)
    collector.sort_from(100)

    # stream 0 comes first in the round-robin, but its entry was queued in the cut cycle
    collector.offer(100, entry(0, t=7), True)
    collector.take(100, 8)
    collector.advance(120)
    assert [(item.stream, item.t) for item in collector.fifo][-4:] == \
        [(4, 0), (4, 1), (4, 2), (0, 7)]
    assert collector.old == [0] * spy.STREAMS


def test_take_counts_the_fifo_at_the_start_of_its_cycle():
    collector = Collector()
    collector.offer(10, entry(0, t=1), True)
    collector.offer(12, entry(0, t=2), True)
    available, own, taken = collector.take(14, 3)
    assert (available, own, taken) == (0, 0, [])
    available, own, taken = collector.take(15, 3)
    assert (available, own, [item.t for item in taken]) == (1, 1, [1])
    available, own, taken = collector.take(16, 3)
    assert (available, own, taken) == (0, 0, [])
    available, own, taken = collector.take(17, 3)
    assert (available, [item.t for item in taken]) == (1, [2])


def test_take_of_a_given_count_follows_it():
    collector = Collector()
    fill_fifo(collector, 0, 5)
    available, own, taken = collector.take(10, 3, count=1)
    assert (available, own, len(taken)) == (5, 3, 1)
    assert len(collector.fifo) == 4


def test_reset_discards_staging_fifo_and_entries_on_their_way():
    collector = Collector()
    fill_fifo(collector, 0, 7)
    collector.offer(100, entry(2), True)
    collector.offer(100, entry(3), True)
    assert collector.reset(101) == 9
    assert collector.held() == 0
    assert collector.offer(110, entry(4), True) == 'Q'
    collector.advance(200)
    assert [item.stream for item in collector.fifo] == [4]


def test_queued_before_counts_staging_fifo_and_entries_on_their_way():
    collector = Collector()
    fill_fifo(collector, 0, spy.FIFO_DEPTH)
    for k in range(3):
        collector.offer(10 + 2 * k, entry(2, t=k), True)
    collector.advance(20)
    assert collector.count() == spy.FIFO_DEPTH
    assert collector.queued_before(14) == spy.FIFO_DEPTH + 2
    assert collector.queued_before(15) == spy.FIFO_DEPTH + 3


def test_last_empty_follows_every_held_entry():
    # held from the cycle after its count, in staging, on its way and in the FIFO
    collector = Collector()
    collector.offer(10, entry(0), True)
    collector.advance(100)
    assert collector.last_empty == 10
    collector.take(120, 8)
    collector.advance(130)
    assert collector.last_empty == 130


# entries and records


def test_lateness_is_zero_on_the_edge_and_saturates():
    # D = 1200 at now 5000: L = 3801, the edge is L + G = 3805
    assert spy.lateness(3805, 5000, 1200) == 0
    assert spy.lateness(3800, 5000, 1200) == 5
    assert spy.lateness(3805 - 0x10000, 5000, 1200) == 0xFFFF
    assert spy.lateness(3805 - 0x20000, 5000, 1200) == 0xFFFF
    assert spy.lateness(0xFFFFFFF0, 10, 64) == 10 - 64 + 1 + 4 + 16


def test_entry_layout():
    data = formats.spy_entry(3, 0x89ABCDEF, 0x7F, 0x1234, 0x0456)
    assert data == bytes.fromhex("037f123489abcdef0456")
    assert formats.spy_entry(1, 5, 2, 3, 0x12345)[8:] == b"\xff\xff"
    parsed = formats.parse_spy_entries(data, 1)[0]
    assert parsed == dict(stream=3, fine=0x7F, id=0x1234, t=0x89ABCDEF, late=0x0456)


def test_trigger_record_carries_entries_in_bytes_60_to_95():
    entries = [formats.spy_entry(k, 0x100 + k, k, 0x1000 + k, 7 * k) for k in range(2)]
    trigger = dict(tick=0x10, fine=1, reference=0, triggered=1, fired=1, control=False,
                   results=[None] * 5)
    record = formats.trigger_record(trigger, 4, 2, 'A', entries)
    assert len(record) == 96
    assert record[60:64] == b"\x02\x00\x00\x00"
    assert record[64:84] == b"".join(entries)
    assert record[84:96] == bytes(12)
    assert record[:60] == formats.trigger_record(trigger, 4, 2, 'A')[:60]
    parsed = formats.parse_record(record)
    assert parsed['spy_count'] == 2 and parsed['spy'][1]['id'] == 0x1001
    assert formats.trigger_record(trigger, 4, 2, 'A')[60:] == bytes(36)


def test_trigger_tail_refuses_four_entries():
    entries = [formats.spy_entry(0, 0, 0, 1, 0)] * 4
    try:
        formats.trigger_tail(entries)
    except ValueError:
        return
    raise AssertionError('four entries accepted')


# hand-assembled spy record: two entries, seq 0x01020304, burst 0x12345, B,
# end of burst and TTC loss
SPY_RECORD = bytes.fromhex(
    "03"          # type
    "30"          # TTC loss, end of burst
    "02"          # count
    "0b"          # variant
    "01020304"
    "2345"
    "000000000000"
    "02101111000000200003"
    "04ff2222ffffffff0000"
) + bytes(60)


def test_spy_record_layout():
    entries = [formats.spy_entry(2, 0x20, 0x10, 0x1111, 3),
               formats.spy_entry(4, 0xFFFFFFFF, 0xFF, 0x2222, 0)]
    record = formats.spy_record(entries, 0x01020304, 0x12345, 'B', True, True)
    for offset in range(96):
        assert (offset, record[offset]) == (offset, SPY_RECORD[offset])
    parsed = formats.parse_record(record)
    assert (parsed['type'], parsed['count'], parsed['seq'], parsed['burst']) == \
        (3, 2, 0x01020304, 0x2345)
    assert parsed['end_of_burst'] == 1 and parsed['ttc_loss'] == 1
    assert [item['stream'] for item in parsed['spy']] == [2, 4]
    plain = formats.spy_record(entries[:1], 0, 1, 'A')
    assert plain[1] == 0 and plain[2] == 1 and plain[3] == 0x0A and plain[26:] == bytes(70)


def test_spy_record_needs_one_to_eight_entries():
    for count in (0, 9):
        try:
            formats.spy_record([formats.spy_entry(0, 0, 0, 1, 0)] * count, 0, 1, 'A')
        except ValueError:
            continue
        raise AssertionError('%d entries accepted' % count)


def test_spy_registers_and_reset_values():
    words = registers.default_words()
    assert words[registers.REG_SPY_INTERVAL] == 288
    assert [words[registers.REG_SPY_CFG + j] for j in range(5)] == [0x320] * 5
    config = registers.decode(words)
    assert config['spy_enable'] == [0] * 5 and config['spy_flush'] == [800] * 5
    config['spy_enable'] = [1, 0, 1, 0, 0]
    config['spy_flush'] = [100, 200, 300, 400, 0xFFFF]
    config['spy_interval'] = 5
    words = registers.encode(config)
    assert words[registers.REG_SPY_CFG] == 0x10064
    assert words[registers.REG_SPY_CFG + 4] == 0xFFFF
    assert words[registers.REG_SPY_INTERVAL] == 5
    assert registers.decode(words)['spy_enable'] == [1, 0, 1, 0, 0]
    assert registers.field_mask(registers.REG_SPY_CFG + 2) == 0x1FFFF
    assert registers.scaler_name(16 * 2 + 13) == 'stream2_spy_queued'
    assert registers.scaler_name(0x95) == 'spy_discarded'


# trace checks against a small burst


class Stimulus:
    def __init__(self):
        self.events = [(0, 'SOB', None), (10 ** 12, 'END', None)]
        self.clocks = dict(TTC=0.0, OSC=0.0, RXC={})

    def frames(self):
        return iter(())


class Trace:
    def __init__(self, **kinds):
        self.kinds = kinds

    def lines(self, kind):
        return self.kinds.get(kind, [])


def late_burst(times, stream=1, enable=1, flush=800, interval=288):
    # one burst from ps 0 with late primitives of one stream at the given ticks
    config = registers.decode(registers.default_words())
    config['spy_enable'] = [enable] * 5
    config['spy_flush'] = [flush] * 5
    config['spy_interval'] = interval
    burst = model.Burst(1, 0.0, config)
    count = len(times)
    n = np.array(times, dtype=np.int64)
    t = n - 1300
    prims = model.Primitives(t.astype(np.uint32), np.full(count, 9, dtype=np.uint8),
                             np.arange(1, count + 1, dtype=np.uint16), n,
                             np.zeros(count, dtype=np.uint32))
    prims.decision = np.full(count, ord('L'), dtype=np.uint8)
    burst.streams[stream] = prims
    return burst


def spy_line(burst, stream, k, decision, number=1):
    prims = burst.streams[stream]
    n = int(prims.n[k])
    cycle = 2 * (n - model.SOB_OFFSET) + spy.COUNT_CYCLES
    return dict(ps=cycle * TICK / 2, line=number, stream=stream, t=int(prims.t[k]),
                fine=int(prims.fine[k]), id=int(prims.id[k]),
                late=spy.lateness(int(prims.t[k]), n, burst.config['horizon']),
                decision=decision, now=n + spy.COUNT_CYCLES // 2, phase=spy.COUNT_CYCLES % 2)


def take_line(cycle, record, count, number=100):
    return dict(ps=cycle * TICK / 2, line=number, now=0, phase=0, record=record, count=count)


def run_spy(burst, spy_lines, take_lines, discards=()):
    base = model.Model(Stimulus(), 'A')
    base.trace = Trace(SPY=spy_lines, SPYTAKE=take_lines, SPYDISC=list(discards))
    base.out.bursts = [burst]
    base.deferred = []
    base.end_ps = 10 ** 9
    checker = spy.Spy(base)
    checker.run()
    if burst.close_ps is not None:
        # the copy follows the end-of-burst spy records
        burst.close_ps += 1000 * TICK
    for item in base.deferred:
        base.count_now(*item)
    return base, checker


def kinds(base, kind):
    return [text for text in base.out.differences if text.startswith(kind + ':')]


def written(tick):
    # the cycle in which the entry of a late primitive classified at tick enters the spy FIFO
    return 2 * (tick - model.SOB_OFFSET) + 1 + 4


def test_queued_entry_in_a_spy_record_after_its_flush_time():
    burst = late_burst([2000, 2010])
    lines = [spy_line(burst, 1, 0, 'Q'), spy_line(burst, 1, 1, 'Q')]
    take = take_line(written(2000) + 1601, 'S', 2)
    base, checker = run_spy(burst, lines, [take])
    assert base.out.differences == []
    assert burst.counters[16 + registers.SC_SPY_QUEUED] == 2
    assert burst.counters[16 + registers.SC_SPY_REFUSED] == 0
    record = checker.records[0]
    assert record['kind'] == 'S' and len(record['entries']) == 2
    assert record['data'][2] == 2 and record['data'][16] == 1


def test_spy_record_before_the_flush_time_is_a_difference():
    # the flush time is seen two cycles late, so 1601 cycles is the least
    burst = late_burst([2000])
    base, _ = run_spy(burst, [spy_line(burst, 1, 0, 'Q')],
                      [take_line(written(2000) + 1600, 'S', 1)])
    assert len(kinds(base, 'SPYTAKE')) == 1
    assert 'waited' in kinds(base, 'SPYTAKE')[0]


def test_spy_records_closer_than_the_interval_are_a_difference():
    burst = late_burst([2000 + 20 * k for k in range(12)], flush=10, interval=100)
    lines = [spy_line(burst, 1, k, 'Q') for k in range(12)]
    start = 2 * (2240 - 4) + 40
    takes = [take_line(start, 'S', 8, 100), take_line(start + 150, 'S', 4, 101)]
    base, _ = run_spy(burst, lines, takes)
    assert len(kinds(base, 'SPYTAKE')) == 1 and 'interval' in kinds(base, 'SPYTAKE')[0]
    takes = [take_line(start, 'S', 8, 100), take_line(start + 199, 'S', 4, 101)]
    base, _ = run_spy(late_burst([2000 + 20 * k for k in range(12)], flush=10, interval=100),
                      lines, takes)
    assert base.out.differences == []


def test_wrong_decision_and_count_are_differences():
    # the model follows the RTL's decision after reporting it, so the take agrees
    burst = late_burst([2000, 2002], enable=0)
    lines = [spy_line(burst, 1, 0, 'R'), spy_line(burst, 1, 1, 'Q', 2)]
    base, _ = run_spy(burst, lines, [take_line(2 * 2002 + 2000, 'S', 1)])
    assert len(kinds(base, 'SPY')) == 1 and 'model R' in kinds(base, 'SPY')[0]
    assert kinds(base, 'SPYTAKE') == []
    assert burst.counters[16 + registers.SC_SPY_REFUSED] == 1
    assert burst.counters[16 + registers.SC_SPY_QUEUED] == 1
    burst = late_burst([2000])
    take = take_line(2 * (2000 - 4) + 2000, 'S', 2)
    base, _ = run_spy(burst, [spy_line(burst, 1, 0, 'Q')], [take])
    assert len(kinds(base, 'SPYTAKE')) == 1 and 'model 1' in kinds(base, 'SPYTAKE')[0]


def test_wrong_lateness_or_count_cycle_is_a_difference():
    burst = late_burst([2000])
    line = spy_line(burst, 1, 0, 'Q')
    line['late'] += 1
    base, _ = run_spy(burst, [line], [take_line(10 ** 5, 'S', 1)])
    assert len(kinds(base, 'SPY')) == 1 and 'lateness' in kinds(base, 'SPY')[0]
    line = spy_line(burst, 1, 0, 'Q')
    line['phase'] ^= 1
    base, _ = run_spy(late_burst([2000]), [line], [take_line(10 ** 5, 'S', 1)])
    assert len(kinds(base, 'SPY')) == 1 and 'cycles after' in kinds(base, 'SPY')[0]


def test_missing_spy_line_is_a_difference():
    burst = late_burst([2000, 2004])
    base, _ = run_spy(burst, [spy_line(burst, 1, 0, 'R')], [])
    assert any('2 late primitives' in text for text in kinds(base, 'SPY'))


def test_end_of_burst_series_takes_every_entry_present():
    burst = late_burst([2000 + 2 * k for k in range(20)])
    burst.close_ps = 3000 * TICK
    lines = [spy_line(burst, 1, k, 'Q', k) for k in range(20)]
    boundary = 2 * 3000
    takes = [take_line(boundary, 'E', 8, 100), take_line(boundary + 25, 'E', 8, 101),
             take_line(boundary + 50, 'E', 4, 102)]
    base, checker = run_spy(burst, lines, takes)
    assert base.out.differences == []
    assert [len(record['entries']) for record in checker.records] == [8, 8, 4]
    assert all(record['data'][1] == 0x10 for record in checker.records)
    assert [record['seq'] for record in checker.records] == [0, 1, 2]
    assert burst.counters[registers.SC_SPY_RECORDS] == 3


def test_end_of_burst_series_that_leaves_entries_behind_is_a_difference():
    burst = late_burst([2000 + 2 * k for k in range(20)])
    burst.close_ps = 3000 * TICK
    lines = [spy_line(burst, 1, k, 'Q', k) for k in range(20)]
    boundary = 2 * 3000
    takes = [take_line(boundary, 'E', 8, 100), take_line(boundary + 25, 'E', 8, 101)]
    base, _ = run_spy(burst, lines, takes)
    assert len(kinds(base, 'SPYTAKE')) == 1 and '4 entries short' in kinds(base, 'SPYTAKE')[0]


def test_end_of_burst_series_takes_the_staging_fifo_too():
    # 600 late primitives a tick apart: 512 fill the spy FIFO, 32 wait in staging
    times = [2000 + k for k in range(600)]
    lines = [spy_line(late_burst(times), 1, k, 'Q' if k < 544 else 'R', k) for k in range(600)]
    boundary = 2 * 3000
    takes = [take_line(boundary + 25 * k, 'E', 8, 1000 + k) for k in range(68)]
    burst = late_burst(times)
    burst.close_ps = 3000 * TICK
    base, checker = run_spy(burst, lines, takes)
    assert base.out.differences == []
    assert sum(len(record['entries']) for record in checker.records) == 544
    burst = late_burst(times)
    burst.close_ps = 3000 * TICK
    base, _ = run_spy(burst, lines, takes[:64])
    assert len(kinds(base, 'SPYTAKE')) == 1 and '32 entries short' in kinds(base, 'SPYTAKE')[0]


def test_boundary_without_series_must_find_the_fifo_empty():
    burst = late_burst([2000, 2002])
    burst.close_ps = 3000 * TICK
    lines = [spy_line(burst, 1, 0, 'Q'), spy_line(burst, 1, 1, 'Q')]
    base, _ = run_spy(burst, lines, [])
    assert len(kinds(base, 'SPYTAKE')) == 1 and 'no end-of-burst' in kinds(base, 'SPYTAKE')[0]
    burst = late_burst([2000, 2002], enable=0)
    burst.close_ps = 3000 * TICK
    base, _ = run_spy(burst, [spy_line(burst, 1, 0, 'R'), spy_line(burst, 1, 1, 'R')], [])
    assert base.out.differences == []


def test_core_reset_discards_and_counts_the_entries():
    from l0tp import stops
    burst = late_burst([2000 + 2 * k for k in range(6)])
    lines = [spy_line(burst, 1, k, 'Q', k) for k in range(6)]
    stop = stops.Stop('core_reset', 2 * 2100 * TICK / 2)
    base = model.Model(Stimulus(), 'A')
    base.stops = [stop]
    burst.stop = stop
    burst.hold_ps = stop.ps
    for count, expected in ((6, []), (5, ['SPYDISC'])):
        base.trace = Trace(SPY=lines, SPYTAKE=[], SPYDISC=[dict(ps=stop.ps + TICK, line=9,
                                                               count=count)])
        base.out.bursts = [burst]
        burst.counters[:] = 0
        base.out.differences = []
        base.deferred = []
        base.end_ps = 10 ** 9
        spy.Spy(base).run()
        for item in base.deferred:
            base.count_now(*item)
        assert [text.split(':')[0] for text in base.out.differences] == expected
        assert burst.counters[registers.SC_SPY_DISCARDED] == 6
        assert burst.counters[16 + registers.SC_SPY_QUEUED] == 6


def test_trigger_takes_fill_record_tails_in_order():
    burst = late_burst([2000 + 2 * k for k in range(5)])
    lines = [spy_line(burst, 1, k, 'Q', k) for k in range(5)]

    class View(dict):
        def __init__(self, index):
            super().__init__(tick=index, fine=0)
            self.table = burst
            self.index = index

    burst.records = [View(k) for k in range(4)]
    first = 2 * (2008 - 4) + 20
    takes = [take_line(first, 'T', 3, 100), take_line(first + 25, 'T', 2, 101),
             take_line(first + 50, 'T', 0, 102), take_line(first + 75, 'T', 0, 103)]
    base, checker = run_spy(burst, lines, takes)
    assert base.out.differences == []
    tails = [checker.tail(view) for view in burst.records]
    assert [tail[0] for tail in tails] == [3, 2, 0, 0]
    ids = [struct.unpack('>H', tail[6:8])[0] for tail in tails[:2]]
    assert ids == [1, 4]
    base, checker = run_spy(burst, lines, takes[:3])
    assert len(kinds(base, 'SPYTAKE')) == 1 and 'no T line' in kinds(base, 'SPYTAKE')[0]


class Outputs:
    # farm frames on the wire, one trigger record each
    def __init__(self, counts, burst_number=1):
        self.tx = {5: []}
        trigger = dict(tick=1, fine=0, reference=0, triggered=1, fired=1, control=False,
                       results=[None] * 5)
        for seq, count in enumerate(counts):
            entries = [formats.spy_entry(0, 0, 0, 1, 0)] * count
            record = formats.trigger_record(trigger, seq, burst_number, 'A', entries)
            self.tx[5].append(dict(data=formats.farm_frame([record], False, seq, burst_number)))


def test_trigger_takes_go_to_the_records_that_carry_entries_on_the_wire():
    # the RTL prints no T line for a record that takes nothing
    burst = late_burst([2000 + 2 * k for k in range(5)])
    lines = [spy_line(burst, 1, k, 'Q', k) for k in range(5)]

    class View(dict):
        def __init__(self, index):
            super().__init__(tick=index, fine=0, seq=index)
            self.table = burst
            self.index = index

    burst.records = [View(k) for k in range(4)]
    first = 2 * (2008 - 4) + 20
    takes = [take_line(first + 25, 'T', 3, 100), take_line(first + 75, 'T', 2, 101)]
    base = model.Model(Stimulus(), 'A')
    base.trace = Trace(SPY=lines, SPYTAKE=takes, SPYDISC=[])
    base.outputs = Outputs([0, 3, 0, 2])
    base.out.bursts = [burst]
    base.deferred = []
    base.end_ps = 10 ** 9
    checker = spy.Spy(base)
    checker.run()
    assert base.out.differences == []
    assert [checker.tail(view)[0] for view in burst.records] == [0, 3, 0, 2]
    base.outputs = Outputs([0, 3, 2, 0])
    base.out.differences = []
    checker = spy.Spy(base)
    checker.run()
    assert [checker.tail(view)[0] for view in burst.records] == [0, 3, 2, 0]
    base.outputs = Outputs([0, 3, 2, 1])
    base.out.differences = []
    spy.Spy(base).run()
    assert len(kinds(base, 'SPYTAKE')) == 1 and 'no T line' in kinds(base, 'SPYTAKE')[0]


def test_core_reset_prints_its_line_with_no_entries_too():
    from l0tp import stops
    burst = late_burst([2000], enable=0)
    stop = stops.Stop('core_reset', 2 * 2100 * TICK / 2)
    burst.stop = stop
    burst.hold_ps = stop.ps
    for discards, expected in (([], ['SPYDISC']), ([dict(ps=stop.ps, line=9, count=0)], [])):
        base = model.Model(Stimulus(), 'A')
        base.stops = [stop]
        base.trace = Trace(SPY=[spy_line(burst, 1, 0, 'R')], SPYTAKE=[], SPYDISC=discards)
        base.out.bursts = [burst]
        base.deferred = []
        base.end_ps = 10 ** 9
        spy.Spy(base).run()
        assert [text.split(':')[0] for text in base.out.differences] == expected


def test_flush_time_is_judged_on_the_head_of_two_cycles_before():
    # a trigger record takes the due head, and a spy record starts in the next
    # cycle on the flag that this head set
    burst = late_burst([2000, 3000], flush=500)

    class View(dict):
        def __init__(self, index):
            super().__init__(tick=index, fine=0)
            self.table = burst
            self.index = index

    burst.records = [View(0), View(1)]
    lines = [spy_line(burst, 1, 0, 'Q'), spy_line(burst, 1, 1, 'Q', 2)]
    second = written(3000)
    takes = [take_line(second, 'T', 1, 100), take_line(second + 1, 'S', 1, 101),
             take_line(second + 100, 'T', 0, 102)]
    base, _ = run_spy(burst, lines, takes)
    assert base.out.differences == []
    takes[1] = take_line(second + 3, 'S', 1, 101)
    records = burst.records
    burst = late_burst([2000, 3000], flush=500)
    burst.records = records
    base, _ = run_spy(burst, lines, takes)
    assert len(kinds(base, 'SPYTAKE')) == 1 and 'waited' in kinds(base, 'SPYTAKE')[0]

# Trigger records behind the end-of-burst marker

import shutil

import pytest

from l0tp import formats, generator, model, registers
from l0tp.spy import SpyRecord
from l0tp.files import load_stimulus

import netframes as nf

CASE = nf.ROOT_CASES / "eob_with_beam.yaml"


@pytest.fixture(scope="module")
def predicted(build_dir):
    out = build_dir / "eob_with_beam"
    shutil.rmtree(out, ignore_errors=True)
    generator.generate(generator.load_case(str(CASE)), str(out))
    base = model.Model(load_stimulus(str(out)), 'A')
    base.run()
    return base


def test_marker_lies_in_phase_1_of_the_tick_past_the_grace(predicted):
    first = predicted.out.bursts[0]
    swept = first.eob_now + first.config['horizon'] + first.config['eob_grace'] + 2
    start = predicted.ps_at(first, swept)
    assert first.marker_ps == start + 0.75 * predicted.tick_ps


def test_trigger_near_the_marker_without_a_line_is_reported(predicted):
    # the estimate alone cannot tell on which side of the marker it met the queue
    assert any('from the end-of-burst marker of burst 1, without a TQ line' in text
               for text in predicted.out.differences)


def test_records_split_at_the_marker(predicted):
    first = predicted.out.bursts[0]
    records = first.records
    saved = first.marker_ps
    try:
        first.marker_ps = records[-2]['queue_ps']
        assert predicted.trigger_split(first) == len(records) - 1
        first.marker_ps = None
        assert predicted.trigger_split(first) == len(records)
    finally:
        first.marker_ps = saved


def test_trigger_and_spy_records_behind_the_marker_keep_builder_order(predicted):
    first = predicted.out.bursts[0]
    records = list(first.records)
    saved = first.marker_ps
    ahead_spy = SpyRecord(end_of_burst=True, ps=0.0, after_marker=None)
    late_spy = SpyRecord(end_of_burst=False, ps=0.0, after_marker=None)
    after = [dict(count=2, records=[b'\x01', b'\x03'])]
    found = len(predicted.out.differences)
    try:
        # the last trigger and one spy record are written after the marker
        first.marker_ps = records[-1]['queue_ps'] - 1
        items = records[:-1] + [ahead_spy, records[-1], late_spy]
        frames = dict(main=[dict(count=len(records))], after=after, series=[{}])
        ahead, behind = predicted.marker_split(first, items, frames)
        assert [item.index for item in ahead[:-1]] == [item.index for item in records[:-1]]
        assert ahead[-1] is ahead_spy
        assert behind[0].index == records[-1].index and behind[1] is late_spy
        assert len(predicted.out.differences) == found

        # a record behind the marker ahead of the scaler series, and one out of order
        late_spy['after_marker'] = None
        frames['main'] = [dict(count=len(records) + 1)]
        predicted.marker_split(first, items, frames)
        assert any('leaves ahead of the scaler series' in text
                   for text in predicted.out.differences[found:])
        late_spy['after_marker'] = None
        frames['main'] = [dict(count=len(records))]
        items = records[:-1] + [records[-1], ahead_spy, late_spy]
        predicted.marker_split(first, items, frames)
        assert any('ahead of the end-of-burst marker follow one behind it' in text
                   for text in predicted.out.differences[found:])
    finally:
        first.marker_ps = saved
        del predicted.out.differences[found:]


def test_records_behind_the_marker_leave_after_the_scaler_records(predicted):
    first = predicted.out.bursts[0]
    last = first.records[-1]
    saved = first.marker_ps, last['queue_ps'], list(predicted.out.tx[5])
    try:
        # put the last record of burst 1 behind its marker and pack the farm again
        first.marker_ps = last['queue_ps'] - 1
        predicted.out.tx[5] = []
        for burst in predicted.out.bursts:
            burst.counters[registers.SC_FARM_RECORDS] = 0
            burst.counters[registers.SC_FARM_FRAMES] = 0
            burst.after[:] = 0
        predicted.deferred = []
        predicted.farm()
        frames = [formats.parse_farm_frame(item['data'])
                  for item in sorted(predicted.out.tx[5], key=lambda item: item['ps'])
                  if formats.parse_farm_frame(item['data'])['burst'] == 1]
        kinds = [frame['records'][0][0] for frame in frames]
        assert kinds[-2:] == [0x02, 0x01]
        behind = frames[-1]
        assert behind['count'] == 1 and behind['seq'] == 0
        assert formats.parse_record(behind['records'][0])['seq'] == len(first.records) - 1
        assert first.bank[registers.SC_FARM_RECORDS] == len(first.records) - 1
    finally:
        first.marker_ps, _, predicted.out.tx[5] = saved


def test_farm_event_behind_the_marker_counts_by_the_next_sob(predicted):
    first, second = predicted.out.bursts[:2]
    index = registers.SC_FARM_RECORDS
    clear = second.sob_ps + predicted.ticks(model.LOCAL_FREEZE_TICKS)
    old, new = int(first.after[index]), int(second.counters[index])
    predicted.count_behind(first, clear - predicted.ticks(10), index)
    assert (int(first.after[index]), int(second.counters[index])) == (old + 1, new)
    predicted.count_behind(first, clear + predicted.ticks(10), index)
    assert (int(first.after[index]), int(second.counters[index])) == (old + 1, new + 1)
    predicted.count_behind(first, clear + predicted.ticks(1), index)
    assert any('from the clear at the next SOB' in text for text in predicted.out.differences)


@pytest.fixture(scope="module")
def next_burst(build_dir):
    out = build_dir / "farm_frame_next_burst"
    shutil.rmtree(out, ignore_errors=True)
    generator.generate(generator.load_case(str(nf.ROOT_CASES / "farm_frame_next_burst.yaml")),
                       str(out))
    base = model.Model(load_stimulus(str(out)), 'A')
    base.run()
    return base


def test_frame_behind_the_marker_closes_before_the_next_burst(next_burst):
    # with FARM_FLUSH at 6000 ticks the first record of burst 2 comes before the flush time
    first = next_burst.out.bursts[0]
    release = next_burst.next_burst_release(first)
    records = [dict(release_ps=first.marker_ps)]
    flush = next_burst.flush_close(first.marker_ps)
    assert first.marker_ps < release < flush
    (_, _, close), = next_burst.flush_groups(records, 0, 1, first.marker_ps, release)
    assert close == release + next_burst.ticks(model.FARM_LATENCY_TICKS)
    (_, _, close), = next_burst.flush_groups(records, 0, 1, first.marker_ps)
    assert close == flush + next_burst.ticks(model.FARM_LATENCY_TICKS)
    assert next_burst.next_burst_release(next_burst.out.bursts[-1]) == float('inf')

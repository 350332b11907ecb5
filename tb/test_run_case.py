# Checks of the case runner's own decoders

import os
import struct
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'model'))

import run_case  # noqa: E402
from l0tp import formats  # noqa: E402

HOST_MAC = bytes.fromhex('024c30000200')
HOST_IP = bytes([10, 48, 2, 1])


def bank(accepted, swept, collisions, loss=0):
    scalers = [0] * 0x100
    for stream in range(5):
        scalers[16 * stream + run_case.SC_PRIM_RECEIVED] = accepted[stream]
        scalers[16 * stream + run_case.SC_PRIM_ACCEPTED] = accepted[stream]
        scalers[16 * stream + run_case.SC_PRIM_SWEPT] = swept[stream]
        scalers[16 * stream + run_case.SC_PRIM_COLLISION] = collisions[stream]
    scalers[run_case.SC_TTC_LOSS_EVENTS] = loss
    return scalers


def write_readback(out_dir, scalers):
    lines = []
    for first in range(0, len(scalers), 64):
        words = scalers[first:first + 64]
        request = formats.register_request(7, formats.OPCODE_READ, 0x2000 + first, len(words),
                                           HOST_MAC, HOST_IP, 0xC350)[42:50]
        frame = formats.register_response(request, 0, words, HOST_MAC, HOST_IP, 0xC350)
        lines.append('%d %s\n' % (1000 * first, frame.hex()))
    (out_dir / 'tx6.txt').write_text(''.join(lines))
    (out_dir / 'tx5.txt').write_text('')


def write_farm(out_dir, scalers, flags=0):
    records = []
    count = (len(scalers) + 19) // 20
    for index in range(count):
        records.append(formats.scaler_record(index, count, 1, 20 * index,
                                             scalers[20 * index:20 * index + 20],
                                             sob_without_eob=bool(flags & 1),
                                             ttc_loss=bool(flags & 2)))
    frame = formats.farm_frame(records, True, 0, 1)
    (out_dir / 'tx5.txt').write_text('5000 %s\n' % frame.hex())
    (out_dir / 'tx6.txt').write_text('')


def test_readback_holds(tmp_path):
    write_readback(tmp_path, bank([10, 9, 8, 7, 6], [9, 9, 6, 7, 6], [1, 0, 2, 0, 0]))
    ok, lines = run_case.check_conservation(str(tmp_path))
    assert ok, lines


def test_readback_broken(tmp_path):
    write_readback(tmp_path, bank([10, 9, 8, 7, 6], [9, 8, 6, 7, 6], [1, 0, 2, 0, 0]))
    ok, lines = run_case.check_conservation(str(tmp_path))
    assert not ok
    assert any('stream 1 accepted = swept + collisions broken, 9 and 8' in line for line in lines)


def test_farm_records_broken(tmp_path):
    write_farm(tmp_path, bank([5, 5, 5, 5, 5], [5, 5, 5, 5, 4], [0, 0, 0, 0, 0]))
    ok, lines = run_case.check_conservation(str(tmp_path))
    assert not ok
    assert any('stream 4' in line for line in lines)


def test_flagged_burst_alone_is_not_enough(tmp_path):
    write_farm(tmp_path, bank([5, 5, 5, 5, 5], [1, 5, 5, 5, 5], [0, 0, 0, 0, 0]), flags=2)
    ok, lines = run_case.check_conservation(str(tmp_path))
    assert not ok
    assert 'no end-of-burst scalers to check' in lines


def test_empty_burst_is_not_enough(tmp_path):
    write_readback(tmp_path, bank([0] * 5, [0] * 5, [0] * 5))
    ok, lines = run_case.check_conservation(str(tmp_path))
    assert not ok
    assert 'no end-of-burst scalers to check' in lines


def test_no_scalers(tmp_path):
    (tmp_path / 'tx5.txt').write_text('')
    (tmp_path / 'tx6.txt').write_text('')
    ok, _ = run_case.check_conservation(str(tmp_path))
    assert not ok


def test_empty_bank_holds(tmp_path):
    write_readback(tmp_path, [0] * 0x100)
    ok, lines = run_case.check_empty_bank(str(tmp_path))
    assert ok, lines


def test_empty_bank_with_a_count(tmp_path):
    scalers = [0] * 0x100
    scalers[16 * 2 + run_case.SC_PRIM_ACCEPTED] = 3
    write_readback(tmp_path, scalers)
    ok, lines = run_case.check_empty_bank(str(tmp_path))
    assert not ok
    assert any('index 27 is 3' in line for line in lines)


def test_empty_bank_needs_every_word(tmp_path):
    write_readback(tmp_path, [0] * 0xA0)
    ok, lines = run_case.check_empty_bank(str(tmp_path))
    assert not ok
    assert any('2 words missing' in line for line in lines)


def test_empty_bank_without_a_readback(tmp_path):
    write_farm(tmp_path, [0] * 0x100)
    ok, lines = run_case.check_empty_bank(str(tmp_path))
    assert not ok
    assert 'no read-back of the end-of-burst bank' in lines
    assert any('no burst was to be copied' in line for line in lines)


def test_unknown_case_key(tmp_path):
    case = tmp_path / 'bad.yaml'
    case.write_text('seed: 1\nduration_us: 10\nregister_write: []\n')
    with pytest.raises(ValueError, match='register_write'):
        run_case.load_case(str(case))



def test_trigger_path_broken(tmp_path):
    scalers = bank([5, 5, 5, 5, 5], [5, 5, 5, 5, 5], [0] * 5)
    scalers[run_case.SC_TRIGGERS] = 4
    scalers[run_case.SC_TTC_SENT] = 3
    scalers[run_case.SC_FARM_RECORDS] = 3
    write_readback(tmp_path, scalers)
    ok, lines = run_case.check_conservation(str(tmp_path))
    assert not ok
    assert any('triggers = queue drops + outcomes broken, 4 and 3' in line for line in lines)


def test_candidates_broken(tmp_path):
    scalers = bank([5, 5, 5, 5, 5], [5, 5, 5, 5, 5], [0] * 5)
    scalers[run_case.SC_CANDIDATES] = 10
    scalers[run_case.SC_JOINS] = 2
    scalers[run_case.SC_CANDIDATE_OVERFLOW] = 3
    scalers[run_case.SC_TRIGGERS] = scalers[run_case.SC_TTC_SENT] = 5
    scalers[run_case.SC_FARM_RECORDS] = 5
    write_readback(tmp_path, scalers)
    ok, lines = run_case.check_conservation(str(tmp_path))
    assert ok, lines
    scalers[run_case.SC_CANDIDATES] = 9
    write_readback(tmp_path, scalers)
    ok, lines = run_case.check_conservation(str(tmp_path))
    assert not ok
    assert any('candidates = triggers + joins + lost candidates broken, 9 and 10' in line
               for line in lines)


def test_flagged_burst_keeps_bounds(tmp_path):
    scalers = bank([5, 5, 5, 5, 5], [5, 5, 5, 5, 6], [0] * 5)
    write_farm(tmp_path, scalers, flags=1)
    ok, lines = run_case.check_conservation(str(tmp_path))
    assert not ok
    assert any('stream 4 accepted = swept + collisions broken, 5 and 6' in line for line in lines)


def write_messages(out_dir, lines):
    (out_dir / 'messages.txt').write_text(''.join('%s\n' % line for line in lines))


def test_first_access_seen(tmp_path):
    write_messages(tmp_path, ['100 reset: ttc released, first cycle 00000000',
                              '900 reset: ttc asserted',
                              '2000 reset: ttc released, first cycle 00000001'])
    ok, lines = run_case.check_first_access(str(tmp_path), [('ttc', 'sob')])
    assert ok, lines


def test_first_access_idle(tmp_path):
    write_messages(tmp_path, ['100 reset: ttc released, first cycle 00000001',
                              '2000 reset: ttc released, first cycle 00000010'])
    ok, lines = run_case.check_first_access(str(tmp_path), [('ttc', 'sob')])
    assert not ok
    assert 'ttc: no release with sob in its first cycle' in lines


def test_first_access_no_release(tmp_path):
    write_messages(tmp_path, ['100 reset: rx3 released, first cycle 00000001'])
    ok, lines = run_case.check_first_access(str(tmp_path), [('rx3', 'frame')])
    assert not ok
    assert 'rx3: no release after power-up' in lines


def test_first_access_bad_line(tmp_path):
    write_messages(tmp_path, ['100 reset: core released, first cycle'])
    with pytest.raises(ValueError):
        run_case.check_first_access(str(tmp_path), [('core', 'sob')])


def write_latency(out_dir, sob_ps, messages):
    (out_dir / 'trace.txt').write_text('%d SOB 00000000\n' % sob_ps)
    (out_dir / 'ttc.txt').write_text(''.join('%d 40 10 %x\n' % item for item in messages))


def test_latency_within_limit(tmp_path):
    write_latency(tmp_path, 1000000, [(1000000 + 31000000, 4)])
    ok, lines = run_case.check_latency(str(tmp_path))
    assert ok
    assert lines[0].startswith('largest of 1: 31.07 us')


def test_latency_beyond_limit(tmp_path):
    write_latency(tmp_path, 1000000, [(2000000, 4), (1002000000, 8)])
    ok, lines = run_case.check_latency(str(tmp_path))
    assert not ok
    assert 'ttc.txt:2' in lines[0]


def test_latency_before_timestamp(tmp_path):
    write_latency(tmp_path, 1000000, [(1000000, 400)])
    ok, lines = run_case.check_latency(str(tmp_path))
    assert not ok


def test_latency_of_a_trigger_sent_after_the_next_sob(tmp_path):
    (tmp_path / 'trace.txt').write_text('1000000 SOB 00000000\n120000000 SOB 00000000\n')
    (tmp_path / 'ttc.txt').write_text('121000000 40 10 %x\n' % (run_case.SOB_OFFSET + 4000))
    ok, lines = run_case.check_latency(str(tmp_path))
    assert ok
    assert lines[0].startswith('largest of 1: 20.07 us')


def test_latency_bad_line(tmp_path):
    (tmp_path / 'trace.txt').write_text('1000 SOB 00000000\n')
    (tmp_path / 'ttc.txt').write_text('2000 40 10\n')
    with pytest.raises(ValueError):
        run_case.check_latency(str(tmp_path))


def trigger_record(sequence, burst=1):
    record = bytearray(formats.RECORD_BYTES)
    record[0] = 0x01
    record[8:12] = sequence.to_bytes(4, 'big')
    record[18:20] = burst.to_bytes(2, 'big')
    return bytes(record)


def test_farm_sequence_gap(tmp_path):
    first = formats.farm_frame([trigger_record(0), trigger_record(1)], False, 0, 1)
    second = formats.farm_frame([trigger_record(3)], False, 1, 1)
    (tmp_path / 'tx5.txt').write_text('100 %s\n200 %s\n' % (first.hex(), second.hex()))
    (tmp_path / 'ttc.txt').write_text('1 40 10 5\n2 40 10 6\n3 40 10 7\n')
    ok, lines, records, messages = run_case.check_farm(str(tmp_path))
    assert not ok
    assert records == 3 and messages == 3
    assert any('record 3 of burst 1, 2 expected' in line for line in lines)


def test_farm_frame_of_two_bursts(tmp_path):
    frame = formats.farm_frame([trigger_record(6), trigger_record(0, burst=2)], False, 0, 1)
    (tmp_path / 'tx5.txt').write_text('100 %s\n' % frame.hex())
    (tmp_path / 'ttc.txt').write_text('1 40 10 5\n2 40 10 6\n')
    ok, lines, _, _ = run_case.check_farm(str(tmp_path))
    assert not ok
    assert 'tx5.txt:1: frame of burst 1 holds records of burst 2' in lines


def test_record_after_the_scaler_records(tmp_path):
    # one of three sent triggers has its record behind the burst's scaler records
    scalers = bank([5, 5, 5, 5, 5], [5, 5, 5, 5, 5], [0] * 5)
    scalers[run_case.SC_CANDIDATES] = scalers[run_case.SC_TRIGGERS] = 3
    scalers[run_case.SC_TTC_SENT] = 3
    scalers[run_case.SC_FARM_RECORDS] = 2
    write_farm(tmp_path, scalers)
    ok, lines = run_case.check_conservation(str(tmp_path))
    assert not ok
    assert any('outcomes sent = records sent broken, 3 and 2' in line for line in lines)
    # a spy record after the series counts no record sent and excuses nothing
    spy = bytearray(formats.RECORD_BYTES)
    spy[0] = 0x03
    with open(tmp_path / 'tx5.txt', 'a') as handle:
        handle.write('8000 %s\n' % formats.farm_frame([bytes(spy)], False, 0, 1).hex())
    assert run_case.records_after_series(str(tmp_path)) == {}
    assert not run_case.check_conservation(str(tmp_path))[0]
    late = formats.farm_frame([bytes(spy), trigger_record(2)], False, 1, 1)
    with open(tmp_path / 'tx5.txt', 'a') as handle:
        handle.write('9000 %s\n' % late.hex())
    assert run_case.records_after_series(str(tmp_path)) == {1: 1}
    ok, lines = run_case.check_conservation(str(tmp_path))
    assert ok, lines
    assert any('1 trigger records of burst 0 or 1 left after their scaler records' in line
               for line in lines)


def test_no_drop_refuses_drops(tmp_path):
    scalers = bank([5, 5, 5, 5, 5], [5, 5, 5, 5, 5], [0] * 5)
    scalers[0x86] = 2
    scalers[run_case.SC_FARM_RECORDS] = 3
    write_farm(tmp_path, scalers)
    lines = []
    assert not run_case.check_no_drop(str(tmp_path), 3, 3, lines)
    assert any('86=2' in line for line in lines)
    assert not run_case.check_no_drop(str(tmp_path), 2, 3, [])


def test_scaler_coverage(capsys):
    names = run_case.scaler_names()
    covered = set(names) | {0x83}
    assert run_case.check_scaler_coverage({'A': covered, 'B': covered}, ['A', 'B'])
    assert not run_case.check_scaler_coverage({'A': covered - {0x8A}, 'B': covered}, ['A', 'B'])
    assert 'scaler 8a (discarded, ERROR) counts in no passing case' in capsys.readouterr().out
    assert not run_case.check_scaler_coverage({'A': covered, 'B': covered - {0x83}}, ['A', 'B'])


def spy_bank(late, queued, refused):
    scalers = bank([5] * 5, [5] * 5, [0] * 5)
    for stream in range(5):
        scalers[16 * stream + run_case.SC_PRIM_RECEIVED] += late[stream]
        scalers[16 * stream + run_case.SC_PRIM_LATE] = late[stream]
        scalers[16 * stream + run_case.SC_SPY_QUEUED] = queued[stream]
        scalers[16 * stream + run_case.SC_SPY_REFUSED] = refused[stream]
    return scalers


def test_spy_conservation_holds(tmp_path):
    write_readback(tmp_path, spy_bank([4, 0, 7, 0, 1], [4, 0, 5, 0, 0], [0, 0, 2, 0, 1]))
    ok, lines = run_case.check_spy_conservation(str(tmp_path))
    assert ok, lines
    assert 'register read-back 1: 4=4+0 0=0+0 7=5+2 0=0+0 1=0+1' in lines


def test_spy_conservation_broken_in_the_copy(tmp_path):
    write_readback(tmp_path, spy_bank([4, 0, 7, 0, 1], [4, 0, 5, 0, 0], [0, 0, 1, 0, 1]))
    ok, lines = run_case.check_spy_conservation(str(tmp_path))
    assert not ok
    assert 'register read-back 1: stream 2 late = queued + refused broken, 7 and 6' in lines


def test_spy_conservation_broken_in_a_flagged_series(tmp_path):
    write_farm(tmp_path, spy_bank([0, 3, 0, 0, 0], [0, 1, 0, 0, 0], [0, 1, 0, 0, 0]), flags=1)
    ok, lines = run_case.check_spy_conservation(str(tmp_path))
    assert not ok
    assert any('stream 1 late = queued + refused broken, 3 and 2' in line for line in lines)


def test_spy_conservation_broken_in_a_snapshot(tmp_path):
    scalers = spy_bank([0, 0, 0, 2, 0], [0, 0, 0, 0, 0], [0, 0, 0, 0, 0])
    lines = []
    for first in range(0, 0xA0, 64):
        words = scalers[first:min(first + 64, 0xA0)]
        request = formats.register_request(3, formats.OPCODE_READ, 0x1000 + first, len(words),
                                           HOST_MAC, HOST_IP, 0xC350)[42:50]
        frame = formats.register_response(request, 0, words, HOST_MAC, HOST_IP, 0xC350)
        lines.append('%d %s\n' % (1000 * first, frame.hex()))
    (tmp_path / 'tx6.txt').write_text(''.join(lines))
    (tmp_path / 'tx5.txt').write_text('')
    ok, lines = run_case.check_spy_conservation(str(tmp_path))
    assert not ok
    assert 'snapshot read-back 1: stream 3 late = queued + refused broken, 2 and 0' in lines


def test_spy_conservation_torn_read(tmp_path):
    write_readback(tmp_path, spy_bank([1] * 5, [1] * 5, [0] * 5)[:0x4D])
    ok, lines = run_case.check_spy_conservation(str(tmp_path))
    assert not ok
    assert 'register read-back 1: stream 4 late, queued and refused not all read' in lines


def test_spy_conservation_without_scalers(tmp_path):
    (tmp_path / 'tx5.txt').write_text('')
    (tmp_path / 'tx6.txt').write_text('')
    ok, lines = run_case.check_spy_conservation(str(tmp_path))
    assert not ok
    assert 'no scaler set with the late and spy counts' in lines


def entry(stream, timestamp=0x1234, lateness=7):
    return struct.pack('>BBHIH', stream, 0x40, 0x0101, timestamp, lateness)


def spy_record(sequence, entries, burst=1, end=False, flags=0):
    record = struct.pack('>BBBBIH6x', 0x03, (0x10 if end else 0) | flags, len(entries), 0x0A,
                         sequence, burst) + b''.join(entries[:8])
    return record + bytes(formats.RECORD_BYTES - len(record))


def carrying(sequence, entries, burst=1, timestamp=100):
    record = bytearray(trigger_record(sequence))
    record[4:8] = timestamp.to_bytes(4, 'big')
    record[18:20] = burst.to_bytes(2, 'big')
    record[60] = len(entries)
    record[64:64 + 10 * min(len(entries), 3)] = b''.join(entries[:3])
    return bytes(record)


def scaler_series(scalers, burst=1, flags=0):
    records = [formats.scaler_record(index, 13, burst, 20 * index,
                                     scalers[20 * index:20 * index + 20])
               for index in range(13)]
    return [record[:1] + bytes([flags]) + record[2:] for record in records]


def write_farm_frames(out_dir, frames, messages=None):
    # frames as (start_ps, records, burst); a series' frame is the last of its burst
    lines = []
    sequence = {}
    for start, records, burst in frames:
        last = records[0][0] == 0x02
        frame = formats.farm_frame(records, last, sequence.get(burst, 0), burst)
        sequence[burst] = 0 if last else sequence.get(burst, 0) + 1
        lines.append('%d %s\n' % (start, frame.hex()))
    (out_dir / 'tx5.txt').write_text(''.join(lines))
    (out_dir / 'tx6.txt').write_text('')
    (out_dir / 'trace.txt').write_text('1000000 SOB 00000000\n')
    count = messages if messages is not None else 0
    (out_dir / 'ttc.txt').write_text(''.join('%d 40 10 5\n' % (2000000 + i) for i in range(count)))


def test_spy_records_parse(tmp_path):
    write_farm_frames(tmp_path, [(100000000, [carrying(0, [entry(1)]), spy_record(0, [entry(2)] * 8),
                                              bytes(96), spy_record(1, [entry(0)], end=True)], 1)],
                      messages=1)
    ok, lines, records, _ = run_case.check_farm(str(tmp_path))
    assert ok, lines
    assert records == 1
    assert lines[-1].endswith('2 spy records, 10 spy entries, 1 records cut to zeros')


@pytest.mark.parametrize('record, message', [
    (spy_record(0, [entry(1)] * 9), '9 spy entries in a record of type 03'),
    (spy_record(0, []), 'spy record without entries'),
    (spy_record(0, [entry(1)], flags=0x01), 'spy record with flags 01'),
    (spy_record(0, [entry(5)]), 'spy entry of stream 5'),
    (spy_record(0, [entry(1)])[:-1] + b'\x01', 'bytes set behind the 1 spy entries'),
    (carrying(0, [entry(1)] * 4), '4 spy entries in a record of type 01'),
    (carrying(0, [])[:61] + b'\x01' + bytes(34), 'bytes 61 to 63'),
    (spy_record(1, [entry(1)]), 'spy record 1 of burst 1, 0 expected'),
    (b'\x07' + bytes(95), 'record type 07'),
])
def test_spy_records_refused(tmp_path, record, message):
    write_farm_frames(tmp_path, [(100000000, [record], 1)])
    ok, lines, _, _ = run_case.check_farm(str(tmp_path))
    assert not ok
    assert any(message in line for line in lines), lines


def tail_burst(queued, discarded=0, flags=0, extra=()):
    scalers = spy_bank([q for q in queued], queued, [0] * 5)
    scalers[run_case.SC_SPY_DISCARDED] = discarded
    frames = [(100000000, [carrying(0, [entry(1)] * 3), spy_record(0, [entry(1)] * 2)], 1),
              (150000000, [spy_record(1, [entry(1)] * 8 + [], end=True),
                           spy_record(2, [entry(3)], end=True)], 1),
              (200000000, scaler_series(scalers + [0] * 4, flags=flags), 1)]
    return frames + list(extra)


def test_spy_tail_holds(tmp_path):
    write_farm_frames(tmp_path, tail_burst([0, 13, 0, 1, 0]))
    wanted = dict(drained_before_scalers=True, entries_match_queued=True, entries_total=True,
                  copy_timeout=False)
    ok, lines = run_case.check_spy_farm(str(tmp_path), wanted)
    assert ok, lines
    assert 'burst 1: entries sent [0, 13, 0, 1, 0], queued [0, 13, 0, 1, 0]' in lines


def test_spy_entries_after_the_series(tmp_path):
    late = [(250000000, [spy_record(3, [entry(1)])], 1)]
    write_farm_frames(tmp_path, tail_burst([0, 14, 0, 1, 0], extra=late))
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(drained_before_scalers=True))
    assert not ok
    assert any('1 spy entries of burst 1 after its scaler series' in line for line in lines)


def test_spy_queued_before_scalers(tmp_path):
    write_farm_frames(tmp_path, tail_burst([0, 13, 0, 1, 0]))
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(queued_before_scalers=True))
    assert ok, lines
    assert ('burst 1: entries ahead of the scaler series [0, 13, 0, 1, 0], 9 of them in spy '
            'records written at the end of the burst, queued [0, 13, 0, 1, 0]') in lines
    # an entry that leaves after the series still matches the queued count overall
    late = [(250000000, [spy_record(3, [entry(1)])], 1)]
    write_farm_frames(tmp_path, tail_burst([0, 14, 0, 1, 0], extra=late))
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(entries_match_queued=True))
    assert ok, lines
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(queued_before_scalers=True))
    assert not ok
    assert 'burst 1 stream 1: 13 entries ahead of the scaler series, 14 queued' in lines
    write_farm_frames(tmp_path, tail_burst([0] * 5)[2:])
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(queued_before_scalers=True))
    assert not ok
    assert 'no entry queued in an unflagged burst, proves nothing' in lines


def test_spy_no_record_at_the_end(tmp_path):
    frames = tail_burst([0, 13, 0, 1, 0])
    frames[1] = (150000000, [spy_record(1, [entry(1)] * 8), spy_record(2, [entry(3)])], 1)
    write_farm_frames(tmp_path, frames)
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(drained_before_scalers=True))
    assert not ok
    assert 'no spy record written at the end of a burst' in lines


def test_spy_entries_differ_from_queued(tmp_path):
    write_farm_frames(tmp_path, tail_burst([0, 12, 1, 1, 0]))
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(entries_match_queued=True))
    assert not ok
    assert 'burst 1: entries sent differ from SPY_QUEUED' in lines


def test_spy_entries_of_a_flagged_burst_only(tmp_path):
    write_farm_frames(tmp_path, tail_burst([0, 13, 0, 1, 0], flags=1))
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(entries_match_queued=True))
    assert not ok
    assert 'no unflagged scaler series to hold the entries against' in lines


def test_spy_entries_total(tmp_path):
    write_farm_frames(tmp_path, tail_burst([0, 20, 0, 1, 0], discarded=7))
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(entries_total=True))
    assert ok, lines
    write_farm_frames(tmp_path, tail_burst([0, 20, 0, 1, 0], discarded=6))
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(entries_total=True))
    assert not ok
    assert 'entries sent 14, discarded 6, queued 21 in 1 scaler series' in lines


def test_spy_copy_timeout(tmp_path):
    write_farm_frames(tmp_path, tail_burst([0, 13, 0, 1, 0], flags=4))
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(copy_timeout=False))
    assert not ok
    assert 'copy time-out flag in the series of bursts [1]' in lines
    ok, _ = run_case.check_spy_farm(str(tmp_path), dict(copy_timeout=True))
    assert ok


def busy_farm(tmp_path, spies_per_frame, gap_ps, drops=0, timestamp_ticks=1200):
    # frames of 15 records, each taking the link for about 12 us
    frames = []
    sequence = spy_sequence = 0
    start = 100000000
    for _ in range(20):
        records = []
        for _ in range(15 - spies_per_frame):
            tick = run_case.SOB_OFFSET + (start - 1000000) // run_case.TICK_PS - timestamp_ticks
            records.append(carrying(sequence, [], timestamp=tick))
            sequence += 1
        for _ in range(spies_per_frame):
            records.append(spy_record(spy_sequence, [entry(1)] * 8))
            spy_sequence += 1
        frames.append((start, records, 1))
        start += gap_ps
    scalers = bank([5] * 5, [5] * 5, [0] * 5)
    scalers[0x85] = drops
    frames.append((start, scaler_series(scalers + [0] * 4), 1))
    write_farm_frames(tmp_path, frames)


def test_farm_rates_hold(tmp_path):
    busy_farm(tmp_path, 2, 14000000)
    wanted = dict(link_mb_s=120, window_us=100, bytes_per_record=117, record_latency_us=45,
                  no_credit_drops=True)
    ok, lines = run_case.check_farm_rates(str(tmp_path), wanted)
    assert ok, lines
    assert ('link 108.9 MB/s on average, limit 120, and 108.5 MB/s in the busiest window of '
            '100 us at 278.0 us') in lines
    assert '116.5 bytes of link a trigger record, limit 117' in lines
    assert 'trigger record latency 42.02 us at most (tx5.txt:1), limit 45 us' in lines


def test_farm_rates_broken(tmp_path):
    busy_farm(tmp_path, 2, 12500000, drops=1, timestamp_ticks=1600)
    wanted = dict(link_mb_s=120, window_us=100, bytes_per_record=116, record_latency_us=45,
                  no_credit_drops=True)
    ok, lines = run_case.check_farm_rates(str(tmp_path), wanted)
    assert not ok
    for wanted_line in ('121.4 MB/s on average, limit 120', '116.5 bytes of link a trigger record',
                        'trigger record latency 52', 'no-credit drops 1'):
        assert any(wanted_line in line for line in lines), (wanted_line, lines)
    for key in wanted:
        ok, _ = run_case.check_farm_rates(str(tmp_path), {key: wanted[key]})
        assert key == 'window_us' or not ok, key


def test_farm_rates_without_records(tmp_path):
    write_farm_frames(tmp_path, [(100000000, [spy_record(0, [entry(1)])], 1)])
    ok, lines = run_case.check_farm_rates(str(tmp_path), dict(bytes_per_record=115))
    assert not ok
    assert lines == ['no trigger record on the farm port']


def test_spy_refusals(tmp_path):
    scalers = spy_bank([3, 4, 0, 0, 0], [3, 2, 0, 0, 0], [0, 2, 0, 0, 0])
    write_farm_frames(tmp_path, [(200000000, scaler_series(scalers + [0] * 4), 1)])
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(refusals=[1]))
    assert ok, lines
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(refusals=[1, 0]))
    assert not ok
    assert 'stream 0: 0 late primitives refused at most in a copy' in lines


def test_spy_entries_without_queued(tmp_path):
    write_farm_frames(tmp_path, [(200000000, scaler_series(spy_bank([0] * 5, [0] * 5, [0] * 5)
                                                           + [0] * 4), 1)])
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(entries_match_queued=True))
    assert not ok
    assert 'no entry queued in an unflagged burst, proves nothing' in lines


def test_spy_discards(tmp_path):
    write_farm_frames(tmp_path, tail_burst([0, 20, 0, 1, 0], discarded=7))
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(discards=True))
    assert ok, lines
    write_farm_frames(tmp_path, tail_burst([0, 20, 0, 1, 0]))
    ok, lines = run_case.check_spy_farm(str(tmp_path), dict(discards=True))
    assert not ok
    assert 'entries discarded at a core reset: [0]' in lines


def write_responses(tmp_path, responses, checks):
    stim = tmp_path / 'stim'
    out = tmp_path / 'out'
    stim.mkdir()
    out.mkdir()
    lines = []
    for time_ps, seq, opcode, address, status, words in responses:
        request = formats.register_request(seq, opcode, address, len(words) or 1, HOST_MAC,
                                           HOST_IP, 0xC350)[42:50]
        frame = formats.register_response(request, status, words, HOST_MAC, HOST_IP, 0xC350)
        lines.append('%d %s\n' % (time_ps, frame.hex()))
    (out / 'tx6.txt').write_text(''.join(lines))
    (stim / 'register_checks.txt').write_text(''.join(line + '\n' for line in checks))
    return str(stim), str(out)


def test_register_responses_hold(tmp_path):
    stim, out = write_responses(tmp_path, [(1000, 5, 2, 0x140, 0, []),
                                           (2000, 6, 1, 0x140, 0, [0x22220020, 0x222])],
                                ['5 82 0140 1 0', '6 81 0140 2 0 22220020 00000222'])
    ok, lines = run_case.check_register_responses(stim, out)
    assert ok, lines


@pytest.mark.parametrize('responses, message', [
    ([(2000, 6, 1, 0x140, 0, [0x22220020, 0x222])], 'request 5 (write of 1 words at 0140): 0 responses'),
    ([(1000, 5, 2, 0x140, 3, []), (2000, 6, 1, 0x140, 0, [0x22220020, 0x222])], 'status 3'),
    ([(1000, 5, 2, 0x140, 0, []), (1500, 5, 2, 0x140, 0, []),
      (2000, 6, 1, 0x140, 0, [0x22220020, 0x222])], '2 responses'),
    ([(1000, 5, 2, 0x140, 0, []), (2000, 6, 1, 0x140, 0, [0x11110011, 0x222])],
     '0140 reads 11110011, not 22220020'),
])
def test_register_responses_refused(tmp_path, responses, message):
    stim, out = write_responses(tmp_path, responses,
                                ['5 82 0140 1 0', '6 81 0140 2 0 22220020 00000222'])
    ok, lines = run_case.check_register_responses(stim, out)
    assert not ok and any(message in line for line in lines), lines


def test_register_responses_without_their_file(tmp_path):
    stim, out = write_responses(tmp_path, [], [])
    os.remove(os.path.join(stim, 'register_checks.txt'))
    with pytest.raises(OSError):
        run_case.check_register_responses(stim, out)


def trigger_record_of(word, fine, timestamp, sequence):
    record = bytearray(trigger_record(sequence))
    record[2] = word
    record[3] = fine
    record[4:8] = timestamp.to_bytes(4, 'big')
    return bytes(record)


def write_ttc_case(tmp_path, messages, records, events='100 SOB\n', trace='3300 CRST 00000000 1\n'):
    frame = formats.farm_frame([trigger_record_of(*key, sequence)
                                for sequence, key in enumerate(records)], False, 0, 1)
    (tmp_path / 'tx5.txt').write_text('500 %s\n' % frame.hex())
    (tmp_path / 'ttc.txt').write_text(''.join('%d %x %x %x\n' % ((100 * (k + 1),) + key)
                                              for k, key in enumerate(messages)))
    (tmp_path / 'events.txt').write_text(events)
    (tmp_path / 'trace.txt').write_text(trace)


def test_ttc_records_match(tmp_path):
    keys = [(0x40, 0x10, 5), (0x40, 0x10, 5), (0xc1, 0x22, 9)]
    write_ttc_case(tmp_path, keys, keys)
    ok, lines = run_case.check_ttc_records(str(tmp_path), str(tmp_path))
    assert ok, lines
    assert lines[-1] == '3 TTC messages, 0 without a record, 0 records without a message'


def test_ttc_message_without_record(tmp_path):
    keys = [(0x40, 0x10, 5), (0x40, 0x10, 5), (0xc1, 0x22, 9)]
    write_ttc_case(tmp_path, keys, keys[1:])
    ok, lines = run_case.check_ttc_records(str(tmp_path), str(tmp_path))
    assert not ok
    assert 'ttc.txt:2: message 40 10 00000005 has no trigger record' in lines


def test_ttc_record_without_message(tmp_path):
    keys = [(0x40, 0x10, 5), (0xc1, 0x22, 9)]
    write_ttc_case(tmp_path, keys[:1], keys)
    ok, lines = run_case.check_ttc_records(str(tmp_path), str(tmp_path))
    assert not ok
    assert 'tx5.txt:1: trigger record c1 22 00000009 has no TTC message' in lines


def test_ttc_records_not_held_after_a_stop(tmp_path):
    keys = [(0x40, 0x10, 5), (0xc1, 0x22, 9)]
    write_ttc_case(tmp_path, keys, keys[:1], events='100 SOB\n5000 TTC_STOP\n')
    assert run_case.check_ttc_records(str(tmp_path), str(tmp_path))[0]
    write_ttc_case(tmp_path, keys, keys[:1],
                   trace='3300 CRST 00000000 1\n9000 CRST 00000100 0\n')
    ok, lines = run_case.check_ttc_records(str(tmp_path), str(tmp_path))
    assert ok and 'core reset' in lines[-1]


def test_ttc_records_bad_line(tmp_path):
    keys = [(0x40, 0x10, 5)]
    write_ttc_case(tmp_path, keys, keys)
    (tmp_path / 'ttc.txt').write_text('100 40 10\n')
    with pytest.raises(ValueError):
        run_case.check_ttc_records(str(tmp_path), str(tmp_path))

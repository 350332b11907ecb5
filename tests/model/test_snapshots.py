# Scaler snapshots on request

import shutil
import struct

import numpy as np
import pytest

from l0tp import generator, model, registers, snapshots
from l0tp.files import load_stimulus

import netframes as nf

CASE = nf.ROOT_CASES / "snapshot.yaml"
LOCAL_LATE = (registers.SC_PORT6_BASE + registers.SC_FRAMES_GOOD, registers.SC_SNAPSHOT_NUMBER)


@pytest.fixture(scope="module")
def predicted(build_dir):
    out = build_dir / "snapshots"
    shutil.rmtree(out, ignore_errors=True)
    generator.generate(generator.load_case(str(CASE)), str(out))
    base = model.Model(load_stimulus(str(out)), 'A')
    base.run()
    return base


def bank_reads(base):
    # request bank words in the order the responses leave, grouped by request
    reads = []
    for response in sorted(base.out.responses, key=lambda r: r['ps']):
        payload = response['data'][42:]
        address = struct.unpack('>H', payload[4:6])[0]
        if payload[2] == 0x81 and registers.REG_SCALER_REQ <= address < registers.REG_SCALER_EOB:
            words = [struct.unpack('>I', payload[8 + 4 * k:12 + 4 * k])[0]
                     for k in range(payload[3])]
            reads.append((response['ps'], address - registers.REG_SCALER_REQ, words))
    return reads


def test_case_is_modelled_without_difference(predicted):
    assert not predicted.out.differences
    assert len(predicted.snapshots.requests) == 2


def test_bank_reads_zero_before_the_first_request(predicted):
    first = bank_reads(predicted)[0]
    assert first[1] == 0 and not any(first[2])


def test_first_snapshot_counts_the_traffic_before_the_beam_stops(predicted):
    bank = predicted.snapshots.requests[0]['bank']
    burst = predicted.out.bursts[0]
    assert 0 < bank[registers.SC_PRIM_RECEIVED] < burst.bank[registers.SC_PRIM_RECEIVED]
    assert bank[registers.SC_SNAPSHOT_BURST] == 1 and bank[registers.SC_SNAPSHOT_NUMBER] == 1
    assert 0 < bank[registers.SC_BURST_TICKS] < burst.bank[registers.SC_BURST_TICKS]


def test_snapshot_before_the_copy_carries_the_counts_of_the_copy(predicted):
    bank = predicted.snapshots.requests[1]['bank']
    final = predicted.out.bursts[0].bank
    same = [index for index in range(registers.BANK_WORDS) if index not in LOCAL_LATE]
    assert np.array_equal(bank[same], final[same])
    assert bank[registers.SC_SNAPSHOT_NUMBER] == 2 and final[registers.SC_SNAPSHOT_NUMBER] == 3
    assert bank[LOCAL_LATE[0]] < final[LOCAL_LATE[0]]


def test_bank_keeps_the_last_request_after_the_copy(predicted):
    reads = bank_reads(predicted)
    assert [words for _, _, words in reads[-3:]] == [words for _, _, words in reads[-7:-4]]


def test_truncated_stimulus_ends_at_the_cut(predicted):
    cut = predicted.snapshots.requests[0]['ps']
    stim = snapshots.Truncated(predicted.stim, cut)
    assert stim.events[-1] == (cut, 'END', None)
    assert all(event[0] < cut for event in stim.events[:-1])
    assert all(frame[1] < cut for frame in stim.frames())


def test_request_in_the_traffic_is_reported(predicted):
    base = model.Model(predicted.stim, 'A')
    base.run()
    snap = base.snapshots.requests[0]
    snap['bank'] = None
    snap['ps'] = base.out.bursts[0].sob_ps + 40e6
    base.snapshots.times = None
    base.snapshots.bank(snap)
    assert any(text.startswith('timing: snapshot request') for text in base.out.differences)


def test_read_near_the_end_of_a_copy_is_reported(predicted):
    base = model.Model(predicted.stim, 'A')
    base.run()
    snap = base.snapshots.requests[0]
    base.snapshots.read(0, snap['done_ps'] + base.ticks(10))
    assert base.out.differences[-1].startswith('timing: request bank read')
    assert base.snapshots.busy(snap['ps'] + base.ticks(1))


def test_beam_off_window_has_no_primitive(predicted):
    ticks_per_us = 1e6 / model.TICK_PS
    for prims in predicted.out.bursts[0].streams:
        t = prims.t.astype(np.int64)
        assert len(t) and not ((t >= 60 * ticks_per_us) & (t < 200 * ticks_per_us)).any()

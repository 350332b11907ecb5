# Checks of the case runner's own decoders

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'model'))

import run_case  # noqa: E402
from l0tp import formats  # noqa: E402

HOST_MAC = bytes.fromhex('024c30000200')
HOST_IP = bytes([10, 48, 2, 1])


def bank(accepted, swept, collisions, loss=0):
    scalers = [0] * 0xA0
    for stream in range(5):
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
    assert any('stream 1 accepted 9, swept 8' in line for line in lines)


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


# Primitives that reach the core after the end-of-burst copy

import shutil

import pytest

from l0tp import generator, model, registers
from l0tp.files import load_stimulus

import netframes as nf

CASE = nf.ROOT_CASES / "after_copy.yaml"
DELAYED = [1, 3, 2, 1, 2]


@pytest.fixture(scope="module")
def predicted(build_dir):
    out = build_dir / "after_copy"
    shutil.rmtree(out, ignore_errors=True)
    generator.generate(generator.load_case(str(CASE)), str(out))
    base = model.Model(load_stimulus(str(out)), 'A')
    base.run()
    return base


def stream_counts(counts, field):
    return [int(counts[16 * stream + field]) for stream in range(5)]


def test_case_is_modelled_without_difference(predicted):
    assert not predicted.out.differences
    assert len(predicted.out.bursts) == 2


def test_late_arrivals_count_after_the_copy(predicted):
    first = predicted.out.bursts[0]
    assert stream_counts(first.after, registers.SC_PRIM_LATE) == DELAYED
    assert stream_counts(first.after, registers.SC_PRIM_RECEIVED) == DELAYED
    assert stream_counts(first.bank, registers.SC_PRIM_LATE) == [0] * 5
    assert all(ready > first.copy_ps for ready, _ in first.after_frames)


def test_next_copy_carries_them(predicted):
    second = predicted.out.bursts[1]
    assert stream_counts(second.bank, registers.SC_PRIM_AFTER_COPY) == DELAYED


def test_snapshot_after_the_copy_adds_them(predicted):
    bank = predicted.snapshots.requests[0]['bank']
    first = predicted.out.bursts[0]
    assert stream_counts(bank, registers.SC_PRIM_AFTER_COPY) == DELAYED
    assert stream_counts(bank, registers.SC_PRIM_RECEIVED) == [
        a + b for a, b in zip(stream_counts(first.bank, registers.SC_PRIM_RECEIVED), DELAYED)]


def test_frame_taken_as_after_but_before_the_copy_is_reported(predicted):
    base = model.Model(predicted.stim, 'A')
    first_unpack = base.unpack

    def unpack():
        first_unpack()
        base.out.bursts[0].after_frames.append((base.out.bursts[0].close_ps, 1))

    base.unpack = unpack
    base.run()
    assert any('took it as after' in text for text in base.out.differences)

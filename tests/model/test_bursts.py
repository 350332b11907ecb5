# Sequence gaps, TTC age and the end of a burst

import shutil

import numpy as np
import pytest

from l0tp import generator, model, registers, rules

import netframes as nf

CASE = nf.ROOT_CASES / "sob_without_eob.yaml"
MAX_AGE = 39997


# frame numbers of one board in order of arrival, and the gaps they count
GAP_TABLE = [
    ([], 0),
    ([7], 0),
    ([7, 8, 9], 0),
    ([7, 9], 1),
    ([7, 7], 1),
    ([9, 8], 1),
    ([0xFFFE, 0xFFFF, 0x0000, 0x0001], 0),
    ([0xFFFF, 0x0001], 1),
    ([3, 5, 6, 9], 2),
]


@pytest.mark.parametrize("numbers,gaps", GAP_TABLE)
def test_sequence_gaps(numbers, gaps):
    assert rules.sequence_gaps(numbers) == gaps


# board 1 sends 0x10 to 0x13 and loses 0x12 in a receive reset, board 2 is
# untouched, so only the frame after the lost one counts a gap
@pytest.mark.parametrize("lost,change", [(30, 1), (10, 0), (40, 0), (25, 0)])
def test_lost_frame_leaves_a_gap(lost, change):
    burst = model.Burst(1, 0, None)
    burst.headers[1] = [(1, 0x10, 10), (1, 0x11, 20), (2, 0x400, 25), (1, 0x12, 30),
                        (1, 0x13, 40)]
    assert model.Model.drop_header(None, burst, 1, lost) == change
    assert all(line != lost for _, _, line in burst.headers[1])
    assert len(burst.headers[1]) == 4


# differences are signed, so a trigger ahead of the TTC timestamp is never too old
AGE_TABLE = [
    (0x12C4 + MAX_AGE, 0x12C4, False),
    (0x12C4 + MAX_AGE + 1, 0x12C4, True),
    (0x000F, 0x0E12, False),
    (0x0010, 0xFFFFFFF0, False),
    (0xFFFFFFF0 + MAX_AGE + 1, 0xFFFFFFF0, True),
    (0x7FFFFFFF, 0x0000, True),
    (0x8000_0000, 0x0000, False),
]


@pytest.mark.parametrize("timestamp,tick,old", AGE_TABLE)
def test_ttc_age(timestamp, tick, old):
    assert rules.ttc_too_old(timestamp & rules.MASK32, tick, MAX_AGE) == old


# SOB taken at now 0x12C3 with D = 0x4B0: the last centre is S - 1 and the
# burst counts ticks 4 to 0x12C3
def test_forced_end_hand_worked():
    assert rules.forced_end(0x12C3, 0x4B0) == (0xE12, 4800)
    assert rules.forced_end(68, 64) == (3, 65)


def generate(build_dir, name, **changes):
    case = generator.load_case(str(CASE))
    case.update(changes)
    stim = build_dir / "bursts" / name
    shutil.rmtree(stim, ignore_errors=True)
    stim.mkdir(parents=True)
    print(f"\ngenerating {name} into {stim}")
    generator.generate(case, str(stim))
    return stim


@pytest.fixture(scope="module")
def quiet(build_dir):
    return generate(build_dir, "quiet")


def test_sob_without_eob_after_quiet_beam(quiet):
    prediction = model.run(str(quiet), "A")
    first, second = prediction.bursts
    assert first.flagged and not second.flagged
    print(f"burst 1 ends at now {first.forced_now:x}")

    # the SOB events are 120 us apart, 4800 ticks
    assert first.bank[registers.SC_BURST_TICKS] == 4800
    assert first.forced_now == 4800 + 3
    assert [d for d in prediction.differences if d.startswith("unmodelled")] == []
    assert np.all(first.bank[[16 * s + registers.SC_PRIM_SWEPT for s in range(5)]] > 0)


def test_sob_without_eob_in_flight_is_reported(build_dir):
    prediction = model.run(str(generate(build_dir, "busy", quiet_us=25)), "A")
    flagged = [d for d in prediction.differences
               if d.startswith("unmodelled") and "SOB without EOB" in d]
    for line in flagged:
        print(line)
    assert any("entries in the last" in d for d in flagged)
    assert any("in flight" in d for d in flagged)


# The second SOB line gives now of the first burst. A value far from the
# estimate, as after an unmodelled core reset, is reported and not used.
@pytest.mark.parametrize("now,used", [(0x12C3, True), (0x12C5, True), (0, False),
                                      (0x12C3 + 5, False)])
def test_sob_line_ends_the_burst(quiet, build_dir, now, used):
    events = [line.split() for line in (quiet / "events.txt").read_text().splitlines()]
    sobs = [int(time) for time, kind in events if kind == "SOB"]
    trace = build_dir / "bursts" / f"trace_{now:x}.txt"
    adopted = [time + 12_500 + 4 * 25_000 for time in sobs]
    trace.write_text(f"{adopted[0]} SOB 00000000\n{adopted[1]} SOB {now:08x}\n")
    prediction = model.run(str(quiet), "A", trace_path=str(trace), trace_kinds=("SOB",))
    first = prediction.bursts[0]
    complaints = [d for d in prediction.differences if d.startswith("SOB")]
    print(complaints)
    if used:
        assert first.forced_now == now and complaints == []
        assert first.bank[registers.SC_BURST_TICKS] == now - 3
    else:
        assert first.forced_now is None and len(complaints) == 1


class Events:
    def __init__(self, events):
        self.events = sorted(events) + [(10 ** 12, "END", None)]
        self.clocks = dict(TTC=0.0, OSC=0.0, RXC={})


# A core reset or a TTC loss ends the sweep where its own line says, so the
# SOB after it flags the copy but does not force the end of the sweep.
@pytest.mark.parametrize("stop,forced", [(None, True), ("CORE_RESET", False),
                                         ("TTC_STOP", False)])
def test_forced_end_only_for_a_running_burst(stop, forced):
    events = [(100e6, "SOB", None), (400e6, "SOB", None)]
    base = model.Model(Events(events + ([(150e6, stop, None)] if stop == "TTC_STOP" else [])),
                       "A")
    if stop == "CORE_RESET":
        base.domain_resets = [(150e6, stop, 150.5e6)]
    base.find_bursts()
    first = base.out.bursts[0]
    print(f"{stop}: flagged {first.flagged}, forced now {first.forced_now}")
    assert first.flagged
    assert (first.forced_now is not None) == forced

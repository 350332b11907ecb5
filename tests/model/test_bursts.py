# Sequence gaps, TTC age and the end of a burst

import shutil

import numpy as np
import pytest

from l0tp import generator, model, registers, rules, stops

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


def test_sob_without_eob_in_flight_is_predicted(build_dir):
    prediction = model.run(str(generate(build_dir, "busy", quiet_us=25)), "A")
    first, second = prediction.bursts
    flagged = [d for d in prediction.differences if "SOB without EOB" in d]
    for line in flagged:
        print(line)
    assert not any("entries in the last" in d or "in flight" in d for d in flagged)
    assert first.flagged and first.spill is not None
    print("records %d + %d" % (len(first.records), len(second.records)))
    assert sum(len(burst.records) for burst in prediction.bursts) == \
        first.bank[registers.SC_TTC_SENT] + second.bank[registers.SC_TTC_SENT]


# SOB without EOB taken at now 0x12C3 with D = 0x4B0, figures of the RTL run
@pytest.mark.parametrize("phase,cut", [
    (1, dict(swept=0xE12, entry0=0xE0E, entry1=0xE0E, control=0xE0D, candidates=0xE0C)),
    (0, dict(swept=0xE12, entry0=0xE0E, entry1=0xE0D, control=0xE0D, candidates=0xE0B))])
def test_sob_cut_hand_worked(phase, cut):
    assert stops.sob_cut(0x12C3, phase, 0x4B0, 0xE12) == cut


def forced_pair():
    base = model.Model(Events([]), "A")
    config = registers.decode(registers.default_words())
    first = model.Burst(1, 100112500.0, config)
    second = model.Burst(2, 220112500.0, config)
    first.forced_now, first.index, second.index = 0x12C3, 0, 1
    base.out.bursts = [first, second]
    return base, first, second


def test_sob_phase_from_the_cycles_between_lines():
    base, first, _ = forced_pair()
    assert base.sob_phase(first, 220112500.0) == 1
    assert base.sob_phase(first, 220100000.0) == 0
    assert base.sob_phase(first, 220125000.0) == 0


def test_trigger_queued_after_the_sob_has_its_record_in_the_new_burst():
    base, first, second = forced_pair()
    assert base.recorded_in(dict(burst=first, queue_ps=220112500.0)) is first
    assert base.recorded_in(dict(burst=first, queue_ps=220125000.0)) is second
    assert base.recorded_in(dict(burst=second, queue_ps=300e6)) is second


# the freeze takes the events of the two cycles after the SOB cycle
@pytest.mark.parametrize("after_ps,new", [(12500, False), (25000, False), (37500, True)])
def test_core_event_after_the_freeze_counts_in_the_new_burst(after_ps, new):
    base, first, second = forced_pair()
    base.count_after_sob(first, 220112500.0 + after_ps, registers.SC_TTC_SENT)
    assert second.counters[registers.SC_TTC_SENT] == int(new)
    assert first.counters[registers.SC_TTC_SENT] == int(not new)
    assert not base.out.differences
    base.count_after_sob(first, 220112500.0 + 35000, registers.SC_TTC_SENT, 2)
    assert base.out.differences


@pytest.mark.parametrize("after_ticks,new", [(-6, False), (8, True)])
def test_farm_event_after_the_local_freeze_counts_in_the_new_burst(after_ticks, new):
    base, first, second = forced_pair()
    base.count_local(first, 220112500.0 + after_ticks * 25000, registers.SC_FARM_RECORDS)
    assert second.counters[registers.SC_FARM_RECORDS] == int(new)
    assert not base.out.differences
    base.count_local(first, 220112500.0 + 3 * 25000, registers.SC_FARM_RECORDS)
    assert base.out.differences


def test_ttc_timestamp_restarts_at_the_sob_without_eob():
    base, first, _ = forced_pair()
    assert base.ttc_timestamp(first, 220112500.0 + 20 * 25000) == 20 + model.SOB_LATENCY_TICKS
    assert base.ttc_timestamp(first, 200112500.0) == 4000 + model.SOB_LATENCY_TICKS


def test_frame_across_the_sob_without_eob_is_reported():
    base, first, _ = forced_pair()
    first.close_ps = 220112500.0
    assert base.forced_between(219e6, 221e6, 0)
    assert not base.forced_between(200e6, 210e6, 8)


# The second SOB line gives now of the first burst. A value far from the
# estimate, as after an unmodelled core reset, is reported and not used.
@pytest.mark.parametrize("now,used", [(0x12C3, True), (0x12C5, True), (0, False),
                                      (0x12C3 + 5, False)])
def test_sob_line_ends_the_burst(quiet, build_dir, now, used):
    events = [line.split() for line in (quiet / "events.txt").read_text().splitlines()]
    sobs = [int(time) for time, kind in events if kind == "SOB"]
    trace = build_dir / "bursts" / f"trace_{now:x}.txt"
    adopted = [time + 12_500 + 4 * 25_000 for time in sobs]
    trace.write_text(f"{adopted[0]} SOB 00000000 0001\n{adopted[1]} SOB {now:08x} 0001\n")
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
# SOB after it flags the copy but does not force the end of the sweep. The TTC
# clock returns early enough for the core to take that SOB.
@pytest.mark.parametrize("stop,forced", [(None, True), ("CORE_RESET", False),
                                         ("TTC_STOP", False)])
def test_forced_end_only_for_a_running_burst(stop, forced):
    events = [(100e6, "SOB", None), (400e6, "SOB", None)]
    if stop == "TTC_STOP":
        events += [(150e6, stop, None), (160e6, "TTC_START", None)]
    base = model.Model(Events(events), "A")
    if stop == "CORE_RESET":
        base.domain_resets = [(150e6, stop, 150.5e6)]
    base.find_bursts()
    first = base.out.bursts[0]
    print(f"{stop}: flagged {first.flagged}, forced now {first.forced_now}")
    assert first.flagged
    assert (first.forced_now is not None) == forced

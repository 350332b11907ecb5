# Holds, domain resets and clock stops

import numpy as np
import pytest

from l0tp import core, files, model, registers, stops

TICK = model.TICK_PS
HORIZON = 1200


class Stimulus:
    def __init__(self, events=()):
        self.events = sorted(events) + [(10 ** 12, 'END', None)]
        self.clocks = dict(TTC=0.0, OSC=0.0, RXC={})

    def frames(self):
        return iter(())


def make_model(events=()):
    return model.Model(Stimulus(events), 'A')


def make_burst(sob_ps=0.0):
    return model.Burst(1, sob_ps, registers.decode(registers.default_words()))


def trigger_at(burst, tick, queue_ps=0.0):
    return dict(burst=burst, tick=tick, fine=0x40, queue_ps=queue_ps, message=False)


# sweep cuts, with the figures of the RTL runs


def test_hold_in_phase_one_evaluates_the_last_centre():
    cut = stops.hold_cut(0xFB2, 0xB00, HORIZON)
    assert cut['swept'] == cut['entry0'] == cut['candidates'] == 0xB00
    assert cut['burst_ticks'] == 4014


def test_hold_in_phase_zero_sweeps_the_last_centre_without_lanes():
    cut = stops.hold_cut(0xE33, 0x982, HORIZON)
    assert cut['swept'] == 0x982
    assert cut['entry0'] == cut['entry1'] == cut['control'] == cut['candidates'] == 0x981
    assert cut['burst_ticks'] == 3632


def test_hold_far_from_the_horizon_is_refused():
    with pytest.raises(ValueError):
        stops.hold_cut(0x1000, 0x1000 - HORIZON - 3, HORIZON)


def test_reset_cuts_each_counter_at_its_own_centre():
    cut = stops.reset_cut(0xE33, 0, HORIZON)
    assert cut == dict(swept=2433, entry0=2430, entry1=2429, control=2429, candidates=2426,
                       burst_ticks=3630)


def test_reset_in_phase_one_keeps_entry_one():
    cut = stops.reset_cut(0xE3F, 1, HORIZON)
    assert cut['entry1'] == cut['entry0'] == 0xE3F - HORIZON - 5
    assert cut['control'] == 0xE3F - HORIZON - 6
    assert cut['burst_ticks'] == 3643


def test_window_of_a_centre_meets_its_last_centre():
    for now in (5000, 5001):
        for phase in (0, 1):
            centre = stops.last_centre(now, phase, HORIZON, stops.SWEPT_CYCLES)
            assert stops.window_cycle(centre, HORIZON) <= 2 * now + phase - stops.SWEPT_CYCLES
            assert stops.window_cycle(centre + 1, HORIZON) > 2 * now + phase - stops.SWEPT_CYCLES


def test_sweep_cut_counts_by_class():
    config = registers.decode(registers.default_words())
    config['masks'][0] = dict(enable=1, reference=0, factor=1, presence=[0] * 5,
                              require=[0] * 5, forbid=[0] * 5)
    engine = core.Core(config, 'A')
    ticks = np.array([10, 11, 12, 13, 14, 14, 15, 16, 17, 18])
    slots = [core.build_slots(ticks, np.arange(len(ticks)) * 5, np.ones(len(ticks)))[0]]
    slots += [core.Slots.empty() for _ in range(4)]
    cut = dict(swept=17, entry0=14, entry1=13, control=13, candidates=12)
    candidates = make_model().sweep_cut(engine, slots, 10, 17, cut)
    assert list(candidates.tick) == [10, 11, 12]
    assert engine.counters['candidates'] == 3
    assert engine.counters['fired'][0] == 5
    assert engine.counters['swept'][0] == 9


# outcomes around holds and resets


def lost_line(trigger, ps):
    return dict(t=trigger['tick'], fine=trigger['fine'], decision='X', ps=ps, ts=0, line=9)


def held_case(decided_ticks, decision='S', marked=False, traced=True):
    # TTC_CLK stops at a falling edge, so its last real rising edge is half a tick before
    stop_ps = 1000.5 * TICK
    base = make_model([(stop_ps, 'TTC_STOP', None)])
    burst = make_burst()
    burst.loss_ps = stop_ps
    burst.hold_ps = stop_ps + 20 * TICK
    burst.stop = stops.Stop('loss', burst.hold_ps)
    trigger = trigger_at(burst, 990)
    trigger.update(outcome=decision, outcome_ps=decided_ticks * TICK)
    line = dict(ps=decided_ticks * TICK, ts=decided_ticks, decision=decision, line=1)
    lines = [lost_line(trigger, 1040 * TICK)] if marked else []
    cursor = model.Cursor(base, 'TTC', lines, ('t', 'fine'))
    result = base.returned_outcome(trigger, line if traced else None, cursor)
    return base, trigger, result


def test_held_outcome_fate_against_the_loss():
    base = make_model()
    burst = make_burst()
    burst.loss_ps = 1000.5 * TICK
    # the last real edge is at tick 1000, the loss reaches the sender at 1020 or 1021
    assert base.loss_fate(burst, 991 * TICK, 'S') == 'returned'
    assert base.loss_fate(burst, 992 * TICK, 'S') is None
    assert base.loss_fate(burst, 994 * TICK, 'S') is None
    assert base.loss_fate(burst, 995 * TICK, 'S') == 'dropped'
    assert base.loss_fate(burst, 994 * TICK, 'K') == 'returned'
    assert base.loss_fate(burst, 999 * TICK, 'K') == 'dropped'


def test_sent_outcome_after_the_clock_stop_must_be_lost():
    base, trigger, result = held_case(1001)
    assert result == 'S'
    assert any('did not receive its message' in text for text in base.out.differences)

    base, trigger, result = held_case(1001, marked=True)
    assert result == 'X' and not base.out.differences
    assert trigger['outcome'] == 'X' and trigger['freed_ps'] == 1040 * TICK


def test_received_message_near_the_stop_is_lost_or_sent_in_the_band():
    # the TTC system samples the third beat at tick 997, three ticks before the stop
    base, trigger, result = held_case(994, marked=True)
    assert result == 'X' and not base.out.differences
    base, trigger, result = held_case(994)
    assert result == 'S' and not base.out.differences


def test_outcome_that_left_before_the_loss_is_never_marked_lost():
    base, trigger, result = held_case(980, marked=True)
    assert any('left the sender before the loss' in text for text in base.out.differences)
    base, trigger, result = held_case(980)
    assert result == 'S' and not base.out.differences


def test_discard_held_past_the_loss_is_marked_lost():
    base, trigger, result = held_case(999, decision='K', marked=True)
    assert result == 'X' and not base.out.differences
    base, trigger, result = held_case(999, decision='K')
    assert any('must be marked lost' in text for text in base.out.differences)


def test_trigger_marked_lost_without_a_decision_counts_once():
    base, trigger, result = held_case(1040, decision='X')
    assert result == 'X' and not base.out.differences
    assert trigger['burst'].counters[registers.SC_TTC_LOST] == 1


def test_prediction_without_a_trace_drops_late_outcomes():
    assert held_case(990, traced=False)[2] == 'S'
    assert held_case(998, traced=False)[2] == 'X'
    assert held_case(998, decision='A', traced=False)[2] == 'X'


def test_trigger_ahead_of_the_timestamp_is_never_too_old():
    base = make_model()
    burst = make_burst()
    ahead = trigger_at(burst, 0xA00)
    base.check_outcome(ahead, dict(ps=10 * TICK, ts=10, decision='S', line=1), 39997, 'S')
    assert not base.out.differences
    base.check_outcome(ahead, dict(ps=10 * TICK, ts=10, decision='A', line=2), 39997, 'S')
    assert base.out.differences


def test_sent_outcome_that_meets_a_core_reset_keeps_only_its_message():
    base = make_model()
    burst = make_burst()
    burst.stop = stops.Stop('core_reset', 2000 * TICK)
    late = trigger_at(burst, 1)
    late.update(outcome='S', outcome_ps=1975 * TICK)
    line = dict(ps=1975 * TICK, ts=0, decision='S', line=1)
    assert base.returned_outcome(late, line, None) == 'R'
    assert late['message'] and late['outcome'] == 'R'
    early = trigger_at(burst, 1)
    early.update(outcome='S', outcome_ps=1960 * TICK)
    line = dict(ps=1960 * TICK, ts=0, decision='S', line=2)
    assert base.returned_outcome(early, line, None) == 'S'
    discard = trigger_at(burst, 1)
    discard.update(outcome='E', outcome_ps=1980 * TICK)
    line = dict(ps=1980 * TICK, ts=0, decision='E', line=3)
    assert base.returned_outcome(discard, line, None) == 'R'
    assert not discard['message']


def test_ttc_reset_restarts_the_timestamp():
    base = make_model()
    burst = make_burst()
    base.ttc_restarts = [5000 * TICK]
    assert base.ttc_timestamp(burst, 5010 * TICK) == 10
    assert base.ttc_timestamp(burst, 4000 * TICK) == 4000 + model.SOB_LATENCY_TICKS


def test_queue_refuses_from_the_loss_on():
    base = make_model()
    burst = make_burst()
    burst.stop = stops.Stop('loss', 3000 * TICK)
    assert base.refusing(burst, 3001 * TICK, 0)
    assert not base.refusing(burst, 2999 * TICK, 0)
    burst.stop = stops.Stop('ttc_reset', 3000 * TICK)
    assert not base.refusing(burst, 3001 * TICK, 0)
    assert base.refusing(burst, 3001 * TICK, model.STOP_BAND_TICKS)


# base reset of an oscillator stop


def test_base_reset_follows_the_testbench_clocks():
    times = stops.base_reset_times(190012500, 196012500)
    assert times['lost'] == 190643300
    assert times['phy_ready'] == 200171300
    assert 'phy_ready' not in stops.base_reset_times(190012500, None)


def test_frames_in_a_base_reset_are_not_seen():
    base = make_model([(190012500, 'OSC_STOP', None), (196012500, 'OSC_START', None)])
    windows = base.base_windows()
    assert base.gone_in_base_reset(6, 195e6, 195.1e6, windows, 1) == 'not sent'
    assert base.gone_in_base_reset(6, 190.6e6, 190.7e6, windows, 2) == 'cut'
    assert base.gone_in_base_reset(6, 210e6, 210.1e6, windows, 3) == 'unseen'
    assert base.gone_in_base_reset(6, 240e6, 240.1e6, windows, 4) is None
    assert not base.out.differences
    base.gone_in_base_reset(6, 200171300 + 5000, 200300000, windows, 5)
    assert base.out.differences


def test_status_after_a_base_reset():
    base = make_model([(190012500, 'OSC_STOP', None), (196012500, 'OSC_START', None)])
    state = base.register_state(190643300)
    assert base.read_status(240e6, state) == 0x3
    state['cleared'].append(230e6)
    assert base.read_status(240e6, state) == 0x1
    assert stops.status_word(dict(in_burst=True, sob_without_eob=True)) == 0x108


def test_primitives_after_the_cut_are_received_only():
    base = make_model()
    burst = make_burst()
    burst.stop = stops.Stop('loss', 0)
    burst.stop.now = 100
    count = 6
    prims = model.Primitives(np.arange(count), np.zeros(count), np.ones(count),
                             np.array([90, 92, 94, 96, 98, 100]), np.zeros(count))
    burst.streams[1] = prims
    kept = base.cut_at_stop(1, burst, prims, 3)
    assert len(kept) == 3 and burst.streams[1] is kept
    assert not base.out.differences
    early = model.Primitives(np.arange(count), np.zeros(count), np.ones(count),
                             np.array([10, 12, 14, 16, 18, 20]), np.zeros(count))
    base.cut_at_stop(1, burst, early, 3)
    assert base.out.differences


# trace lines of the stops


def test_stop_lines_are_read_from_the_trace(build_dir):
    trace = build_dir / 'stops_trace.txt'
    trace.write_text('100 SOB 00000000 0000\n200 HOLD 00000fb2 00000b00\n'
                     '300 CRST 00000e33 0\n300 RECV 2 000003d5\n')
    loaded = files.load_trace(str(trace))
    assert loaded.lines('HOLD')[0]['centre'] == 0xB00
    assert loaded.lines('CRST')[0]['phase'] == 0
    assert loaded.lines('RECV')[0]['count'] == 0x3D5
    for bad in ('200 HOLD 00000fb2', '300 CRST 00000e33 0 1', '300 RECV 2'):
        trace.write_text('100 SOB 00000000 0000\n%s\n' % bad)
        with pytest.raises(files.FileError):
            files.load_trace(str(trace))

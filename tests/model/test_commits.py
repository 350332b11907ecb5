# Commits close to an SOB

import pytest

from l0tp import files, model, registers, stops

TICK = model.TICK_PS
COMMIT_PS = 100e6
HORIZONS = (1200, 800, 600)


class Stimulus:
    def __init__(self):
        self.events = [(10 ** 12, 'END', None)]
        self.clocks = dict(TTC=0.0, OSC=0.0, RXC={})

    def frames(self):
        return iter(())


class Outputs:
    def __init__(self, tx6):
        self.tx = {port: [] for port in range(7)}
        self.tx[6] = tx6


def words(horizon, max_age=39997):
    result = registers.default_words()
    result[registers.REG_HORIZON] = horizon
    result[registers.REG_TTC_MAX_AGE] = max_age
    return result


def add_commit(base, ps, horizon, errors=(), max_age=39997):
    base.commits.append(dict(ps=ps, end_ps=ps - base.ticks(model.REPLY_LATENCY_TICKS),
                             seq=(len(base.commits) & 0xFFFF).to_bytes(2, "big"),
                             words=words(horizon, max_age),
                             errors=list(errors)))


def model_with_commits(count=1, spacing_ps=0.0):
    base = model.Model(Stimulus(), 'A')
    add_commit(base, COMMIT_PS - 50e6, HORIZONS[0])
    for k in range(count):
        add_commit(base, COMMIT_PS + k * spacing_ps, HORIZONS[1 + k])
    return base


def band_end(base):
    return COMMIT_PS + base.ticks(model.COMMIT_SWAP_TICKS + model.COMMIT_BAND_TICKS)


def kinds(base, kind):
    return [d for d in base.out.differences if d.startswith(kind + ':')]


# outside the band the commit times decide, and the SOB line must agree


def test_sob_before_the_band_takes_the_copy_before():
    base = model_with_commits()
    config, taken = base.committed_at(COMMIT_PS - 5 * TICK, dict(seq=1))
    assert (config['horizon'], taken) == (HORIZONS[0], 1)
    assert not base.out.differences and not base.out.adopted


def test_sob_after_the_band_takes_the_commit():
    base = model_with_commits()
    config, taken = base.committed_at(band_end(base) + TICK, dict(seq=2))
    assert (config['horizon'], taken) == (HORIZONS[1], 2)
    assert not base.out.differences and not base.out.adopted


def test_sob_line_against_the_commits_outside_the_band():
    base = model_with_commits()
    base.committed_at(band_end(base) + TICK, dict(seq=1))
    assert len(kinds(base, 'SOB')) == 1 and not base.out.adopted


def test_no_trace_outside_the_band():
    base = model_with_commits()
    assert base.committed_at(band_end(base) + TICK)[1] == 2
    assert not base.out.differences


# inside the band the SOB line decides between the copy before and after


@pytest.mark.parametrize('seq,horizon', [(1, HORIZONS[0]), (2, HORIZONS[1])])
def test_either_copy_is_adopted_inside_the_band(seq, horizon):
    base = model_with_commits()
    for time_ps in (COMMIT_PS - 3 * TICK, COMMIT_PS + 100 * TICK, band_end(base) - TICK):
        config, taken = base.committed_at(time_ps, dict(seq=seq))
        assert (config['horizon'], taken) == (horizon, seq)
    assert not base.out.differences and len(base.out.adopted) == 3
    assert base.out.adopted[0].startswith('SOB:')


@pytest.mark.parametrize('seq', [0, 3, 0xFFFF])
def test_a_copy_of_neither_side_is_a_difference(seq):
    base = model_with_commits()
    base.committed_at(COMMIT_PS + 100 * TICK, dict(seq=seq))
    assert len(kinds(base, 'SOB')) == 1 and not base.out.adopted


def test_no_copy_number_inside_the_band():
    base = model_with_commits()
    config, taken = base.committed_at(COMMIT_PS + 100 * TICK)
    assert (config['horizon'], taken) == (HORIZONS[0], 1)
    assert len(kinds(base, 'timing')) == 1


def test_two_commits_in_the_band_allow_every_copy_between():
    base = model_with_commits(count=2, spacing_ps=50 * TICK)
    time_ps = COMMIT_PS + 120 * TICK
    for seq in (1, 2, 3):
        assert base.committed_at(time_ps, dict(seq=seq))[1] == seq
    assert not base.out.differences
    base.committed_at(time_ps, dict(seq=4))
    assert len(kinds(base, 'SOB')) == 1


def test_refused_commit_sends_no_copy():
    base = model_with_commits()
    add_commit(base, COMMIT_PS + 20 * TICK, HORIZONS[2], errors=[registers.REG_HORIZON])
    config, taken = base.committed_at(COMMIT_PS + 100 * TICK, dict(seq=2))
    assert (config['horizon'], taken) == (HORIZONS[1], 2)
    base.committed_at(COMMIT_PS + 100 * TICK, dict(seq=3))
    assert len(kinds(base, 'SOB')) == 1


def test_copy_numbers_restart_at_a_base_reset():
    base = model_with_commits()
    stop = stops.Stop('base_reset', COMMIT_PS - 10e6)
    base.base_resets.append(dict(stop=stop))
    config, taken = base.committed_at(band_end(base) + TICK, dict(seq=1))
    assert (config['horizon'], taken) == (HORIZONS[1], 1)
    assert not base.out.differences


def test_copy_number_wraps_at_16_bits():
    base = model.Model(Stimulus(), 'A')
    last_ps = 3e12
    shared = [words(horizon) for horizon in HORIZONS]
    for k in range(0x10000):
        ps = last_ps - (0x10000 - k) * 1000 * TICK
        base.commits.append(dict(ps=ps, end_ps=ps, seq=b'', words=shared[k % 2], errors=[]))
    add_commit(base, last_ps, HORIZONS[2])
    assert base.committed_at(last_ps + 100 * TICK, dict(seq=0x0000))[1] == 0x10000
    assert base.committed_at(last_ps + 100 * TICK, dict(seq=0x0001))[1] == 0x10001
    assert not base.out.differences
    base.committed_at(last_ps + 100 * TICK, dict(seq=0xFFFF))
    assert len(kinds(base, 'SOB')) == 1


def test_max_age_change_inside_the_band_leaves_both_limits():
    base = model_with_commits()
    base.commits[-1]['words'][registers.REG_TTC_MAX_AGE] = 1000
    config = base.committed_at(COMMIT_PS + 100 * TICK, dict(seq=2))[0]
    assert config['ttc_max_age_choices'] == [1000, 39997]
    assert not base.out.differences
    config = base.committed_at(band_end(base) + TICK, dict(seq=2))[0]
    assert 'ttc_max_age_choices' not in config and config['ttc_max_age'] == 1000


# a commit answered late widens its band to the response


def test_late_response_widens_the_band():
    base = model_with_commits()
    response_ps = COMMIT_PS + 400 * TICK
    payload = bytes(base.commits[-1]['seq']) + bytes([0x82])
    frame = bytes(12) + b'\x08\x00' + bytes(28) + payload + bytes(8)
    base.outputs = Outputs([dict(ps=response_ps, data=frame, line=1)])
    end = response_ps + base.ticks(model.RESPONSE_SWAP_TICKS + model.COMMIT_BAND_TICKS)
    assert base.commit_band(base.commits[-1])[1] == end
    assert base.committed_at(end - TICK, dict(seq=1))[1] == 1
    assert base.out.adopted and not base.out.differences


# CONFIG_PENDING follows the copy taken at the last SOB


@pytest.mark.parametrize('taken,pending', [(1, True), (2, False)])
def test_config_pending_follows_the_copy_taken(taken, pending):
    base = model_with_commits()
    burst = model.Burst(1, COMMIT_PS + 100 * TICK, registers.decode(words(HORIZONS[0])))
    burst.taken = taken
    base.out.bursts.append(burst)
    status = base.read_status(COMMIT_PS + 2000 * TICK, base.register_state(0.0))
    assert bool(status >> stops.STATUS_BITS.index('config_pending') & 1) == pending
    assert not base.out.differences


# the SOB line carries the copy number


def test_sob_line_names_the_copy(build_dir):
    trace = build_dir / 'commits_trace.txt'
    trace.write_text('100 SOB 0000106b 000c\n')
    line = files.load_trace(str(trace)).lines('SOB')[0]
    assert (line['now'], line['seq']) == (0x106B, 12)
    trace.write_text('100 SOB 0000106b\n')
    with pytest.raises(files.FileError):
        files.load_trace(str(trace))

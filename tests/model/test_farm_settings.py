# Farm settings committed in the middle of a burst

import shutil

import pytest

from l0tp import formats, generator, model, registers
from l0tp.files import load_stimulus

import netframes as nf

TICK = model.TICK_PS
OLD_PORT = 0x4C30
NEW_PORT = 0x4C40
COMMIT_END_PS = 100e6


class Stimulus:
    def __init__(self):
        self.events = [(10 ** 12, 'END', None)]
        self.clocks = dict(TTC=0.0, OSC=0.0, RXC={})

    def frames(self):
        return iter(())


def farm_words(port=OLD_PORT, flush=800):
    words = registers.default_words()
    words[registers.REG_FARM_PORT] = port
    words[registers.REG_FARM_FLUSH] = flush
    return words


def model_with_commit(words, errors=()):
    base = model.Model(Stimulus(), 'A')
    base.commits.append(dict(ps=COMMIT_END_PS + base.ticks(model.REPLY_LATENCY_TICKS),
                             end_ps=COMMIT_END_PS, seq=b'\x00\x0c', words=words,
                             errors=list(errors)))
    return base


def late_edge(base):
    commit = base.commits[0]
    return base.commit_response(commit) + base.ticks(model.FARM_BAND_TICKS)


def frame_port(data):
    return int.from_bytes(data[36:38], 'big')


# the address changes at the commit, and a frame between request and response is reported


def test_farm_port_follows_the_commit():
    base = model_with_commit(farm_words(port=NEW_PORT))
    assert base.farm_address(COMMIT_END_PS - TICK)[2] == OLD_PORT
    assert base.farm_address(late_edge(base) + TICK)[2] == NEW_PORT
    assert not base.out.differences
    base.farm_address(COMMIT_END_PS + 2 * TICK)
    assert len(base.out.differences) == 1 and base.out.differences[0].startswith('timing')

    refused = model_with_commit(farm_words(port=NEW_PORT), errors=[registers.REG_HORIZON])
    assert refused.farm_address(late_edge(refused) + TICK)[2] == OLD_PORT
    assert refused.farm_address(COMMIT_END_PS + 2 * TICK)[2] == OLD_PORT
    assert not refused.out.differences


def test_frame_during_the_commit_takes_the_address_on_the_wire():
    base = model_with_commit(farm_words(port=NEW_PORT))
    start_ps = COMMIT_END_PS + 40 * TICK
    base.actual_farm = [dict(ps=start_ps, data=formats.farm_frame([], False, 0, 1,
                                                                   farm_port=OLD_PORT))]
    assert base.farm_address(start_ps)[2] == OLD_PORT
    assert len(base.out.adopted) == 1 and not base.out.differences

    base.actual_farm = [dict(ps=start_ps, data=formats.farm_frame([], False, 0, 1,
                                                                   farm_port=0x1234))]
    assert base.farm_address(start_ps)[2] == NEW_PORT
    assert len(base.out.adopted) == 1


# FARM_FLUSH as it stands at each moment decides when the open frame leaves.
# Offsets are in ticks from the model's commit time C.
FLUSH_TABLE = [
    (200, -400, 0),            # older than the new limit at C, so it leaves at C
    (200, -900, -100),         # left under the old limit before C
    (200, 40, 240),            # opened after C
    (1600, -400, 1200),        # a longer limit keeps it open
]


@pytest.mark.parametrize("flush,release,close", FLUSH_TABLE)
def test_flush_commit_acts_on_the_open_frame(flush, release, close):
    base = model_with_commit(farm_words(flush=flush))
    commit_ps = base.commits[0]['ps']
    assert base.flush_close(commit_ps + release * TICK) == pytest.approx(commit_ps + close * TICK)


# commit_farm_port end to end: the core keeps its SOB copy, the farm does not


@pytest.fixture(scope="module")
def farm_case(build_dir):
    stim = build_dir / "farm" / "commit_farm_port"
    shutil.rmtree(stim, ignore_errors=True)
    stim.mkdir(parents=True)
    print(f"\ngenerating commit_farm_port into {stim}")
    generator.generate(generator.load_case(str(nf.ROOT_CASES / "commit_farm_port.yaml")),
                       str(stim))
    base = model.Model(load_stimulus(str(stim)), "A")
    base.run()
    return base


def test_commit_farm_port_case(farm_case):
    base = farm_case
    commit = next(c for c in base.commits if c['words'][registers.REG_FARM_PORT] == NEW_PORT)
    late = base.commit_response(commit) + base.ticks(model.FARM_BAND_TICKS)
    frames = [(item['ps'], frame_port(item['data']), item['data'][50]) for item in
              base.out.tx[5]]
    print("farm frames (ps, port, record type):", frames)
    before = {port for ps, port, _ in frames if ps < commit['end_ps']}
    after = {port for ps, port, _ in frames if ps > late}
    assert before == {OLD_PORT} and after == {NEW_PORT}

    # burst 1 keeps its core settings, but its scaler frame goes to the new port
    first = base.out.bursts[0]
    assert first.config['farm_port'] == OLD_PORT and first.config['horizon'] == 1200
    second = base.out.bursts[1].sob_ps
    scalers = [port for ps, port, kind in frames if kind == 0x02 and ps < second]
    assert scalers == [NEW_PORT]
    assert [d for d in base.out.differences if d.startswith('timing')] == []

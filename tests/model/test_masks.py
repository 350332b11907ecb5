# Masks, downscaling and trigger word

import pytest

from l0tp import rules

IGNORED, REQUIRED, VETOED, RESERVED = 0, 1, 2, 3


def mask(presence=(0, 0, 0, 0, 0), require=None, forbid=None, reference=0,
         factor=1, enable=1):
    return {
        "enable": enable,
        "reference": reference,
        "factor": factor,
        "presence": list(presence),
        "require": list(require or [0] * 5),
        "forbid": list(forbid or [0] * 5),
    }


def results(ref=0, ref_id=0x0001, found=None):
    """Lane results with the reference's own primitive and the given finds."""
    out = [(0, 0)] * 5
    for stream, ident in (found or {}).items():
        out[stream] = (1, ident)
    out[ref] = (1, ref_id)
    return out


def fires(m, res, ref=0):
    return bool(rules.mask_fires(m, res, ref))


def test_all_ignored_fires_on_reference_alone():
    assert fires(mask(), results())


def test_disabled_mask_never_fires():
    assert not fires(mask(enable=0), results())


def test_required_needs_found():
    m = mask(presence=(0, REQUIRED, 0, 0, 0))
    assert not fires(m, results())
    assert fires(m, results(found={1: 0x0001}))


def test_require_bits():
    m = mask(presence=(0, REQUIRED, 0, 0, 0), require=[0, 0x0005, 0, 0, 0])
    assert fires(m, results(found={1: 0x0007}))
    assert fires(m, results(found={1: 0x0005}))
    # bit 0 missing
    assert not fires(m, results(found={1: 0x0006}))


def test_forbid_bits():
    m = mask(presence=(0, REQUIRED, 0, 0, 0), forbid=[0, 0x8000, 0, 0, 0])
    assert fires(m, results(found={1: 0x0001}))
    assert not fires(m, results(found={1: 0x8001}))


def test_require_and_forbid_together():
    m = mask(presence=(0, 0, REQUIRED, 0, 0),
             require=[0, 0, 0x00F0, 0, 0], forbid=[0, 0, 0x000F, 0, 0])
    assert fires(m, results(found={2: 0x00F0}))
    assert fires(m, results(found={2: 0xFFF0}))
    assert not fires(m, results(found={2: 0x00F1}))
    assert not fires(m, results(found={2: 0x00E0}))


def test_vetoed_needs_not_found():
    m = mask(presence=(0, 0, 0, 0, VETOED))
    assert fires(m, results())
    assert not fires(m, results(found={4: 0x0001}))


def test_vetoed_ignores_id_patterns():
    m = mask(presence=(0, 0, 0, 0, VETOED),
             require=[0, 0, 0, 0, 0xFFFF], forbid=[0, 0, 0, 0, 0xFFFF])
    assert fires(m, results())
    assert not fires(m, results(found={4: 0x1234}))


@pytest.mark.parametrize("code", [IGNORED, RESERVED])
def test_ignored_and_reserved_always_true(code):
    m = mask(presence=(0, 0, 0, code, 0),
             require=[0, 0, 0, 0xFFFF, 0], forbid=[0, 0, 0, 0xFFFF, 0])
    assert fires(m, results())
    assert fires(m, results(found={3: 0x00FF}))


def test_all_conditions_must_hold():
    m = mask(presence=(REQUIRED, REQUIRED, VETOED, REQUIRED, 0),
             require=[0, 0x0001, 0, 0x0002, 0])
    good = {1: 0x0001, 3: 0x0002}
    assert fires(m, results(found=good))
    assert not fires(m, results(found={1: 0x0001}))
    assert not fires(m, results(found={**good, 2: 0x0001}))
    assert not fires(m, results(found={1: 0x0001, 3: 0x0001}))


def test_reference_own_id_patterns():
    m = mask(presence=(REQUIRED, 0, 0, 0, 0), require=[0x0010, 0, 0, 0, 0],
             forbid=[0x0100, 0, 0, 0, 0])
    assert fires(m, results(ref_id=0x0011))
    assert not fires(m, results(ref_id=0x0001))
    assert not fires(m, results(ref_id=0x0110))


@pytest.mark.parametrize("ref", range(5))
def test_veto_of_reference_never_fires(ref):
    presence = [0] * 5
    presence[ref] = VETOED
    m = mask(presence=presence, reference=ref)
    assert not fires(m, results(ref=ref), ref)


def test_reference_other_than_rich():
    # variant B mask on stream 3 requiring RICH
    m = mask(presence=(REQUIRED, 0, 0, REQUIRED, 0), reference=3,
             require=[0, 0, 0, 0x0004, 0])
    assert not fires(m, results(ref=3, ref_id=0x0004), 3)
    assert fires(m, results(ref=3, ref_id=0x0004, found={0: 0x0001}), 3)
    assert not fires(m, results(ref=3, ref_id=0x0003, found={0: 0x0001}), 3)


def run_downscaler(factor, steps):
    scaler = rules.Downscaler(factor)
    return [bool(scaler.step()) for _ in range(steps)]


def test_factor_1_triggers_every_firing():
    assert run_downscaler(1, 5) == [True] * 5


def test_factor_2():
    assert run_downscaler(2, 6) == [False, True] * 3


def test_factor_3():
    assert run_downscaler(3, 9) == [False, False, True] * 3


def test_factor_65535():
    # the 65535th and 131070th firings trigger
    out = run_downscaler(65535, 2 * 65535)
    assert [i + 1 for i, hit in enumerate(out) if hit] == [65535, 131070]


def test_reset_at_sob():
    scaler = rules.Downscaler(3)
    assert [scaler.step(), scaler.step()] == [False, False]
    scaler.reset()
    assert [bool(scaler.step()) for _ in range(3)] == [False, False, True]


def test_reset_of_factor_1_and_fresh_counter():
    scaler = rules.Downscaler(1)
    scaler.reset()
    assert scaler.step()
    fresh = rules.Downscaler(4)
    fresh.reset()
    assert [bool(fresh.step()) for _ in range(4)] == [False, False, False, True]


@pytest.mark.parametrize("triggered,control,word", [
    (0x0000, False, 0x00),
    (0x0001, False, 0x40),   # mask 0 gives bits 3-0 zero
    (0x0006, False, 0x41),
    (0x8000, False, 0x4F),
    (0xFFFF, False, 0x40),
    (0x0000, True, 0x80),
    (0x0100, True, 0xC8),
    (0x0A00, True, 0xC9),
])
def test_trigger_word(triggered, control, word):
    assert rules.trigger_word(triggered, control) == word


@pytest.mark.parametrize("number", range(16))
def test_trigger_word_single_mask(number):
    word = rules.trigger_word(1 << number, False)
    assert word == 0x40 | number
    assert word & 0x30 == 0

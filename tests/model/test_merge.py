# Candidate order and merge

from l0tp import rules

from netframes import bitset


def test_order_key_sorts_fine_stream_entry():
    keys = [(50, 3, 0), (50, 0, 1), (20, 4, 0), (50, 0, 0), (200, 1, 1)]
    ordered = sorted(keys, key=lambda k: rules.order_key(*k))
    assert ordered == [(20, 4, 0), (50, 0, 0), (50, 0, 1), (50, 3, 0), (200, 1, 1)]


def test_order_key_priorities():
    # fine before stream, stream before entry
    assert rules.order_key(10, 4, 1) < rules.order_key(11, 0, 0)
    assert rules.order_key(10, 0, 1) < rules.order_key(10, 1, 0)
    assert rules.order_key(10, 2, 0) < rules.order_key(10, 2, 1)


def cand(tick, fine, stream, entry=0, fired=0, triggered=0, control=False):
    marker = [(1, fine, 0x100 * (stream + 1) + entry, 0)] * 5
    return {"tick": tick, "fine": fine, "stream": stream, "entry": entry,
            "fired": fired, "triggered": triggered, "control": control,
            "results": marker}


def summary(triggers):
    return [(t["tick"], t["fine"], t["reference"], bitset(t["members"]),
             bool(t["merged"])) for t in triggers]


def test_window_edge_joins():
    # 164 - 100 = 64 = M
    out = rules.merge([cand(10, 100, 0), cand(10, 164, 1)], 64)
    assert summary(out) == [(10, 100, 0, {0, 1}, True)]


def test_window_edge_plus_one_splits():
    out = rules.merge([cand(10, 100, 0), cand(10, 165, 1)], 64)
    assert summary(out) == [(10, 100, 0, {0}, False), (10, 165, 1, {1}, False)]


def test_same_stream_does_not_merge():
    out = rules.merge([cand(10, 100, 0, 0), cand(10, 110, 0, 1), cand(10, 120, 1)], 64)
    # the stream 1 candidate joins the second trigger, which the first closed into
    assert summary(out) == [(10, 100, 0, {0}, False), (10, 110, 0, {0, 1}, True)]


def test_three_references_or_bits():
    first = cand(20, 10, 0, fired=0x0001, triggered=0x0001)
    second = cand(20, 30, 2, fired=0x0004)
    third = cand(20, 74, 4, fired=0x0010, triggered=0x0010, control=True)
    out = rules.merge([first, second, third], 64)
    assert summary(out) == [(20, 10, 0, {0, 2, 4}, True)]
    assert out[0]["fired"] == 0x0015
    assert out[0]["triggered"] == 0x0011
    assert bool(out[0]["control"])
    assert out[0]["results"] == first["results"]


def test_single_candidate_passes_through():
    only = cand(7, 9, 3, entry=1, fired=0x0300, triggered=0x0100, control=True)
    out = rules.merge([only], 64)
    assert summary(out) == [(7, 9, 3, {3}, False)]
    assert (out[0]["fired"], out[0]["triggered"], bool(out[0]["control"])) == \
        (0x0300, 0x0100, True)
    assert out[0]["results"] == only["results"]


def test_time_measured_from_open_trigger():
    # 150 joins at 50 from 100, 180 is 80 from 100 and opens a new trigger
    out = rules.merge([cand(10, 100, 0), cand(10, 150, 1), cand(10, 180, 2)], 64)
    assert summary(out) == [(10, 100, 0, {0, 1}, True), (10, 180, 2, {2}, False)]


def test_chain_across_tick_boundary():
    cands = [
        cand(10, 230, 0, fired=0x0001),
        cand(11, 10, 1, fired=0x0002),    # 256 + 10 - 230 = 36, joins
        cand(11, 40, 2, fired=0x0004),    # 66 after 10/230, opens
        cand(11, 90, 0, fired=0x0008),    # 50 after 11/40, joins
    ]
    out = rules.merge(cands, 64)
    assert summary(out) == [(10, 230, 0, {0, 1}, True), (11, 40, 2, {0, 2}, True)]
    assert [t["fired"] for t in out] == [0x0003, 0x000C]
    assert out[1]["results"] == cands[2]["results"]


def test_zero_window():
    cands = [cand(5, 7, 1), cand(5, 7, 3), cand(5, 8, 2)]
    out = rules.merge(cands, 0)
    assert summary(out) == [(5, 7, 1, {1, 3}, True), (5, 8, 2, {2}, False)]


def test_full_window_at_tick_edge():
    assert summary(rules.merge([cand(10, 0, 0), cand(10, 255, 1)], 255)) == \
        [(10, 0, 0, {0, 1}, True)]
    assert summary(rules.merge([cand(10, 0, 0), cand(11, 0, 1)], 255)) == \
        [(10, 0, 0, {0}, False), (11, 0, 1, {1}, False)]
    assert summary(rules.merge([cand(10, 1, 0), cand(11, 0, 1)], 255)) == \
        [(10, 1, 0, {0, 1}, True)]


def test_gap_of_two_ticks():
    out = rules.merge([cand(10, 100, 0), cand(12, 50, 1)], 255)
    assert summary(out) == [(10, 100, 0, {0}, False), (12, 50, 1, {1}, False)]


def test_timestamp_wrap():
    # tick 0xFFFFFFFF fine 250 to tick 0 fine 10 is 16 fine units
    out = rules.merge([cand(0xFFFFFFFF, 250, 0), cand(0, 10, 1)], 64)
    assert summary(out) == [(0xFFFFFFFF, 250, 0, {0, 1}, True)]


def test_five_references_then_sixth():
    cands = [cand(3, 10 + i, i, fired=1 << i) for i in range(5)] + [cand(3, 20, 0)]
    out = rules.merge(cands, 64)
    assert summary(out) == [(3, 10, 0, {0, 1, 2, 3, 4}, True), (3, 20, 0, {0}, False)]
    assert out[0]["fired"] == 0x001F


def test_empty():
    assert list(rules.merge([], 64)) == []

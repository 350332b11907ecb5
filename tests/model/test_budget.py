# Link budget

import pytest

from l0tp import formats, rules


def test_cost_formula():
    # 6 + 78 / N
    assert rules.link_cost(1) == pytest.approx(84.0)
    assert rules.link_cost(78) == pytest.approx(7.0)
    assert rules.link_cost(243) == pytest.approx(6.320988, abs=1e-6)


def test_within_8_from_39():
    assert rules.link_cost(39) == pytest.approx(8.0)
    assert rules.link_cost(39) <= 8.0
    assert rules.link_cost(38) > 8.0
    assert all(rules.link_cost(n) <= 8.0 for n in range(39, 244))
    assert all(rules.link_cost(n) > 8.0 for n in range(1, 39))


# rate per board in MHz, T_f in µs, mean N = rate * T_f, bytes a primitive,
# stream rate in MHz and link load = stream rate * bytes * 8 in Mbit/s
STREAM_TABLE = [
    ("RICH", 6.5, 8, 52.0, 7.500, 13.0, 780.0),
    ("CHOD", 6.9, 8, 55.2, 7.413, 13.8, 818.4),
    ("NA48-CHOD", 6.9, 8, 55.2, 7.413, 13.8, 818.4),
    ("MUV3", 6.9, 8, 55.2, 7.413, 13.8, 818.4),
    # 3.3 * 7.4773 * 8 = 197.4 Mbit/s, not the 198 printed in the stream table
    ("LKr", 3.3, 16, 52.8, 7.477, 3.3, 197.4),
    ("CHOD +0.8", 7.3, 8, 58.4, 7.336, 14.6, 856.8),
]


@pytest.mark.parametrize("name,board_rate,frame_time,mean_n,cost,rate,load", STREAM_TABLE)
def test_stream_table(name, board_rate, frame_time, mean_n, cost, rate, load):
    assert board_rate * frame_time == pytest.approx(mean_n)
    assert mean_n <= 243
    assert rules.link_cost(mean_n) == pytest.approx(cost, abs=5e-4)
    assert rules.link_cost(mean_n) <= 8.0
    assert rate * rules.link_cost(mean_n) * 8 == pytest.approx(load, abs=0.05)
    assert load < 1000


def test_farm_record_cost():
    # 15 records: (1494 + 8 + 12) / 15 = 100.9 bytes, 807 Mbit/s at 1 MHz
    frame = formats.farm_frame([bytes(96)] * 15, False, 0, 0)
    cost = (len(frame) + 8 + 12) / 15
    assert cost == pytest.approx(96 + 74 / 15)
    assert cost <= 115
    assert 1e6 * cost * 8 / 1e9 == pytest.approx(0.807, abs=5e-4)

# Farm records, farm frames and TTC beats

import struct

import pytest

from l0tp import formats

import netframes as nf


def merged_trigger():
    return {
        "tick": 0x89ABCDEF, "fine": 0x7F, "reference": 2, "members": 0b00101,
        "merged": True, "fired": 0x8421, "triggered": 0x0420, "control": True,
        "ttc_loss": False, "searched": 0b11111,
        "results": [
            (1, 0x10, 0xAAAA, -3),
            (0, 0x55, 0x6666, 12),      # not found, so the field must read zero
            (1, 0x7F, 0x1234, 0),
            (1, 0xFF, 0x0001, 255),
            (1, 0x00, 0xFFFF, -255),
        ],
    }


# hand-assembled record of merged_trigger(), seq 0x01020304, burst 0x12345, B
MERGED_RECORD = bytes.fromhex(
    "01"          # type
    "c2"          # merged, control, reference 2
    "c5"          # control, physics, lowest triggered mask 5 of 0x0420
    "7f"
    "89abcdef"
    "01020304"
    "0420"
    "8421"
    "05"
    "0b"
    "2345"        # burst low 16 bits
    "c010aaaafffd0000"
    "4000000000000000"
    "c07f123400000000"
    "c0ff000100ff0000"
    "c000ffffff010000"
) + bytes(36)


def test_record_layout():
    record = formats.trigger_record(merged_trigger(), 0x01020304, 0x12345, "B")
    assert len(record) == 96
    for offset in range(96):
        assert (offset, record[offset]) == (offset, MERGED_RECORD[offset])


def control_trigger_a():
    # control trigger of stream 2 in variant A, no search
    return {
        "tick": 0x00000100, "fine": 0x01, "reference": 2, "members": 0b00100,
        "merged": False, "fired": 0, "triggered": 0, "control": True,
        "ttc_loss": True, "searched": 0b00100,
        "results": [(0, 0, 0, 0), (0, 0, 0, 0), (1, 0x01, 0x0F0F, 0),
                    (0, 0, 0, 0), (0, 0, 0, 0)],
    }


CONTROL_RECORD = bytes.fromhex(
    "01"
    "62"          # control, TTC loss seen, reference 2
    "80"          # control trigger only
    "01"
    "00000100"
    "00000000"
    "0000"
    "0000"
    "04"
    "0a"
    "0000"
    "0000000000000000"
    "0000000000000000"
    "c0010f0f00000000"
    "0000000000000000"
    "0000000000000000"
) + bytes(36)


def test_control_record_variant_a():
    record = formats.trigger_record(control_trigger_a(), 0, 0x10000, "A")
    assert len(record) == 96
    for offset in range(96):
        assert (offset, record[offset]) == (offset, CONTROL_RECORD[offset])


def test_parse_record_round_trip():
    parsed = formats.parse_record(MERGED_RECORD)
    assert nf.pick(parsed, "type") == 1
    assert bool(nf.pick(parsed, "merged")) and bool(nf.pick(parsed, "control"))
    assert not nf.pick(parsed, "ttc_loss")
    assert nf.pick(parsed, "reference") == 2
    assert nf.pick(parsed, "word") == 0xC5
    assert nf.pick(parsed, "fine") == 0x7F
    assert nf.pick(parsed, "timestamp", "tick") == 0x89ABCDEF
    assert nf.pick(parsed, "seq", "sequence") == 0x01020304
    assert nf.pick(parsed, "triggered") == 0x0420
    assert nf.pick(parsed, "fired") == 0x8421
    assert nf.bitset(nf.pick(parsed, "members")) == {0, 2}
    assert nf.pick(parsed, "variant") == 0x0B
    assert nf.pick(parsed, "burst") == 0x2345
    streams = nf.pick(parsed, "streams", "results")
    got = [(s["found"], s["searched"], s["fine"], s["id"], s["diff"]) for s in streams]
    assert got == [(1, 1, 0x10, 0xAAAA, -3), (0, 1, 0, 0, 0), (1, 1, 0x7F, 0x1234, 0),
                   (1, 1, 0xFF, 0x0001, 255), (1, 1, 0x00, 0xFFFF, -255)]


def test_scaler_record_layout():
    scalers = [0x01000000 + i for i in range(20)]
    record = formats.scaler_record(3, 9, 0x12345, 60, scalers,
                                   sob_without_eob=True, ttc_loss=True)
    expected = bytes.fromhex("02" "03" "0003" "0009" "2345" "003c" "000000000000")
    expected += b"".join(struct.pack(">I", s) for s in scalers)
    assert record == expected
    plain = formats.scaler_record(0, 1, 1, 0, [0] * 20)
    assert plain[:8] == bytes.fromhex("0200000000010001")


@pytest.mark.parametrize("args,expected", [
    ((15, True, 0x1234, 0x1ABCD), "4c300f011234abcd"),
    ((1, False, 0, 0), "4c30010000000000"),
    ((7, False, 0xFFFF, 0xFFFF), "4c300700ffffffff"),
])
def test_farm_header(args, expected):
    assert formats.farm_header(*args) == bytes.fromhex(expected)


def test_farm_frame_of_15_records():
    records = [MERGED_RECORD] * 15
    frame = formats.farm_frame(records, True, 2, 0x0101)
    # payload 8 + 15 * 96 = 1448, UDP 1456, IPv4 1476, frame 1494
    assert len(frame) == 1494
    assert frame[0:6] == bytes.fromhex("024c30000100")
    assert frame[6:12] == nf.port_mac(5)
    ip = frame[14:34]
    assert ip[0] == 0x45 and nf.ones_sum_ok(ip)
    assert ip[2:4] == struct.pack(">H", 1476)
    # identification zero, don't fragment, TTL 64, UDP
    assert ip[4:10] == bytes.fromhex("000040004011")
    assert ip[12:16] == nf.port_ip(5)
    assert ip[16:20] == bytes([10, 48, 1, 1])
    assert frame[34:42] == bytes.fromhex("4c304c3005b00000")
    assert frame[42:50] == bytes.fromhex("4c300f0100020101")
    assert frame[50:1490] == MERGED_RECORD * 15
    assert nf.crc32(frame) == nf.RESIDUE


@pytest.mark.parametrize("word,fine,timestamp,beats", [
    (0xC8, 0x7F, 0x89ABCDEF, [0xC87F, 0x89AB, 0xCDEF]),
    (0x40, 0x00, 0x00000000, [0x4000, 0x0000, 0x0000]),
    (0x80, 0xFF, 0xFFFFFFFF, [0x80FF, 0xFFFF, 0xFFFF]),
    (0x4F, 0x01, 0x00010000, [0x4F01, 0x0001, 0x0000]),
])
def test_ttc_beats(word, fine, timestamp, beats):
    assert list(formats.ttc_beats(word, fine, timestamp)) == beats

# FCS, detector frames and drop reasons

import random
import struct

import pytest

from l0tp import formats

import netframes as nf


def test_fcs_check_value():
    assert formats.fcs(b"123456789") == 0xCBF43926


def test_fcs_empty():
    assert formats.fcs(b"") == 0x00000000


def test_fcs_matches_independent_crc():
    data = bytes(range(256)) * 3 + b"\x00\x01"
    assert formats.fcs(data) == nf.crc32(data)


def test_fcs_residue_of_frames():
    # the CRC over a frame and its own FCS is the constant residue
    frames = [
        formats.detector_frame(1, 1, 0, 1, 0, [(0, 0, 1)]),
        formats.arp_request(4, bytes.fromhex("024c30001400"), bytes([10, 48, 2, 64])),
        nf.detector(),
    ]
    for frame in frames:
        assert formats.fcs(frame) == nf.RESIDUE
        assert nf.crc32(frame) == nf.RESIDUE


def test_fcs_residue_fails_on_one_bit():
    frame = bytearray(nf.detector())
    frame[30] ^= 0x10
    assert formats.fcs(bytes(frame)) != nf.RESIDUE


PRIMS = [(0x0001, 0x80, 0xBEEF), (0xFFFF, 0xFF, 0x0001), (0x0203, 0x00, 0x8000)]


def test_detector_frame_layout():
    frame = formats.detector_frame(3, 3, 5, 0x1234, 0xDEADBEEF, PRIMS)
    # 14 + 20 + 8 + 12 + 3 * 6 + 4
    assert len(frame) == 76

    # Ethernet
    assert frame[0:6] == bytes.fromhex("024c30000003")
    assert frame[12:14] == b"\x08\x00"

    # IPv4, total length 20 + 8 + 12 + 18 = 58
    ip = frame[14:34]
    assert ip[0] == 0x45
    assert ip[2:4] == b"\x00\x3a"
    assert struct.unpack(">H", ip[6:8])[0] & 0x3FFF == 0
    assert ip[8] != 0
    assert ip[9] == 17
    assert nf.ones_sum_ok(ip)
    assert ip[16:20] == bytes([10, 48, 0, 13])

    # UDP, length 8 + 12 + 18 = 38
    assert frame[36:38] == b"\x4c\x30"
    assert frame[38:40] == b"\x00\x26"

    # stream header and primitives
    assert frame[42:54] == bytes.fromhex("0305123403010000deadbeef")
    assert frame[54:60] == bytes.fromhex("000180beef00")
    assert frame[60:66] == bytes.fromhex("ffffff000100")
    assert frame[66:72] == bytes.fromhex("020300800000")

    # FCS, sent least significant byte first
    assert frame[72:76] == struct.pack("<I", nf.crc32(frame[:72]))


def test_detector_frame_lengths():
    for count in (1, 39, 243):
        prims = [(i, i & 0xFF, 1 + i) for i in range(count)]
        frame = formats.detector_frame(0, 0, 1, 0, 100, prims)
        assert len(frame) == 58 + 6 * count
        assert struct.unpack(">H", frame[16:18])[0] == 40 + 6 * count
        assert struct.unpack(">H", frame[38:40])[0] == 20 + 6 * count
        assert frame[46] == count
    # 243 primitives: IP length 20 + 8 + 12 + 1458 = 1498, frame 1516
    assert struct.unpack(">H", frame[16:18])[0] == 1498
    assert len(frame) == 1516


def test_detector_frame_version_field():
    frame = formats.detector_frame(2, 2, 0, 0, 0, [(0, 0, 1)], version=2)
    assert frame[47] == 2


def prim_tuple(prim):
    if isinstance(prim, dict):
        return (nf.pick(prim, "offset", "O"), prim["fine"], nf.pick(prim, "id", "ident"))
    return tuple(prim)[:3]


def check_parsed(parsed, stream, board, seq, base, prims):
    assert nf.pick(parsed, "stream") == stream
    assert nf.pick(parsed, "board") == board
    assert nf.pick(parsed, "seq", "sequence") == seq
    assert nf.pick(parsed, "base", "base_timestamp", "timestamp") == base
    assert [prim_tuple(p) for p in nf.pick(parsed, "primitives", "prims")] == prims


def test_parse_round_trip():
    frame = formats.detector_frame(3, 3, 5, 0x1234, 0xDEADBEEF, PRIMS)
    check_parsed(formats.parse_detector_frame(frame), 3, 5, 0x1234, 0xDEADBEEF, PRIMS)


def test_parse_independent_frame():
    check_parsed(formats.parse_detector_frame(nf.detector()), 1, 0, 7, 0x00012345,
                 [(0, 17, 0x0101), (3, 200, 0x0202), (40, 5, 0x8003)])


# frames that every rule accepts
ACCEPTED = {
    "baseline": lambda: nf.detector(),
    "one primitive, 64 bytes": lambda: nf.detector(prims=[(0, 0, 1)]),
    "243 primitives, 1516 bytes": lambda: nf.detector(
        prims=[(i, 0, 1) for i in range(243)]),
    "1518 bytes with Ethernet padding": lambda: nf.detector(
        prims=[(i, 0, 1) for i in range(243)], pad=b"\x00\x00"),
    "broadcast MAC": lambda: nf.detector(dst_mac=nf.BROADCAST),
    "don't-fragment flag": lambda: nf.detector(flags_frag=0x4000),
    "UDP checksum not checked": lambda: nf.detector(udp_checksum=0xBEEF),
    "reserved fields ignored": lambda: nf.detector(reserved=0xA5A5, prim_reserved=0x5A),
    "board 15": lambda: nf.detector(board=15),
    "null ID dropped alone": lambda: nf.detector(prims=[(0, 5, 0x0000), (1, 6, 0x0001)]),
    "stream 4 on port 4": lambda: nf.detector(port=4, stream=4),
    "stream 0 on port 0": lambda: nf.detector(port=0, stream=0),
}


@pytest.mark.parametrize("name", ACCEPTED)
def test_parse_accepts(name):
    frame = ACCEPTED[name]()
    assert isinstance(formats.parse_detector_frame(frame), dict)


def test_reserved_fields_do_not_change_content():
    plain = formats.parse_detector_frame(nf.detector())
    noisy = formats.parse_detector_frame(nf.detector(reserved=0xA5A5, prim_reserved=0x5A))
    assert [prim_tuple(p) for p in nf.pick(plain, "primitives", "prims")] == \
        [prim_tuple(p) for p in nf.pick(noisy, "primitives", "prims")]


def bad_fcs():
    frame = bytearray(nf.detector())
    frame[-1] ^= 0x01
    return bytes(frame)


def short_frame():
    # one primitive without its reserved byte, lengths made consistent, 63 bytes
    payload = nf.detector_payload(1, 0, 7, 0, [(0, 1, 1)])[:-1]
    return nf.udp_frame(payload, nf.port_mac(1), nf.board_mac(1, 0), nf.port_ip(1),
                        nf.board_ip(1, 0), nf.DATA_PORT)


def many(count):
    return [(i, 0, 1) for i in range(count)]


# one reason each, every other field valid
DROPPED = {
    "wrong FCS": bad_fcs,
    "63 bytes": short_frame,
    "1519 bytes": lambda: nf.detector(prims=many(243), pad=b"\x00\x00\x00"),
    "foreign MAC": lambda: nf.detector(dst_mac=bytes.fromhex("001122334455")),
    "MAC of another port": lambda: nf.detector(dst_mac=nf.port_mac(2)),
    "multicast MAC": lambda: nf.detector(dst_mac=bytes.fromhex("01005e000001")),
    "EtherType IPv6": lambda: nf.detector(ethertype=0x86DD),
    "EtherType VLAN": lambda: nf.detector(ethertype=0x8100),
    "IPv4 checksum": lambda: nf.detector(bad_ip_checksum=True),
    "IPv4 options": lambda: nf.detector(options=b"\x01\x01\x01\x01"),
    "more fragments": lambda: nf.detector(flags_frag=0x2000),
    "fragment offset": lambda: nf.detector(flags_frag=0x0001),
    "IPv4 of another port": lambda: nf.detector(dst_ip=nf.port_ip(2)),
    "foreign IPv4": lambda: nf.detector(dst_ip=bytes([10, 48, 0, 99])),
    "TCP": lambda: nf.detector(proto=6),
    "control UDP port": lambda: nf.detector(dst_port=nf.CONTROL_PORT),
    "UDP port 19503": lambda: nf.detector(dst_port=19503),
    "UDP length plus one": lambda: nf.detector(udp_len=8 + 12 + 18 + 1),
    "UDP length one primitive short": lambda: nf.detector(udp_len=8 + 12 + 12),
    "count below payload": lambda: nf.detector(count=2),
    "count above payload": lambda: nf.detector(count=4),
    "count 0": lambda: nf.detector(prims=[]),
    "count 244": lambda: nf.detector(prims=many(244)),
    "version 0": lambda: nf.detector(version=0),
    "version 2": lambda: nf.detector(version=2),
    "stream of another port": lambda: nf.detector(port=1, stream=2),
    "stream 5": lambda: nf.detector(port=4, stream=5),
    "farm port": lambda: nf.detector(port=5, stream=0),
    "control port": lambda: nf.detector(port=6, stream=1, dst_port=nf.DATA_PORT),
}


@pytest.mark.parametrize("name", DROPPED)
def test_parse_drops(name):
    frame = DROPPED[name]()
    with pytest.raises(ValueError):
        formats.parse_detector_frame(frame)


def test_generated_version_2_dropped():
    frame = formats.detector_frame(1, 1, 0, 0, 0, [(0, 0, 1)], version=2)
    with pytest.raises(ValueError):
        formats.parse_detector_frame(frame)


def test_parse_rejects_random_bytes():
    noise = random.Random(19504)
    for length in (0, 13, 63, 64, 200):
        with pytest.raises(ValueError):
            formats.parse_detector_frame(noise.randbytes(length))


def test_arp_request_layout():
    sender_mac = bytes.fromhex("024c30001400")
    sender_ip = bytes([10, 48, 2, 64])
    frame = formats.arp_request(4, sender_mac, sender_ip)
    # 42 bytes of ARP padded to the 60-byte minimum, plus FCS
    assert len(frame) == 64
    assert frame[0:6] == nf.BROADCAST
    assert frame[6:12] == sender_mac
    assert frame[12:14] == b"\x08\x06"
    assert frame[14:22] == bytes.fromhex("0001080006040001")
    assert frame[22:28] == sender_mac
    assert frame[28:32] == sender_ip
    assert frame[38:42] == bytes([10, 48, 0, 14])
    assert nf.crc32(frame) == nf.RESIDUE


def check_request_frame(frame, src_mac, src_ip, src_port, payload):
    udp_length = 8 + len(payload)
    assert len(frame) == max(64, 14 + 20 + udp_length + 4)
    assert frame[0:6] == nf.port_mac(6)
    assert frame[6:12] == src_mac
    assert frame[12:14] == b"\x08\x00"
    ip = frame[14:34]
    assert ip[0] == 0x45 and ip[9] == 17 and nf.ones_sum_ok(ip)
    assert struct.unpack(">H", ip[2:4])[0] == 20 + udp_length
    assert ip[12:16] == src_ip
    assert ip[16:20] == bytes([10, 48, 0, 16])
    assert struct.unpack(">HHH", frame[34:40]) == (src_port, nf.CONTROL_PORT, udp_length)
    assert frame[42:42 + len(payload)] == payload
    assert nf.crc32(frame) == nf.RESIDUE


HOST_MAC = bytes.fromhex("024c30000200")
HOST_IP = bytes([10, 48, 1, 2])


def test_register_read_request():
    frame = formats.register_request(0xA001, 0x01, 0x0100, 3, HOST_MAC, HOST_IP, 40000)
    check_request_frame(frame, HOST_MAC, HOST_IP, 40000,
                        bytes.fromhex("a001010301000000"))


def test_register_write_request():
    words = [0x000004B0, 0xDEADBEEF]
    frame = formats.register_request(0x0002, 0x02, 0x0140, words, HOST_MAC, HOST_IP, 19505)
    check_request_frame(frame, HOST_MAC, HOST_IP, 19505,
                        bytes.fromhex("0002020201400000" "000004b0" "deadbeef"))


def test_register_write_64_words():
    words = list(range(64))
    frame = formats.register_request(7, 0x02, 0x0200, words, HOST_MAC, HOST_IP, 5000)
    payload = bytes.fromhex("0007024002000000") + b"".join(struct.pack(">I", w) for w in words)
    check_request_frame(frame, HOST_MAC, HOST_IP, 5000, payload)


def response(seq, opcode, count, address, status, words):
    payload = struct.pack(">HBBHBB", seq, opcode | 0x80, count, address, status, 0)
    payload += b"".join(struct.pack(">I", w) for w in words)
    return nf.udp_frame(payload, HOST_MAC, nf.port_mac(6), HOST_IP, nf.port_ip(6),
                        40000, src_port=nf.CONTROL_PORT)


def test_parse_read_response():
    frame = response(0xA001, 0x01, 2, 0x0000, 0, [0x4C305450, 0x00010000])
    parsed = formats.parse_register_response(frame)
    assert nf.pick(parsed, "seq", "sequence") == 0xA001
    assert nf.pick(parsed, "opcode") & 0x7F == 0x01
    assert nf.pick(parsed, "count", "n") == 2
    assert nf.pick(parsed, "address") == 0x0000
    assert nf.pick(parsed, "status") == 0
    assert list(nf.pick(parsed, "words", "data")) == [0x4C305450, 0x00010000]


def test_parse_error_response():
    frame = response(0x0005, 0x03, 1, 0x0100, 1, [])
    parsed = formats.parse_register_response(frame)
    assert nf.pick(parsed, "seq", "sequence") == 0x0005
    assert nf.pick(parsed, "status") == 1
    assert list(nf.pick(parsed, "words", "data") or []) == []


def test_parse_for_a_given_port():
    frame = nf.detector(port=1, stream=1)
    assert isinstance(formats.parse_detector_frame(frame, port=1), dict)
    with pytest.raises(ValueError):
        formats.parse_detector_frame(frame, port=2)


def test_parse_broadcast_for_a_given_port():
    frame = nf.detector(port=3, stream=3, dst_mac=nf.BROADCAST)
    assert isinstance(formats.parse_detector_frame(frame, port=3), dict)
    # the IPv4 destination is port 3's, so port 2 drops it
    with pytest.raises(ValueError):
        formats.parse_detector_frame(frame, port=2)

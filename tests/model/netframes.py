# Test frame builder

import struct
import zlib
from pathlib import Path

RESIDUE = 0x2144DF1C
ROOT_CASES = Path(__file__).resolve().parents[1] / "cases"
DATA_PORT = 19504
CONTROL_PORT = 19505
BROADCAST = b"\xff" * 6


def port_mac(port):
    return bytes([0x02, 0x4C, 0x30, 0x00, 0x00, port])


def port_ip(port):
    return bytes([10, 48, 0, 10 + port])


def board_mac(stream, board):
    return bytes([0x02, 0x4C, 0x30, 0x00, 0x10 + stream, board])


def board_ip(stream, board):
    return bytes([10, 48, 2, 16 * stream + board])


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def with_fcs(body):
    return bytes(body) + struct.pack("<I", crc32(body))


def ip_checksum(header):
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ones_sum_ok(header):
    return ip_checksum(header) == 0


def detector_payload(stream, board, seq, base, prims, count=None, version=1,
                     reserved=0, prim_reserved=0):
    count = len(prims) if count is None else count
    out = struct.pack(">BBHBBHI", stream, board, seq, count, version, reserved, base)
    for offset, fine, ident in prims:
        out += struct.pack(">HBHB", offset, fine, ident, prim_reserved)
    return out


def udp_frame(payload, dst_mac, src_mac, dst_ip, src_ip, dst_port,
              src_port=DATA_PORT, ethertype=0x0800, proto=17, flags_frag=0,
              options=b"", udp_len=None, udp_checksum=0, bad_ip_checksum=False,
              ttl=64, pad=b"", fcs=True):
    udp_len = 8 + len(payload) if udp_len is None else udp_len
    udp = struct.pack(">HHHH", src_port, dst_port, udp_len, udp_checksum) + payload
    ihl = 5 + len(options) // 4
    total = 4 * ihl + len(udp)
    header = struct.pack(">BBHHHBBH4s4s", 0x40 | ihl, 0, total, 0, flags_frag,
                         ttl, proto, 0, src_ip, dst_ip) + options
    checksum = ip_checksum(header)
    if bad_ip_checksum:
        checksum ^= 0x0001
    header = header[:10] + struct.pack(">H", checksum) + header[12:]
    body = dst_mac + src_mac + struct.pack(">H", ethertype) + header + udp + pad
    return with_fcs(body) if fcs else body


def detector(port=1, stream=1, board=0, seq=7, base=0x00012345, prims=None,
             count=None, version=1, reserved=0, prim_reserved=0, **kw):
    if prims is None:
        prims = [(0, 17, 0x0101), (3, 200, 0x0202), (40, 5, 0x8003)]
    payload = detector_payload(stream, board, seq, base, prims, count, version,
                               reserved, prim_reserved)
    kw.setdefault("dst_mac", port_mac(port))
    kw.setdefault("dst_ip", port_ip(port))
    kw.setdefault("src_mac", board_mac(stream, board))
    kw.setdefault("src_ip", board_ip(stream, board))
    kw.setdefault("dst_port", DATA_PORT)
    return udp_frame(payload, **kw)


def pick(record, *names):
    """Return the first present key of a parsed dict, failing when none is."""
    for name in names:
        if name in record:
            return record[name]
    raise AssertionError(f"none of {names} in parsed keys {sorted(record)}")


def bitset(value):
    if isinstance(value, int):
        return {i for i in range(value.bit_length()) if value >> i & 1}
    return set(value)

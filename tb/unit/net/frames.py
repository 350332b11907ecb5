"""Test frames for the network unit tests"""

import struct
import zlib

BROADCAST = bytes([0xFF] * 6)
SENDER_MAC = bytes([0x02, 0x4C, 0x30, 0x00, 0x02, 0x07])
SENDER_IP = bytes([10, 48, 2, 7])
DATA_PORT = 0x4C30
CONTROL_PORT = 0x4C31


def own_mac(port):
    return bytes([0x02, 0x4C, 0x30, 0x00, 0x00, port])


def own_ip(port):
    return bytes([10, 48, 0, 10 + port])


def fcs(body):
    """Append the Ethernet FCS, least significant byte first."""
    return body + struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)


def ip_checksum(header):
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ipv4(src, dst, payload, protocol=17, flags=0x4000, version_ihl=0x45,
         total=None, checksum=None, ttl=64, options=b""):
    if total is None:
        total = 20 + len(options) + len(payload)
    header = bytearray(struct.pack(">BBHHHBBH4s4s", version_ihl, 0, total, 0, flags,
                                   ttl, protocol, 0, src, dst)) + options
    value = ip_checksum(header) if checksum is None else checksum
    header[10:12] = struct.pack(">H", value)
    return bytes(header) + payload


def udp(sport, dport, payload, length=None):
    if length is None:
        length = 8 + len(payload)
    return struct.pack(">HHHH", sport, dport, length, 0) + payload


def ethernet(dst, src, ethertype, payload):
    return dst + src + struct.pack(">H", ethertype) + payload


def stream_header(stream, board, sequence, count, version=1, base=0x12345678):
    return struct.pack(">BBHBBHI", stream, board, sequence, count, version, 0, base)


def primitives(count, seed=0):
    out = b""
    for i in range(count):
        value = (seed * 7919 + i * 104729) & 0xFFFFFFFF
        out += struct.pack(">HBHB", (i * 37 + seed) & 0xFFFF, value & 0xFF,
                           1 + (value >> 8) % 0xFFFF, 0)
    return out


def detector_frame(port, stream, count, board=1, sequence=0, dst=None, **fields):
    """A detector frame without FCS. fields override header values."""
    payload = stream_header(fields.pop("stream_index", stream), board, sequence,
                            fields.pop("count_field", count),
                            fields.pop("version", 1)) + primitives(count, sequence)
    datagram = udp(fields.pop("sport", 0x4C30), fields.pop("dport", DATA_PORT), payload,
                   fields.pop("udp_length", None))
    packet = ipv4(SENDER_IP, fields.pop("dst_ip", own_ip(port)), datagram, **fields)
    return ethernet(dst if dst is not None else own_mac(port), SENDER_MAC, 0x0800, packet)


def control_frame(port, payload, dport=CONTROL_PORT, sport=0xC001):
    """A request without FCS, padded to the 60-byte minimum."""
    datagram = udp(sport, dport, payload)
    frame = ethernet(own_mac(port), SENDER_MAC, 0x0800, ipv4(SENDER_IP, own_ip(port), datagram))
    return frame + bytes(max(0, 60 - len(frame)))


def arp_request(port, target_ip=None, operation=1, dst=BROADCAST, pad=True,
                sender_mac=SENDER_MAC, sender_ip=SENDER_IP):
    body = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, operation, sender_mac, sender_ip,
                       bytes(6), target_ip if target_ip is not None else own_ip(port))
    frame = ethernet(dst, sender_mac, 0x0806, body)
    if pad:
        frame += bytes(60 - len(frame))
    return frame


def arp_reply(port, requester_mac=SENDER_MAC, requester_ip=SENDER_IP):
    body = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 2, own_mac(port), own_ip(port),
                       requester_mac, requester_ip)
    frame = ethernet(requester_mac, own_mac(port), 0x0806, body)
    return fcs(frame + bytes(60 - len(frame)))


def udp_frame(port, dst_mac, dst_ip, sport, dport, payload):
    """The frame the transmit MAC must send, with padding and FCS."""
    datagram = udp(sport, dport, payload)
    packet = ipv4(own_ip(port), dst_ip, datagram)
    frame = ethernet(dst_mac, own_mac(port), 0x0800, packet)
    if len(frame) < 60:
        frame += bytes(60 - len(frame))
    return fcs(frame)


def words(data):
    """Pack bytes six to a word from the high end, last word padded with zeros."""
    out = []
    for i in range(0, len(data), 6):
        chunk = data[i:i + 6]
        chunk += bytes(6 - len(chunk))
        out.append(int.from_bytes(chunk, "big"))
    return out


def detector_words(frame):
    """FIFO words of a good detector frame: stream header and primitives."""
    length = struct.unpack(">H", frame[38:40])[0]
    values = words(frame[42:42 + length - 8])
    return [(value, i == len(values) - 1) for i, value in enumerate(values)]


def control_words(frame):
    """FIFO words of a good request: source MAC, source IP and port, length, payload."""
    length = struct.unpack(">H", frame[38:40])[0] - 8
    values = [int.from_bytes(frame[6:12], "big"),
              int.from_bytes(frame[26:30] + frame[34:36], "big"),
              length] + words(frame[42:42 + length])
    return [(value, i == len(values) - 1) for i, value in enumerate(values)]

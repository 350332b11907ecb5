# Wire and record formats

import struct
import zlib

UDP_PORT_DATA = 0x4C30
UDP_PORT_CONTROL = 0x4C31
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
BROADCAST = b'\xff' * 6
HEADER_VERSION = 1
MAX_PRIMITIVES = 243
RECORD_BYTES = 96
RECORDS_PER_FRAME = 15
SCALERS_PER_RECORD = 20
SPY_ENTRY_BYTES = 10
TRIGGER_SPY_ENTRIES = 3
SPY_RECORD_ENTRIES = 8
SPY_TAIL_OFFSET = 60
LATENESS_MAX = 0xFFFF
MIN_FRAME = 64
MAX_FRAME = 1518

FARM_MAC_DEFAULT = bytes.fromhex('024c30000100')
FARM_IP_DEFAULT = bytes([10, 48, 1, 1])

OPCODE_READ = 0x01
OPCODE_WRITE = 0x02

VARIANT_CODES = {'A': 0x0A, 'B': 0x0B, 0: 0x0A, 1: 0x0B, 0x0A: 0x0A, 0x0B: 0x0B}


def port_mac(port):
    return bytes([0x02, 0x4C, 0x30, 0x00, 0x00, port])


def port_ip(port):
    return bytes([10, 48, 0, 10 + port])


def board_mac(port, board):
    return bytes([0x02, 0x4C, 0x30, 0x00, 0x10 + port, board])


def board_ip(port, board):
    return bytes([10, 48, 2, 16 * port + board])


def mac_bytes(value):
    if isinstance(value, (bytes, bytearray)):
        if len(value) != 6:
            raise ValueError('MAC address needs 6 bytes')
        return bytes(value)
    if isinstance(value, int):
        return value.to_bytes(6, 'big')
    return bytes(int(part, 16) for part in value.replace('-', ':').split(':'))


def ip_bytes(value):
    if isinstance(value, (bytes, bytearray)):
        if len(value) != 4:
            raise ValueError('IPv4 address needs 4 bytes')
        return bytes(value)
    if isinstance(value, int):
        return value.to_bytes(4, 'big')
    return bytes(int(part) for part in value.split('.'))


def fcs(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def with_fcs(frame):
    # pad to the minimum frame, then append the CRC least significant byte first
    frame = bytes(frame)
    if len(frame) < MIN_FRAME - 4:
        frame += bytes(MIN_FRAME - 4 - len(frame))
    return frame + struct.pack('<I', fcs(frame))


def ipv4_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4_header(src_ip, dst_ip, payload_length, identification=0):
    header = bytearray(struct.pack('>BBHHHBBH4s4s', 0x45, 0, 20 + payload_length,
                                   identification, 0x4000, 64, 17, 0,
                                   ip_bytes(src_ip), ip_bytes(dst_ip)))
    struct.pack_into('>H', header, 10, ipv4_checksum(header))
    return bytes(header)


def udp_frame(dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port, payload):
    udp = struct.pack('>HHHH', src_port, dst_port, 8 + len(payload), 0) + bytes(payload)
    frame = (mac_bytes(dst_mac) + mac_bytes(src_mac) + struct.pack('>H', ETHERTYPE_IPV4)
             + ipv4_header(src_ip, dst_ip, len(udp)) + udp)
    return with_fcs(frame)


def check_fcs(frame):
    if len(frame) < 4 or fcs(frame[:-4]) != struct.unpack('<I', frame[-4:])[0]:
        raise ValueError('bad FCS')


def parse_udp(frame, port):
    frame = bytes(frame)

    # check length and FCS
    if len(frame) < MIN_FRAME:
        raise ValueError('frame shorter than 64 bytes')
    if len(frame) > MAX_FRAME:
        raise ValueError('frame longer than 1518 bytes')
    check_fcs(frame)

    # check the Ethernet and IPv4 headers
    dst_mac = frame[0:6]
    if dst_mac != port_mac(port) and dst_mac != BROADCAST:
        raise ValueError('destination MAC not the port\'s own')
    ethertype = struct.unpack('>H', frame[12:14])[0]
    if ethertype != ETHERTYPE_IPV4:
        raise ValueError('EtherType %04x not IPv4' % ethertype)
    header = frame[14:34]
    if header[0] >> 4 != 4:
        raise ValueError('IP version not 4')
    if header[0] & 0x0F != 5:
        raise ValueError('IPv4 options present')
    if ipv4_checksum(header) != 0:
        raise ValueError('bad IPv4 header checksum')
    total_length, flags = struct.unpack('>H2xH', header[2:8])
    if flags & 0x3FFF:
        raise ValueError('IPv4 fragment')
    if header[9] != 17:
        raise ValueError('IPv4 protocol not UDP')
    if header[16:20] != port_ip(port):
        raise ValueError('destination IP not the port\'s own')

    # check the lengths against each other
    if 14 + total_length + 4 > len(frame) or total_length < 28:
        raise ValueError('IPv4 length does not fit the frame')
    src_port, dst_port, udp_length = struct.unpack('>HHH', frame[34:40])
    if udp_length != total_length - 20:
        raise ValueError('UDP length differs from the IPv4 length')
    payload = frame[42:14 + total_length]
    return frame[6:12], header[12:16], src_port, dst_port, payload


def detector_frame(port, stream, board, seq, base, primitives, version=1):
    # pack the stream header and the primitives
    payload = bytearray(struct.pack('>BBHBBHI', stream, board, seq & 0xFFFF,
                                    len(primitives) & 0xFF, version, 0,
                                    base & 0xFFFFFFFF))
    for offset, fine, id in primitives:
        payload += struct.pack('>HBHB', offset, fine, id, 0)
    return udp_frame(port_mac(port), board_mac(port, board), board_ip(port, board),
                     port_ip(port), UDP_PORT_DATA, UDP_PORT_DATA, payload)


def detector_header(payload, stream):
    if len(payload) < 12:
        raise ValueError('stream header truncated')
    index, board, seq, count, version, _, base = struct.unpack('>BBHBBHI', payload[:12])
    if len(payload) != 12 + 6 * count:
        raise ValueError('UDP length differs from 8 + 12 + 6 N')
    if count == 0 or count > MAX_PRIMITIVES:
        raise ValueError('primitive count %d outside 1 to 243' % count)
    if version != HEADER_VERSION:
        raise ValueError('header version %02x' % version)
    if stream is not None and index != stream:
        raise ValueError('stream index %d on the port of stream %d' % (index, stream))
    return dict(stream=index, board=board, seq=seq, count=count, version=version, base=base,
                body=bytes(payload[12:]))


def detector_payload(payload, stream):
    header = detector_header(payload, stream)
    body = header.pop('body')
    header['primitives'] = [struct.unpack('>HBHx', body[6 * i:6 * i + 6])
                            for i in range(header['count'])]
    return header


def port_of_ip(ip):
    if ip[:3] == bytes([10, 48, 0]) and 10 <= ip[3] <= 16:
        return ip[3] - 10
    return None


def parse_detector_frame(frame, port=None):
    frame = bytes(frame)

    # take the port from the destination address when none is given
    if port is None:
        if len(frame) < 34:
            raise ValueError('frame shorter than 64 bytes')
        port = port_of_ip(frame[30:34])
        if port is None or port > 4:
            raise ValueError('destination IP is no detector port')
    src_mac, src_ip, src_port, dst_port, payload = parse_udp(frame, port)
    if dst_port != UDP_PORT_DATA:
        raise ValueError('UDP destination port %d' % dst_port)
    result = detector_payload(payload, port)
    result.update(port=port, src_mac=src_mac, src_ip=src_ip, src_port=src_port)
    return result


def arp_packet(operation, dst_mac, sender_mac, sender_ip, target_mac, target_ip):
    frame = (mac_bytes(dst_mac) + mac_bytes(sender_mac) + struct.pack('>H', ETHERTYPE_ARP)
             + struct.pack('>HHBBH', 1, ETHERTYPE_IPV4, 6, 4, operation)
             + mac_bytes(sender_mac) + ip_bytes(sender_ip)
             + mac_bytes(target_mac) + ip_bytes(target_ip))
    return with_fcs(frame)


def arp_request(port, sender_mac, sender_ip):
    return arp_packet(1, BROADCAST, sender_mac, sender_ip, bytes(6), port_ip(port))


def arp_reply(port, requester_mac, requester_ip):
    return arp_packet(2, requester_mac, port_mac(port), port_ip(port),
                      requester_mac, requester_ip)


def parse_arp(frame):
    frame = bytes(frame)
    if len(frame) < 46 or struct.unpack('>H', frame[12:14])[0] != ETHERTYPE_ARP:
        raise ValueError('not an ARP packet')
    htype, ptype, hlen, plen, operation = struct.unpack('>HHBBH', frame[14:22])
    if (htype, ptype, hlen, plen) != (1, ETHERTYPE_IPV4, 6, 4):
        raise ValueError('ARP for another protocol')
    return dict(operation=operation, sender_mac=frame[22:28], sender_ip=frame[28:32],
                target_mac=frame[32:38], target_ip=frame[38:42])


def register_request(seq, opcode, address, words, src_mac, src_ip, src_port, count=None):
    if isinstance(words, int):
        data = []
        count = words if count is None else count
    else:
        data = list(words)
        count = len(data) if count is None else count
    payload = struct.pack('>HBBHH', seq & 0xFFFF, opcode, count & 0xFF, address & 0xFFFF, 0)
    payload += b''.join(struct.pack('>I', word & 0xFFFFFFFF) for word in data)
    return udp_frame(port_mac(6), src_mac, src_ip, port_ip(6), src_port,
                     UDP_PORT_CONTROL, payload)


def register_response(request, status, words, dst_mac, dst_ip, dst_port):
    payload = bytes(request[:2]) + bytes([request[2] | 0x80]) + bytes(request[3:6])
    payload += bytes([status, 0])
    payload += b''.join(struct.pack('>I', word & 0xFFFFFFFF) for word in words)
    return udp_frame(dst_mac, port_mac(6), port_ip(6), dst_ip, UDP_PORT_CONTROL,
                     dst_port, payload)


def parse_register_response(frame):
    frame = bytes(frame)
    check_fcs(frame)
    if struct.unpack('>H', frame[12:14])[0] != ETHERTYPE_IPV4:
        raise ValueError('not an IPv4 frame')
    total_length = struct.unpack('>H', frame[16:18])[0]
    src_port, dst_port, udp_length = struct.unpack('>HHH', frame[34:40])
    if src_port != UDP_PORT_CONTROL:
        raise ValueError('UDP source port %d' % src_port)
    payload = frame[42:14 + total_length]
    if len(payload) < 8 or len(payload) % 4 or udp_length != 8 + len(payload):
        raise ValueError('response length %d' % len(payload))
    seq, opcode, count, address, status = struct.unpack('>HBBHB', payload[:7])
    words = [struct.unpack('>I', payload[i:i + 4])[0] for i in range(8, len(payload), 4)]
    return dict(seq=seq, opcode=opcode, count=count, address=address, status=status,
                words=words, dst_mac=frame[0:6], src_mac=frame[6:12],
                src_ip=frame[26:30], dst_ip=frame[30:34], dst_port=dst_port)


def lane_field(result, searched):
    if result is None:
        found, fine, id, diff = 0, 0, 0, 0
    elif isinstance(result, dict):
        found, fine, id, diff = (result['found'], result['fine'], result['id'],
                                 result['diff'])
    elif len(result) == 3:
        found, (fine, id, diff) = 1, result
    else:
        found, fine, id, diff = result
    if not found:
        fine, id, diff = 0, 0, 0
    flags = (0x80 if found else 0) | (0x40 if searched else 0)
    return struct.pack('>BBHhH', flags, fine, id, diff, 0)


def spy_entry(stream, t, fine, id, late):
    return struct.pack('>BBHIH', stream, fine, id, t & 0xFFFFFFFF, min(max(late, 0), LATENESS_MAX))


def parse_spy_entries(data, count):
    entries = []
    for k in range(count):
        stream, fine, id, t, late = struct.unpack(
            '>BBHIH', data[SPY_ENTRY_BYTES * k:SPY_ENTRY_BYTES * (k + 1)])
        entries.append(dict(stream=stream, fine=fine, id=id, t=t, late=late))
    return entries


def trigger_tail(entries):
    # bytes 60 to 95 of a trigger record: the count and up to three entries
    entries = list(entries)
    if len(entries) > TRIGGER_SPY_ENTRIES:
        raise ValueError('%d spy entries in a trigger record' % len(entries))
    tail = bytes([len(entries)]) + bytes(3) + b''.join(entries)
    return tail + bytes(RECORD_BYTES - SPY_TAIL_OFFSET - len(tail))


def spy_record(entries, seq, burst, variant, end_of_burst=False, ttc_loss=False):
    entries = list(entries)
    if not 1 <= len(entries) <= SPY_RECORD_ENTRIES:
        raise ValueError('%d entries in a spy record' % len(entries))
    flags = (0x20 if ttc_loss else 0) | (0x10 if end_of_burst else 0)
    record = struct.pack('>BBBBIH6x', 0x03, flags, len(entries), VARIANT_CODES[variant],
                         seq & 0xFFFFFFFF, burst & 0xFFFF) + b''.join(entries)
    return record + bytes(RECORD_BYTES - len(record))


def trigger_record(trigger, seq, burst, variant, entries=()):
    from .rules import trigger_word

    # pack the header, then one field per stream
    triggered = trigger['triggered']
    control = bool(trigger['control'])
    word = trigger.get('word', trigger_word(triggered, control))
    reference = trigger['reference']
    flags = ((0x80 if trigger.get('merged') else 0) | (0x40 if control else 0)
             | (0x20 if trigger.get('ttc_loss') else 0) | (reference & 7))
    searched = trigger.get('searched', 0x1F)
    members = trigger.get('members', 1 << reference)
    timestamp = trigger.get('timestamp', trigger.get('tick'))
    record = struct.pack('>BBBBIIHHBBH', 0x01, flags, word, trigger['fine'],
                         timestamp & 0xFFFFFFFF, seq & 0xFFFFFFFF, triggered, trigger['fired'],
                         members, VARIANT_CODES[variant], burst & 0xFFFF)
    for stream in range(5):
        record += lane_field(trigger['results'][stream], searched >> stream & 1)
    return record + trigger_tail(entries)


def scaler_record(index, count, burst, first, scalers, sob_without_eob=False,
                  ttc_loss=False):
    flags = (1 if sob_without_eob else 0) | (2 if ttc_loss else 0)
    values = list(scalers) + [0] * (SCALERS_PER_RECORD - len(scalers))
    return (struct.pack('>BBHHHH6x', 0x02, flags, index, count, burst & 0xFFFF, first)
            + b''.join(struct.pack('>I', value & 0xFFFFFFFF) for value in values))


def parse_record(record):
    record = bytes(record)
    if len(record) != RECORD_BYTES:
        raise ValueError('record of %d bytes' % len(record))
    kind = record[0]
    if kind == 0x01:
        (flags, word, fine, timestamp, seq, triggered, fired, members, variant,
         burst) = struct.unpack('>BBBIIHHBBH', record[1:20])
        streams = []
        for stream in range(5):
            field_flags, sfine, sid, diff = struct.unpack('>BBHh2x',
                                                          record[20 + 8 * stream:28 + 8 * stream])
            streams.append(dict(found=field_flags >> 7 & 1, searched=field_flags >> 6 & 1,
                                fine=sfine, id=sid, diff=diff, flags=field_flags))
        count = record[SPY_TAIL_OFFSET]
        return dict(type=1, merged=flags >> 7 & 1, control=flags >> 6 & 1,
                    ttc_loss=flags >> 5 & 1, reference=flags & 7, flags=flags, word=word,
                    fine=fine, timestamp=timestamp, seq=seq, triggered=triggered,
                    fired=fired, members=members, variant=variant, burst=burst,
                    streams=streams, spy_count=count,
                    spy=parse_spy_entries(record[64:94], min(count, TRIGGER_SPY_ENTRIES)),
                    tail=record[60:])
    if kind == 0x02:
        flags, index, count, burst, first = struct.unpack('>BHHHH', record[1:10])
        scalers = list(struct.unpack('>20I', record[16:96]))
        return dict(type=2, flags=flags, sob_without_eob=flags & 1, ttc_loss=flags >> 1 & 1,
                    index=index, count=count, burst=burst, first=first, scalers=scalers,
                    tail=record[10:16])
    if kind == 0x03:
        flags, count, variant, seq, burst = struct.unpack('>BBBIH', record[1:10])
        return dict(type=3, flags=flags, ttc_loss=flags >> 5 & 1, end_of_burst=flags >> 4 & 1,
                    count=count, variant=variant, seq=seq, burst=burst,
                    spy=parse_spy_entries(record[16:96], min(count, SPY_RECORD_ENTRIES)),
                    tail=record[10:16])
    raise ValueError('record type %02x' % kind)


def farm_header(count, last, seq, burst):
    return struct.pack('>HBBHH', UDP_PORT_DATA, count, 1 if last else 0, seq & 0xFFFF,
                       burst & 0xFFFF)


def farm_frame(records, last, seq, burst, farm_mac=FARM_MAC_DEFAULT,
               farm_ip=FARM_IP_DEFAULT, farm_port=UDP_PORT_DATA):
    payload = farm_header(len(records), last, seq, burst) + b''.join(records)
    return udp_frame(farm_mac, port_mac(5), port_ip(5), farm_ip, UDP_PORT_DATA,
                     farm_port, payload)


def parse_farm_frame(frame):
    frame = bytes(frame)
    check_fcs(frame)
    total_length = struct.unpack('>H', frame[16:18])[0]
    payload = frame[42:14 + total_length]
    if len(payload) < 8:
        raise ValueError('farm payload shorter than its header')
    magic, count, last, seq, burst = struct.unpack('>HBBHH', payload[:8])
    if magic != UDP_PORT_DATA:
        raise ValueError('farm header tag %04x' % magic)
    if len(payload) != 8 + RECORD_BYTES * count:
        raise ValueError('farm payload of %d bytes for %d records' % (len(payload), count))
    records = [payload[8 + RECORD_BYTES * i:8 + RECORD_BYTES * (i + 1)] for i in range(count)]
    return dict(count=count, last=last & 1, seq=seq, burst=burst, records=records)


# Offset of the burst number in trigger, scaler and spy records
RECORD_BURST_OFFSETS = {0x01: 18, 0x02: 6, 0x03: 8}


def record_burst(record):
    offset = RECORD_BURST_OFFSETS.get(record[0])
    return None if offset is None else struct.unpack('>H', record[offset:offset + 2])[0]


def ttc_beats(word, fine, timestamp):
    return [(word & 0xFF) << 8 | (fine & 0xFF), timestamp >> 16 & 0xFFFF, timestamp & 0xFFFF]


def farm_frames(tx):
    """Yield (item, parsed frame) for every farm frame of PHY5's output.

    ARP replies and frames that do not parse are left out; the compare of
    the farm port reports those on its own."""
    for item in tx:
        data = item['data']
        if len(data) < 14 or data[12:14] == b'\x08\x06':
            continue
        try:
            frame = parse_farm_frame(data)
        except ValueError:
            continue
        yield item, frame

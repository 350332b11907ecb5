# Stimulus generator

import os
import struct

import numpy as np
import yaml

from . import formats, registers
from .rules import FRAME_OVERHEAD, PRIMITIVE_BYTES

TICK_PS = 25000
BYTE_PS = 8000
PREAMBLE = 8
GAP = 12
GUARD = 4

TABLE_RATE_MHZ = [13.0, 13.8, 13.8, 13.8, 3.3]
BOARDS = [2, 2, 2, 2, 1]
FLUSH_US = [8.0, 8.0, 8.0, 8.0, 16.0]
MAX_PRIMITIVES = formats.MAX_PRIMITIVES
BUDGET_BYTES = 8.0
QUIET_US = 25.0
CONFIG_START_PS = 45e6

CONTROL_MAC = bytes.fromhex('024c30000200')
CONTROL_IP = bytes([10, 48, 2, 1])
CONTROL_SRC_PORT = 0xC350

CASE_SCHEMA = """
key              default          meaning
name             file stem        case name
seed             1                random seed
variant          both             A, B or both, for the runner only
intensity        1.0              scale of every table rate
rates_mhz        table            stream: rate at 100 %, overrides the table
streams          0 1 2 3 4        streams that carry traffic
start_us         100              SOB, after the store has been cleared
duration_us      200              traffic after SOB, EOB at its end
quiet_us         25               no traffic in this time before a later SOB
beam_off         none             list of from_us, to_us (from SOB): no traffic
eob              true             send EOB, wait for the copy and read the bank
bank_check       conservation     conservation (accepted = swept + collisions in
                                  every end-of-burst copy) or empty (no copy
                                  taken: the bank reads zero, no scaler record)
tail_us          40               time after the last bank read
drain_us         0                time added to the estimate of the end-of-burst
                                  copy before the bank is read, for a copy that
                                  waits for a long spy drain on the farm link
ids              uniform          uniform (1..FFFF) or sparse (one to three bits)
config           defaults         register fields: horizon, control_stream,
                                  control_factor, merge_window, eob_grace,
                                  ttc_max_age, farm_flush, offset[5],
                                  half_window[5], masks[16] of enable,
                                  reference, factor, presence[5], require[5],
                                  forbid[5]
faults           none             list of kind, stream, count, at_us, until_us,
                                  delay_us, spread_us, bytes, byte, ticks, size,
                                  skip;
                                  kind is bad_fcs, truncated, sequence_gap,
                                  late, future, rx_er, wrong_stream, null_id,
                                  bad_version, same_slot or dense (two
                                  primitives in each of the given number of
                                  ticks up to the fault's time);
                                  kind late_frames delays whole frames of the
                                  stream, or of its board given, that close
                                  from at_us to until_us, each with the
                                  probability fraction (default 1): by
                                  delay_ticks, or by the horizon plus
                                  past_ticks, either plus a uniform part up to
                                  spread_ticks, or held until release_us
farm_checks      none             for the runner: link_mb_s, window_us,
                                  record_latency_us, no_credit_drops,
                                  bytes_per_record
spy_checks       none             for the runner: drained_before_scalers,
                                  entries_match_queued,
                                  queued_before_scalers, entries_total,
                                  copy_timeout, refusals (streams that
                                  must refuse late primitives), discards
events           none             list of at_us (from SOB) with signal and
                                  level (CHOKE, ERROR, BUSY) or kind (SOB,
                                  EOB, TTC_STOP, TTC_START, OSC_STOP,
                                  OSC_START, RXC_STOP, RXC_START with port)
arp              none             list of port, at_us
register_reads   none             list of address, count, at_us, expect
register_writes  none             list of address, words, at_us, expect
                                  expect, for the runner: status, and for a
                                  read of up to 64 words the value that every
                                  word must show under its field mask
clocks           0 ppm            ttc_ppm, osc_ppm, rxc: port: [ppm, ppm per ms]
allow_bad_config false            write a configuration that the commit refuses
"""

DEFAULT_MASK = dict(enable=0, reference=0, factor=1, presence=[0] * 5, require=[0] * 5,
                    forbid=[0] * 5)


CASE_KEYS = frozenset(line.split()[0] for line in CASE_SCHEMA.strip().splitlines()[1:]
                      if not line.startswith(' '))
ITEM_KEYS = dict(
    faults={'kind', 'stream', 'count', 'at_us', 'until_us', 'delay_us', 'spread_us', 'bytes',
            'byte', 'ticks', 'size', 'skip', 'board', 'fraction', 'delay_ticks', 'past_ticks',
            'spread_ticks', 'release_us'},
    events={'at_us', 'signal', 'level', 'kind', 'port'},
    arp={'port', 'at_us'},
    register_reads={'address', 'count', 'at_us', 'expect'},
    register_writes={'address', 'words', 'at_us', 'expect'},
    beam_off={'from_us', 'to_us'})
MAPPING_KEYS = dict(
    farm_checks={'link_mb_s', 'window_us', 'record_latency_us', 'no_credit_drops',
                 'bytes_per_record'},
    spy_checks={'drained_before_scalers', 'entries_match_queued', 'queued_before_scalers',
                'entries_total', 'copy_timeout', 'refusals', 'discards'})
LATE_FRAME_KEYS = frozenset(('board', 'fraction', 'delay_ticks', 'past_ticks', 'spread_ticks',
                             'release_us'))


def check_case(case, path):
    if not isinstance(case, dict):
        raise ValueError('%s: a case is a mapping' % path)
    unknown = set(case) - CASE_KEYS
    if unknown:
        raise ValueError('%s: unknown keys %s' % (path, ', '.join(sorted(unknown))))
    for key, allowed in ITEM_KEYS.items():
        for item in case.get(key) or []:
            extra = set(item) - allowed
            if extra:
                raise ValueError('%s: unknown keys %s in %s' % (path, ', '.join(sorted(extra)),
                                                                 key))
    for key, allowed in MAPPING_KEYS.items():
        given = case.get(key)
        if given is None:
            continue
        if not isinstance(given, dict):
            raise ValueError('%s: %s is a mapping' % (path, key))
        extra = set(given) - allowed
        if extra:
            raise ValueError('%s: unknown keys %s in %s' % (path, ', '.join(sorted(extra)), key))


def load_case(path):
    with open(path) as handle:
        case = yaml.safe_load(handle)
    check_case(case, path)
    case.setdefault('name', os.path.splitext(os.path.basename(path))[0])
    return case


def case_config(case):
    config = registers.decode(registers.default_words())
    given = dict(case.get('config') or {})
    masks = given.pop('masks', None) or []
    for key, value in given.items():
        if key not in config:
            raise ValueError('unknown config field %s' % key)
        if key in ('farm_mac', 'farm_ip'):
            value = (formats.mac_bytes(value) if key == 'farm_mac'
                     else formats.ip_bytes(value))
        config[key] = value
    if len(masks) > 16:
        raise ValueError('more than 16 masks')
    for index, mask in enumerate(masks):
        full = dict(DEFAULT_MASK, enable=1)
        for key, value in mask.items():
            if key not in full:
                raise ValueError('unknown mask field %s' % key)
            full[key] = value
        config['masks'][index] = full
    return config


def draw_ids(rng, count, style):
    if style == 'sparse':
        ids = np.zeros(count, dtype=np.int64)
        for _ in range(3):
            bits = rng.integers(0, 16, count)
            keep = rng.random(count) < 0.6
            ids |= np.where(keep, 1 << bits, 0)
        ids[ids == 0] = 1 << rng.integers(0, 16, int((ids == 0).sum()))
        return ids
    return rng.integers(1, 0x10000, count)


PRIMITIVE_DTYPE = np.dtype([('offset', '>u2'), ('fine', 'u1'), ('id', '>u2'), ('spare', 'u1')])
CHUNK_US = 5000.0


def frame_chain(times, limit_ps):
    limit = np.searchsorted(times, times + limit_ps, side='left')
    chain = np.minimum(limit, np.arange(len(times)) + MAX_PRIMITIVES).tolist()
    firsts = []
    index = 0
    while index < len(times):
        firsts.append(index)
        index = chain[index]
    firsts = np.array(firsts, dtype=np.int64)
    stops = np.array([chain[i] for i in firsts.tolist()], dtype=np.int64)
    full = stops - firsts == MAX_PRIMITIVES
    close = np.where(full, times[np.maximum(stops - 1, 0)], times[firsts] + limit_ps)
    return firsts, stops, close


def detector_bytes(port, stream, board, seq, raws, fines, ids, version=1):
    base = int(raws[0])
    offsets = (np.asarray(raws, dtype=np.int64) - base) & 0xFFFFFFFF
    if offsets.max() > 0xFFFF:
        raise ValueError('frame of stream %d spans more than 65535 ticks' % stream)
    body = np.zeros(len(offsets), dtype=PRIMITIVE_DTYPE)
    body['offset'] = offsets
    body['fine'] = fines
    body['id'] = ids
    payload = struct.pack('>BBHBBHI', stream, board, seq & 0xFFFF, len(offsets) & 0xFF,
                          version, 0, base) + body.tobytes()
    return formats.udp_frame(formats.port_mac(port), formats.board_mac(port, board),
                             formats.board_ip(port, board), formats.port_ip(port),
                             formats.UDP_PORT_DATA, formats.UDP_PORT_DATA, payload)


class Frame:
    def __init__(self, port, board, close_ps, raws, fines, ids):
        self.port = port
        self.board = board
        self.close_ps = close_ps
        self.raws = raws
        self.fines = fines
        self.ids = ids
        self.seq = 0
        self.seq_gap = 0
        self.stream = port
        self.version = 1
        self.truncate = 0
        self.bad_fcs = False
        self.rx_er = None
        self.arp = None

    def __len__(self):
        return len(self.raws)

    def build(self):
        if self.arp is not None:
            return self.arp
        data = bytearray(detector_bytes(self.port, self.stream, self.board, self.seq,
                                        self.raws, self.fines, self.ids, self.version))
        if self.bad_fcs:
            data[-1] ^= 0x5A
        if self.truncate:
            data = data[:-self.truncate]
        return bytes(data)


def apply_fault(fault, frame, rng, extra):
    kind = fault['kind']
    if kind == 'bad_fcs':
        frame.bad_fcs = True
    elif kind == 'truncated':
        frame.truncate = int(fault.get('bytes', 10))
    elif kind == 'rx_er':
        frame.rx_er = int(fault.get('byte', 30))
    elif kind == 'wrong_stream':
        frame.stream = (frame.port + 1) % 5
    elif kind == 'bad_version':
        frame.version = 2
    elif kind == 'null_id':
        frame.ids[0] = 0
    elif kind == 'future':
        frame.raws[-1] = (frame.raws[-1] + int(fault.get('ticks', 2000))) & 0xFFFFFFFF
    elif kind == 'same_slot':
        size = int(fault.get('size', 3))
        frame.raws = [frame.raws[0]] * size + frame.raws[1:]
        frame.fines = [(frame.fines[0] + 7 * i) & 0xFF for i in range(size)] + frame.fines[1:]
        frame.ids = [(frame.ids[0] + i) & 0xFFFF or 1 for i in range(size)] + frame.ids[1:]
    elif kind == 'sequence_gap':
        frame.seq_gap += int(fault.get('skip', 1))
    elif kind == 'late' and len(frame) >= 2:
        # move the oldest primitive into a frame of its own, sent delay_us later
        spread_ps = float(fault.get('spread_us', 0)) * 1e6 * (rng.random() - 0.5)
        extra.append(Frame(frame.port, frame.board,
                           frame.close_ps + fault['delay_ps'] + spread_ps,
                           frame.raws[:1], frame.fines[:1], frame.ids[:1]))
        frame.raws, frame.fines, frame.ids = frame.raws[1:], frame.fines[1:], frame.ids[1:]
    elif kind not in ('late',):
        raise ValueError('unknown fault kind %s' % kind)


def plan_faults(case, rng, config, duration_ps):
    plans = {}
    for fault in case.get('faults') or []:
        fault = dict(fault)
        stream = int(fault.get('stream', 1))
        if fault['kind'] == 'late_frames':
            continue
        unused = LATE_FRAME_KEYS & set(fault)
        if unused:
            raise ValueError('fault %s of stream %d: %s only apply to late_frames'
                             % (fault['kind'], stream, ', '.join(sorted(unused))))
        fault['delay_ps'] = float(fault.get('delay_us', 2 * config['horizon'] * 0.025)) * 1e6
        first = float(fault['at_us']) * 1e6 if 'at_us' in fault else 0.0
        last = duration_ps - (fault['delay_ps'] if fault['kind'] == 'late' else 0) - 10e6
        if 'until_us' in fault:
            last = min(last, float(fault['until_us']) * 1e6)
        if last <= first:
            raise ValueError('fault %s of stream %d has no room in the case' %
                             (fault['kind'], stream))
        for _ in range(int(fault.get('count', 1))):
            plans.setdefault(stream, []).append((first + rng.random() * (last - first), fault))
    for stream in plans:
        plans[stream].sort(key=lambda item: item[0])
    return plans


class LateFrames:
    def __init__(self, fault, config, duration_ps, tick_ps, streams):
        self.stream = int(fault.get('stream', 1))
        name = 'late_frames of stream %d' % self.stream
        if self.stream not in streams:
            raise ValueError('%s: the stream carries no traffic' % name)
        if 'count' in fault:
            raise ValueError('%s: count does not apply, give fraction' % name)
        self.board = fault.get('board')
        if self.board is not None and not 0 <= int(self.board) < BOARDS[self.stream]:
            raise ValueError('%s: board %s, the stream has %d' % (name, self.board,
                                                                BOARDS[self.stream]))
        self.fraction = float(fault.get('fraction', 1.0))
        if not 0 < self.fraction <= 1:
            raise ValueError('%s: fraction %g outside (0, 1]' % (name, self.fraction))
        self.first_ps = float(fault.get('at_us', 0)) * 1e6
        self.last_ps = float(fault['until_us']) * 1e6 if 'until_us' in fault else float('inf')
        if self.last_ps <= self.first_ps:
            raise ValueError('%s: until_us not after at_us' % name)

        # take exactly one of the three ways to delay a frame
        ways = [key for key in ('delay_ticks', 'past_ticks', 'release_us') if key in fault]
        if len(ways) != 1:
            raise ValueError('%s: give one of delay_ticks, past_ticks and release_us' % name)
        spread = float(fault.get('spread_ticks', 0))
        if spread < 0 or (spread and ways[0] == 'release_us'):
            raise ValueError('%s: spread_ticks must be positive and cannot go with release_us'
                             % name)
        self.release_ps = None
        if ways[0] == 'release_us':
            self.release_ps = float(fault['release_us']) * 1e6
            if self.release_ps < min(self.last_ps, duration_ps + 2 * max(FLUSH_US) * 1e6):
                raise ValueError('%s: release_us before the last frame it holds' % name)
            self.max_delay_ps = self.release_ps - self.first_ps
        else:
            ticks = (float(fault['delay_ticks']) if 'delay_ticks' in fault
                     else config['horizon'] + float(fault['past_ticks']))
            if ticks < 0:
                raise ValueError('%s: delay of %g ticks' % (name, ticks))
            self.delay_ps = ticks * tick_ps
            self.spread_ps = spread * tick_ps
            self.max_delay_ps = self.delay_ps + self.spread_ps

    def delay(self, close_ps, board, rng):
        # draw for every frame in the window, so that the picks do not depend on the board
        if not self.first_ps <= close_ps < self.last_ps:
            return None
        picked = rng.random() < self.fraction
        extra = rng.random() * self.spread_ps if self.release_ps is None else 0.0
        if not picked or (self.board is not None and board != int(self.board)):
            return None
        if self.release_ps is not None:
            return max(self.release_ps - close_ps, 0.0)
        return self.delay_ps + extra


def plan_late_frames(case, config, duration_ps, tick_ps):
    streams = list(case.get('streams', range(5)))
    plans = {}
    for fault in case.get('faults') or []:
        if fault['kind'] == 'late_frames':
            late = LateFrames(fault, config, duration_ps, tick_ps, streams)
            plans.setdefault(late.stream, []).append(late)
    return plans


class Source:
    def __init__(self, case, stream, rng, tick_ps, config, epochs, plans, late=(),
                 late_rng=None):
        scale = float(case.get('intensity', 1.0))
        rates = case.get('rates_mhz') or {}
        self.rate = float(rates.get(stream, TABLE_RATE_MHZ[stream])) * scale
        self.stream = stream
        self.rng = rng
        self.tick_ps = tick_ps
        self.offset = config['offset'][stream]
        self.epochs = np.asarray(epochs)
        self.quiet_ps = float(case.get('quiet_us', QUIET_US)) * 1e6
        self.beam_off = [(float(window['from_us']) * 1e6, float(window['to_us']) * 1e6)
                         for window in case.get('beam_off') or []]
        self.duration_ps = float(case.get('duration_us', 200)) * 1e6
        self.ids = case.get('ids', 'uniform')
        self.limit_ps = FLUSH_US[stream] * 1e6
        self.carry = [np.zeros(0)] * BOARDS[stream]
        self.carry_ids = [np.zeros(0, dtype=np.int64)] * BOARDS[stream]
        self.sequence = [int(rng.integers(0, 0x10000)) for _ in range(BOARDS[stream])]
        self.faults = plans.get(stream, [])
        self.late = list(late)
        self.late_rng = late_rng
        self.late_frames = 0
        self.late_primitives = 0
        self.late_past = 0
        self.late_ticks = (float('inf'), 0.0)
        self.late_edge_ps = (config['horizon'] - GUARD - 1) * tick_ps
        self.extra = []
        self.wire = 0
        self.primitives = 0
        self.frames = 0

    def draw(self, start_ps, stop_ps):
        span = max(0.0, min(stop_ps, self.duration_ps) - start_ps)
        count = self.rng.poisson(self.rate * span * 1e-6)
        times = np.sort(self.rng.random(count) * span + start_ps)
        ids = draw_ids(self.rng, count, self.ids)
        boards = self.rng.integers(0, BOARDS[self.stream], count)

        # leave the beam quiet before every later SOB, so that no frame is in flight then
        keep = np.ones(count, dtype=bool)
        for epoch_ps in self.epochs[1:]:
            keep &= (times < epoch_ps - self.quiet_ps) | (times >= epoch_ps)
        for start_ps, stop_ps in self.beam_off:
            keep &= (times < start_ps) | (times >= stop_ps)
        return times[keep], ids[keep], boards[keep]

    def stamp(self, times):
        # count timestamps from the last SOB, as the detectors do
        epoch = np.searchsorted(self.epochs, times, side='right') - 1
        since = times - self.epochs[epoch]
        ticks = np.floor(since / self.tick_ps).astype(np.int64)
        fines = np.floor((since / self.tick_ps - ticks) * 256).astype(np.int64)
        return (ticks - self.offset) & 0xFFFFFFFF, fines, epoch

    def add_dense(self, frame, planned_ps, ticks):
        # put two primitives in each tick before the planned time, at a third
        # and two thirds of the tick
        steps = np.arange(2 * ticks)
        times = planned_ps - self.tick_ps * (ticks - steps // 2) + self.tick_ps * (1 + steps % 2) / 3
        raws, fines, _ = self.stamp(times)
        ids = draw_ids(self.rng, len(times), self.ids)
        merged = sorted(zip(raws.tolist() + frame.raws, fines.tolist() + frame.fines,
                            ids.tolist() + frame.ids), key=lambda item: item[:2])
        frame.raws, frame.fines, frame.ids = (list(column) for column in zip(*merged))

    def frame_delay(self, close_ps, board):
        # the first rule that picks the frame delays it
        for late in self.late:
            delay_ps = late.delay(close_ps, board, self.late_rng)
            if delay_ps is not None:
                return delay_ps
        return None

    def check_sob_clear(self, frame):
        # refuse a delayed frame that would still be on the wire or in the unpack at a later SOB
        for epoch_ps in self.epochs[1:]:
            if epoch_ps - 10e6 <= frame.close_ps < epoch_ps:
                raise ValueError('late frame of stream %d leaves at %.1f us, within 10 us of the '
                                 'SOB at %.1f us' % (self.stream, frame.close_ps * 1e-6,
                                                     epoch_ps * 1e-6))

    def frames_until(self, start_ps, stop_ps, final):
        times, ids, boards = self.draw(start_ps, stop_ps)
        out = []
        for board in range(BOARDS[self.stream]):
            picked = boards == board
            board_times = np.concatenate((self.carry[board], times[picked]))
            board_ids = np.concatenate((self.carry_ids[board], ids[picked]))
            raws, fines, epoch = self.stamp(board_times)

            # batch per board and close every open frame at an SOB
            done = 0
            open_frame = False
            for index_epoch in np.unique(epoch).tolist():
                if open_frame:
                    break
                section = np.nonzero(epoch == index_epoch)[0]
                first_index = int(section[0])
                firsts, stops, close = frame_chain(board_times[section], self.limit_ps)
                if index_epoch + 1 < len(self.epochs):
                    close = np.minimum(close, self.epochs[index_epoch + 1])
                for first, stop, close_ps in zip(firsts.tolist(), stops.tolist(),
                                                 close.tolist()):
                    if close_ps >= stop_ps and not final:
                        open_frame = True
                        break
                    low, high = first_index + first, first_index + stop
                    out.append((close_ps, board, raws[low:high], fines[low:high],
                                board_ids[low:high], self.stream))
                    done = high
            self.carry[board] = board_times[done:]
            self.carry_ids[board] = board_ids[done:]

        # apply the faults planned for these frames and number them per board
        out.sort(key=lambda item: (item[0], item[1]))
        frames = []
        for frame in out:
            close_ps, board, raws, fines, ids, _ = frame
            while self.faults and self.faults[0][0] <= close_ps:
                if not isinstance(frame, Frame):
                    frame = Frame(self.stream, board, close_ps, raws.tolist(), fines.tolist(),
                                  ids.tolist())
                planned_ps, fault = self.faults.pop(0)
                if fault['kind'] == 'dense':
                    self.add_dense(frame, planned_ps, int(fault.get('ticks', 8)))
                else:
                    apply_fault(fault, frame, self.rng, self.extra)
            delay_ps = self.frame_delay(close_ps, board)
            if delay_ps is not None:
                if not isinstance(frame, Frame):
                    frame = Frame(self.stream, board, close_ps, raws.tolist(), fines.tolist(),
                                  ids.tolist())
                frame.close_ps = close_ps + delay_ps
                self.check_sob_clear(frame)
                self.late_frames += 1
                self.late_primitives += len(frame)
                ticks = delay_ps / self.tick_ps
                self.late_ticks = (min(self.late_ticks[0], ticks), max(self.late_ticks[1], ticks))
                if delay_ps >= self.late_edge_ps:
                    self.late_past += 1
                self.extra.append(frame)
                continue
            frames.append(frame)
        due = [f for f in self.extra if f.close_ps < stop_ps or final]
        self.extra = [f for f in self.extra if not (f.close_ps < stop_ps or final)]
        frames += due
        frames.sort(key=lambda f: (f[0], f[1]) if isinstance(f, tuple) else (f.close_ps,
                                                                               f.board))
        numbered = []
        for frame in frames:
            board = frame[1] if isinstance(frame, tuple) else frame.board
            if isinstance(frame, Frame):
                self.sequence[board] += frame.seq_gap
                frame.seq = self.sequence[board] & 0xFFFF
                size = len(frame)
            else:
                size = len(frame[2])
            numbered.append((frame, self.sequence[board] & 0xFFFF))
            self.sequence[board] += 1
            self.wire += PRIMITIVE_BYTES * size + FRAME_OVERHEAD
            self.primitives += size
            self.frames += 1
        return numbered


def wire_ps(length):
    return (PREAMBLE + length) * BYTE_PS


class Control:
    def __init__(self):
        self.seq = 0
        self.lines = []

    def request(self, time_ps, opcode, address, words):
        frame = formats.register_request(self.seq, opcode, address, words, CONTROL_MAC,
                                         CONTROL_IP, CONTROL_SRC_PORT)
        self.lines.append((int(time_ps), 6, frame, None))
        self.seq = (self.seq + 1) & 0xFFFF

    def write_block(self, time_ps, words, spacing_ps):
        addresses = sorted(words)
        runs = []
        for address in addresses:
            if runs and address == runs[-1][0] + len(runs[-1][1]) and len(runs[-1][1]) < 64:
                runs[-1][1].append(words[address])
            else:
                runs.append((address, [words[address]]))
        for address, data in runs:
            self.request(time_ps, formats.OPCODE_WRITE, address, data)
            time_ps += spacing_ps
        return time_ps

    def read(self, time_ps, address, count, spacing_ps):
        while count > 0:
            size = min(count, 64)
            self.request(time_ps, formats.OPCODE_READ, address, size)
            address += size
            count -= size
            time_ps += spacing_ps
        return time_ps


class FrameFile:
    # frames.txt, or with piece_us one file in frames/ for each piece of traffic time
    def __init__(self, out_dir, piece_us, chunk_us):
        self.out_dir = out_dir
        self.piece_ps = None if piece_us is None else float(piece_us) * 1e6
        if self.piece_ps is not None and (piece_us <= 0 or piece_us % chunk_us):
            raise ValueError('piece length %g us is not a multiple of %g us' % (piece_us, chunk_us))
        self.piece = None
        self.handle = None
        if self.piece_ps is None:
            self.handle = open(os.path.join(out_dir, 'frames.txt'), 'w')
        else:
            os.makedirs(os.path.join(out_dir, 'frames'), exist_ok=True)

    def begin(self, start_ps):
        if self.piece_ps is None:
            return
        piece = int(start_ps // self.piece_ps)
        if piece != self.piece:
            if self.handle:
                self.handle.close()
            self.piece = piece
            self.handle = open(os.path.join(self.out_dir, 'frames', '%05d.txt' % piece), 'w')

    def write(self, text):
        self.handle.write(text)

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        if self.handle:
            self.handle.close()


def half_tick(time_ps, tick_ps):
    return (np.floor(time_ps / tick_ps) + 0.5) * tick_ps


def generate(case, out_dir, piece_us=None):
    if isinstance(case, str):
        case = load_case(case)
    check_case(case, case.get('name', 'case'))
    rng = np.random.default_rng(int(case.get('seed', 1)))
    clocks = case.get('clocks') or {}
    tick_ps = TICK_PS / (1 + float(clocks.get('ttc_ppm', 0)) * 1e-6)
    config = case_config(case)
    errors = registers.config_errors(config)
    if errors and not case.get('allow_bad_config'):
        raise ValueError('case config: ' + ', '.join(errors))

    # place SOB half a TTC period after an edge, traffic counts from the next edge
    sob_ps = half_tick(float(case.get('start_us', 100)) * 1e6, tick_ps)
    origin_ps = sob_ps + tick_ps / 2
    duration_ps = float(case.get('duration_us', 200)) * 1e6

    # write configuration and commit well before SOB, once the receive ports
    # have seen 4096 local clock cycles of RXC and left reset
    control = Control()
    spacing_ps = 2e6
    at_ps = control.write_block(CONFIG_START_PS, registers.encode(config), spacing_ps)
    control.request(at_ps, formats.OPCODE_WRITE, registers.REG_CONTROL,
                    [1 << registers.CONTROL_COMMIT])
    if at_ps + 10e6 > sob_ps:
        raise ValueError('configuration writes end at %.1f us, too close to SOB'
                         % (at_ps * 1e-6))

    # add register accesses and ARP requests of the case
    expected = []
    for write in case.get('register_writes') or []:
        if 'expect' in write:
            expected.append(expected_response(control.seq, formats.OPCODE_WRITE, write))
        control.request(sob_ps + float(write['at_us']) * 1e6, formats.OPCODE_WRITE,
                        int(write['address']), [int(word) for word in write['words']])
    for read in case.get('register_reads') or []:
        if 'expect' in read:
            expected.append(expected_response(control.seq, formats.OPCODE_READ, read))
        control.read(sob_ps + float(read['at_us']) * 1e6, int(read['address']),
                     int(read.get('count', 1)), spacing_ps)
    arps = []
    for index, arp in enumerate(case.get('arp') or []):
        sender = bytes([0x02, 0x4C, 0x30, 0x00, 0x03, index & 0xFF])
        frame = Frame(int(arp['port']), 0, float(arp['at_us']) * 1e6, [], [], [])
        frame.arp = formats.arp_request(frame.port, sender, bytes([10, 48, 3, 1 + index]))
        arps.append(frame)

    # schedule TTC events
    events = [(sob_ps, 'SOB')]
    for event in case.get('events') or []:
        at_ps = half_tick(sob_ps + float(event['at_us']) * 1e6, tick_ps)
        if 'signal' in event:
            events.append((at_ps, '%s %d' % (event['signal'], int(event['level']))))
        elif event['kind'] in ('RXC_STOP', 'RXC_START'):
            events.append((at_ps, '%s %d' % (event['kind'], int(event['port']))))
        else:
            events.append((at_ps, event['kind']))
    epochs = [0.0] + sorted(at_ps + tick_ps / 2 - origin_ps for at_ps, text in events[1:]
                            if text == 'SOB')

    # draw traffic chunk by chunk and write it as it is serialized
    os.makedirs(out_dir, exist_ok=True)
    plans = plan_faults(case, rng, config, duration_ps)
    late_plans = plan_late_frames(case, config, duration_ps, tick_ps)
    seed = int(case.get('seed', 1))
    sources = [Source(case, stream, rng, tick_ps, config, epochs, plans, late_plans.get(stream, ()),
                      np.random.default_rng([seed, 1 + stream]))
               for stream in case.get('streams', range(5))]
    free_ps = {}
    last_ps = 0.0
    written = 0
    # a piece shorter than a chunk makes the chunks shorter, which draws other traffic
    chunk_us = min(CHUNK_US, piece_us) if piece_us else CHUNK_US
    chunk_ps = chunk_us * 1e6
    drain_ps = duration_ps + 2 * max(FLUSH_US) * 1e6 + max(
        [f['delay_ps'] for plan in plans.values() for _, f in plan]
        + [late.max_delay_ps for plan in late_plans.values() for late in plan] + [0.0])
    pending = sorted(control.lines, key=lambda line: line[0])
    with FrameFile(out_dir, piece_us, chunk_us) as handle:
        start_ps = 0.0
        while True:
            handle.begin(start_ps)
            stop_ps = start_ps + chunk_ps
            final = stop_ps >= drain_ps
            items = []
            for source in sources:
                items += source.frames_until(start_ps, stop_ps, final)
            items += [(f, None) for f in arps if start_ps <= f.close_ps < stop_ps or (
                final and f.close_ps >= stop_ps)]
            items.sort(key=lambda item: close_of(item[0]))
            lines = []
            for frame, seq in items:
                data, port, rx_er = frame_line(frame, seq)
                start = max(origin_ps + close_of(frame), free_ps.get(port, 0.0))
                free_ps[port] = start + wire_ps(len(data)) + GAP * BYTE_PS
                lines.append((int(round(start)), port, data, rx_er))
            while pending and (final or pending[0][0] < origin_ps + stop_ps):
                lines.append(pending.pop(0))
            lines.sort(key=lambda line: (line[0], line[1]))
            for time_ps, port, data, rx_er in lines:
                suffix = '' if rx_er is None else ' ER %d' % rx_er
                handle.write('F %d %d %s%s\n' % (port, time_ps, data.hex(), suffix))
                last_ps = max(last_ps, time_ps)
            written += len(lines)
            if final:
                break
            start_ps = stop_ps
            if int(start_ps / chunk_ps) % 100 == 0:
                print('generate: %.0f us of traffic written' % (start_ps * 1e-6), flush=True)

        # check the wire cost of every stream at or above its table rate
        for source in sources:
            if not source.primitives:
                continue
            cost = source.wire / source.primitives
            print('generate: stream %d  %d frames  %d primitives  %.2f bytes/primitive'
                  % (source.stream, source.frames, source.primitives, cost))
            if source.late_frames:
                print('generate: stream %d  %d frames delayed, %d primitives, by %.0f to %.0f '
                      'ticks, %d of them by D - G - 1 ticks or more'
                      % (source.stream, source.late_frames, source.late_primitives,
                         source.late_ticks[0], source.late_ticks[1], source.late_past))
            if source.rate >= TABLE_RATE_MHZ[source.stream] and cost > BUDGET_BYTES:
                raise ValueError('stream %d costs %.2f bytes a primitive, above %.0f'
                                 % (source.stream, cost, BUDGET_BYTES))

        # close the burst and read the end-of-burst bank after the copy
        last_ps = max([last_ps, sob_ps + duration_ps] + [t for t, _ in events])
        end_ps = last_ps + float(case.get('tail_us', 40)) * 1e6
        if case.get('eob', True):
            eob_ps = half_tick(sob_ps + duration_ps, tick_ps)
            events.append((eob_ps, 'EOB'))
            copy_ps = (eob_ps + (config['horizon'] + config['eob_grace']) * tick_ps
                       + 2 * config['farm_flush'] * tick_ps + 20e6
                       + float(case.get('drain_us', 0)) * 1e6)
            reads = Control()
            reads.seq = control.seq
            read_ps = max(copy_ps, last_ps + 10e6)
            read_ps = reads.read(read_ps, registers.REG_SCALER_EOB, registers.NUM_SCALERS,
                                 spacing_ps)
            read_ps = reads.read(read_ps, registers.REG_SCALER_EOB
                                 + registers.SC_SNAPSHOT_BURST, 2, spacing_ps)
            read_ps = reads.read(read_ps, registers.REG_HORIZON + registers.REG_COMMITTED, 6,
                                 spacing_ps)
            read_ps = reads.read(read_ps, registers.REG_ID, 2, spacing_ps)
            read_ps = reads.read(read_ps, registers.REG_BURST, 1, spacing_ps)
            for time_ps, port, data, _ in reads.lines:
                handle.write('F %d %d %s\n' % (port, time_ps, data.hex()))
            written += len(reads.lines)
            end_ps = read_ps + float(case.get('tail_us', 40)) * 1e6
    events.append((end_ps, 'END'))

    # write the responses that the runner checks
    if expected:
        with open(os.path.join(out_dir, 'register_checks.txt'), 'w') as handle:
            for line in expected:
                handle.write(line + '\n')

    # write events and clocks
    with open(os.path.join(out_dir, 'events.txt'), 'w') as handle:
        for time_ps, text in sorted(events, key=lambda e: e[0]):
            handle.write('%d %s\n' % (int(round(time_ps)), text))
    with open(os.path.join(out_dir, 'clocks.txt'), 'w') as handle:
        handle.write('TTC %g\n' % float(clocks.get('ttc_ppm', 0)))
        handle.write('OSC %g\n' % float(clocks.get('osc_ppm', 0)))
        rxc = clocks.get('rxc') or {}
        for port in range(7):
            ppm, drift = rxc.get(port, [0, 0])
            handle.write('RXC %d %g %g\n' % (port, float(ppm), float(drift)))
    print('generate: %d frames, %d events, end at %.1f us'
          % (written, len(events), end_ps * 1e-6))
    return dict(frames=written, events=len(events), end_ps=end_ps,
                budget={s.stream: (s.wire / max(s.primitives, 1), s.frames, s.primitives)
                        for s in sources},
                late={s.stream: (s.late_frames, s.late_primitives, s.late_past) for s in sources})


def expected_response(seq, opcode, request):
    # one line for register_checks.txt: sequence number, response opcode,
    # address, count, status and, for a read, every word under its field mask
    expect = request['expect']
    if not isinstance(expect, dict) or set(expect) - {'status', 'value'} or 'status' not in expect:
        raise ValueError('expect takes status and, for a read, value')
    address = int(request['address'])
    count = len(request['words']) if opcode == formats.OPCODE_WRITE else int(request.get('count', 1))
    if count > 64:
        raise ValueError('expect needs a request of at most 64 words')
    fields = [seq, opcode | 0x80, address, count, int(expect['status'])]
    line = '%d %02x %04x %d %d' % tuple(fields)
    if 'value' in expect:
        if opcode != formats.OPCODE_READ:
            raise ValueError('expect gives a value for reads only')
        if any(address + k not in registers.CONFIG_ADDRESSES for k in range(count)):
            raise ValueError('expect gives a value for configuration registers only')
        value = int(expect['value'])
        line += ' ' + ' '.join('%08x' % (value & registers.field_mask(address + k))
                               for k in range(count))
    return line


def close_of(frame):
    return frame[0] if isinstance(frame, tuple) else frame.close_ps


def frame_line(frame, seq):
    if isinstance(frame, Frame):
        return frame.build(), frame.port, frame.rx_er
    _, board, raws, fines, ids, stream = frame
    return detector_bytes(stream, stream, board, seq, raws, fines, ids), stream, None

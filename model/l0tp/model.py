# Bit-exact model of the trigger processor

import bisect
import copy
import struct

import numpy as np

from . import core, credit, formats, mdio, registers, snapshots, stops
from . import order as ordering
from . import spy as spying
from .files import load_outputs, load_stimulus, load_trace
from .rules import MASK32, forced_end, sequence_gaps, signed32, ttc_too_old
from .registers import port_scaler

SOB_OFFSET = 4
SOB_SPACING = 4096
STORE_CLEAR_TICKS = 2048
STORE_CLEAR_MIN_TICKS = 1024
TICK_PS = 25000
BYTE_PS = 8000
PREAMBLE = 8
GAP = 12

# Estimated latencies in ticks, to be calibrated against RTL traces
SOB_LATENCY_TICKS = 4
PRIM_PIPELINE_TICKS = 4
FRAME_HEADER_TICKS = 1
TRIGGER_LATENCY_TICKS = 6
LEVEL_LATENCY_TICKS = 2
TTC_LATENCY_TICKS = 4
FARM_LATENCY_TICKS = 4
REPLY_LATENCY_TICKS = 40
COPY_LATENCY_TICKS = 16
FARM_COMMIT_TICKS = 160

# Bands in ticks within which a logged decision is adopted
SOB_BAND_TICKS = 4
PRIM_BAND_TICKS = 8
TRIGGER_BAND_TICKS = 8
LEVEL_BAND_TICKS = 4
TTC_BAND_TICKS = 8
FARM_BAND_TICKS = 16
# A farm frame starts 13 to 15 ticks after the estimated release of the record
# that completes it, or up to 28 when records queue in the record crossing
FARM_LATE_TICKS = 32
COPY_BAND_TICKS = 64
REPLY_TIMEOUT_TICKS = 4000

# A commit's copy is swapped into the core 197.9 to 198.5 ticks after the
# model's commit time (the end of the request plus REPLY_LATENCY_TICKS), or up
# to 205.8 ticks when the swap waits for the guard after an SOB, and 98.7
# ticks after the commit's response, in both variants. An SOB from
# SOB_BAND_TICKS before the commit time to COMMIT_BAND_TICKS past the swap
# may take the copy before or after the commit.
COMMIT_SWAP_TICKS = 199
RESPONSE_SWAP_TICKS = 99
COMMIT_BAND_TICKS = 40

# Response to a commit (interface, section Configuration commit). The PHY6
# FIFO publishes the request 7 RXC cycles after the end of the frame, plus
# the 2 ns by which the testbench's PHY delays RXC against the data. From the
# next local_clk edge the response starts after exactly COMMIT_CYCLES, or
# REFUSED_CYCLES for a refused commit. A commit that waited in the FIFO
# starts HELD_CYCLES plus the length of the response before it after the
# start of that response.
COMMIT_PUBLISH_BYTES = 7
RX_CLOCK_DELAY_PS = 2000
COMMIT_CYCLES = 429
REFUSED_CYCLES = 234
HELD_CYCLES = 471

# Local cycles that bound how long the endpoint serves a request, from the
# cycle in which its first word can be taken to its return to IDLE
ENDPOINT_ENTRY_CYCLES = 24
ENDPOINT_SEND_CYCLES = 50
ENDPOINT_SLACK_CYCLES = 24
WALK_CYCLES = 391
REFUSED_WALK_CYCLES = 196

# Times around a commit at which an ARP request to PHY6 or a core reset may
# hold its response back, and the cycles by which an ARP reply, with its
# crossing, preamble and gap, can hold back any response
ARP_BAND_PS = 2e6
RELOAD_BAND_PS = 4e6
ARP_REPLY_CYCLES = 100

# TTC loss, with the lock lost 16 periods after a clock stop and back 64 after a restart
LOCK_LOSS_TICKS = 16
LOCK_RETURN_TICKS = 64
HOLD_LATENCY_TICKS = 4
HOLD_BAND_TICKS = 16
LOSS_END_PS = 4096 * 8000

# A receive MAC first samples RX_DV, after the power-up reset of its port, at
# the edge of its RXUP line. RX_DV takes that value from the pins about 26 ns
# earlier, within a byte either way.
RELEASE_DV_PS = 26000
RELEASE_BAND_PS = 8000
RELEASE_EDGE_PS = 1000

# Window around a receive-domain reset in which a frame may be lost
RESET_HOLD_TICKS = 64
RESET_BAND_TICKS = 40

# The clock monitor finds a receive clock missing after a gap of 64
# local_clk cycles (interface document, register CLOCK_STATUS)
RX_MISSING_CYCLES = 64

# Cycles from an SOB without EOB to the freeze of the old burst's core scalers,
# and the band of an outcome's return against it
FREEZE_CYCLES = 2
OUTCOME_BAND_TICKS = 2

# News of an SOB without EOB reaches the local scalers about two ticks after
# the SOB line. Farm events are timed from the start of their frame on the
# wire, with the band covering the transmit pipeline. A record is counted as
# the packetizer hands over its last byte, the lead of the crossing's free
# before the end of that byte on the wire.
# The news crosses from the core's acceptance of the SOB, the time of its
# trace line, through a bus synchronizer, so a farm event before that line is
# always counted before the freeze or clear, and the band starts there.
LOCAL_FREEZE_TICKS = 2
LOCAL_BAND_TICKS = 4
FARM_HEADER_BYTES = 50

# Core and ttc_clk resets, and the base reset of an oscillator stop
TTC_RESET_TICKS = 7

# The TTC block decides on SOB two edges after the pin, and the crossing to the
# core leaves reset two ttc_clk cycles after both domains have. A DOMAIN_RESET
# pulse lasts 16 local cycles, about six ticks.
TSOB_LATENCY_TICKS = 1.5
CROSSING_RELEASE_TICKS = 3
CORE_RESET_TICKS = 6
WRITE_BAND_TICKS = 8
STOP_BAND_TICKS = 2
BASE_BAND_TICKS = 8
MAX_AGE_DEFAULT = 39997

# Ticks of store and sweep handled at once
CORE_BLOCK_TICKS = 1 << 20

# Plausibility floors for resource-limited decisions
FDROP_MIN_BACKLOG = 243
CREDIT_MIN_OUTSTANDING = 16

# Assumed depth of the record FIFO when no trace is given
RECORD_FIFO_DEPTH = 64

MESSAGE_TICKS = 3
OUTCOME_RETURN_TICKS = 2

# The queue writes the end-of-burst marker in phase 1 of the tick in which the
# sweep has passed the EOB by the grace time. A TQ line is printed at the end
# of its cycle, so the last line ahead of the marker comes half a tick after
# the start of that tick and the first line behind it a whole tick after.
MARKER_TICKS = 0.75

# The sender holds every outcome for CONFIRM_TICKS. A TTC loss reaches it 20 or
# 21 ticks after the last TTC_CLK edge in the testbench, where the lock drops
# 16 periods after the stop.
CONFIRM_TICKS = 24
LOSS_AT_SENDER_TICKS = (20, 21)
RECORD_BUILD_TICKS = 8

# The last word of a record that the builder writes at once is written this
# long after the record's estimated release
BUILD_RELEASE_TICKS = 12.5
VERSION_WORD = 0x00010000
UNMODELLED_EVENTS = ('RXC_STOP', 'RXC_START')
LOOK_AHEAD = 64


class Cursor:
    def __init__(self, model, kind, lines, fields):
        self.model = model
        self.kind = kind
        self.lines = lines
        self.fields = fields
        self.position = 0
        self.taken = set()

    def key(self, line):
        return tuple(line[name] for name in self.fields)

    def find(self, key, optional=False):
        # Resynchronize within a short look-ahead. One missing or extra line then gives
        # one difference rather than a cascade.
        if self.lines is None:
            return None
        while self.position in self.taken:
            self.position += 1
        if optional:
            found = self.position < len(self.lines) and \
                self.key(self.lines[self.position]) == key
            if not found:
                self.model.adopt(self.kind, 'trigger %s lost in a hold or reset'
                                 % format_key(key))
                return None
        for ahead in range(LOOK_AHEAD):
            index = self.position + ahead
            if index >= len(self.lines):
                break
            if index in self.taken:
                continue
            if self.key(self.lines[index]) == key:
                for skipped in range(self.position, index):
                    if skipped not in self.taken:
                        line = self.lines[skipped]
                        self.model.differ(self.kind, 'line %d (%s) has no trigger in the model'
                                          % (line['line'], format_key(self.key(line))))
                self.position = index + 1
                return self.lines[index]
        self.model.differ(self.kind, 'trigger %s of the model has no line' % format_key(key))
        return None

    def later(self, key, decision):
        # take a later line of the same trigger, such as the loss of a sent outcome
        if self.lines is None:
            return None
        for index in range(self.position, min(self.position + LOOK_AHEAD, len(self.lines))):
            line = self.lines[index]
            if index not in self.taken and self.key(line) == key and \
                    line['decision'] == decision:
                self.taken.add(index)
                return line
        return None

    def finish(self):
        if self.lines is None:
            return
        for index in range(self.position, len(self.lines)):
            if index not in self.taken:
                skipped = self.lines[index]
                self.model.differ(self.kind, 'line %d (%s) has no trigger in the model'
                                  % (skipped['line'], format_key(self.key(skipped))))


def record_runs(records):
    # consecutive records of one trigger table, as (table, indices)
    runs = []
    for trigger in records:
        if not runs or runs[-1][0] is not trigger.table:
            runs.append((trigger.table, []))
        runs[-1][1].append(trigger.index)
    return [(table, np.array(indices, dtype=np.int64)) for table, indices in runs]


def spill_counts(full, frozen):
    # what the core counted after a freeze, per counter of the engine
    return {name: full[name] - frozen[name] for name in full}


def format_key(key):
    return '/'.join('%x' % value for value in key)


class Levels:
    def __init__(self, events, name):
        self.times = [0]
        self.values = [0]
        for time_ps, kind, level in events:
            if kind == name:
                self.times.append(time_ps)
                self.values.append(level)

    def at(self, time_ps):
        return self.values[bisect.bisect_right(self.times, time_ps) - 1]

    def seen(self, value, start_ps, stop_ps):
        first = bisect.bisect_right(self.times, start_ps) - 1
        last = bisect.bisect_right(self.times, stop_ps) - 1
        return any(self.values[i] == value for i in range(max(first, 0), last + 1))

    def next_change(self, time_ps, value):
        index = bisect.bisect_right(self.times, time_ps)
        while index < len(self.times):
            if value is None or self.values[index] == value:
                return self.times[index]
            index += 1
        return None


PRIMITIVE_DTYPE = np.dtype([('offset', '>u2'), ('fine', 'u1'), ('id', '>u2'), ('spare', 'u1')])
CODE = {letter: ord(letter) for letter in 'ACLF'}


def signed_array(values):
    return ((np.asarray(values, dtype=np.int64) + (1 << 31)) & MASK32) - (1 << 31)


def classify_array(t, n, horizon, guard=4, future=512):
    ahead = signed_array(t - n)
    behind = signed_array(t - (n - horizon + 1))
    return np.where(ahead > future, CODE['F'],
                    np.where(behind <= guard, CODE['L'], CODE['A'])).astype(np.uint8)


class Primitives:
    def __init__(self, t, fine, id, n, line, position=None):
        self.t = t
        self.fine = fine
        self.id = id
        self.n = n
        self.line = line
        self.position = np.zeros(len(t), dtype=np.int64) if position is None else position
        self.decision = np.zeros(len(t), dtype=np.uint8)
        self.own = self.decision
        self.logged = np.zeros(len(t), dtype=np.uint8)
        self.after = np.zeros(len(t), dtype=bool)

    @classmethod
    def empty(cls):
        zero = np.zeros(0, dtype=np.int64)
        return cls(zero, zero, zero, zero, zero)

    def select(self, keep):
        chosen = Primitives(self.t[keep], self.fine[keep], self.id[keep], self.n[keep],
                            self.line[keep], self.position[keep])
        chosen.decision = self.decision[keep]
        chosen.own = self.own[keep]
        chosen.logged = self.logged[keep]
        chosen.after = self.after[keep]
        return chosen

    def __len__(self):
        return len(self.t)


LOWEST_MASK = np.array([(value & -value).bit_length() - 1 if value else 0
                        for value in range(1 << 16)], dtype=np.int64)
DECISION_CODES = {None: 0}
DECISION_CODES.update({letter: ord(letter) for letter in 'QNKESAXR'})
DECISION_LETTERS = {code: letter for letter, code in DECISION_CODES.items()}


class TriggerTable:
    STATE = dict(queue_ps=np.nan, outcome_ps=np.nan, freed_ps=np.inf, release_ps=np.nan,
                 built_ps=np.nan)

    def __init__(self, triggers, burst, ps):
        self.burst = burst
        self.arrays = dict(
            tick=triggers.tick, fine=triggers.fine, reference=triggers.reference,
            members=triggers.members, merged=triggers.merged, fired=triggers.fired,
            triggered=triggers.triggered, control=triggers.control,
            searched=triggers.searched, ps=ps,
            word=(LOWEST_MASK[triggers.triggered & 0xFFFF] | np.where(triggers.triggered != 0,
                                                                      0x40, 0)
                  | np.where(triggers.control, 0x80, 0)),
            queue=np.zeros(len(triggers), dtype=np.uint8),
            outcome=np.zeros(len(triggers), dtype=np.uint8),
            seq=np.full(len(triggers), -1, dtype=np.int64),
            ttc_loss=np.zeros(len(triggers), dtype=bool),
            message=np.zeros(len(triggers), dtype=bool))
        for name, value in self.STATE.items():
            self.arrays[name] = np.full(len(triggers), value)
        self.results = (triggers.found, triggers.rfine, triggers.rid, triggers.rdiff)

    def __len__(self):
        return len(self.arrays['tick'])

    def view(self, index):
        return TriggerView(self, index)


class TriggerView:
    __slots__ = ('table', 'index')

    def __init__(self, table, index):
        self.table = table
        self.index = index

    def __getitem__(self, key):
        if key == 'burst':
            return self.table.burst
        if key == 'results':
            found, fine, id, diff = self.table.results
            k = self.index
            return [(bool(found[j, k]), int(fine[j, k]), int(id[j, k]), int(diff[j, k]))
                    for j in range(5)]
        value = self.table.arrays[key][self.index]
        if key in ('queue', 'outcome'):
            return DECISION_LETTERS[int(value)]
        if key in ('merged', 'control', 'ttc_loss', 'message'):
            return bool(value)
        if key in TriggerTable.STATE or key == 'ps':
            return float(value)
        return int(value)

    def __setitem__(self, key, value):
        if key in ('queue', 'outcome'):
            value = DECISION_CODES[value]
        self.table.arrays[key][self.index] = value

    def get(self, key, default=None):
        if key == 'burst' or key == 'results' or key in self.table.arrays:
            return self[key]
        return default


RECORD_DTYPE = np.dtype([
    ('type', 'u1'), ('flags', 'u1'), ('word', 'u1'), ('fine', 'u1'), ('timestamp', '>u4'),
    ('seq', '>u4'), ('triggered', '>u2'), ('fired', '>u2'), ('members', 'u1'),
    ('variant', 'u1'), ('burst', '>u2'),
    ('streams', [('flags', 'u1'), ('fine', 'u1'), ('id', '>u2'), ('diff', '>i2'),
                 ('spare', '>u2')], (5,)),
    ('tail', 'u1', (36,))])


def record_bytes(table, sent, burst_number, variant, tails=None):
    # pack every trigger record of a burst at once, with its spy entries
    arrays = table.arrays
    records = np.zeros(len(sent), dtype=RECORD_DTYPE)
    records['type'] = 1
    records['flags'] = (np.where(arrays['merged'][sent], 0x80, 0)
                        | np.where(arrays['control'][sent], 0x40, 0)
                        | np.where(arrays['ttc_loss'][sent], 0x20, 0)
                        | (arrays['reference'][sent] & 7))
    records['word'] = arrays['word'][sent]
    records['fine'] = arrays['fine'][sent]
    records['timestamp'] = arrays['tick'][sent] & MASK32
    records['seq'] = arrays['seq'][sent] & MASK32
    records['triggered'] = arrays['triggered'][sent]
    records['fired'] = arrays['fired'][sent]
    records['members'] = arrays['members'][sent]
    records['variant'] = formats.VARIANT_CODES[variant]
    records['burst'] = burst_number & 0xFFFF
    found, fine, id, diff = (part[:, sent] for part in table.results)
    searched = arrays['searched'][sent]
    for stream in range(5):
        field = records['streams'][:, stream]
        field['flags'] = (np.where(found[stream], 0x80, 0)
                          | np.where(searched >> stream & 1, 0x40, 0))
        field['fine'] = np.where(found[stream], fine[stream], 0)
        field['id'] = np.where(found[stream], id[stream], 0)
        field['diff'] = np.where(found[stream], diff[stream], 0)
    if tails is not None:
        records['tail'] = np.frombuffer(b''.join(tails), dtype=np.uint8).reshape(
            len(sent), formats.RECORD_BYTES - formats.SPY_TAIL_OFFSET)
    data = records.tobytes()
    size = RECORD_DTYPE.itemsize
    return [data[size * k:size * (k + 1)] for k in range(len(sent))]


class Burst:
    def __init__(self, number, sob_ps, config):
        self.number = number
        self.sob_ps = sob_ps
        self.config = config
        self.taken = 0
        self.eob_ps = None
        self.eob_now = None
        self.close_ps = None
        self.copy_ps = None
        self.marker_ps = None
        self.marker_placed = False
        self.flagged = False
        self.loss_ps = None
        self.hold_ps = None
        self.stop = None
        self.lost = False
        self.index = 0
        self.counters = np.zeros(registers.BANK_WORDS, dtype=np.int64)
        self.after = np.zeros(registers.BANK_WORDS, dtype=np.int64)
        self.after_frames = []
        self.last_ready_ps = None
        self.streams = [Primitives.empty() for _ in range(5)]
        self.sequence = {}
        self.headers = {}
        self.forced_now = None
        self.forced_phase = None
        self.spill = None
        self.triggers = None
        self.records = []
        self.bank = None


class Prediction:
    def __init__(self):
        self.ttc = []
        self.tx = {port: [] for port in range(7)}
        self.trace = []
        self.bursts = []
        self.responses = []
        self.arp_replies = []
        self.differences = []
        self.adopted = []
        self.notes = []
        self.agreed = {}
        self.mdio = []
        self.lost_ticks = []

    @property
    def farm_records(self):
        records = []
        for item in self.tx[5]:
            if not is_arp(item['data']):
                records += formats.parse_farm_frame(item['data'])['records']
        return records

    @property
    def scalers(self):
        banks = []
        for burst in self.bursts:
            bank = burst.bank if burst.bank is not None else burst.counters
            banks.append({registers.scaler_name(i): int(bank[i])
                          for i in range(registers.NUM_SCALERS)})
        return banks

    def report(self):
        lines = []
        for burst in self.bursts:
            bank = burst.bank if burst.bank is not None else burst.counters
            lines.append('burst %d' % burst.number)
            lines.append('  stream  received  accepted  late  future  collision  swept  '
                         'collision %  late %  age p50/p99/max us')
            for stream in range(5):
                row = [int(bank[16 * stream + k]) for k in (5, 7, 8, 9, 10, 11)]
                prims = burst.streams[stream]
                ages = signed_array(prims.n - prims.t) * TICK_PS * 1e-6
                spread = (' %5.2f %5.2f %5.2f' % (np.percentile(ages, 50),
                                                   np.percentile(ages, 99), ages.max())
                          if len(ages) else '')
                lines.append('  %6d  %8d  %8d  %4d  %6d  %9d  %5d  %11.2f  %6.3f %s'
                             % (stream, row[0], row[1], row[2], row[3], row[4], row[5],
                                100.0 * row[4] / max(row[1], 1), 100.0 * row[2] / max(row[0], 1),
                                spread))
            engine = getattr(burst, 'engine', None)
            for mask in range(16):
                fired = int(bank[registers.SC_MASK_BASE + 2 * mask])
                triggered = int(bank[registers.SC_MASK_BASE + 2 * mask + 1])
                evaluated = int(engine.counters['evaluated'][mask]) if engine else 0
                if evaluated:
                    lines.append('  mask %2d  evaluated %d  fired %d (%.2f %%)  triggered %d'
                                 % (mask, evaluated, fired, 100.0 * fired / evaluated,
                                    triggered))
            for index in (registers.SC_CONTROL_TRIGGERS, registers.SC_CANDIDATES,
                          registers.SC_MERGED, registers.SC_TRIGGERS, registers.SC_TTC_SENT,
                          registers.SC_FARM_RECORDS):
                lines.append('  %s %d' % (registers.scaler_name(index), int(bank[index])))
        return '\n'.join(lines)


def rx_byte_ps(clocks, port, time_ps):
    ppm, drift = clocks['RXC'].get(port, (0.0, 0.0))
    ppm += drift * time_ps * 1e-9
    return BYTE_PS / (1 + ppm * 1e-6)


class Model:
    def __init__(self, stim, variant, trace=None, outputs=None, trace_kinds=None):
        self.trace_kinds = trace_kinds
        self.emit_trace = outputs is None
        self.stim = stim
        self.variant = variant
        self.trace = trace
        self.outputs = outputs
        self.tick_ps = TICK_PS / (1 + stim.clocks['TTC'] * 1e-6)
        self.levels = {name: Levels(stim.events, name) for name in ('CHOKE', 'ERROR', 'BUSY')}
        self.end_ps = stim.events[-1][0]
        self.out = Prediction()
        self.commits = []
        self.farm_steps = {}
        self.actual_farm = None
        self.reset_windows = {}
        self.phy_windows = {}
        self.deferred = []
        self.crossing_resets = []
        self.ttc_resets = []
        self.tsob_lines = None
        self.tsob_taken = set()
        self.optional_lines = {}
        self.frame_words = {}
        self.holds = []
        self.domain_resets = []
        self.base_resets = []
        self.ttc_restarts = []
        self.stops = []
        self.local_cycle_ps = stops.LOCAL_CYCLE_PS / (1 + stim.clocks['OSC'] * 1e-6)
        self.buses = mdio.Buses(self.local_cycle_ps, None if outputs is None else outputs.mdio)
        self.snapshots = snapshots.Snapshots(self)
        self.cutoff_ps = None
        self.nested = False
        self.buffer = None
        self.spy = None

    # record differences and adoptions
    def differ(self, kind, text):
        self.out.differences.append('%s: %s' % (kind, text))

    def adopt(self, kind, text):
        self.out.adopted.append('%s: %s' % (kind, text))

    def agree(self, kind, count=1):
        self.out.agreed[kind] = self.out.agreed.get(kind, 0) + count

    def traced(self, kind):
        return self.trace is not None and (self.trace_kinds is None or kind in self.trace_kinds)

    def trace_lines(self, kind):
        return self.trace.lines(kind) if self.traced(kind) else None

    def ticks(self, count):
        return count * self.tick_ps

    def now_at(self, burst, time_ps):
        return SOB_OFFSET + int(np.floor((time_ps - burst.sob_ps) / self.tick_ps))

    def ps_at(self, burst, now):
        return burst.sob_ps + (now - SOB_OFFSET) * self.tick_ps

    def burst_at(self, time_ps):
        found = None
        for burst in self.out.bursts:
            if burst.sob_ps <= time_ps:
                found = burst
        return found

    # A count after the estimated copy of its burst waits until the farm has
    # fixed the copy time, which a farm backlog can delay past the estimate.
    # The copy never comes before the estimate, so earlier counts go in now.
    def count(self, time_ps, index, amount=1):
        burst = self.burst_at(time_ps)
        if self.deferred is not None and burst is not None and burst.close_ps is not None \
                and time_ps >= burst.close_ps:
            self.deferred.append((time_ps, index, amount))
            return
        self.count_now(time_ps, index, amount)

    def count_now(self, time_ps, index, amount=1):
        # the scalers go on counting after the end-of-burst copy, for a snapshot
        if self.cutoff_ps is not None and time_ps >= self.cutoff_ps:
            return
        burst = self.burst_at(time_ps)
        if burst is not None and (burst.close_ps is None or time_ps < burst.close_ps):
            burst.counters[index] += amount
        elif burst is not None and not burst.lost:
            burst.after[index] += amount

    # receive every frame on every port
    def receive(self):
        self.received = []
        self.data_frames = {port: [] for port in range(5)}
        self.payloads = {port: bytearray() for port in range(5)}
        free_ps = {}
        windows = self.base_windows()
        lines = self.trace_lines('RXUP')
        self.releases = None if lines is None else {
            line['port']: dict(line, frame=None) for line in lines}
        for port, time_ps, data, er, line in self.stim.frames():
            byte_ps = rx_byte_ps(self.stim.clocks, port, time_ps)
            start = max(time_ps, free_ps.get(port, 0))
            end = start + (PREAMBLE + len(data)) * byte_ps
            if self.cutoff_ps is not None and end >= self.cutoff_ps:
                continue
            if self.before_release(port, start, end, line):
                free_ps[port] = end + GAP * byte_ps
                continue
            gone = self.gone_in_base_reset(port, start, end, windows, line)
            if gone == 'not sent':
                continue
            free_ps[port] = end + GAP * byte_ps
            if gone is not None:
                continue
            result = self.classify_frame(port, data, er)
            if result['kind'] == 'data':
                # keep data frames compact, because a full burst has millions of them
                frame = result['frame']
                payload = self.payloads[port]
                self.data_frames[port].append((start, end, line, frame['board'], frame['seq'],
                                               frame['count'], frame['base'],
                                               len(payload) // 6))
                payload += frame['body']
                continue
            item = dict(port=port, start_ps=start, end_ps=end, data=data, line=line)
            item.update(result)
            self.received.append(item)
        self.received.sort(key=lambda item: item['end_ps'])
        request_ps = stops.power_up_times(self.stim.clocks['OSC'])['rx_request']
        for port, release in sorted((self.releases or {}).items()):
            # the third edge of the port's receive clock after the request falls
            period = rx_byte_ps(self.stim.clocks, port, request_ps)
            low = request_ps + (stops.RX_RELEASE_EDGES - 1) * period - RELEASE_EDGE_PS
            high = request_ps + stops.RX_RELEASE_EDGES * period + RELEASE_EDGE_PS
            if not low < release['ps'] <= high:
                self.differ('RXUP', 'port %d leaves its power-up reset at %d ps, outside %d to %d '
                            'ps' % (port, release['ps'], low, high))
            if release['dv'] and release['frame'] is None:
                self.differ('RXUP', 'port %d leaves its power-up reset with RX_DV high, and no '
                            'frame of the stimulus is on the wire' % port)

    # A receive MAC leaves its power-up reset only between frames, so it never
    # sees a frame that ended before the release or that RX_DV carries in its
    # first cycle out of reset. The RXUP line gives that cycle and RX_DV in it.
    def before_release(self, port, start_ps, end_ps, line):
        if self.releases is None:
            return False
        release = self.releases.get(port)
        if release is None:
            self.differ('RXUP', 'no release line of port %d for frames.txt:%d' % (port, line))
            self.releases[port] = dict(ps=-np.inf, dv=0, frame=None)
            return False
        sampled = release['ps'] - RELEASE_DV_PS
        band = RELEASE_BAND_PS
        if start_ps > sampled + band:
            return False
        if end_ps < sampled - band:
            return True
        if release['dv']:
            release['frame'] = line
            self.adopt('RXUP', 'frames.txt:%d is on RX_DV as port %d leaves its power-up reset, '
                       'and the MAC drops it whole' % (line, port))
            return True
        if start_ps < sampled - band and end_ps > sampled + band:
            self.differ('RXUP', 'port %d leaves its power-up reset with RX_DV low in the middle of '
                        'frames.txt:%d' % (port, line))
            return False
        seen = abs(start_ps - sampled) <= band
        self.adopt('RXUP', 'frames.txt:%d %s as port %d leaves its power-up reset'
                   % (line, 'starts' if seen else 'has ended', port))
        return not seen

    def base_windows(self):
        # PHY reset and receive reset of every oscillator stop, from the events
        windows = []
        for index, (time_ps, kind, _) in enumerate(self.stim.events):
            if kind == 'OSC_STOP':
                start = next((e[0] for e in self.stim.events[index + 1:] if e[1] == 'OSC_START'),
                             None)
                windows.append(stops.base_reset_times(time_ps, start))
        return windows

    def gone_in_base_reset(self, port, start_ps, end_ps, windows, line):
        # The testbench sends nothing while PHY_RESET_N is low and cuts the frame
        # on the wire when it falls. A port then stays in reset until its receive
        # clock has settled, so it sees no frame either. Only a request can matter
        # near these edges, because the reset clears every burst scaler.
        band = stops.LOCAL_CYCLE_PS * stops.EDGE_BAND_CYCLES
        if port != 6:
            band = 0
        for times in windows:
            phy_ready = times.get('phy_ready', float('inf'))
            rx_ready = times.get('rx_ready', float('inf'))
            if any(abs(start_ps - edge) < band for edge in (times['lost'], phy_ready)):
                self.differ('timing', 'frames.txt:%d starts within %d local cycles of a PHY reset '
                            'edge' % (line, stops.EDGE_BAND_CYCLES))
            if abs(start_ps - rx_ready) < band * stops.RX_READY_CYCLES:
                self.differ('timing', 'frames.txt:%d starts near the end of the receive reset'
                            % line)
            if times['lost'] <= start_ps < phy_ready:
                return 'not sent'
            if start_ps < times['lost'] < end_ps:
                return 'cut'
            if phy_ready <= start_ps < rx_ready:
                return 'unseen'
        return None

    def classify_frame(self, port, data, er):
        if er is not None:
            return dict(kind='bad_fcs', reason='RX_ER on byte %d' % er)
        if len(data) < 8 or formats.fcs(data[:-4]) != struct.unpack('<I', data[-4:])[0]:
            return dict(kind='bad_fcs', reason='bad FCS')
        if len(data) < formats.MIN_FRAME or len(data) > formats.MAX_FRAME:
            return dict(kind='rejected', reason='length %d' % len(data))
        if data[0:6] not in (formats.port_mac(port), formats.BROADCAST):
            return dict(kind='rejected', reason='destination MAC')
        ethertype = struct.unpack('>H', data[12:14])[0]
        if ethertype == formats.ETHERTYPE_ARP:
            try:
                arp = formats.parse_arp(data)
            except ValueError:
                return dict(kind='ignored', reason='ARP for another protocol')
            if arp['operation'] == 1 and arp['target_ip'] == formats.port_ip(port):
                return dict(kind='arp', arp=arp)
            return dict(kind='ignored', reason='ARP not for this port')
        try:
            src_mac, src_ip, src_port, dst_port, payload = formats.parse_udp(data, port)
            if port < 5:
                if dst_port != formats.UDP_PORT_DATA:
                    raise ValueError('UDP destination port %d' % dst_port)
                return dict(kind='data', frame=formats.detector_header(payload, port))
            if port == 5:
                raise ValueError('no UDP service on the farm port')
            if dst_port != formats.UDP_PORT_CONTROL:
                raise ValueError('UDP destination port %d' % dst_port)
            return dict(kind='request', src_mac=src_mac, src_ip=src_ip, src_port=src_port,
                        payload=payload)
        except ValueError as error:
            return dict(kind='rejected', reason=str(error))

    # replay register writes to find every commit
    def find_commits(self):
        self.clock_loss_windows()
        shadow = registers.default_words()
        self.requests = [item for item in self.received if item['kind'] == 'request']
        for item in self.requests:
            # a request waits while the endpoint holds an MDIO command for a busy bus
            ready_ps = max(item['end_ps'], self.buses.endpoint_free_ps)
            item['done_ps'] = ready_ps + self.ticks(REPLY_LATENCY_TICKS)
            status, words = self.check_request(item['payload'])
            item['status'] = status
            if status or item['payload'][2] != formats.OPCODE_WRITE:
                continue
            address = struct.unpack('>H', item['payload'][4:6])[0]
            for offset, word in enumerate(words):
                target = address + offset
                if target == registers.REG_MDIO_CMD:
                    item['mdio'] = self.buses.command(word, item['end_ps'],
                                                      lambda text: self.differ('MDIO', text))
                    # the response leaves once the command has been taken
                    item['done_ps'] = max(item['done_ps'], item['mdio']['start_ps'])
                elif target in registers.CONFIG_ADDRESSES:
                    shadow[target] = word & registers.field_mask(target)
                elif target == registers.REG_CONTROL:
                    if word >> registers.CONTROL_SNAPSHOT & 1:
                        self.snapshots.add(item, ready_ps + self.ticks(snapshots.FREEZE_TICKS))
                    if word >> registers.CONTROL_COMMIT & 1:
                        refused = registers.first_refused(shadow)
                        self.commits.append(dict(ps=item['done_ps'], end_ps=item['end_ps'],
                                                 line=item['line'],
                                                 seq=bytes(item['payload'][0:2]),
                                                 words=dict(shadow),
                                                 errors=[] if refused is None else [refused]))
                elif target == registers.REG_DOMAIN_RESET and word:
                    self.reset_window(word, item['done_ps'])
                    self.note_domain_reset(word, item)
                elif target == registers.REG_PHY_RESET:
                    self.phy_reset_write(word, item)
        self.apply_phy_resets()

    # PHY_RESET holds a PHY in reset from the write on, once its transmit port
    # has finished the frame in progress, until a write clears the bit. The
    # write acts between the end of its request and the response.
    def phy_reset_write(self, word, item):
        for port in range(7):
            windows = self.phy_windows.setdefault(port, [])
            held = bool(windows) and windows[-1][1] is None
            if word >> port & 1 and not held:
                windows.append([item['end_ps'], None, item['done_ps']])
            elif not word >> port & 1 and held:
                windows[-1][1] = item['done_ps']
                windows[-1].append(item['end_ps'])

    def phy_window(self, port, time_ps):
        # the window around time_ps as (first, last) times of the held PHY, or None
        for window in self.phy_windows.get(port, []):
            start, stop = window[0], window[1] if window[1] is not None else float('inf')
            if start <= time_ps < stop:
                return window
        return None

    def phy_free_at(self, port, time_ps):
        # a transmit port starts no frame while its PHY is held
        window = self.phy_window(port, time_ps)
        return time_ps if window is None else window[1] if window[1] is not None else \
            float('inf')

    def port5_before(self, start_ps):
        # end of the gap after the farm port's frame before start_ps, and whether
        # that frame carried scaler records
        before = [item for item in self.outputs.tx[5] if item['ps'] < start_ps]
        if not before:
            return 0.0, False
        data = before[-1]['data']
        end = before[-1]['ps'] + (PREAMBLE + len(data) + GAP) * BYTE_PS
        try:
            series = formats.parse_farm_frame(data)['records'][0][0] == 0x02
        except (ValueError, IndexError):
            series = False
        return end, series

    def apply_phy_resets(self):
        # The testbench passes no frame to a port whose PHY is held, so a frame
        # that starts in the window never arrives. Near the two edges the
        # reply on the wire tells.
        if not self.phy_windows:
            return
        band = self.ticks(RESET_BAND_TICKS)
        kept = []
        for item in self.received:
            window = self.phy_window(item['port'], item['start_ps'] + band) or \
                self.phy_window(item['port'], item['start_ps'] - band)
            # a frame that ended before the write arrived whole
            if window is None or item['end_ps'] <= window[0]:
                kept.append(item)
                continue
            inside = window[2] + band < item['start_ps'] and (
                window[1] is None or item['start_ps'] < window[3] - band)
            if not inside and item['kind'] in ('arp', 'request') and self.answered(item):
                self.adopt('frames', 'port %d frame of frames.txt line %d passed at the edge '
                           'of a PHY reset' % (item['port'], item['line']))
                kept.append(item)
            elif not inside and item['kind'] not in ('arp', 'request'):
                self.differ('timing', 'frames.txt:%d starts within the band of a PHY reset'
                            % item['line'])
                kept.append(item)
            else:
                self.adopt('frames', 'port %d frame of frames.txt line %d not passed by its '
                           'PHY in reset' % (item['port'], item['line']))
        self.received = kept
        self.requests = [item for item in self.received if item['kind'] == 'request']
        for port in range(5):
            if self.phy_windows.get(port):
                self.differ('unmodelled', 'PHY_RESET of detector port %d' % port)

    # A stop of PHY6's receive clock resets the register port once the clock
    # monitor misses it, until the clock has run 4096 cycles again. The
    # endpoint then sees an empty FIFO, so the request that it reads and those
    # behind it are lost without a response or an effect.
    def clock_loss_windows(self):
        band = self.ticks(RESET_BAND_TICKS)
        stopped = None
        for time_ps, kind, port in self.stim.events:
            if port != 6:
                continue
            if kind == 'RXC_STOP' and stopped is None:
                stopped = time_ps
            elif kind == 'RXC_START' and stopped is not None:
                back_ps = time_ps + (stops.RX_SETTLE_CYCLES + stops.RX_READY_CYCLES) * \
                    self.local_cycle_ps
                self.reset_windows.setdefault(6, []).append(
                    (stopped - band, back_ps + band, stopped + RX_MISSING_CYCLES * self.local_cycle_ps))
                stopped = None
        if stopped is not None:
            self.reset_windows.setdefault(6, []).append(
                (stopped - band, float('inf'), stopped + RX_MISSING_CYCLES * self.local_cycle_ps))

    def reset_window(self, word, time_ps):
        start = time_ps - self.ticks(RESET_BAND_TICKS)
        stop = time_ps + self.ticks(RESET_HOLD_TICKS + RESET_BAND_TICKS)
        for port in range(7):
            if word >> port & 1:
                self.reset_windows.setdefault(port, []).append((start, stop, time_ps))

    def note_domain_reset(self, word, item):
        # the write acts between the end of the request and its response
        for bit, kind in ((7, 'CORE_RESET'), (8, 'TTC_RESET')):
            if word >> bit & 1:
                self.domain_resets.append((item['end_ps'], kind, item['done_ps']))

    def in_hold(self, time_ps):
        band = self.ticks(HOLD_BAND_TICKS)
        for hold in self.holds:
            stop = hold[2] + self.ticks(STORE_CLEAR_TICKS) if len(hold) > 2 else float('inf')
            if hold[1] - band <= time_ps <= stop + band:
                return True
        return False

    def near_stop(self, start_ps, end_ps):
        # a frame around a core reset may be dropped because its FIFO is in reset
        band = self.ticks(HOLD_BAND_TICKS)
        for stop in self.stops:
            if not stop.resets_core:
                continue
            stop_ps = stop.ps + self.ticks(RESET_HOLD_TICKS)
            for times in self.base_resets:
                if times['stop'] is stop:
                    stop_ps = times.get('rx_ready', float('inf'))
            if start_ps - band <= stop_ps and end_ps + band >= stop.ps:
                return True
        return False

    def in_fifo_at_reset(self, port, end_ps, read_ps):
        band = self.ticks(PRIM_BAND_TICKS)
        for start, stop, _ in self.reset_windows.get(port, []):
            if end_ps <= stop and read_ps + band >= start:
                return True
        return False

    def in_reset(self, port, start_ps, end_ps):
        for start, stop, time_ps in self.reset_windows.get(port, []):
            if start_ps <= stop and end_ps >= start:
                return time_ps
        return None

    # An accepted SOB takes the last copy that the time base has swapped in,
    # which is numbered by COMMIT_COUNT after its commit. Outside the band of
    # every commit that copy follows from the commit times. Inside a band the
    # copy named on the SOB line is adopted if it is the one before the commit
    # or a later one up to that commit.
    def committed_at(self, time_ps, line=None):
        copies = [registers.default_words()]
        surely = possibly = 0
        for commit in self.commits:
            if commit['errors'] or commit['ps'] <= self.base_ps():
                continue
            copies.append(commit['words'])
            start, end = self.commit_band(commit)
            if end < time_ps:
                surely = possibly = len(copies) - 1
            elif start <= time_ps:
                possibly = len(copies) - 1
        seq = None if line is None else line['seq']
        if surely == possibly:
            taken = surely
            if seq is not None and seq != taken & 0xFFFF:
                self.differ('SOB', 'SOB at %d ps takes copy %d, the commits give copy %d'
                            % (time_ps, seq, taken))
        elif seq is None:
            taken = surely
            self.differ('timing', 'SOB at %d ps within the band of commit %d, and no copy '
                        'number traced' % (time_ps, possibly))
        else:
            allowed = [count for count in range(surely, possibly + 1) if count & 0xFFFF == seq]
            if allowed:
                taken = allowed[-1]
                self.adopt('SOB', 'SOB at %d ps takes copy %d, the commits allow %d to %d'
                           % (time_ps, taken, surely, possibly))
            else:
                taken = surely
                self.differ('SOB', 'SOB at %d ps takes copy %d, the commits allow %d to %d'
                            % (time_ps, seq, surely, possibly))
        # The TTC sender takes TTC_MAX_AGE on its own path, ahead of the swap,
        # so it may have taken any limit of the copies in the band.
        config = registers.decode(copies[taken])
        ages = sorted({copies[count][registers.REG_TTC_MAX_AGE]
                       for count in range(surely, possibly + 1)})
        if len(ages) > 1:
            config['ttc_max_age_choices'] = ages
        return config, taken

    # The swap follows the commit time of the model by COMMIT_SWAP_TICKS when
    # the endpoint is free. A commit that waited behind earlier requests is
    # answered late, so the band then reaches as far past its response.
    def commit_band(self, commit):
        start = commit['ps'] - self.ticks(SOB_BAND_TICKS)
        end = commit['ps'] + self.ticks(COMMIT_SWAP_TICKS + COMMIT_BAND_TICKS)
        if self.outputs is not None:
            end = max(end, self.commit_response(commit)
                      + self.ticks(RESPONSE_SWAP_TICKS + COMMIT_BAND_TICKS))
        return start, end

    # FARM_* are used in local_clk straight from the committed copy, so they
    # change at the commit, not at the next SOB. The copy walks past them after
    # the end of the commit request and before its response, and a frame takes
    # its address a little before it reaches the wire.
    def farm_config(self, time_ps, edge=None):
        key = (edge, len(self.commits), len(self.base_resets))
        if key not in self.farm_steps:
            steps = [(-1.0, registers.default_words())]
            steps += [(times['stop'].ps, registers.default_words())
                      for times in self.base_resets]
            for commit in self.commits:
                if not commit['errors']:
                    at = {None: commit['ps'], 'early': commit['end_ps'],
                          'late': self.commit_response(commit)
                          + self.ticks(FARM_BAND_TICKS)}[edge]
                    steps.append((at, commit['words']))
            steps.sort(key=lambda step: step[0])
            self.farm_steps[key] = ([at for at, _ in steps],
                                    [registers.decode(words) for _, words in steps])
        times, configs = self.farm_steps[key]
        return configs[bisect.bisect_right(times, time_ps) - 1]

    def commit_response(self, commit):
        # The endpoint answers a commit only once the copy is done, but it can
        # wait behind earlier requests, so the response on the wire is used.
        found = self.response_on_wire(commit['end_ps'], commit['seq'], formats.OPCODE_WRITE)
        return commit['ps'] + self.ticks(FARM_COMMIT_TICKS) if found is None else found

    def response_on_wire(self, end_ps, seq, opcode):
        if self.outputs is not None:
            for item in self.outputs.tx[6]:
                data = item['data']
                if item['ps'] >= end_ps and len(data) >= 45 and \
                        data[12:14] == b'\x08\x00' and data[42:44] == seq and \
                        data[44] == opcode | 0x80:
                    return item['ps']
        return None

    # earliest and latest time at which the PHY6 FIFO publishes a request
    def published(self, item):
        byte_ps = rx_byte_ps(self.stim.clocks, 6, item['end_ps'])
        first = item['end_ps'] + COMMIT_PUBLISH_BYTES * byte_ps + RX_CLOCK_DELAY_PS
        return first, first + byte_ps + self.local_cycle_ps

    # Bounds on when the endpoint returns to IDLE after each request, from the
    # requests alone. It serves them in order, one at a time. Each entry holds
    # the bounds left by the requests before it.
    def endpoint_bounds(self):
        walks = {c.get('line'): REFUSED_WALK_CYCLES if c['errors'] else WALK_CYCLES
                 for c in self.commits}
        resets = sorted(times['stop'].ps for times in self.base_resets)
        arps = [other['end_ps'] for other in self.received
                if other['port'] == 6 and other['kind'] == 'arp']
        bounds = {}
        early = late = 0.0
        for item in self.requests:
            if item['kind'] == 'dropped':
                continue
            while resets and resets[0] <= item['end_ps']:
                resets.pop(0)
                early = late = 0.0
            bounds[item['line']] = (early, late)

            # take the words apart one byte a cycle, test every address, then
            # write or read each word and send the response
            payload = item['payload']
            count = payload[3] if len(payload) > 3 else 0
            write = len(payload) > 2 and payload[2] == formats.OPCODE_WRITE
            good = item.get('status') == 0
            reply = self.reply_bytes(item)
            least = len(payload) + ENDPOINT_SEND_CYCLES + reply
            most = ENDPOINT_ENTRY_CYCLES + 7 * -(-len(payload) // 6) + ENDPOINT_SEND_CYCLES \
                + reply + ENDPOINT_SLACK_CYCLES
            if good:
                least += 2 * count + (7 * count if write else count)
                most += 2 * count + (7 * count if write else count) + 8
            walk = walks.get(item['line'], 0)
            least += walk
            most += walk

            first, last = self.published(item)
            early = max(first, early) + least * self.local_cycle_ps
            late = max(last, late) + most * self.local_cycle_ps
            if 'mdio' in item:
                late = max(late, item['mdio']['first_ps'] + (
                    mdio.HELD_NEXT_CYCLES + mdio.START_BAND_CYCLES + ENDPOINT_SEND_CYCLES + reply)
                    * self.local_cycle_ps)
            replies = sum(first - ARP_BAND_PS <= end_ps <= late for end_ps in arps)
            late += replies * ARP_REPLY_CYCLES * self.local_cycle_ps
        return bounds

    # A commit that finds the endpoint idle and PHY6 free is answered a fixed
    # time after its request, within one RXC byte (where the testbench starts
    # the frame) and one local cycle (the crossing). One that waited behind
    # the request before it follows that request's response exactly.
    def check_commit_responses(self):
        bounds = self.endpoint_bounds()
        served = [item for item in self.requests if item['kind'] != 'dropped']
        before = dict(zip([item['line'] for item in served], [None] + served[:-1]))
        requests = {item['line']: item for item in served}
        cycle = self.local_cycle_ps
        for commit in self.commits:
            item = requests.get(commit.get('line'))
            response = self.response_on_wire(commit['end_ps'], commit['seq'],
                                              formats.OPCODE_WRITE)
            if item is None or response is None:
                continue
            line = item['line']
            first, last = self.published(item)
            cycles = REFUSED_CYCLES if commit['errors'] else COMMIT_CYCLES
            low, high = first + cycles * cycle, last + cycles * cycle
            if any(item['end_ps'] - RELOAD_BAND_PS <= times['stop'].ps <= high + RELOAD_BAND_PS
                   for times in self.base_resets):
                continue
            if response <= low - 1:
                self.differ('timing', 'tx6.txt: response to the commit of frames.txt:%d at %d ps, '
                            '%.0f ps before the earliest' % (line, response, low - response))
                continue

            # decide from the requests whether the endpoint was idle, or
            # surely still busy with the request before once this one was ready
            early, late = bounds[line]
            reasons = []
            held_by = None
            if late > first:
                previous = before[line]
                if early > last + 8 * cycle:
                    held_by = self.response_on_wire(previous['end_ps'],
                                                    bytes(previous['payload'][0:2]),
                                                    previous['payload'][2])
                    if held_by is None:
                        reasons.append('the request of frames.txt:%d before it has no response'
                                       % previous['line'])
                    else:
                        low = high = held_by + (HELD_CYCLES + self.reply_bytes(previous)) * cycle
                else:
                    reasons.append('the endpoint may still serve frames.txt:%d' % previous['line'])
            reasons += self.response_hazards(item, high)
            if reasons:
                self.adopt('commit', 'response to frames.txt:%d at %d ps taken from the wire: %s'
                           % (line, response, ', '.join(reasons)))
                continue
            if held_by is not None:
                self.adopt('commit', 'frames.txt:%d waited behind frames.txt:%d, whose response '
                           'at %d ps is taken as the time base' % (line, before[line]['line'],
                                                                  held_by))
            if low - 1 < response < high + 1:
                self.agree('commit response')
            elif held_by is not None:
                self.differ('timing', 'tx6.txt: response to the commit of frames.txt:%d at %d ps, '
                            'expected at %.0f ps' % (line, response, low))
            else:
                self.differ('timing', 'tx6.txt: response to the commit of frames.txt:%d at %d ps, '
                            'expected from %.0f to %.0f ps' % (line, response, low, high))

    # Other work that can hold a commit's response back: an ARP reply on
    # PHY6, PHY_RESET of PHY6, or the committed copy sent again after a core
    # reset.
    def response_hazards(self, item, due_ps):
        reasons = []
        for other in self.received:
            if other['port'] == 6 and other['kind'] == 'arp' and \
                    due_ps - ARP_BAND_PS <= other['end_ps'] <= due_ps:
                reasons.append('ARP request of frames.txt:%d' % other['line'])
        for window in self.phy_windows.get(6, []):
            stop = float('inf') if window[1] is None else window[1]
            if window[0] <= due_ps and stop >= item['end_ps']:
                reasons.append('PHY6 held in reset')
        for stop in self.stops:
            if stop.resets_core and \
                    item['end_ps'] - RELOAD_BAND_PS <= stop.ps <= due_ps:
                reasons.append('core reset at %d ps' % stop.ps)
        return reasons

    @staticmethod
    def reply_bytes(item):
        # UDP payload of the response, words only for a good read
        payload = item['payload']
        if item.get('status') == 0 and payload[2] == formats.OPCODE_READ:
            return 8 + 4 * payload[3]
        return 8

    def farm_address(self, start_ps):
        # A frame that starts while a commit walks past the farm words can take
        # the old or the new address, and the one on the wire is adopted.
        names = ('farm_mac', 'farm_ip', 'farm_port')
        early, late = self.farm_config(start_ps, 'early'), self.farm_config(start_ps, 'late')
        chosen = [self.farm_config(start_ps)[name] for name in names]
        if all(early[name] == late[name] for name in names):
            return chosen
        band = self.ticks(FARM_BAND_TICKS)
        seen = [item for item in self.actual_farm or [] if abs(item['ps'] - start_ps) <= band]
        if not seen:
            self.differ('timing', 'farm frame at %d ps starts while a commit changes the farm '
                        'address' % start_ps)
            return chosen
        data = seen[0]['data']
        address = [data[0:6], data[30:34], int.from_bytes(data[36:38], 'big')]
        if all(value in (early[name], late[name]) for name, value in zip(names, address)):
            self.adopt('farm', 'frame at %d ps goes to port %d during a commit'
                       % (seen[0]['ps'], address[2]))
            return address
        return chosen

    def flush_close(self, release_ps, edge=None):
        # The packetizer compares the wait of the oldest record with FARM_FLUSH as
        # it stands in every cycle, so a commit also acts on the open frame.
        close = release_ps + self.ticks(self.farm_config(release_ps, edge)['farm_flush'])
        times = self.farm_steps[(edge, len(self.commits), len(self.base_resets))][0]
        for change_ps in times[bisect.bisect_right(times, release_ps):]:
            if close <= change_ps:
                break
            flush = self.farm_config(change_ps, edge)['farm_flush']
            close = max(change_ps, release_ps + self.ticks(flush))
        return close

    def check_request(self, payload):
        if len(payload) < 8:
            return 2, []
        opcode, count = payload[2], payload[3]
        address = struct.unpack('>H', payload[4:6])[0]
        if opcode not in (formats.OPCODE_READ, formats.OPCODE_WRITE):
            return 1, []
        if not 1 <= count <= 64:
            return 2, []
        expected = 8 + (4 * count if opcode == formats.OPCODE_WRITE else 0)
        if len(payload) != expected:
            return 2, []
        allowed = registers.is_writable if opcode == formats.OPCODE_WRITE else registers.is_readable
        if not all(allowed((address + k) & 0xFFFF) for k in range(count)):
            return 3, []
        if opcode == formats.OPCODE_WRITE:
            return 0, [struct.unpack('>I', payload[8 + 4 * k:12 + 4 * k])[0]
                       for k in range(count)]
        return 0, []

    # accept SOB and EOB and adopt their timing from the trace
    def find_bursts(self):
        for event in self.stim.events:
            if event[1] in UNMODELLED_EVENTS and event[2] != 6:
                self.differ('unmodelled', '%s at %d ps' % (event[1], event[0]))
        sob_lines = self.trace_lines('SOB')
        eob_lines = self.trace_lines('EOB')
        self.stop_lines = {kind: self.trace_lines(kind) for kind in ('HOLD', 'CRST', 'RECV')}
        self.stop_taken = {kind: set() for kind in self.stop_lines}
        events = sorted(list(self.stim.events) + self.domain_resets, key=lambda event: event[0])
        self.tsob_lines = self.trace_lines('TSOB')
        self.tsob_taken = set()
        self.crossing_resets = []
        self.ttc_resets = []
        reset_ps = 0
        last = None
        ttc_last = None
        running = False
        for index, (time_ps, kind, argument) in enumerate(events):
            if kind == 'SOB':
                estimate = time_ps + self.tick_ps / 2 + self.ticks(SOB_LATENCY_TICKS)
                decided_ps = time_ps + self.ticks(TSOB_LATENCY_TICKS)
                fate, decided_ps = self.ttc_sob(time_ps, decided_ps, ttc_last)
                if fate in ('L', 'R'):
                    self.count(estimate, registers.SC_SOB_IGNORED)
                if fate != 'A':
                    continue
                ttc_last = decided_ps
                if not self.core_takes_sob(time_ps, estimate, reset_ps, running, last, sob_lines):
                    # the TTC block restarted its timestamp, and the core goes on waiting
                    self.count(estimate, registers.SC_SOB_IGNORED)
                    self.ttc_restarts.append(decided_ps + self.tick_ps / 2)
                    continue
                sob_ps = self.adopt_edge(sob_lines, 'SOB', estimate)
                if last is not None and last.close_ps is None:
                    # a core reset loses the copy request of an EOB, so the SOB forces it
                    last.flagged = last.eob_ps is None or (last.stop is not None
                                                           and last.stop.resets_core)
                    last.close_ps = sob_ps
                    if self.forced_by_sob(last):
                        last.forced_now = self.sob_now(sob_lines, last, sob_ps)
                        last.forced_phase = self.sob_phase(last, sob_ps)
                line = None if sob_lines is None else self.line_near(sob_lines, sob_ps)
                config, taken = self.committed_at(sob_ps, line)
                number = 1 + sum(1 for burst in self.out.bursts if burst.sob_ps > self.base_ps())
                last = Burst(number, sob_ps, config)
                last.taken = taken
                last.index = len(self.out.bursts)
                self.out.bursts.append(last)
                running = True
            elif kind == 'TTC_STOP':
                # hold the core once the lock drops and close the burst at the next SOB
                hold_ps = time_ps + self.ticks(LOCK_LOSS_TICKS + HOLD_LATENCY_TICKS)
                stop = stops.Stop('loss', hold_ps)
                if running:
                    self.take_hold(stop, hold_ps - self.ticks(HOLD_BAND_TICKS),
                                   hold_ps + self.ticks(HOLD_BAND_TICKS))
                hold_ps = stop.ps
                self.holds.append((time_ps, hold_ps))
                reset_ps = float('inf')
                running = False
                if last is not None and last.hold_ps is None and (
                        last.close_ps is None or last.close_ps > hold_ps):
                    # a burst with its EOB taken is copied at the hold, any other at the next SOB
                    last.loss_ps = time_ps
                    last.hold_ps = hold_ps
                    last.stop = stop
                    last.close_ps = hold_ps if last.eob_ps is not None else None
                    last.counters[registers.SC_TTC_LOSS_EVENTS] += 1
            elif kind == 'TTC_START':
                reset_ps = (time_ps + self.ticks(LOCK_RETURN_TICKS + HOLD_LATENCY_TICKS)
                            + LOSS_END_PS)
                if self.holds:
                    self.holds[-1] += (reset_ps,)
            elif kind == 'TTC_RESET':
                # the reset empties both trigger crossings, which holds the core as a loss does
                stop = stops.Stop('ttc_reset', argument)
                if running and self.take_hold(stop, time_ps, argument
                                              + self.ticks(WRITE_BAND_TICKS)):
                    if last.close_ps is None or last.close_ps > stop.ps:
                        last.hold_ps = stop.ps
                        last.stop = stop
                        last.close_ps = stop.ps if last.eob_ps is not None else None
                running = False
                restart = stop.ps + self.ticks(TTC_RESET_TICKS)
                self.ttc_restarts.append(restart)
                self.stops.append(stop)
                self.crossing_resets.append((stop.ps - self.ticks(TTC_RESET_TICKS),
                                             restart + self.ticks(CROSSING_RELEASE_TICKS)))
                self.ttc_resets.append((stop.ps - self.ticks(1), restart))
                reset_ps = max(reset_ps, restart)
                ttc_last = None
            elif kind == 'CORE_RESET':
                stop = stops.Stop('core_reset', argument)
                if not self.take_reset(stop, time_ps, argument + self.ticks(WRITE_BAND_TICKS)):
                    continue
                self.stops.append(stop)
                self.crossing_resets.append((stop.ps, stop.ps + self.ticks(
                    CORE_RESET_TICKS + CROSSING_RELEASE_TICKS)))
                if running and (last.close_ps is None or last.close_ps > stop.ps):
                    last.hold_ps = stop.ps
                    last.stop = stop
                    last.close_ps = None
                reset_ps = stop.ps
                running = False
            elif kind == 'OSC_STOP':
                start = next((e[0] for e in events[index + 1:] if e[1] == 'OSC_START'), None)
                times = stops.base_reset_times(time_ps, start)
                stop = stops.Stop('base_reset', times['lost'])
                band = self.ticks(BASE_BAND_TICKS)
                self.take_reset(stop, times['lost'] - band, times['lost'] + band)
                self.stops.append(stop)
                self.base_resets.append(dict(times, stop=stop))
                if last is not None and not last.lost and (last.close_ps is None
                                                           or last.close_ps > stop.ps):
                    # the base reset clears the scalers, so the burst is never copied
                    last.hold_ps = stop.ps
                    last.stop = stop
                    last.lost = True
                    last.close_ps = stop.ps
                last = None
                ttc_last = None
                reset_ps = float('inf')
                running = False
                self.crossing_resets.append((stop.ps, times.get('release', float('inf'))
                                             + self.ticks(CROSSING_RELEASE_TICKS)))
            elif kind == 'OSC_START':
                # the core waits for the TTC clock to settle again after the base reset
                if self.base_resets and 'release' in self.base_resets[-1]:
                    reset_ps = self.base_resets[-1]['release'] + \
                        stops.RX_SETTLE_CYCLES * stops.LOCAL_CYCLE_PS
            elif kind == 'EOB' and last is not None and last.eob_ps is None \
                    and last.hold_ps is None:
                estimate = time_ps + self.tick_ps / 2 + self.ticks(SOB_LATENCY_TICKS)
                last.eob_ps = self.adopt_edge(eob_lines, 'EOB', estimate)
                last.eob_now = self.now_at(last, last.eob_ps)
                if eob_lines is not None:
                    line = self.line_near(eob_lines, last.eob_ps)
                    if line is not None:
                        last.eob_now = line['now']
                grace = last.config['eob_grace']
                copy_now = last.eob_now + last.config['horizon'] + grace + 2
                last.close_ps = self.ps_at(last, copy_now) + self.ticks(COPY_LATENCY_TICKS)
                last.marker_ps = self.ps_at(last, copy_now) + self.ticks(MARKER_TICKS)
        if sob_lines is not None and len(sob_lines) != len(self.out.bursts):
            self.differ('SOB', '%d SOB lines for %d accepted SOB events'
                        % (len(sob_lines), len(self.out.bursts)))
        self.check_stop_lines()

    # The TTC block takes an SOB unless the crossing to the core is in reset,
    # which ignores it and counts it once the crossing is out of reset, or its
    # lock-out runs, which ignores and counts it. The TSOB line gives the fate.
    # While ttc_clk itself is in reset the SOB is not seen (N) and has no line.
    def ttc_sob(self, pin_ps, decided_ps, ttc_last):
        band = self.ticks(SOB_BAND_TICKS)
        unseen = [window for window in self.ttc_resets
                  if window[0] - band <= decided_ps <= window[1] + band]
        if self.tsob_lines is None and any(window[0] + band < decided_ps < window[1] - band
                                           for window in unseen):
            return 'N', decided_ps
        since = None if ttc_last is None else (decided_ps - ttc_last) / self.tick_ps
        blocked = [window for window in self.crossing_resets
                   if window[0] - band <= decided_ps <= window[1] + band]
        inside = any(window[0] + band < decided_ps < window[1] - band for window in blocked)
        locked = since is not None and since < SOB_SPACING
        own = 'R' if inside else 'L' if locked else 'A'
        if self.tsob_lines is None:
            if blocked and not inside:
                self.differ('timing', 'SOB at %d ps within the band of a crossing reset'
                            % pin_ps)
            if since is not None and abs(since - SOB_SPACING) <= SOB_BAND_TICKS:
                self.differ('timing', 'SOB at %d ps within the band of the spacing rule' % pin_ps)
            return own, decided_ps
        line = None
        for number in range(len(self.tsob_lines)):
            candidate = self.tsob_lines[number]
            if number not in self.tsob_taken and abs(candidate['ps'] - decided_ps) <= band:
                line = candidate
                self.tsob_taken.add(number)
                break
        if line is None and unseen:
            self.adopt('TSOB', 'SOB at %d ps not seen by the TTC block in reset' % pin_ps)
            return 'N', decided_ps
        if line is None:
            self.differ('TSOB', 'no line within %d ticks of %d ps' % (SOB_BAND_TICKS, decided_ps))
            return own, decided_ps
        fate = line['decision']
        since = None if ttc_last is None else (line['ps'] - ttc_last) / self.tick_ps
        # The lock-out ends exactly 4096 ticks after the last accepted SOB, and
        # both TSOB lines are on ttc_clk edges, so the spacing rule has no band.
        spacing = None if since is None else round(since)
        plausible = {'R': bool(blocked),
                     'L': spacing is not None and spacing < SOB_SPACING
                     and line['ts'] < SOB_SPACING - 1 and not inside,
                     'A': not inside and (spacing is None or spacing >= SOB_SPACING)}
        if not plausible[fate]:
            self.differ('TSOB', 'line %d gives %s at %d ps, which the resets and the lock-out '
                        'do not allow' % (line['line'], fate, line['ps']))
        elif fate != own:
            self.adopt('TSOB', 'SOB at %d ps %s, estimate %s' % (line['ps'], fate, own))
        else:
            self.agree('TSOB')
        return fate, line['ps']

    # The core takes an SOB that the TTC block passes on only once it is no
    # longer held, its stores are clear and it holds a configuration. In a
    # burst its own lock-out runs from the same SOB as that of the TTC block,
    # so it takes every SOB that the TTC block passes, whatever the delay of
    # the crossing. Close to the end of the store clear the SOB line decides.
    def core_takes_sob(self, pin_ps, estimate, reset_ps, running, last, sob_lines):
        if running and last is not None:
            since = self.now_at(last, estimate) - SOB_OFFSET
            if since < SOB_SPACING - SOB_BAND_TICKS:
                self.differ('SOB', 'SOB at %d ps passed %d ticks after the burst\'s own SOB'
                            % (pin_ps, since))
            return True
        ready_low = reset_ps + self.ticks(STORE_CLEAR_MIN_TICKS)
        ready_high = reset_ps + self.ticks(STORE_CLEAR_TICKS + 200)
        if estimate >= ready_high:
            return True
        if sob_lines is None:
            if estimate >= ready_low:
                self.differ('timing', 'SOB at %d ps while the store may still be cleared'
                            % pin_ps)
            return estimate >= ready_low
        taken = self.line_near(sob_lines, estimate) is not None
        if taken and estimate < ready_low:
            self.differ('SOB', 'the core took the SOB at %d ps before its stores can be clear'
                        % pin_ps)
        elif not taken:
            self.adopt('SOB', 'SOB at %d ps ignored by the core, which is held or clearing its '
                       'stores' % pin_ps)
        return taken

    def base_ps(self):
        return self.base_resets[-1]['stop'].ps if self.base_resets else -1.0

    def stop_line(self, kind, low_ps, high_ps):
        lines = self.stop_lines[kind]
        if lines is None:
            return None
        for index in range(len(lines)):
            line = lines[index]
            if index not in self.stop_taken[kind] and low_ps <= line['ps'] <= high_ps:
                self.stop_taken[kind].add(index)
                return line
        return None

    def take_hold(self, stop, low_ps, high_ps):
        # adopt where the time base stopped
        if self.stop_lines['HOLD'] is None:
            return True
        line = self.stop_line('HOLD', low_ps, high_ps)
        if line is None:
            self.differ('HOLD', 'no line between %d and %d ps for the %s'
                        % (low_ps, high_ps, stop.kind.replace('_', ' ')))
            return False
        stop.ps, stop.now, stop.centre = line['ps'], line['now'], line['centre']
        self.adopt('HOLD', '%s at %d ps, now %x, last centre %x'
                   % (stop.kind.replace('_', ' '), stop.ps, stop.now, stop.centre))
        return True

    def take_reset(self, stop, low_ps, high_ps):
        # adopt the cycle cut by a core reset and what each unpack had read
        if self.stop_lines['CRST'] is None:
            return True
        line = self.stop_line('CRST', low_ps, high_ps)
        if line is None:
            self.differ('CRST', 'no line between %d and %d ps for the %s'
                        % (low_ps, high_ps, stop.kind.replace('_', ' ')))
            return False
        stop.ps, stop.now, stop.phase = line['ps'], line['now'], line['phase']
        for _ in range(5):
            received = self.stop_line('RECV', stop.ps, stop.ps)
            if received is None:
                self.differ('RECV', 'no count of every stream at the reset at %d ps' % stop.ps)
                break
            stop.received[received['stream']] = received['count']
        self.adopt('CRST', '%s at %d ps, now %x phase %d, received %s'
                   % (stop.kind.replace('_', ' '), stop.ps, stop.now, stop.phase,
                      '/'.join(str(stop.received.get(j, '-')) for j in range(5))))
        return True

    def check_stop_lines(self):
        # every line must belong to a modelled stop, except the power-up reset
        first_sob = next((e[0] for e in self.stim.events if e[1] == 'SOB'), float('inf'))
        for kind, lines in self.stop_lines.items():
            for index in range(len(lines) if lines is not None else 0):
                line = lines[index]
                if index in self.stop_taken[kind] or (kind != 'HOLD' and line['ps'] < first_sob):
                    continue
                self.differ(kind, 'line at %d ps belongs to no hold or reset of the model'
                            % line['ps'])

    # Only an SOB that meets a running burst cuts its sweep short. After a hold
    # or a core reset the sweep has already stopped where its own line says,
    # and the SOB line shows the cleared or frozen now.
    def forced_by_sob(self, burst):
        return burst.flagged and burst.hold_ps is None

    def sob_now(self, lines, burst, sob_ps):
        # the SOB line prints now of the burst that the SOB ends
        estimate = self.now_at(burst, sob_ps - self.tick_ps / 2)
        line = None if lines is None else self.line_near(lines, sob_ps)
        if line is None:
            return estimate
        if abs(signed32(line['now'] - estimate)) > SOB_BAND_TICKS:
            self.differ('SOB', 'line %d ends burst %d at now %x, the estimate is %x'
                        % (line['line'], burst.number, line['now'], estimate & MASK32))
            return None
        return line['now']

    def sob_phase(self, burst, sob_ps):
        # The time base starts each burst in phase 0 and toggles the phase every
        # cycle, so the cycles between two SOB lines give the phase of the second.
        if burst.forced_now is None:
            return None
        return (int(round((sob_ps - burst.sob_ps) * 2 / self.tick_ps)) - 1) % 2

    def line_near(self, lines, estimate):
        best = None
        for line in lines:
            if abs(line['ps'] - estimate) <= self.ticks(SOB_BAND_TICKS + 2):
                best = line
        return best

    def adopt_edge(self, lines, kind, estimate):
        if lines is None:
            return estimate
        line = self.line_near(lines, estimate)
        if line is None:
            self.differ(kind, 'no trace line within %d ticks of %d ps'
                        % (SOB_BAND_TICKS, estimate))
            return estimate
        self.agree(kind)
        return line['ps']

    # unpack frames into primitives with their estimated insert tick
    def unpack(self):
        fdrops = {}
        for line in self.trace_lines('FDROP') or []:
            fdrops.setdefault((line['port'], line['board'], line['seq']), []).append(line)
        for item in self.received:
            port = item['port']
            if item['kind'] in ('arp', 'request') and port >= 5:
                self.control_frame(item, fdrops)
            elif item['kind'] in ('bad_fcs', 'rejected', 'ignored', 'arp'):
                index = dict(bad_fcs=registers.SC_FRAMES_BAD_FCS,
                             arp=registers.SC_FRAMES_GOOD).get(item['kind'],
                                                               registers.SC_FRAMES_REJECTED)
                self.count(item['end_ps'], port_scaler(port, index))
        for port in range(5):
            self.unpack_port(port, fdrops)
            self.payloads[port] = None

    # An ARP request or register request is dropped and counted when its
    # crossing or FIFO cannot take it, which the trace shows. Around a reset of
    # its receive port it may also vanish, and the reply on the wire tells.
    def control_frame(self, item, fdrops):
        port = item['port']
        key = (port, 0, 0) if item['kind'] == 'arp' else \
            (port, 0, struct.unpack('>H', item['payload'][0:2])[0])
        if self.take_fdrop(fdrops, key, None):
            item['kind'] = 'dropped'
            self.count(item['end_ps'], port_scaler(port, registers.SC_FRAMES_DROPPED))
            return
        reset = self.in_reset(port, item['start_ps'], item['end_ps'])
        if reset is not None and not self.answered(item):
            self.adopt('frames', 'port %d %s of frames.txt line %d lost in a receive reset'
                       % (port, 'ARP request' if item['kind'] == 'arp' else 'request',
                          item['line']))
            # A request lost from the FIFO was counted when it ended. An ARP request
            # is answered within a few cycles of its end, so one without a reply was
            # never taken.
            if item['kind'] == 'request' and item['end_ps'] < reset:
                self.count(item['end_ps'], port_scaler(port, registers.SC_FRAMES_GOOD))
            item['kind'] = 'dropped'
            return
        self.count(item['end_ps'], port_scaler(port, registers.SC_FRAMES_GOOD))

    def answered(self, item):
        # the reply or response to this request, when the outputs are given
        if self.outputs is None:
            return False
        for reply in self.outputs.tx[item['port']]:
            data = reply['data']
            if reply['ps'] < item['end_ps']:
                continue
            if item['kind'] == 'arp' and is_arp(data) and \
                    data[32:38] == item['arp']['sender_mac'] and \
                    data[38:42] == item['arp']['sender_ip']:
                return True
            if item['kind'] == 'request' and not is_arp(data) and len(data) >= 45 and \
                    data[42:44] == item['payload'][0:2] and \
                    data[44] == item['payload'][2] | 0x80:
                return True
        return False

    def unpack_port(self, port, fdrops):
        previous_n = {}
        picked = {}
        budgets = {}
        for start_ps, end_ps, line, board, seq, count, base, first_word in \
                self.data_frames[port]:
            ready_ps = end_ps + self.ticks(PRIM_PIPELINE_TICKS)
            burst = self.burst_at(ready_ps)
            backlog = None
            held = self.in_hold(ready_ps) or self.near_stop(start_ps, end_ps)
            reset = self.in_reset(port, start_ps, end_ps)
            if reset is not None or held:
                # a frame still in the FIFO at a receive reset keeps its good-frame count
                self.optional_lines[line] = reset is not None and end_ps < reset
            elif burst is not None:
                last = previous_n.get(burst.index)
                backlog = 0 if last is None else max(0, last - self.now_at(burst, ready_ps))
            if self.take_fdrop(fdrops, (port, board, seq), backlog):
                self.count(end_ps, port_scaler(port, registers.SC_FRAMES_DROPPED))
                continue
            self.count(end_ps, port_scaler(port, registers.SC_FRAMES_GOOD))
            stop = burst.stop if burst is not None else None
            if stop is not None and stop.resets_core and stop.received:
                # the frames read before a core reset are those that its count covers
                if end_ps <= stop.ps + self.ticks(STOP_BAND_TICKS):
                    left = budgets.setdefault(burst.index, stop.received.get(port, 0))
                    taken = min(count, left)
                    budgets[burst.index] = left - taken
                    if taken == 0:
                        self.adopt('PRIM', 'stream %d frame of frames.txt line %d lost in the '
                                   'frame FIFO at the core reset' % (port, line))
                        continue
                    count = taken
                else:
                    budgets.setdefault(burst.index, stop.received.get(port, 0))
            stopped = burst is not None and burst.hold_ps is not None and \
                ready_ps >= burst.hold_ps
            if stopped and stop is not None and not stop.resets_core:
                # a frame that meets the hold may be cut, which the trace shows
                stopped = ready_ps >= burst.hold_ps + self.ticks(HOLD_BAND_TICKS)
            copied = burst is not None and burst.close_ps is not None and \
                ready_ps >= burst.close_ps and not burst.lost
            if copied and abs(ready_ps - burst.close_ps) < self.ticks(COPY_BAND_TICKS):
                self.differ('timing', 'frames.txt:%d ends within the band of the copy' % line)
            if copied and burst.index + 1 < len(self.out.bursts):
                # the next burst's end-of-burst copy carries what came after this one's
                following = self.out.bursts[burst.index + 1]
                following.counters[16 * port + registers.SC_PRIM_AFTER_COPY] += count
            if burst is None or stopped:
                # count what the core reads while it is not running
                self.count(ready_ps, 16 * port + registers.SC_PRIM_RECEIVED, count)
                continue

            # A frame after the copy is read and classified as any other, and its
            # counts go on after the copy. The farm fixes the copy time later.
            if copied:
                burst.after_frames.append((ready_ps, line))
            else:
                burst.last_ready_ps = ready_ps
            counts = burst.after if copied else burst.counters

            # check the sequence number per board
            expected = burst.sequence.get((port, board))
            if expected is not None and expected != seq:
                counts[16 * port + registers.SC_SEQUENCE_GAPS] += 1
            burst.sequence[(port, board)] = (seq + 1) & 0xFFFF
            burst.headers.setdefault(port, []).append((board, seq, line))

            # step one primitive a tick behind the frame's end
            ready = self.now_at(burst, ready_ps)
            last = previous_n.get(burst.index)
            first = ready if last is None else max(ready, last + 1 + FRAME_HEADER_TICKS)
            previous_n[burst.index] = first + count - 1
            if reset is None and self.in_fifo_at_reset(port, end_ps,
                                                       self.ps_at(burst, first + count - 1)):
                # a frame waiting in the FIFO, or being read, when the port is reset
                self.optional_lines[line] = True
            if self.forced_between(ready_ps, self.ps_at(burst, first + count - 1),
                                   PRIM_BAND_TICKS):
                self.differ('unmodelled', 'frames.txt:%d is unpacked across an SOB without EOB'
                            % line)
            picked.setdefault(burst.index, []).append((first_word, count, first, base, line,
                                                       int(copied)))

        # decode and align the primitives of each burst at once
        for index, left in budgets.items():
            if left:
                self.differ('RECV', 'stream %d read %d primitives more before the core reset than '
                            'its frames hold' % (port, left))
        words = np.frombuffer(self.payloads[port], dtype=PRIMITIVE_DTYPE)
        for burst in self.out.bursts:
            frames = picked.get(burst.index)
            if not frames:
                continue
            first_word, count, first, base, line, copied = (np.array(column, dtype=np.int64)
                                                            for column in zip(*frames))
            frame_of = np.repeat(np.arange(len(count)), count)
            position = np.arange(len(frame_of)) - np.repeat(np.cumsum(count) - count, count)
            chosen = words[first_word[frame_of] + position]
            counters = burst.counters[16 * port:16 * port + 16]
            after = copied[frame_of].astype(bool)
            live = chosen['id'] != 0
            later = burst.after[16 * port:16 * port + 16]
            counters[registers.SC_PRIM_RECEIVED] += int((~after).sum())
            counters[registers.SC_PRIM_NULL] += int((~live & ~after).sum())
            later[registers.SC_PRIM_RECEIVED] += int(after.sum())
            later[registers.SC_PRIM_NULL] += int((~live & after).sum())
            for k in np.nonzero(np.isin(line, list(self.optional_lines)))[0].tolist():
                # keep the null words of a frame that a receive reset may cut
                self.frame_words[int(line[k])] = (int(count[k]), np.nonzero(
                    chosen['id'][frame_of == k] == 0)[0])
            offset = burst.config['offset'][port]
            t = (base[frame_of] + chosen['offset'].astype(np.int64) + offset) & MASK32
            burst.streams[port] = Primitives(
                t[live].astype(np.uint32), chosen['fine'][live].astype(np.uint8),
                chosen['id'][live].astype(np.uint16), (first[frame_of] + position)[live],
                line[frame_of][live].astype(np.uint32), position[live])
            burst.streams[port].after = after[live]

    # A frame that the unpack reads across an SOB without EOB has its
    # primitives split between the two bursts at the SOB cycle, which the model
    # does not follow, so such a frame is reported.
    def forced_between(self, start_ps, stop_ps, band_ticks):
        band = self.ticks(band_ticks)
        return any(burst.forced_now is not None
                   and start_ps - band <= burst.close_ps <= stop_ps + band
                   for burst in self.out.bursts)

    def take_fdrop(self, fdrops, key, backlog):
        lines = fdrops.get(key)
        if not lines:
            return False
        line = lines.pop(0)
        text = 'port %d board %d seq %04x dropped at %d ps' % (key + (line['ps'],))
        if backlog is None or backlog >= FDROP_MIN_BACKLOG:
            self.adopt('FDROP', text)
        else:
            self.differ('FDROP', '%s with a backlog of %d primitives and no reset'
                        % (text, backlog))
        return True

    # classify every primitive, adopting the logged tick within the band
    def decide(self):
        for stream in range(5):
            parts = [(burst, burst.streams[stream]) for burst in self.out.bursts]
            for burst, prims in parts:
                prims.decision = classify_array(prims.t, prims.n & MASK32,
                                                burst.config['horizon'])
                prims.own = prims.decision.copy()
            if not self.traced('PRIM'):
                continue
            logged = self.trace.prim_arrays(stream)
            if not self.snapshots.requests:
                self.trace.prim[stream] = None
            start = 0
            for burst, prims in parts:
                start += self.adopt_primitives(stream, burst, prims, logged, start)
            total = sum(len(burst.streams[stream]) for burst in self.out.bursts)
            if start != len(logged['t']) or start != total:
                self.differ('PRIM', 'stream %d has %d trace lines and %d primitives, and the '
                            'first %d match' % (stream, len(logged['t']), total, start))

    def skip_lost_frames(self, stream, burst, prims, logged):
        # A frame that meets a receive reset may vanish whole. Drop such a frame where
        # the trace skips it, and stop at the first other mismatch.
        while True:
            size = min(len(prims), len(logged['t']))
            same = ((logged['t'][:size] == prims.t[:size])
                    & (logged['fine'][:size] == prims.fine[:size])
                    & (logged['id'][:size] == prims.id[:size]))
            first = size if same.all() else int(np.argmin(same))
            if first == len(prims):
                return prims, first
            ended = burst.stop is not None and first >= len(logged['t'])
            if self.cut_frame_at(prims, first) and not ended:
                prims = self.cut_frame(stream, burst, prims, first)
                continue
            if self.lost_frame_at(prims, first) and not ended:
                line = int(prims.line[first])
                keep = prims.line != line
                self.adopt('PRIM', 'stream %d frame of frames.txt line %d lost in a reset'
                           % (stream, line))
                burst.counters[16 * stream + registers.SC_PRIM_RECEIVED] -= int((~keep).sum())
                if not self.optional_lines[line]:
                    burst.counters[16 * stream + registers.SC_FRAMES_GOOD] -= 1
                burst.counters[16 * stream + registers.SC_SEQUENCE_GAPS] += \
                    self.drop_header(burst, stream, line)
                prims = prims.select(keep)
                burst.streams[stream] = prims
                continue
            if first < size:
                self.differ('PRIM', 'stream %d: trace line %d has %x/%x/%x, the stimulus gives '
                            '%x/%x/%x' % (stream, logged['line'][first], logged['t'][first],
                                          logged['fine'][first], logged['id'][first],
                                          prims.t[first], prims.fine[first], prims.id[first]))
            return prims, first

    # A frame lost in a receive reset is never read, so the next frame of its
    # board is checked against the number before it. Returns the change in gaps.
    def drop_header(self, burst, stream, line):
        headers = burst.headers.get(stream, [])
        board = next((item[0] for item in headers if item[2] == line), None)
        if board is None:
            return 0
        before = [seq for b, seq, _ in headers if b == board]
        burst.headers[stream] = [item for item in headers if item[2] != line]
        after = [seq for b, seq, _ in burst.headers[stream] if b == board]
        return sequence_gaps(after) - sequence_gaps(before)

    def cut_at_stop(self, stream, burst, prims, size):
        # primitives after the last classified one were read but never classified
        stop = burst.stop
        if stop.now is not None:
            early = signed_array(prims.n[size:] - stop.now) < -PRIM_BAND_TICKS
            if early.any():
                self.differ('PRIM', 'stream %d t %x is not classified although its estimate is '
                            '%d ticks before the %s' % (stream, prims.t[size + int(np.argmax(
                                early))], -int(signed_array(prims.n[size:] - stop.now).min()),
                                stop.kind.replace('_', ' ')))
        self.adopt('PRIM', 'stream %d: %d primitives read but not classified before the %s'
                   % (stream, len(prims) - size, stop.kind.replace('_', ' ')))
        prims = prims.select(slice(0, size))
        burst.streams[stream] = prims
        return prims

    def cut_frame_at(self, prims, index):
        if index == 0 or index >= len(prims) or int(prims.line[index]) not in self.optional_lines:
            return False
        return prims.line[index - 1] == prims.line[index]

    # A receive reset that falls while the core reads a frame empties the FIFO
    # under it, so the words after the last one read are never received.
    def cut_frame(self, stream, burst, prims, index):
        line = int(prims.line[index])
        kept = int(prims.position[index - 1])
        count, nulls = self.frame_words[line]
        unsure = ((nulls > kept) & (nulls < int(prims.position[index]))).sum()
        if unsure:
            self.differ('timing', 'stream %d frame of frames.txt line %d is cut between '
                        'primitives with %d null words between them' % (stream, line, unsure))
        lost_nulls = int((nulls > kept).sum())
        keep = (prims.line != line) | (np.arange(len(prims)) < index)
        lost = int((~keep).sum())
        self.adopt('PRIM', 'stream %d frame of frames.txt line %d cut after word %d of %d by a '
                   'receive reset' % (stream, line, kept + 1, count))
        counters = burst.counters[16 * stream:16 * stream + 16]
        counters[registers.SC_PRIM_RECEIVED] -= lost + lost_nulls
        counters[registers.SC_PRIM_NULL] -= lost_nulls
        prims = prims.select(keep)
        burst.streams[stream] = prims
        return prims

    def lost_frame_at(self, prims, index):
        if index >= len(prims) or int(prims.line[index]) not in self.optional_lines:
            return False
        return index == 0 or prims.line[index - 1] != prims.line[index]

    def adopt_primitives(self, stream, burst, prims, logged, start):
        stop = start + len(prims)
        if burst.stop is not None:
            # only this burst's lines, because a hold or reset cuts its last frames short
            following = [b.sob_ps for b in self.out.bursts if b.sob_ps > burst.sob_ps]
            if following:
                stop = min(stop, int(np.searchsorted(logged['ps'], min(following))))
        logged = {k: v[start:stop].astype(np.int64) for k, v in logged.items()}
        prims, size = self.skip_lost_frames(stream, burst, prims, logged)
        if burst.stop is not None and size == len(logged['t']) and size < len(prims):
            prims = self.cut_at_stop(stream, burst, prims, size)
        logged = {k: v[:size] for k, v in logged.items()}
        decision = logged['decision'].astype(np.uint8)
        kept = np.where(decision == CODE['C'], CODE['A'], decision).astype(np.uint8)
        horizon = burst.config['horizon']

        # check the rule at the logged tick and the distance from the estimate
        rule = classify_array(prims.t[:size], logged['now'], horizon)
        for k in np.nonzero(rule != kept)[0].tolist():
            self.differ('PRIM', 'stream %d t %x at now %x logged %s, the rule gives %s'
                        % (stream, prims.t[k], logged['now'][k], chr(decision[k]),
                           chr(rule[k])))
        distance = signed_array(logged['now'] - prims.n[:size])
        for k in np.nonzero(np.abs(distance) > PRIM_BAND_TICKS)[0].tolist():
            self.differ('PRIM', 'stream %d t %x decided at now %x, %d ticks from the estimate'
                        % (stream, prims.t[k], logged['now'][k], distance[k]))
        own = prims.own[:size]
        for k in np.nonzero(kept != own)[0].tolist():
            self.adopt('PRIM', 'stream %d t %x fine %x: %s at now %x, estimate %s at %x'
                       % (stream, prims.t[k], prims.fine[k], chr(kept[k]), logged['now'][k],
                          chr(own[k]), prims.n[k] & MASK32))
        self.agree('PRIM', int((kept == own).sum()))
        prims.decision[:size] = kept
        prims.logged[:size] = decision
        prims.n[:size] = SOB_OFFSET + signed_array(logged['now'] - SOB_OFFSET)
        return size

    # run store, sweep, lanes, masks and merge for each burst
    def trigger_core(self):
        for burst in self.out.bursts:
            config = burst.config
            low = SOB_OFFSET - config['horizon']
            close_ps = burst.close_ps if burst.close_ps is not None else self.end_ps
            if burst.hold_ps is not None:
                close_ps = min(close_ps, burst.hold_ps)
            high = self.now_at(burst, close_ps) - config['horizon']
            cut = forced = None
            if burst.stop is not None and burst.stop.now is not None:
                cut = stops.stop_cut(burst.stop, config['horizon'])
                high = cut['swept']
            elif burst.forced_now is not None:
                high = forced_end(burst.forced_now, config['horizon'], SOB_OFFSET)[0]
                if burst.forced_phase is not None:
                    forced = stops.sob_cut(burst.forced_now, burst.forced_phase,
                                           config['horizon'], high)
            engine = core.Core(config, self.variant)
            burst.engine = engine
            burst.sweep = (low, high)

            # order accepted primitives by slot, keeping arrival order within a slot
            ordered = []
            for stream in range(5):
                prims = burst.streams[stream]
                for counts, part in ((burst.counters, ~prims.after), (burst.after, prims.after)):
                    counts = counts[16 * stream:16 * stream + 16]
                    for index, code in ((registers.SC_PRIM_LATE, 'L'),
                                        (registers.SC_PRIM_FUTURE, 'F'),
                                        (registers.SC_PRIM_ACCEPTED, 'A')):
                        counts[index] += int(((prims.decision == CODE[code]) & part).sum())
                stored_late = (prims.decision == CODE['A']) & prims.after
                if stored_late.any():
                    # the sweep of such an entry lies beyond the copy, where the model stops
                    self.differ('unmodelled', 'stream %d: %d primitives accepted after the '
                                'end-of-burst copy' % (stream, int(stored_late.sum())))
                accepted = np.nonzero((prims.decision == CODE['A']) & ~prims.after)[0]
                ticks = signed_array(prims.t[accepted])
                order = np.argsort(ticks, kind='stable')
                ordered.append((accepted[order], ticks[order]))

            # insert and sweep block by block, so that memory stays bounded
            stored = np.zeros(5, dtype=np.int64)
            parts = []
            spans = [(int(ticks[0]), int(ticks[-1])) for _, ticks in ordered if len(ticks)]
            first = min(span[0] for span in spans) if spans else 0
            last = max(span[1] for span in spans) if spans else -1
            for block_low in range(first, last + 1, CORE_BLOCK_TICKS):
                block_high = min(block_low + CORE_BLOCK_TICKS - 1, last)
                slots = []
                for stream in range(5):
                    prims = burst.streams[stream]
                    index, ticks = ordered[stream]
                    start, stop = np.searchsorted(ticks, [block_low - 1, block_high + 2])
                    picked = index[start:stop]
                    block_slots, collided = core.build_slots(ticks[start:stop],
                                                             prims.fine[picked], prims.id[picked])
                    inside = (ticks[start:stop] >= block_low) & (ticks[start:stop] <= block_high)
                    prims.decision[picked[collided & inside]] = CODE['C']
                    burst.counters[16 * stream + registers.SC_PRIM_COLLISION] += int(
                        (collided & inside).sum())
                    stored[stream] += block_slots.between(block_low, block_high).entries()
                    slots.append(block_slots)
                sweep_low, sweep_high = max(block_low, low), min(block_high, high)
                if sweep_low <= sweep_high and forced is not None:
                    # the old burst keeps what each counter class counted before
                    # the freeze at the SOB, and the new burst gets the rest
                    frozen = copy.deepcopy(engine)
                    parts.append(engine.sweep(slots, sweep_low, sweep_high))
                    self.sweep_cut(frozen, slots, sweep_low, sweep_high, forced)
                    burst.spill = spill_counts(engine.counters, frozen.counters)
                    burst.engine = engine = frozen
                elif sweep_low <= sweep_high and cut is not None:
                    parts.append(self.sweep_cut(engine, slots, sweep_low, sweep_high, cut))
                elif sweep_low <= sweep_high:
                    parts.append(engine.sweep(slots, sweep_low, sweep_high))
            candidates = core.Candidates.concat(parts)

            # compare collisions with the trace
            for stream in range(5):
                prims = burst.streams[stream]
                taken = (prims.decision == CODE['A']) | (prims.decision == CODE['C'])
                logged = prims.logged
                wrong = np.nonzero(taken & (logged != 0) & (logged != prims.decision))[0]
                for k in wrong.tolist():
                    self.differ('PRIM', 'stream %d t %x fine %x: RTL %s, model %s'
                                % (stream, prims.t[k], prims.fine[k], chr(prims.logged[k]),
                                   chr(prims.decision[k])))
                if self.emit_trace:
                    for k in range(len(prims)):
                        self.out.trace.append((int(self.ps_at(burst, int(prims.n[k]))),
                                               'PRIM %x %x %x %x %s %x' % (
                                                   stream, prims.t[k], prims.fine[k],
                                                   prims.id[k], chr(prims.decision[k]),
                                                   prims.n[k] & MASK32)))

            # check that every stored entry was swept
            for stream in range(5):
                swept = engine.counters['swept'][stream]
                burst.counters[16 * stream + registers.SC_PRIM_SWEPT] += swept
                unswept = stored[stream] - swept
                text = ('burst %d stream %d has %d accepted entries not swept before the '
                        'burst closed' % (burst.number, stream, unswept))
                if unswept and (burst.flagged or burst.hold_ps is not None):
                    # an SOB without EOB ends the sweep of the burst, so these entries are lost
                    self.out.notes.append(text)
                elif unswept:
                    self.differ('conservation', text)
            candidates, wait = self.order_buffer(burst, candidates, forced)
            if self.variant == 'B':
                triggers, joined = core.merge_candidates(candidates, config['merge_window'])
            else:
                triggers, joined = core.pass_through(candidates)
            counters = burst.counters
            for mask in range(16):
                counters[registers.SC_MASK_BASE + 2 * mask] += engine.counters['fired'][mask]
                counters[registers.SC_MASK_BASE + 2 * mask + 1] += \
                    engine.counters['triggered'][mask]
            counters[registers.SC_CONTROL_PRIMITIVES] += engine.counters['control_primitives']
            counters[registers.SC_CONTROL_TRIGGERS] += engine.counters['control_triggers']
            counters[registers.SC_CANDIDATES] += engine.counters['candidates']
            counters[registers.SC_MERGED] += joined
            if forced is not None and self.following(burst) is not None and len(triggers.joins):
                # a join leaves the merge past the freeze when the buffer was still busy
                late = ordering.join_cycles(triggers.joins, candidates.tick, wait,
                                         config['horizon']) > ordering.freeze_cycle(
                                             burst.forced_now, burst.forced_phase)
                counters[registers.SC_MERGED] -= int(late.sum())
                self.following(burst).counters[registers.SC_MERGED] += int(late.sum())
            counters[registers.SC_TRIGGERS] += len(triggers)
            if burst.spill is not None and burst.index + 1 < len(self.out.bursts):
                self.add_engine_counts(self.out.bursts[burst.index + 1].counters, burst.spill)
            if burst.eob_now is not None:
                counters[registers.SC_BURST_TICKS] = burst.eob_now - SOB_OFFSET + 1
            elif cut is not None:
                counters[registers.SC_BURST_TICKS] = cut['burst_ticks']
            elif burst.forced_now is not None:
                counters[registers.SC_BURST_TICKS] = forced_end(
                    burst.forced_now, config['horizon'], SOB_OFFSET)[1]
            ps = self.ps_at(burst, triggers.tick + config['horizon'] + TRIGGER_LATENCY_TICKS)
            ps = ps + wait[triggers.last] * self.tick_ps / 2
            burst.triggers = TriggerTable(triggers, burst, np.asarray(ps, dtype=np.float64))

    # Every swept tick passes the ordering buffer, a tick each two cycles. At
    # an SOB without EOB the new burst's first tick follows the old burst's
    # last one after three cycles and the SOB's phase, and the buffer carries
    # over. Each other burst starts with the buffer empty.
    def order_buffer(self, burst, candidates, forced):
        low, high = burst.sweep
        before = self.out.bursts[burst.index - 1] if burst.index else None
        base = 0
        if before is not None and before.forced_now is not None and before.stop is None \
                and self.buffer is not None and self.buffer.last_load is not None:
            if before.forced_phase is None:
                self.differ('unmodelled', 'burst %d: the ordering buffer at an SOB without EOB '
                            'of unknown phase' % burst.number)
            base = self.buffer.last_load + 3 + (before.forced_phase or 0)
        else:
            self.buffer = ordering.Buffer()
        ticks, first, counts = np.unique(candidates.tick, return_index=True, return_counts=True)
        if low > high:
            ticks = ticks[:0]
            counts = counts[:0]
        has, tick_wait = self.buffer.run(ticks, counts, base, low, max(high, low - 1))
        if len(ticks) and (ticks[0] < low or ticks[-1] > high):
            self.differ('unmodelled', 'burst %d: candidates outside the swept ticks %x to %x'
                        % (burst.number, low & MASK32, high & MASK32))

        # count the candidates of each tick without a slot
        for tick, count in zip(ticks[~has].tolist(), counts[~has].tolist()):
            burst.counters[registers.SC_CANDIDATE_OVERFLOW] += count
            self.out.lost_ticks.append((burst.number, tick & MASK32, count))
            if self.emit_trace:
                ps = self.ps_at(burst, tick + burst.config['horizon'] + TRIGGER_LATENCY_TICKS)
                self.out.trace.append((int(ps), 'COVF %x %x' % (tick & MASK32, count)))
        # At most three candidates and three lost ones are counted a cycle, so
        # at an SOB without EOB the counts of the last ticks can pass the freeze.
        following = self.following(burst)
        if following is not None and forced is not None and len(ticks):
            arrivals = ordering.load_cycle(ticks, burst.config['horizon']) + ordering.COUNT_CYCLES
            freeze = ordering.freeze_cycle(burst.forced_now, burst.forced_phase)
            for index, keep in ((registers.SC_CANDIDATES, slice(None)),
                                (registers.SC_CANDIDATE_OVERFLOW, ~has)):
                total = int(counts[keep].sum())
                whole = int(counts[keep][arrivals[keep] <= freeze].sum())
                late = total - ordering.counted_by(arrivals[keep], counts[keep], freeze)
                if index == registers.SC_CANDIDATES:
                    # the sweep already gave the new burst every tick past the freeze
                    late -= total - whole
                burst.counters[index] -= late
                following.counters[index] += late

        index = np.repeat(np.arange(len(ticks)), counts)
        keep = has[index] if len(ticks) else np.zeros(0, dtype=bool)
        # a candidate leaves a cycle after the one before it in its tick
        position = np.arange(len(index)) - first[index] if len(ticks) else index
        return candidates.take(np.nonzero(keep)[0]), (tick_wait[index] + position)[keep]

    def check_lost_ticks(self):
        lines = self.trace_lines('COVF')
        if lines is None:
            return
        found = sorted((line['tick'], line['count']) for line in lines)
        expected = sorted((tick, count) for _, tick, count in self.out.lost_ticks)
        for tick, count in sorted(set(found) - set(expected)):
            self.differ('COVF', 'tick %x lost %d candidates in the RTL, none in the model'
                        % (tick, count))
        for tick, count in sorted(set(expected) - set(found)):
            self.differ('COVF', 'tick %x lost %d candidates in the model, none in the RTL'
                        % (tick, count))
        if found == expected:
            self.agree('COVF', len(found))

    @staticmethod
    def add_engine_counts(counters, counts):
        for mask in range(16):
            counters[registers.SC_MASK_BASE + 2 * mask] += counts['fired'][mask]
            counters[registers.SC_MASK_BASE + 2 * mask + 1] += counts['triggered'][mask]
        for stream in range(5):
            counters[16 * stream + registers.SC_PRIM_SWEPT] += counts['swept'][stream]
        counters[registers.SC_CONTROL_PRIMITIVES] += counts['control_primitives']
        counters[registers.SC_CONTROL_TRIGGERS] += counts['control_triggers']
        counters[registers.SC_CANDIDATES] += counts['candidates']

    def sweep_cut(self, engine, slots, low, high, cut):
        # Sweep whole ticks up to the last one whose candidates were counted. The
        # ticks after it count swept entries and mask firings, each up to its own
        # cut, and give no trigger.
        whole = min(high, cut['candidates'])
        part = engine.sweep(slots, low, whole) if low <= whole else None
        for tick in range(max(low, whole + 1), min(high, cut['entry0']) + 1):
            before = dict(swept=engine.counters['swept'].copy(),
                          candidates=engine.counters['candidates'],
                          control_primitives=engine.counters['control_primitives'],
                          control_triggers=engine.counters['control_triggers'])
            engine.sweep_block(slots, tick, tick, entry_limit=1 if tick <= cut['entry1'] else 0)
            engine.counters['swept'] = before['swept']
            engine.counters['candidates'] = before['candidates']
            if tick > cut['control']:
                engine.counters['control_primitives'] = before['control_primitives']
                engine.counters['control_triggers'] = before['control_triggers']
        for stream in range(5):
            start = max(low, whole + 1)
            if start <= high:
                engine.counters['swept'][stream] += slots[stream].between(start, high).entries()
        return part if part is not None else core.Candidates.concat([])

    # pass triggers through the queue, the TTC sender and the farm
    def trigger_path(self):
        triggers = [burst.triggers.view(k) for burst in self.out.bursts
                    for k in range(len(burst.triggers))]
        tq_lines = Cursor(self, 'TQ', self.trace_lines('TQ'), ('t', 'fine', 'word'))
        ttc_lines = Cursor(self, 'TTC', self.trace_lines('TTC'), ('t', 'fine'))
        cut_lines = self.trace_lines('TCUT')
        cuts_taken = set()
        outstanding = []
        self.sender_free = 0
        self.open_frame = []
        self.open_burst = None
        self.own_waits = {}
        wire = None if self.outputs is None else credit.wire_records(self.outputs)
        queue = credit.RecordQueue(self, wire, OUTCOME_RETURN_TICKS,
                                   spying.Spy(self).starts() if wire is not None else ())
        credit_known = True
        previous = None
        for trigger in triggers:
            key = (trigger['tick'] & MASK32, trigger['fine'], trigger['word'])
            burst = trigger['burst']
            if burst is not previous:
                # the end-of-burst marker of the burst before follows its records
                if queue is not None and previous is not None and \
                        previous.close_ps is not None and not previous.lost and \
                        not previous.marker_placed:
                    queue.marker()
                previous = burst
            if burst.stop is not None:
                # after a reset or a TTC loss the old estimate of the credit is used
                credit_known = False
                # Keep the builder's timing through a TTC loss or a TTC domain
                # reset, because the builder goes on writing one record every 30
                # cycles in slot order and so still decides when records are
                # released. Only a core reset empties it.
                if burst.stop.resets_core:
                    queue = None
            optional = burst.hold_ps is not None and trigger['ps'] >= burst.hold_ps - self.ticks(
                HOLD_BAND_TICKS + TRIGGER_BAND_TICKS)
            line = tq_lines.find(key, optional)
            stop = burst.stop
            if line is None and optional and tq_lines.lines is not None and stop.resets_core \
                    and not self.cut_at_queue(trigger, stop, cut_lines, cuts_taken):
                # a trigger cut by a core reset before the queue never left the core
                burst.counters[registers.SC_TRIGGERS] -= 1
            time_ps = trigger['ps'] if line is None else line['ps']
            outstanding = [t for t in outstanding if t['freed_ps'] > time_ps]
            self.queue_decision(trigger, line, outstanding, tq_lines.lines is not None,
                                queue.bounds(time_ps) if queue is not None and credit_known
                                else None)
            if trigger['queue'] != 'Q':
                continue
            outstanding.append(trigger)
            if self.behind_marker(trigger, line) and not burst.marker_placed:
                # the marker takes its crossing slot ahead of the first record behind it
                if queue is not None:
                    queue.marker()
                burst.marker_placed = True
            optional = stop is not None and stop.resets_core and \
                trigger['queue_ps'] >= stop.ps - self.ticks(HOLD_BAND_TICKS)
            line = ttc_lines.find(key[:2], optional)
            if line is None and optional and ttc_lines.lines is not None:
                self.reset_outcome(trigger, None)
                continue
            self.outcome(trigger, False if ttc_lines.lines is not None and line is None else line,
                         ttc_lines)
            if queue is not None:
                queue.take(trigger)
        tq_lines.finish()
        ttc_lines.finish()
        for index in range(len(cut_lines) if cut_lines is not None else 0):
            if index not in cuts_taken:
                self.differ('TCUT', 'line %d names no trigger that a core reset cut'
                            % cut_lines[index]['line'])
        self.busy_waits(triggers)
        for trigger in triggers:
            burst = self.recorded_in(trigger)
            if trigger.get('outcome') == 'S':
                trigger['seq'] = len(burst.records)
                burst.records.append(trigger)
            if trigger['message']:
                self.out.ttc.append((int(trigger['outcome_ps']), trigger['word'], trigger['fine'],
                                     trigger['tick'] & MASK32))
        self.spy = spying.Spy(self)
        self.spy.run()
        self.farm()

    # The core counts a trigger as it leaves, a cycle before the queue decides on
    # it. A core reset between the two keeps the count and no queue decision,
    # and the TCUT line of the reset names such a trigger.
    def cut_at_queue(self, trigger, stop, lines, taken):
        key = (trigger['tick'] & MASK32, trigger['fine'])
        for index in range(len(lines) if lines is not None else 0):
            line = lines[index]
            if index in taken or (line['t'], line['fine']) != key:
                continue
            taken.add(index)
            if abs(line['ps'] - stop.ps) > self.ticks(0.5):
                self.differ('TCUT', 'line %d is %.1f ticks from the core reset at %d ps'
                            % (line['line'], (line['ps'] - stop.ps) / self.tick_ps, stop.ps))
            self.adopt('TCUT', 'trigger %x/%x counted as it left the core, and the %s at %d ps '
                       'kept it from the queue' % (key + (stop.kind.replace('_', ' '), stop.ps)))
            return True
        return False

    # A trigger that meets the queue after its burst's end-of-burst marker has
    # its record behind the burst's scaler records, and its events are counted
    # by their time against the end-of-burst copy
    @staticmethod
    def behind(trigger):
        marker = trigger['burst'].marker_ps
        return marker is not None and trigger['queue_ps'] > marker

    def behind_marker(self, trigger, line):
        burst = trigger['burst']
        if burst.marker_ps is None:
            return False
        if line is None and abs(trigger['queue_ps'] - burst.marker_ps) < self.ticks(
                TRIGGER_BAND_TICKS):
            self.differ('timing', 'trigger %x/%x meets the queue %.1f ticks from the end-of-burst '
                        'marker of burst %d, without a TQ line'
                        % (trigger['tick'] & MASK32, trigger['fine'],
                           (trigger['queue_ps'] - burst.marker_ps) / self.tick_ps, burst.number))
        if not self.behind(trigger):
            return False
        if burst.stop is not None or burst.flagged:
            self.differ('unmodelled', 'burst %d: trigger %x/%x behind the end-of-burst marker of '
                        'a burst that a hold or reset ends' % (burst.number,
                                                               trigger['tick'] & MASK32,
                                                               trigger['fine']))
        return True

    # The sender counts every tick in which a trigger that it would send waits
    # at its head on BUSY, and the WAIT lines give each run of such ticks.
    def busy_waits(self, triggers):
        lines = self.trace_lines('WAIT')
        if lines is None:
            for trigger, ticks, end_ps in self.own_waits.values():
                self.count_wait(trigger, end_ps, ticks)
                self.out.trace.append((int(end_ps), 'WAIT %x %x %x' % (
                    trigger['tick'] & MASK32, trigger['fine'], ticks)))
            return
        sent = {}
        for trigger in triggers:
            if trigger['queue'] == 'Q':
                sent[(trigger['tick'] & MASK32, trigger['fine'])] = trigger
        band = self.ticks(LEVEL_LATENCY_TICKS + LEVEL_BAND_TICKS)
        adopted = {}
        for number in range(len(lines)):
            line = lines[number]
            key = (line['t'], line['fine'])
            trigger = sent.get(key)
            if trigger is None:
                self.differ('WAIT', 'line %d names trigger %s, which met no queue in the model'
                            % (line['line'], format_key(key)))
                continue
            start_ps = line['ps'] - self.ticks(line['ticks'])
            if not self.levels['BUSY'].seen(1, start_ps - band, line['ps']):
                self.differ('WAIT', 'line %d: trigger %s waited %d ticks on BUSY, which was low '
                            'throughout' % (line['line'], format_key(key), line['ticks']))
            self.count_wait(trigger, line['ps'], line['ticks'])
            adopted[key] = adopted.get(key, 0) + line['ticks']
        for key in set(adopted) | set(self.own_waits):
            own = self.own_waits.get(key, (None, 0, None))[1]
            got = adopted.get(key, 0)
            if abs(got - own) > TTC_BAND_TICKS:
                self.adopt('WAIT', 'trigger %s waited %d ticks on BUSY, estimate %d'
                           % (format_key(key), got, own))
            else:
                self.agree('WAIT')

    def count_wait(self, trigger, end_ps, ticks):
        # the ticks count as they pass, so a wait across the freeze of an SOB
        # without EOB splits between the bursts
        burst = trigger['burst']
        following = self.following(burst)
        start_ps = end_ps - self.ticks(ticks)
        target = burst
        if following is not None:
            freeze_ps = following.sob_ps + self.ticks(FREEZE_CYCLES / 2)
            if start_ps - self.ticks(OUTCOME_BAND_TICKS) < freeze_ps < end_ps + self.ticks(
                    OUTCOME_BAND_TICKS):
                self.differ('timing', 'trigger %x/%x waits on BUSY across the freeze at the '
                            'SOB without EOB' % (trigger['tick'] & MASK32, trigger['fine']))
            if start_ps > freeze_ps:
                target = following
        target.counters[registers.SC_BUSY_WAIT] += ticks

    def following(self, burst):
        # the burst that an SOB without EOB started after this one
        if burst.forced_now is None or burst.index + 1 >= len(self.out.bursts):
            return None
        return self.out.bursts[burst.index + 1]

    def recorded_in(self, trigger):
        # The queue marks the burst boundary with its write pointer one cycle
        # after the SOB, so a trigger that meets the queue later than the SOB
        # cycle has its record in the new burst.
        burst = trigger['burst']
        following = self.following(burst)
        queued = trigger['queue_ps']
        if following is None or not np.isfinite(queued):
            return burst
        return following if queued > following.sob_ps + self.tick_ps / 4 else burst

    def count_after_sob(self, burst, event_ps, index, band_ticks=0.0):
        # An event of a burst that an SOB without EOB has ended is counted in the
        # new burst when it comes after the freeze, FREEZE_CYCLES after the SOB.
        following = self.following(burst)
        target = burst
        if following is not None:
            freeze_ps = following.sob_ps + self.ticks(FREEZE_CYCLES / 2)
            if band_ticks and abs(event_ps - freeze_ps) < self.ticks(band_ticks):
                self.differ('timing', 'burst %d: scaler %02x counts an event %.1f ticks from '
                            'the freeze at the SOB without EOB'
                            % (burst.number, index, (event_ps - freeze_ps) / self.tick_ps))
            if event_ps > freeze_ps + self.ticks(0.25):
                target = following
        target.counters[index] += 1

    def count_local(self, burst, event_ps, index):
        # The local scalers of a burst that an SOB without EOB has ended freeze
        # when the news of the SOB reaches local_clk. A farm event after that is
        # counted in the new burst.
        if self.cutoff_ps is not None and event_ps >= self.cutoff_ps:
            return
        following = self.following(burst)
        target = burst
        if following is not None:
            freeze_ps = following.sob_ps + self.ticks(LOCAL_FREEZE_TICKS)
            if abs(event_ps - freeze_ps) < self.ticks(LOCAL_BAND_TICKS) \
                    and event_ps >= following.sob_ps:
                self.differ('timing', 'burst %d: scaler %02x counts a farm event %.1f ticks from '
                            'the local freeze at the SOB without EOB'
                            % (burst.number, index, (event_ps - freeze_ps) / self.tick_ps))
            if event_ps > freeze_ps:
                target = following
        target.counters[index] += 1

    def reset_outcome(self, trigger, line):
        # A core reset empties the queue and both crossings. A trigger still in
        # the trigger FIFO is never sent, and one whose "sent" outcome had not
        # crossed keeps its message but loses its record, without a count.
        burst = trigger['burst']
        trigger['outcome'] = 'R'
        trigger['outcome_ps'] = burst.stop.ps if line is None else line['ps']
        trigger['freed_ps'] = float('inf')
        trigger['message'] = line is not None and line['decision'] == 'S'
        self.adopt('TTC', 'trigger %x/%x %s before the %s at %d ps'
                   % (trigger['tick'] & MASK32, trigger['fine'],
                      'never sent' if line is None else
                      'sent, but its outcome was lost' if trigger['message'] else
                      'discarded, but its outcome was lost',
                      burst.stop.kind.replace('_', ' '), burst.stop.ps))

    # The queue's count against its 512 slots decides the credit. Without a
    # count, after a reset or a TTC loss, a rough estimate is used.
    def queue_decision(self, trigger, line, outstanding, traced, slots=None):
        burst = trigger['burst']
        estimate = trigger['ps']
        name = '%x/%x' % (trigger['tick'] & MASK32, trigger['fine'])
        time_ps = estimate if line is None else line['ps']
        if line is not None and abs(time_ps - estimate) > self.ticks(TRIGGER_BAND_TICKS):
            self.differ('TQ', 'trigger %s met the queue %.0f ticks from the estimate'
                        % (name, (time_ps - estimate) / self.tick_ps))
        sampled = time_ps - self.ticks(LEVEL_LATENCY_TICKS)
        if self.levels['ERROR'].at(sampled):
            own = 'E'
        elif self.levels['CHOKE'].at(sampled):
            own = 'K'
        elif self.refusing(burst, time_ps, 0):
            own = 'N'
        elif slots is not None:
            own = 'N' if slots[0] >= credit.QUEUE_SLOTS else 'Q'
        elif len(outstanding) >= RECORD_FIFO_DEPTH:
            own = 'N'
        else:
            own = 'Q'
        if slots is not None:
            full_possible = slots[2] >= credit.QUEUE_SLOTS
            free_possible = slots[1] < credit.QUEUE_SLOTS
        else:
            full_possible = len(outstanding) >= CREDIT_MIN_OUTSTANDING
            free_possible = True
        decision = own
        if traced and line is None:
            decision = None
        elif line is not None:
            decision = line['decision']
            start = time_ps - self.ticks(LEVEL_LATENCY_TICKS + LEVEL_BAND_TICKS)
            error_high = self.levels['ERROR'].seen(1, start, time_ps)
            error_low = self.levels['ERROR'].seen(0, start, time_ps)
            choke_high = self.levels['CHOKE'].seen(1, start, time_ps)
            choke_low = self.levels['CHOKE'].seen(0, start, time_ps)
            plausible = {'E': error_high,
                         'K': choke_high and error_low,
                         'N': error_low and choke_low
                         and (full_possible or self.refusing(burst, time_ps, STOP_BAND_TICKS)),
                         'Q': error_low and choke_low and free_possible}[decision]
            if not plausible:
                self.differ('TQ', 'trigger %s got %s at %d ps, which the inputs and the queue '
                            'do not allow' % (name, decision, time_ps))
            elif decision != own:
                self.adopt('TQ', 'trigger %s %s at %d ps, estimate %s'
                           % (name, decision, time_ps, own))
            else:
                self.agree('TQ')
        trigger['queue'] = decision
        trigger['queue_ps'] = time_ps
        following = self.following(burst)
        if line is not None and following is not None and \
                time_ps - self.ticks(0.5) > following.sob_ps + self.ticks(FREEZE_CYCLES / 2 + 0.25):
            # the core counted the trigger a cycle before the queue saw it
            burst.counters[registers.SC_TRIGGERS] -= 1
            following.counters[registers.SC_TRIGGERS] += 1
        if decision is None:
            return
        self.out.trace.append((int(time_ps), 'TQ %x %x %x %s' % (
            trigger['tick'] & MASK32, trigger['fine'], trigger['word'], decision)))
        drop = dict(E=registers.SC_DROP_ERROR, K=registers.SC_DROP_CHOKE,
                    N=registers.SC_DROP_CREDIT).get(decision)
        stop = burst.stop
        if drop is not None and stop is not None and stop.resets_core and line is not None \
                and time_ps + self.ticks(0.5) >= stop.ps - 1:
            # the drop is counted in the next cycle, which the core reset has cut
            if abs(time_ps + self.ticks(0.5) - stop.ps) <= 1:
                self.differ('timing', 'trigger %s: its drop would be counted at the edge of the '
                            'core reset at %d ps' % (name, stop.ps))
            self.adopt('TQ', 'trigger %s dropped at %d ps, its count cut by the %s at %d ps'
                       % (name, time_ps, stop.kind.replace('_', ' '), stop.ps))
        elif drop is not None and self.behind(trigger):
            self.count(time_ps + self.ticks(0.5), drop)
        elif drop is not None:
            self.count_after_sob(burst, time_ps + self.ticks(0.5), drop)

    def refusing(self, burst, time_ps, band):
        # The queue refuses triggers while the core sees the TTC loss, and for the
        # few cycles of the flush that a ttc_clk reset causes.
        stop = burst.stop
        if stop is None:
            return False
        if stop.kind == 'loss':
            return time_ps >= stop.ps - self.ticks(band)
        if stop.kind == 'ttc_reset' and band:
            return abs(time_ps - stop.ps) <= self.ticks(band + HOLD_BAND_TICKS)
        return False

    def next_level_change(self, time_ps):
        changes = [levels.next_change(time_ps, None) for levels in self.levels.values()]
        changes = [change for change in changes if change is not None]
        return min(changes) if changes else float('inf')

    def ttc_timestamp(self, burst, time_ps):
        # after an SOB without EOB the TTC block counts from the new SOB
        following = self.following(burst)
        if following is not None and time_ps >= following.sob_ps:
            burst = following
        restart = self.ttc_restart(burst, time_ps)
        if restart is not None:
            return int(np.floor((time_ps - restart) / self.tick_ps))
        return self.now_at(burst, time_ps) - SOB_OFFSET + SOB_LATENCY_TICKS

    def outcome(self, trigger, line, cursor=None):
        burst = trigger['burst']
        max_age = self.age_limit(trigger, line)
        own, ready, ts, wait_from = self.predict_sender(trigger, max_age)
        decision, time_ps = own, ready
        if wait_from is not None and own in ('S', 'K', 'E', 'A'):
            self.own_waits[(trigger['tick'] & MASK32, trigger['fine'])] = (
                trigger, int(round((ready - wait_from) / self.tick_ps)), ready)

        # adopt the logged outcome after checking it
        if line is False:
            decision = None
        elif line is not None:
            decision, time_ps, ts = line['decision'], line['ps'], line['ts']
            self.check_outcome(trigger, line, max_age, own)
        self.apply_outcome(trigger, line, cursor, decision, time_ps, ts)

    # The age limit of the sender is the committed one, or the default after a
    # ttc_clk reset. When a commit in the band of the SOB changed it, the
    # sender may have taken either, and the first outcome that only one of
    # them explains decides for the burst.
    def age_limit(self, trigger, line):
        burst = trigger['burst']
        if self.ttc_restart(burst, trigger['queue_ps']) is not None:
            return MAX_AGE_DEFAULT
        choices = burst.config.get('ttc_max_age_choices')
        if not choices:
            return burst.config['ttc_max_age']
        outcomes = {age: self.predict_sender(trigger, age)[:2] for age in choices}
        if len(set(outcomes.values())) == 1:
            return choices[0]
        name = '%x/%x' % (trigger['tick'] & MASK32, trigger['fine'])
        if not isinstance(line, dict):
            self.differ('timing', 'burst %d: trigger %s depends on which TTC_MAX_AGE the sender '
                        'took, and no TTC line tells' % (burst.number, name))
            return choices[0]
        kept = [age for age in choices if line['decision'] not in ('S', 'A')
                or ttc_too_old(line['ts'], trigger['tick'], age) == (line['decision'] == 'A')]
        if not kept:
            self.differ('TTC', 'burst %d: trigger %s got %s at ts %x, which no TTC_MAX_AGE of %s '
                        'allows' % (burst.number, name, line['decision'], line['ts'], choices))
            return choices[0]
        if len(kept) < len(choices):
            self.adopt('TTC', 'burst %d: trigger %s got %s, so the sender took TTC_MAX_AGE %s of %s'
                       % (burst.number, name, line['decision'], kept[0] if len(kept) == 1
                          else kept, choices))
            burst.config['ttc_max_age_choices'] = kept
            if len(kept) == 1:
                burst.config['ttc_max_age'] = kept[0]
                del burst.config['ttc_max_age_choices']
        return kept[0]

    # predict the sender: discard on ERROR, CHOKE or age, else wait out BUSY
    def predict_sender(self, trigger, max_age):
        burst = trigger['burst']
        latency = self.ticks(LEVEL_LATENCY_TICKS)
        ready = max(trigger['queue_ps'] + self.ticks(TTC_LATENCY_TICKS), self.sender_free)
        own, ts = None, 0
        wait_from = None
        while ready <= self.end_ps:
            if burst.loss_ps is not None and ready + self.ticks(MESSAGE_TICKS) > burst.loss_ps:
                # a message cut short by the clock stop is never sent, so its trigger is lost
                own = 'X'
                ready = max(burst.hold_ps, trigger['queue_ps'])
                break
            ts = self.ttc_timestamp(burst, ready) & MASK32
            sample = ready - latency
            if self.levels['ERROR'].at(sample):
                own = 'E'
            elif self.levels['CHOKE'].at(sample):
                own = 'K'
            elif ttc_too_old(ts, trigger['tick'], max_age):
                own = 'A'
            elif self.levels['BUSY'].at(sample):
                if wait_from is None:
                    wait_from = ready
                ready = min(self.next_level_change(sample) + latency,
                            ready + self.ticks(max_age + 1 - signed32(ts - trigger['tick'])))
                continue
            else:
                own = 'S'
            break
        return own, ready, ts, wait_from

    def apply_outcome(self, trigger, line, cursor, decision, time_ps, ts):
        burst = trigger['burst']
        trigger['outcome'] = decision
        trigger['outcome_ps'] = time_ps
        if decision is None:
            trigger['freed_ps'] = float('inf')
            return
        self.sender_free = time_ps + self.ticks(MESSAGE_TICKS + 1 if decision == 'S' else 1)
        self.out.trace.append((int(time_ps), 'TTC %x %x %s %x' % (
            trigger['tick'] & MASK32, trigger['fine'], decision, ts)))
        if decision == 'S':
            # the TTC system hears no beat once its clock has stopped
            trigger['message'] = burst.loss_ps is None or \
                time_ps + self.ticks(MESSAGE_TICKS) <= burst.loss_ps
        decision = self.returned_outcome(trigger, line, cursor)
        if decision not in ('S', 'K', 'E', 'A'):
            return
        index = dict(S=registers.SC_TTC_SENT, K=registers.SC_TTC_CHOKE,
                     E=registers.SC_TTC_ERROR, A=registers.SC_TTC_AGE)[decision]
        arrival = time_ps + self.ticks(self.held_ticks(decision) + OUTCOME_RETURN_TICKS)
        if self.behind(trigger):
            self.count(arrival, index)
        else:
            self.count_after_sob(burst, arrival, index, OUTCOME_BAND_TICKS)
        trigger['freed_ps'] = time_ps + self.ticks(self.held_ticks(decision))
        if decision == 'S':
            self.pack(trigger, time_ps + self.ticks(CONFIRM_TICKS + FARM_LATENCY_TICKS))

    @staticmethod
    def held_ticks(decision):
        # the sender holds a discard from its decision and "sent" from the last beat
        return CONFIRM_TICKS + (MESSAGE_TICKS if decision == 'S' else 0)

    def loss_fate(self, burst, decided_ps, decision):
        # Whether the held outcome leaves the sender before the loss reaches it:
        # 'returned', 'dropped', or None inside the band.
        leave_ps = decided_ps + self.ticks(self.held_ticks(decision))
        edge_ps = burst.loss_ps - self.tick_ps / 2
        if leave_ps < edge_ps + self.ticks(LOSS_AT_SENDER_TICKS[0] - 1):
            return 'returned'
        if leave_ps >= edge_ps + self.ticks(LOSS_AT_SENDER_TICKS[1] + 1):
            return 'dropped'
        return None

    def returned_outcome(self, trigger, line, cursor):
        # An outcome still has to leave the sender and cross back before a loss,
        # a reset or a flush empties both crossings. The queue then marks the
        # trigger lost.
        burst = trigger['burst']
        stop = burst.stop
        decision = trigger['outcome']
        decided_ps = trigger['outcome_ps']
        if decision == 'X':
            # a trigger still at the TTC side when the flush marked it lost
            burst.counters[registers.SC_TTC_LOST] += 1
            trigger['freed_ps'] = decided_ps
            return decision
        if stop is None:
            return decision
        key = (trigger['tick'] & MASK32, trigger['fine'])
        if stop.resets_core:
            if line is None:
                return decision
            arrival = decided_ps + self.ticks(self.held_ticks(decision) + OUTCOME_RETURN_TICKS)
            if abs(arrival - stop.ps) < self.ticks(STOP_BAND_TICKS) and not burst.lost:
                self.differ('timing', 'trigger %x/%x: its outcome crosses within %d ticks of the '
                            '%s' % (key + (STOP_BAND_TICKS, stop.kind.replace('_', ' '))))
            if arrival >= stop.ps:
                self.reset_outcome(trigger, line)
                return 'R'
            return decision
        lost = cursor.later(key, 'X') if cursor is not None and line is not None else None
        if stop.kind == 'loss' and burst.loss_ps is not None:
            fate = self.loss_fate(burst, decided_ps, decision)
            if line is None:
                leave_ps = decided_ps + self.ticks(self.held_ticks(decision))
                edge_ps = burst.loss_ps - self.tick_ps / 2
                fate = fate or ('dropped' if leave_ps >= edge_ps + self.ticks(
                    sum(LOSS_AT_SENDER_TICKS) / 2) else 'returned')
            elif lost is None and fate == 'dropped':
                self.differ('TTC', 'trigger %x/%x got %s at %d ps and kept it, but the loss '
                            'reached the sender before the outcome left, so %s'
                            % (key + (decision, decided_ps,
                                      'the TTC system did not receive its message while its '
                                      'record goes to the farm' if decision == 'S'
                                      else 'it must be marked lost')))
            elif lost is not None and fate == 'returned':
                self.differ('TTC', 'trigger %x/%x got %s at %d ps, but was marked lost at %d ps '
                            'although its outcome left the sender before the loss'
                            % (key + (decision, decided_ps, lost['ps'])))
            if line is None and fate == 'dropped':
                lost = dict(ps=max(burst.hold_ps, decided_ps))
        if lost is None:
            return decision
        if stop.kind == 'ttc_reset' and decision == 'S':
            # A ttc_clk reset finishes the message on the pins and keeps its outcome,
            # so the TTC system receives it whole and the farm gets its record.
            self.differ('TTC', 'trigger %x/%x: sent at %d ps, so its message must finish and '
                        'have its record, but the trigger was marked lost at %d ps'
                        % (key + (decided_ps, lost['ps'])))
        else:
            self.adopt('TTC', 'trigger %x/%x %s at %d ps, but marked lost at %d ps'
                       % (key + ('sent' if decision == 'S' else 'discarded (%s)' % decision,
                                 decided_ps, lost['ps'])))
        trigger['outcome'] = 'X'
        trigger['freed_ps'] = lost['ps']
        burst.counters[registers.SC_TTC_LOST] += 1
        self.out.trace.append((int(lost['ps']), 'TTC %x %x X 0' % key))
        return 'X'

    def ttc_restart(self, burst, time_ps):
        # last restart of the TTC timestamp by a ttc_clk reset in this burst
        restarts = [r for r in self.ttc_restarts if burst.sob_ps < r <= time_ps]
        return restarts[-1] if restarts else None

    def pack(self, trigger, release_ps):
        # track the open farm frame, because a record frees its slot when its frame leaves
        burst = self.recorded_in(trigger)
        frame = self.open_frame
        if frame and release_ps > frame[0]['freed_ps']:
            frame = []
        if frame and self.open_burst is not burst:
            # the first record of another burst closes the open frame
            for member in frame:
                member['freed_ps'] = release_ps
            frame = []
        self.open_burst = burst
        if not frame:
            trigger['freed_ps'] = self.flush_close(release_ps)
            frame = [trigger]
        else:
            trigger['freed_ps'] = frame[0]['freed_ps']
            frame.append(trigger)
        if len(frame) == formats.RECORDS_PER_FRAME:
            for member in frame:
                member['freed_ps'] = release_ps
            frame = []
        self.open_frame = frame

    def check_outcome(self, trigger, line, max_age, own):
        burst = trigger['burst']
        time_ps = line['ps']
        start = time_ps - self.ticks(LEVEL_LATENCY_TICKS + LEVEL_BAND_TICKS)
        seen = {name: (self.levels[name].seen(1, start, time_ps),
                       self.levels[name].seen(0, start, time_ps))
                for name in ('ERROR', 'CHOKE', 'BUSY')}
        old = ttc_too_old(line['ts'], trigger['tick'], max_age)
        estimate = self.ttc_timestamp(burst, time_ps) & MASK32
        if line['decision'] != 'X' and abs(signed32(line['ts'] - estimate)) > TTC_BAND_TICKS:
            self.differ('TTC', 'line %d timestamp %x is %d ticks from the estimate %x'
                        % (line['line'], line['ts'], signed32(line['ts'] - estimate), estimate))
        if time_ps < trigger['queue_ps']:
            self.differ('TTC', 'line %d decides before the trigger was queued' % line['line'])
        decision = line['decision']
        plausible = {
            'S': seen['ERROR'][1] and seen['CHOKE'][1] and seen['BUSY'][1] and not old,
            'E': seen['ERROR'][0],
            'K': seen['CHOKE'][0] and seen['ERROR'][1],
            'A': seen['ERROR'][1] and seen['CHOKE'][1] and old,
            'X': (burst.loss_ps is not None
                  and time_ps >= burst.loss_ps - self.ticks(HOLD_BAND_TICKS))
            or (burst.stop is not None and burst.stop.kind == 'ttc_reset'
                and time_ps >= burst.stop.ps - self.ticks(HOLD_BAND_TICKS))}[decision]
        if not plausible:
            self.differ('TTC', 'trigger %x/%x got %s at %d ps (ts %x), which the inputs and '
                        'the age do not allow' % (trigger['tick'] & MASK32, trigger['fine'],
                                                  decision, time_ps, line['ts']))
        elif decision != own:
            self.adopt('TTC', 'trigger %x/%x %s at %d ps, estimate %s'
                       % (trigger['tick'] & MASK32, trigger['fine'], decision, time_ps, own))
        else:
            self.agree('TTC')

    # pack records into farm frames and close each burst
    def farm(self):
        actual = None
        if self.outputs is not None:
            actual = []
            for item in self.outputs.tx[5]:
                if struct.unpack('>H', item['data'][12:14])[0] == formats.ETHERTYPE_ARP:
                    continue
                try:
                    parsed = formats.parse_farm_frame(item['data'])
                except ValueError as error:
                    self.differ('farm', 'tx5.txt:%d: %s' % (item['line'], error))
                    continue
                parsed.update(ps=item['ps'], line=item['line'], data=item['data'])
                others = {formats.record_burst(record) for record in parsed['records']}
                others -= {None, parsed['burst']}
                if others:
                    self.differ('farm', 'tx5.txt:%d: frame of burst %d holds records of burst %s'
                                % (item['line'], parsed['burst'],
                                   ', '.join('%d' % other for other in sorted(others))))
                actual.append(parsed)
        self.actual_farm = actual
        link_free = 0.0
        waiting = {}
        for time_ps, index, amount in self.deferred:
            burst = self.burst_at(time_ps)
            if burst is not None:
                waiting.setdefault(burst.index, []).append((time_ps, index, amount))
        self.deferred = None
        for burst in self.out.bursts:
            # records of the burst, the first ones from the burst before when an
            # SOB without EOB moved them here
            data = {}
            for table, sent in record_runs(burst.records):
                arrays = table.arrays
                arrays['release_ps'][sent] = self.release_times(table, sent)
                if burst.loss_ps is not None:
                    # The flag is set on records built after the core has seen the loss,
                    # a cycle before its HOLD line.
                    seen_ps = burst.stop.ps - self.tick_ps / 2 if burst.stop is not None \
                        else burst.loss_ps
                    built = arrays['outcome_ps'][sent] + self.ticks(RECORD_BUILD_TICKS
                                                                    + CONFIRM_TICKS)
                    arrays['ttc_loss'][sent] = built >= seen_ps
                    if (np.abs(built - seen_ps) < self.tick_ps).any():
                        self.differ('timing', 'burst %d has a record built within a tick of '
                                    'the TTC loss' % burst.number)
                tails = [self.spy.tail(table.view(k)) for k in sent.tolist()]
                packed = record_bytes(table, sent, burst.number, self.variant, tails)
                for k, record in zip(sent.tolist(), packed):
                    data[(id(table), k)] = record
            frames = self.burst_frames(burst, actual)
            items = self.builder_order(burst, frames)
            items, late_items = self.marker_split(burst, items, frames)

            frame_seq = 0
            last_ps = burst.sob_ps
            for part in (items, None, late_items):
                if part is None:
                    # take the end-of-burst copy once the path has drained
                    if burst.close_ps is None or burst.lost:
                        break
                    link_free, frame_seq = self.scaler_series(burst, last_ps, link_free,
                                                              frame_seq, waiting)
                    frame_seq = 0
                    continue
                behind = part is late_items
                groups = self.group_records(burst, part, None if frames is None else
                                            frames['after' if behind else 'main'],
                                            link_free if behind else None)
                if burst.stop is not None and burst.stop.resets_core:
                    # records still waiting for their frame are lost with the record crossing
                    kept = [group for group in groups if group[2] < burst.stop.ps]
                    lost = sum(group[1] - group[0] for group in groups[len(kept):])
                    if lost:
                        self.adopt('farm', 'burst %d: %d records lost in the %s'
                                   % (burst.number, lost, burst.stop.kind.replace('_', ' ')))
                    groups = kept
                for first, stop, close_ps in groups:
                    start = self.phy_free_at(5, max(close_ps, link_free))
                    chosen = part[first:stop]
                    records = [item['data'] if isinstance(item, spying.SpyRecord)
                               else data[(id(item.table), item.index)] for item in chosen]
                    frame = formats.farm_frame(records, False, frame_seq, burst.number,
                                               *self.farm_address(start))
                    link_free = start + (PREAMBLE + len(frame) + GAP) * BYTE_PS
                    self.out.tx[5].append(dict(ps=int(start), data=frame, burst=burst.number))
                    frame_seq += 1
                    last_ps = max(last_ps, link_free)
                    # count each trigger record as its last byte leaves and the frame at its end
                    count = self.count_behind if behind else self.count_local
                    for k, item in enumerate(chosen):
                        item['freed_ps'] = start
                        if not isinstance(item, spying.SpyRecord):
                            count(burst, start + (PREAMBLE + FARM_HEADER_BYTES
                                                  + formats.RECORD_BYTES * (k + 1))
                                  * BYTE_PS - credit.FREE_LEAD_PS, registers.SC_FARM_RECORDS)
                    count(burst, start + (PREAMBLE + len(frame)) * BYTE_PS,
                          registers.SC_FARM_FRAMES)
        for items in waiting.values():
            for item in items:
                self.count_now(*item)

    def release_times(self, table, sent):
        release = table.arrays['outcome_ps'][sent] + self.ticks(CONFIRM_TICKS + FARM_LATENCY_TICKS)
        # a builder that falls behind the outcomes releases its records later
        built = table.arrays['built_ps'][sent] - self.ticks(BUILD_RELEASE_TICKS)
        return np.where(np.isfinite(built), np.fmax(release, built), release)

    def next_burst_release(self, burst):
        # the first release of a trigger record of the next burst, which closes
        # the open frame of this one
        if burst.index + 1 >= len(self.out.bursts):
            return np.inf
        times = [self.release_times(table, sent).min()
                 for table, sent in record_runs(self.out.bursts[burst.index + 1].records)]
        return min([float(time) for time in times if np.isfinite(time)] + [np.inf])

    def trigger_split(self, burst):
        # number of the burst's trigger records ahead of its end-of-burst marker
        split = len(burst.records)
        if burst.marker_ps is not None:
            split = sum(1 for trigger in burst.records if not self.behind(trigger))
            if any(self.behind(trigger) for trigger in burst.records[:split]):
                self.differ('farm', 'burst %d: records ahead of the end-of-burst marker follow '
                            'one behind it' % burst.number)
        return split

    def flush_groups(self, records, first, end, not_before=-np.inf, close_by=np.inf):
        # frames by the flush rule, the wait starting no earlier than not_before
        groups = []
        while first < end:
            close = self.flush_close(max(records[first]['release_ps'], not_before))
            close = max(min(close, close_by), records[first]['release_ps'])
            stop = first + 1
            while stop < end and stop - first < formats.RECORDS_PER_FRAME \
                    and records[stop]['release_ps'] <= close:
                stop += 1
            if stop - first == formats.RECORDS_PER_FRAME:
                close = max(records[stop - 1]['release_ps'], not_before)
            groups.append((first, stop, close + self.ticks(FARM_LATENCY_TICKS)))
            first = stop
        return groups

    def count_behind(self, burst, event_ps, index):
        # A farm event behind the end-of-burst marker comes after the copy. It is
        # counted in the burst's scalers after the copy, or in the next burst's
        # once the news of its SOB has reached local_clk and cleared them.
        following = self.out.bursts[burst.index + 1] \
            if burst.index + 1 < len(self.out.bursts) else None
        if following is not None:
            clear_ps = following.sob_ps + self.ticks(LOCAL_FREEZE_TICKS)
            if abs(event_ps - clear_ps) < self.ticks(LOCAL_BAND_TICKS) \
                    and event_ps >= following.sob_ps:
                self.differ('timing', 'burst %d: scaler %02x counts a farm event %.1f ticks from '
                            'the clear at the next SOB' % (burst.number, index,
                                                           (event_ps - clear_ps) / self.tick_ps))
            if event_ps > clear_ps:
                following.counters[index] += 1
                return
        burst.after[index] += 1

    def scaler_series(self, burst, last_ps, link_free, frame_seq, waiting):
        decided = burst.triggers.arrays['outcome_ps']
        if burst.marker_ps is not None:
            decided = decided[~(burst.triggers.arrays['queue_ps'] > burst.marker_ps)]
        decided = decided[np.isfinite(decided)] + self.ticks(CONFIRM_TICKS + MESSAGE_TICKS)
        drained = max([last_ps] + ([float(decided.max())] if len(decided) else []))
        if not burst.flagged:
            burst.copy_ps = max(burst.close_ps, drained + self.ticks(COPY_LATENCY_TICKS))
        else:
            burst.copy_ps = burst.close_ps
        burst.close_ps = burst.copy_ps
        band = self.ticks(COPY_BAND_TICKS)
        for ready_ps, line in burst.after_frames:
            if ready_ps < burst.copy_ps + band:
                self.differ('timing', 'frames.txt:%d reaches the core %.0f ticks from the '
                            'end-of-burst copy, and the model took it as after the copy'
                            % (line, (ready_ps - burst.copy_ps) / self.tick_ps))
        if burst.last_ready_ps is not None and burst.last_ready_ps > burst.copy_ps - band \
                and not burst.flagged and burst.stop is None:
            self.differ('timing', 'burst %d: a frame reaches the core %.0f ticks from the '
                        'end-of-burst copy, and the model took it as before the copy'
                        % (burst.number, (burst.last_ready_ps - burst.copy_ps) / self.tick_ps))
        for item in waiting.pop(burst.index, []):
            time_ps, index = item[:2]
            if registers.SC_PORT5_BASE <= index < registers.SC_MASK_BASE and \
                    abs(time_ps - burst.copy_ps) < band:
                # a copy that waited for the farm path can meet a register frame
                port = 5 + (index - registers.SC_PORT5_BASE) // 8
                self.differ('timing', 'burst %d: a PHY%d frame is counted %.0f ticks from the '
                            'end-of-burst copy' % (burst.number, port,
                                                   (time_ps - burst.copy_ps) / self.tick_ps))
            self.count_now(*item)
        if burst.marker_ps is not None:
            # the core counts a trigger as it leaves, which the model takes as before the copy
            left = burst.triggers.arrays['ps']
            if (left > burst.copy_ps - self.ticks(COPY_BAND_TICKS)).any():
                self.differ('timing', 'burst %d: a trigger leaves the core %.0f ticks from the '
                            'end-of-burst copy' % (burst.number, (float(left.max())
                                                                  - burst.copy_ps)
                                                   / self.tick_ps))
        burst.bank = burst.counters.copy()
        burst.bank[registers.SC_SNAPSHOT_BURST] = burst.number
        burst.bank[registers.SC_SNAPSHOT_NUMBER] = sum(
            1 for b in self.out.bursts if b.bank is not None) + \
            self.snapshots.complete_before(burst.copy_ps)

        # send the whole bank, 0x00 to 0xFF, padded with zero to whole records
        count = -(-registers.BANK_WORDS // formats.SCALERS_PER_RECORD)
        scalers = [int(v) & MASK32 for v in burst.bank] + [0] * (
            count * formats.SCALERS_PER_RECORD - registers.BANK_WORDS)
        series = [formats.scaler_record(k, count, burst.number,
                                        k * formats.SCALERS_PER_RECORD,
                                        scalers[k * formats.SCALERS_PER_RECORD:
                                                (k + 1) * formats.SCALERS_PER_RECORD],
                                        burst.flagged, burst.loss_ps is not None)
                  for k in range(count)]
        start = self.phy_free_at(5, max(burst.copy_ps + self.ticks(FARM_LATENCY_TICKS),
                                        link_free))
        for first in range(0, count, formats.RECORDS_PER_FRAME):
            part = series[first:first + formats.RECORDS_PER_FRAME]
            last = first + formats.RECORDS_PER_FRAME >= count
            data = formats.farm_frame(part, last, frame_seq, burst.number,
                                      *self.farm_address(start))
            self.out.tx[5].append(dict(ps=int(start), data=data, burst=burst.number))
            self.count(start, registers.SC_FARM_FRAMES)
            start += (PREAMBLE + len(data) + GAP) * BYTE_PS
            frame_seq += 1
        return start, frame_seq

    def builder_order(self, burst, frames):
        # Trigger and spy records of a burst in the order in which the builder
        # wrote them. The farm frames show it, and the takes that the trace
        # gives must agree with it.
        triggers = list(burst.records)
        spies = self.spy.burst_records(burst)
        items = []
        if frames is not None:
            for frame in frames['main'] + frames['after']:
                for record in frame['records']:
                    if record[0] == 0x01 and triggers:
                        items.append(triggers.pop(0))
                    elif record[0] == 0x03 and spies:
                        items.append(spies.pop(0))
        index = 0
        for view in triggers:
            cycle = self.spy.take_cycle(view)
            if cycle is not None:
                while index < len(spies) and spies[index]['cycle'] < cycle:
                    items.append(spies[index])
                    index += 1
            items.append(view)
        items += spies[index:]

        # check the order against the cycles of the takes
        last = None
        for item in items:
            spy_record = isinstance(item, spying.SpyRecord)
            cycle = item['cycle'] if spy_record else self.spy.take_cycle(item)
            if cycle is None:
                continue
            if last is not None and cycle < last[0]:
                self.differ('farm', 'burst %d: a %s taken at %d ps follows a %s taken at %d ps'
                            % (burst.number, 'spy record' if spy_record else 'trigger record',
                               self.spy.ps_of(cycle), last[1], self.spy.ps_of(last[0])))
            last = (cycle, 'spy record' if spy_record else 'trigger record')
        return items

    def burst_frames(self, burst, actual):
        # the burst's frames on the wire before its scaler series, the series, and after it
        if actual is None:
            return None
        mine = [f for f in actual if f['burst'] == burst.number & 0xFFFF and f['records']
                and f['ps'] >= burst.sob_ps and not (burst.lost and f['ps'] >= burst.stop.ps)]
        series = [k for k, f in enumerate(mine) if f['records'][0][0] == 0x02]
        end = series[-1] + 1 if series else len(mine)
        return dict(main=[f for f in mine[:series[0] if series else end]
                          if f['records'][0][0] != 0x02],
                    after=[f for f in mine[end:] if f['records'][0][0] != 0x02],
                    series=[mine[k] for k in series])

    # Records written after the end-of-burst marker follow the scaler series.
    # A trigger record is behind the marker when its trigger met the queue
    # after it. For spy records, with an end-of-burst series they are the spy
    # records after it, and otherwise the wire shows how many there are.
    def marker_split(self, burst, items, frames):
        self.trigger_split(burst)
        spies = [item for item in items if isinstance(item, spying.SpyRecord)]
        ends = [k for k, item in enumerate(spies) if item['end_of_burst']]
        if frames is not None and frames['series']:
            count = sum(1 for f in frames['after'] for r in f['records'] if r[0] == 0x03)
        elif ends:
            count = len(spies) - ends[-1] - 1
        elif burst.close_ps is not None:
            count = sum(1 for item in spies if item['ps'] >= burst.close_ps)
        else:
            count = 0
        count = min(count, len(spies))
        later = spies[len(spies) - count:]
        if ends and later and ends[-1] >= len(spies) - count:
            self.differ('farm', 'burst %d: an end-of-burst spy record follows the scaler series'
                        % burst.number)
        for item in later:
            item['after_marker'] = True
        if later:
            self.adopt('farm', 'burst %d: %d spy records written after the end-of-burst marker'
                       % (burst.number, len(later)))

        # Trigger and spy records behind the marker keep their builder order. Only
        # the wire gives that order in full, so the checks need it.
        late = [item.get('after_marker') is True if isinstance(item, spying.SpyRecord)
                else self.behind(item) for item in items]
        if frames is not None:
            sent = sum(f['count'] for f in frames['main'])
            if any(late[:sent]):
                self.differ('farm', 'burst %d: a record behind the end-of-burst marker leaves '
                            'ahead of the scaler series' % burst.number)
            if any(late[k] and not late[k + 1] for k in range(len(late) - 1)):
                self.differ('farm', 'burst %d: records ahead of the end-of-burst marker follow '
                            'one behind it' % burst.number)
        return ([item for item, behind in zip(items, late) if not behind],
                [item for item, behind in zip(items, late) if behind])

    # Records behind the end-of-burst marker start their wait no earlier than
    # not_before, the end of the scaler series. Their frame closes at the
    # latest when the first record of the next burst reaches the packetizer.
    def group_records(self, burst, records, frames, not_before=None):
        groups = []
        if frames is None:
            if not_before is None:
                return self.flush_groups(records, 0, len(records))
            return self.flush_groups(records, 0, len(records), not_before,
                                     self.next_burst_release(burst))

        # adopt the grouping seen on the wire after checking the flush rule
        first = 0
        band = self.ticks(FARM_BAND_TICKS)
        for frame in frames:
            stop = first + frame['count']
            if stop > len(records):
                self.differ('farm', 'tx5.txt:%d: %d records beyond the %d expected'
                            % (frame['line'], stop - len(records), len(records)))
                stop = len(records)
            if first == stop:
                break
            # a record behind the end of a burst starts its wait when that burst's
            # scaler frames have left
            previous, series = self.port5_before(frame['ps'])
            oldest = records[first]['release_ps']
            if not_before is not None and series:
                oldest = max(oldest, previous)
            if stop - first == formats.RECORDS_PER_FRAME:
                close = records[stop - 1]['release_ps']
            else:
                # take the earlier close where a commit near it changes FARM_FLUSH
                close = min(self.flush_close(oldest, edge) for edge in ('early', 'late'))
                if stop < len(records) and records[stop]['release_ps'] < close - band:
                    self.differ('farm', 'tx5.txt:%d: record %d was ready before the frame '
                                'closed but left in a later frame' % (frame['line'], stop))
            # the end of the burst and its marker close the last frame early
            if frame['ps'] < close - band and stop < len(records):
                self.differ('farm', 'tx5.txt:%d: frame left %.0f ticks before its flush rule'
                            ' allows' % (frame['line'], (close - frame['ps']) / self.tick_ps))
            if any(r['release_ps'] > frame['ps'] + band for r in records[first:stop]):
                self.differ('farm', 'tx5.txt:%d: frame holds a record released after it left'
                            % frame['line'])
            # nor later than its rule once the link is free
            if stop - first == formats.RECORDS_PER_FRAME:
                due = max(close, previous)
            else:
                begin = max(oldest, previous) if series else oldest
                due = max([self.flush_close(begin, edge) for edge in ('early', 'late')]
                          + [previous])
            due = self.phy_free_at(5, due)
            if frame['ps'] > due + self.ticks(FARM_LATE_TICKS):
                self.differ('farm', 'tx5.txt:%d: frame left %.0f ticks after its rule allows'
                            % (frame['line'], (frame['ps'] - due) / self.tick_ps))
            groups.append((first, stop, frame['ps']))
            first = stop
        if first < len(records):
            # records that the RTL had not sent, in frames of the flush rule
            if burst.stop is None or not burst.stop.resets_core:
                self.differ('farm', 'burst %d: %d records never left PHY5'
                            % (burst.number, len(records) - first))
            while first < len(records):
                stop = min(first + formats.RECORDS_PER_FRAME, len(records))
                groups.append((first, stop, self.flush_close(records[first]['release_ps'])))
                first = stop
        return groups

    # serve register requests in order of arrival
    def serve_requests(self):
        state = self.register_state(0.0)
        resets = [times['stop'].ps for times in self.base_resets]
        for item in self.requests:
            if item['kind'] == 'dropped':
                continue
            payload = item['payload']
            done_ps = item['done_ps']

            # a base reset returns every register to its reset value and drops a request in service
            while resets and resets[0] <= item['end_ps']:
                state = self.register_state(resets.pop(0))
            if resets and resets[0] <= done_ps + self.ticks(REPLY_LATENCY_TICKS):
                self.differ('timing', 'frames.txt:%d: request in service at the base reset'
                            % item['line'])
                continue
            if len(payload) < 6:
                self.differ('register', 'frames.txt:%d: request shorter than its header'
                            % item['line'])
                continue
            status, words = self.check_request(payload)
            address = struct.unpack('>H', payload[4:6])[0]
            data = []
            if status == 0 and payload[2] == formats.OPCODE_WRITE:
                for offset, word in enumerate(words):
                    self.write_word(address + offset, word, done_ps, state, item)
            elif status == 0:
                data = [self.read_word(address + offset, done_ps, state)
                        for offset in range(payload[3])]
            response = formats.register_response(payload[:6], status, data, item['src_mac'],
                                                 item['src_ip'], item['src_port'])
            # requests are served in order, so one that came before the write
            # of PHY_RESET is answered before the write takes the PHY
            window = self.phy_window(6, done_ps)
            sent_ps = done_ps if window is not None and item['end_ps'] < window[0] else \
                self.phy_free_at(6, done_ps)
            if sent_ps == float('inf'):
                self.adopt('frames', 'frames.txt:%d: response held by PHY_RESET of PHY6 to the end'
                           % item['line'])
                continue
            sent_ps = int(sent_ps)
            self.out.responses.append(dict(ps=sent_ps, data=response, request=item['line']))
            self.out.tx[6].append(dict(ps=sent_ps, data=response))

    def write_word(self, address, word, time_ps, state, item=None):
        if address in registers.CONFIG_ADDRESSES:
            state['shadow'][address] = word & registers.field_mask(address)
        elif address == registers.REG_CONTROL:
            if word >> registers.CONTROL_COMMIT & 1:
                refused = registers.first_refused(state['shadow'])
                if refused is None:
                    state['committed'] = dict(state['shadow'])
                    state['commit_count'] += 1
                    state['config_error'] = False
                else:
                    state['error_address'] = refused
                    state['config_error'] = True
            if word >> registers.CONTROL_CLEAR_STICKY & 1:
                state['config_error'] = False
                state['cleared'].append(time_ps)
        elif address == registers.REG_PHY_RESET:
            state['phy_reset'] = word & 0x7F
        elif address == registers.REG_MDIO_CMD:
            state['mdio_command'] = word
            frame = item['mdio']
            if any(frame['start_ps'] - self.ticks(BASE_BAND_TICKS) <= times['stop'].ps
                   <= frame['end_ps'] + self.ticks(BASE_BAND_TICKS)
                   for times in self.base_resets):
                self.differ('unmodelled', 'MDIO frame from %d ps cut by a base reset'
                            % frame['first_ps'])

    def read_word(self, address, time_ps, state):
        if address in registers.CONFIG_ADDRESSES:
            return state['shadow'][address]
        if address - registers.REG_COMMITTED in registers.CONFIG_ADDRESSES:
            return state['committed'][address - registers.REG_COMMITTED]
        if registers.REG_SCALER_REQ <= address < registers.REG_SCALER_REQ + registers.BANK_WORDS:
            return self.snapshots.read(address - registers.REG_SCALER_REQ, time_ps)
        if registers.REG_SCALER_EOB <= address < registers.REG_SCALER_EOB + registers.BANK_WORDS:
            bank = None
            for burst in self.out.bursts:
                if burst.copy_ps is None:
                    continue
                if abs(burst.copy_ps - time_ps) < self.ticks(COPY_BAND_TICKS):
                    self.differ('timing', 'bank read at %d ps within the band of the copy'
                                % time_ps)
                if burst.copy_ps <= time_ps:
                    bank = burst.bank
            return 0 if bank is None else int(bank[address - registers.REG_SCALER_EOB]) & MASK32
        fixed = {registers.REG_ID: registers.ID_WORD,
                 registers.REG_VERSION: VERSION_WORD | (0x0B if self.variant == 'B' else 0x0A),
                 registers.REG_COMMIT_COUNT: state['commit_count'],
                 registers.REG_COMMIT_ERROR: state['error_address'],
                 registers.REG_PHY_RESET: state['phy_reset'],
                 registers.REG_MDIO_CMD: state['mdio_command'],
                 registers.REG_CONTROL: 0, registers.REG_DOMAIN_RESET: 0}
        if address in fixed:
            return fixed[address]
        if address == registers.REG_BURST:
            burst = self.burst_at(time_ps)
            return 0 if burst is None or burst.sob_ps < state['since'] else burst.number
        if address == registers.REG_STATUS:
            return self.read_status(time_ps, state)
        if address == registers.REG_MDIO_STATUS:
            return self.read_mdio_status(time_ps, state)
        self.differ('unmodelled', 'read of %04x at %d ps' % (address, time_ps))
        return 0

    @staticmethod
    def register_state(since_ps):
        return dict(shadow=registers.default_words(), committed=registers.default_words(),
                    commit_count=0, error_address=0, phy_reset=0, mdio_command=0,
                    config_error=False, cleared=[], since=since_ps)

    # MDIO_STATUS shows the bus of the last command, busy from the start of
    # its frame to the falling MDC edge after the last bit, and the data of
    # the last read on that bus, which shifts in during bits 48 to 63.
    def read_mdio_status(self, time_ps, state):
        bus = state['mdio_command'] >> 27 & 1
        band = self.ticks(COPY_BAND_TICKS)
        if any(abs(edge - time_ps) < band for edge in self.buses.edges(bus)) or \
                self.buses.shifting(bus, time_ps):
            self.differ('timing', 'MDIO_STATUS read at %d ps within %d ticks of a change on bus %d'
                        % (time_ps, COPY_BAND_TICKS, bus))
        data = self.buses.read_data(bus, state['since'], time_ps)
        return int(self.buses.busy(bus, time_ps)) << 16 | data

    def ttc_lock_edges(self):
        # lock changes of the TTC PLL model: lost 16 periods after a stop, back 64 after a start
        edges = [(self.ticks(LOCK_RETURN_TICKS), True)]
        for time_ps, kind, _ in self.stim.events:
            if kind == 'TTC_STOP':
                edges.append((time_ps + self.ticks(LOCK_LOSS_TICKS), False))
            elif kind == 'TTC_START':
                edges.append((time_ps + self.ticks(LOCK_RETURN_TICKS), True))
        return edges

    def read_status(self, time_ps, state):
        # Each flag is taken with the times at which it can change, and a read
        # too close to one of them is reported instead of guessed.
        since = state['since']
        bursts = [b for b in self.out.bursts if since < b.sob_ps <= time_ps]
        last = bursts[-1] if bursts else None
        stops_after = [stop for stop in self.stops if last is not None
                       and last.sob_ps < stop.ps <= time_ps]
        flags, changes = {}, []

        edges = self.ttc_lock_edges()
        locked = [value for edge, value in edges if edge <= time_ps]
        flags['ttc_lock'] = bool(locked and locked[-1])
        changes += [edge for edge, _ in edges]

        # the loss flag is set from the (base) reset until the TTC clock has settled
        lost_from = [since] + [t + self.ticks(LOCK_LOSS_TICKS) for t, k, _ in self.stim.events
                               if k == 'TTC_STOP']
        cleared = [t for t in state['cleared'] if t <= time_ps]
        flags['ttc_lost'] = not cleared or any(cleared[-1] < t <= time_ps for t in lost_from)
        changes += cleared

        flags['core_running'] = last is not None and not stops_after
        flags['in_burst'] = last is not None and (last.eob_ps is None or last.eob_ps > time_ps) \
            and not any(stop.resets_core for stop in stops_after)
        if last is not None:
            changes += [last.sob_ps] + [stop.ps for stop in stops_after]
            if last.eob_ps is not None:
                changes.append(last.eob_ps)

        # CONFIG_PENDING compares COMMIT_COUNT with the copy taken at the last SOB
        taken = last.taken if last is not None else 0
        pending = [c['ps'] for c in self.commits if not c['errors'] and since < c['ps'] <= time_ps]
        flags['config_pending'] = len(pending) & 0xFFFF != taken & 0xFFFF
        changes += pending
        flags['config_error'] = state['config_error']
        flags['snapshot_busy'] = self.snapshots.busy(time_ps)
        changes += [edge for snap in self.snapshots.requests for edge in (snap['ps'], snap['done_ps'])]

        copies = [b for b in self.out.bursts if b.copy_ps is not None and since < b.copy_ps
                  and not b.lost]
        done = [b for b in copies if b.copy_ps <= time_ps]
        flags['eob_bank_valid'] = bool(done)
        flags['sob_without_eob'] = any(b.flagged and (not cleared or b.copy_ps > cleared[-1])
                                       for b in done)
        changes += [b.copy_ps for b in copies]

        near = [edge for edge in changes if abs(edge - time_ps) < self.ticks(COPY_BAND_TICKS)]
        if near:
            self.differ('timing', 'STATUS read at %d ps within %d ticks of a change of its flags'
                        % (time_ps, COPY_BAND_TICKS))
        return stops.status_word(flags)

    def answer_arp(self):
        for item in self.received:
            if item['kind'] != 'arp':
                continue
            arp = item['arp']
            reply = formats.arp_reply(item['port'], arp['sender_mac'], arp['sender_ip'])
            ps = self.phy_free_at(item['port'], item['end_ps'] + self.ticks(REPLY_LATENCY_TICKS))
            if ps == float('inf'):
                # A reply due as PHY_RESET holds the port for good may have left
                # before the PHY went into reset, which the wire tells.
                sent = [frame['ps'] for frame in self.outputs.tx[item['port']]
                        if frame['ps'] >= item['end_ps'] and frame['data'] == reply] \
                    if self.outputs is not None else []
                if not sent:
                    self.adopt('frames', 'frames.txt:%d: ARP reply held by PHY_RESET to the end'
                               % item['line'])
                    continue
                ps = sent[0]
                self.adopt('frames', 'frames.txt:%d: ARP reply sent at %d ps as PHY_RESET took '
                           'port %d' % (item['line'], ps, item['port']))
            ps = int(ps)
            self.out.arp_replies.append(dict(port=item['port'], ps=ps, data=reply))
            self.out.tx[item['port']].append(dict(ps=ps, data=reply))

    # the model on the stimulus cut at a time, for the counts up to it
    def cut_run(self, cut_ps):
        run = Model(snapshots.Truncated(self.stim, cut_ps), self.variant, self.trace,
                    self.outputs, self.trace_kinds)
        run.nested = True
        run.cutoff_ps = cut_ps
        return run.run()

    def run(self):
        self.receive()
        self.find_commits()
        self.find_bursts()
        self.unpack()
        self.decide()
        self.trigger_core()
        self.trigger_path()
        self.check_lost_ticks()
        if self.nested:
            return self
        self.serve_requests()
        self.out.mdio = self.buses.frames
        self.answer_arp()
        for burst in self.out.bursts:
            self.out.trace.append((int(burst.sob_ps), 'SOB %x %x' % (SOB_OFFSET,
                                                                     burst.taken & 0xFFFF)))
            if burst.eob_ps is not None:
                self.out.trace.append((int(burst.eob_ps), 'EOB %x' % (burst.eob_now & MASK32)))
        if self.outputs is not None:
            self.compare()
        return self.out

    # compare every output with the prediction
    def compare(self):
        outputs = self.outputs
        for line in outputs.errors:
            self.differ('testbench', line)
        if not outputs.result[0].startswith('PASS'):
            self.differ('testbench', 'result.txt: ' + ' / '.join(outputs.result))

        # compare TTC messages
        expected = self.out.ttc
        if len(outputs.ttc) != len(expected):
            self.differ('ttc', '%d messages, model %d' % (len(outputs.ttc), len(expected)))
        for got, want in zip(outputs.ttc, expected):
            if got[1:4] != want[1:4]:
                self.differ('ttc', 'ttc.txt:%d: %02x %02x %08x, model %02x %02x %08x'
                            % ((got[4],) + got[1:4] + want[1:4]))
            else:
                self.agree('ttc')

        self.compare_mdio()
        self.check_commit_responses()

        # compare farm frames, register responses and ARP replies, each kind in order
        for port in range(7):
            self.compare_kind(port, 'udp', outputs.tx[port],
                              [i for i in self.out.tx[port] if not is_arp(i['data'])])
            self.compare_kind(port, 'arp', outputs.tx[port],
                              [i for i in self.out.tx[port] if is_arp(i['data'])])

    # compare every MDIO frame bit by bit and its length in MDC periods
    def compare_mdio(self):
        for bus in (0, 1):
            actual = [line for line in self.outputs.mdio if line['bus'] == bus]
            expected = [frame for frame in self.out.mdio if frame['bus'] == bus]
            if len(actual) != len(expected):
                self.differ('mdio.txt', 'bus %d carries %d frames, model %d'
                            % (bus, len(actual), len(expected)))
            for got, want in zip(actual, expected):
                if got['bits'] != want['bits']:
                    first = next((k for k in range(min(len(got['bits']), len(want['bits'])))
                                  if got['bits'][k] != want['bits'][k]), None)
                    where = 'first difference at bit %d' % first if first is not None else \
                        'the model has %d bits' % len(want['bits'])
                    self.differ('mdio.txt', 'line %d: %d bits %s, model %s, %s'
                                % (got['line'], len(got['bits']), got['bits'], want['bits'],
                                   where))
                    continue
                span = got['last_ps'] - got['first_ps']
                if abs(span - (mdio.FRAME_BITS - 1) * self.buses.period_ps) > 1:
                    self.differ('mdio.txt', 'line %d: %d ps from the first to the last MDC edge, '
                                'model %d' % (got['line'], span,
                                              (mdio.FRAME_BITS - 1) * self.buses.period_ps))
                else:
                    self.agree('mdio.txt')

    def compare_kind(self, port, kind, actual, expected):
        actual = [i for i in actual if is_arp(i['data']) == (kind == 'arp')]
        expected = sorted(expected, key=lambda i: i['ps'])
        name = 'tx%d.txt' % port
        if len(actual) != len(expected):
            self.differ(name, '%d %s frames, model %d' % (len(actual), kind, len(expected)))
        for got, want in zip(actual, expected):
            if got['data'] != want['data']:
                self.differ(name, 'line %d: %s' % (got['line'], describe(got['data'],
                                                                           want['data'])))
            else:
                self.agree(name)
            if kind == 'arp' or port == 6:
                delay = (got['ps'] - want['ps']) / self.tick_ps
                if delay < -REPLY_LATENCY_TICKS or delay > REPLY_TIMEOUT_TICKS:
                    self.differ(name, 'line %d: sent %.0f ticks from the estimate'
                                % (got['line'], delay))


def is_arp(data):
    return len(data) >= 14 and data[12:14] == b'\x08\x06'


def describe(got, want):
    if len(got) != len(want):
        return '%d bytes, model %d' % (len(got), len(want))
    first = next(i for i in range(len(got)) if got[i] != want[i])
    if len(got) > 58 and got[42:44] == b'\x4c\x30' and first >= 50:
        record = (first - 50) // formats.RECORD_BYTES
        offset = 50 + record * formats.RECORD_BYTES
        try:
            a = formats.parse_record(got[offset:offset + formats.RECORD_BYTES])
            b = formats.parse_record(want[offset:offset + formats.RECORD_BYTES])
            fields = [k for k in a if a[k] != b.get(k)]
            return 'record %d differs in %s: %s, model %s' % (
                record, ', '.join(fields), [a[k] for k in fields], [b[k] for k in fields])
        except ValueError:
            pass
    return 'first difference at byte %d: %s, model %s' % (
        first, got[first:first + 8].hex(), want[first:first + 8].hex())


def run(stim_dir, variant, trace_path=None, out_dir=None, trace_kinds=None):
    stim = load_stimulus(stim_dir)
    trace = load_trace(trace_path) if trace_path else None
    outputs = load_outputs(out_dir) if out_dir else None
    return Model(stim, variant, trace, outputs, trace_kinds).run()

#!/usr/bin/env python3
# Top-level case runner

import argparse
import concurrent.futures
import glob
import os
import shutil
import struct
import subprocess
import sys
import time

import yaml

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL_PATH = os.path.join(ROOT, 'model')
CASES = os.path.join(ROOT, 'tests', 'cases')
BUILD = os.path.join(ROOT, 'build', 'tb')

# register map and scaler layout of the specification
UDP_PORT_CONTROL = 0x4C31
UDP_PORT_DATA = 0x4C30
OPCODE_READ_RESPONSE = 0x81
REG_SCALER_REQ = 0x1000
REG_SCALER_EOB = 0x2000
BANK_WORDS = 0x100
SCALERS_READ = list(range(0xA0)) + [0xFE, 0xFF]
SC_PRIM_ACCEPTED = 7
SC_PRIM_COLLISION = 10
SC_PRIM_SWEPT = 11
SC_FRAMES_DROPPED = 2
SC_PRIM_RECEIVED = 5
SC_PRIM_NULL = 6
SC_PRIM_LATE = 8
SC_PRIM_FUTURE = 9
SC_SPY_QUEUED = 13
SC_SPY_REFUSED = 14
SC_MASK_BASE = 0x60
SC_CONTROL_PRIMITIVES = 0x80
SC_CONTROL_TRIGGERS = 0x81
SC_CANDIDATES = 0x82
SC_JOINS = 0x83
SC_TRIGGERS = 0x84
SC_CANDIDATE_OVERFLOW = 0x8F
SC_DROPS = (0x85, 0x86, 0x87)
SC_TTC_SENT = 0x88
SC_OUTCOMES = (0x88, 0x89, 0x8A, 0x8B, 0x8C)
SC_FARM_RECORDS = 0x8D
SC_TTC_LOSS_EVENTS = 0x90
SC_SPY_RECORDS = 0x94
SC_SPY_DISCARDED = 0x95
SC_SNAPSHOT_BURST = 0xFE
RECORD_BYTES = 96
RECORD_TRIGGER = 0x01
RECORD_SCALERS = 0x02
RECORD_SPY = 0x03
SCALERS_PER_RECORD = 20
FLAG_SOB_WITHOUT_EOB = 0x01
FLAG_TTC_LOSS = 0x02
FLAG_COPY_TIMEOUT = 0x04
FLAG_SPY_END = 0x10
SPY_ENTRY_BYTES = 10

TICK_PS = 25000
BYTE_PS = 8000
PREAMBLE_BYTES = 8
GAP_BYTES = 12
LATENCY_LIMIT_PS = 1000 * 1000000
TTC_MESSAGE_TICKS = 3

STEP_TIMEOUT_S = 600
SIM_TIMEOUT_S = 900


class Log:
    def __init__(self, prefix, live=False):
        self.prefix = prefix
        self.live = live
        self.lines = []
        self.scalers = set()

    def step(self, text):
        line = '%s %s' % (self.prefix, text)
        self.lines.append(line)
        if self.live:
            print(line, flush=True)

    def text(self):
        return '\n'.join(self.lines)


def model_env():
    env = dict(os.environ)
    env['PYTHONPATH'] = MODEL_PATH + os.pathsep + env.get('PYTHONPATH', '')
    return env


def run_logged(command, log_path, timeout, env=None):
    with open(log_path, 'w') as log:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            return result.returncode
        except subprocess.TimeoutExpired:
            log.write('\nrun_case: time-out after %d s\n' % timeout)
            return None


def tail(path, count=5):
    try:
        with open(path) as handle:
            return [line.rstrip('\n') for line in handle.readlines()[-count:]]
    except OSError:
        return []


# The generator's own reader refuses keys it does not know, so that a case
# never loses a fault or event silently.
def load_case(path):
    if MODEL_PATH not in sys.path:
        sys.path.insert(0, MODEL_PATH)
    from l0tp.generator import load_case as read_case
    return read_case(path)


def case_variants(case):
    chosen = str(case.get('variant', 'both'))
    if chosen == 'both':
        return ['A', 'B']
    if chosen in ('A', 'B'):
        return [chosen]
    raise ValueError('variant must be A, B or both, not %s' % chosen)


def model_dir(variant, options):
    suffix = ('_cov' if options.coverage else '') + ('_waves' if options.waves else '')
    return os.path.join(BUILD, variant + suffix)


def build(variant, options, log):
    log_path = model_dir(variant, options) + '.log'
    os.makedirs(BUILD, exist_ok=True)
    start = time.time()
    status = run_logged(['make', '--no-print-directory', '-f', 'tb/Makefile', 'VARIANT=' + variant,
                         'JOBS=%d' % options.jobs_build, 'COVERAGE=%d' % options.coverage,
                         'WAVES=%d' % options.waves], log_path, 3600)
    if status != 0:
        log.step('build: FAIL, see %s' % log_path)
        for line in tail(log_path):
            log.step('  ' + line)
        return False
    log.step('build: %s ready (%.0f s)' % (os.path.relpath(model_dir(variant, options), ROOT),
                                           time.time() - start))
    return True


# Decode one line of a tx file into the UDP payload, or None when the frame
# is not IPv4 and UDP from the given source port.
def udp_payload(data, source_port):
    if len(data) < 46 or data[12:14] != b'\x08\x00' or data[14] != 0x45 or data[23] != 17:
        return None
    if struct.unpack('>H', data[34:36])[0] != source_port:
        return None
    length = struct.unpack('>H', data[38:40])[0]
    return data[42:42 + length - 8]


def tx_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0].isdigit():
                lines.append((int(fields[0]), bytes.fromhex(fields[1])))
    return lines


def tx_frames(path):
    return [data for _, data in tx_lines(path)]


# Check each response that the case expects (stim/register_checks.txt):
# exactly one response to the request, with its status and, for a read, its
# words.
def check_register_responses(stim, out):
    wanted = []
    with open(os.path.join(stim, 'register_checks.txt')) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 5:
                raise ValueError('register_checks.txt:%d: cannot parse "%s"' % (number, line.strip()))
            wanted.append((int(fields[0]), int(fields[1], 16), int(fields[2], 16), int(fields[3]),
                           int(fields[4]), [int(word, 16) for word in fields[5:]]))
    responses = {}
    for time_ps, data in tx_lines(os.path.join(out, 'tx6.txt')):
        payload = udp_payload(data, UDP_PORT_CONTROL)
        if payload is not None and len(payload) >= 8:
            key = (struct.unpack('>H', payload[0:2])[0], payload[2])
            responses.setdefault(key, []).append((time_ps, payload))
    ok, lines = True, []
    for seq, opcode, address, count, status, words in wanted:
        name = 'request %d (%s of %d words at %04x)' % (seq, 'read' if opcode == OPCODE_READ_RESPONSE
                                                        else 'write', count, address)
        found = responses.get((seq, opcode), [])
        if len(found) != 1:
            ok = False
            lines.append('%s: %d responses, 1 expected' % (name, len(found)))
            continue
        time_ps, payload = found[0]
        if payload[6] != status:
            ok = False
            lines.append('%s: status %d at %d ps, %d expected' % (name, payload[6], time_ps, status))
            continue
        got = [struct.unpack('>I', payload[8 + 4 * k:12 + 4 * k])[0]
               for k in range(min(len(words), (len(payload) - 8) // 4))]
        wrong = [k for k in range(len(words)) if k >= len(got) or got[k] != words[k]]
        if wrong:
            ok = False
            shown = ', '.join('%04x reads %s, not %08x' % (address + k, '%08x' % got[k] if k < len(got)
                                                          else 'nothing', words[k]) for k in wrong[:4])
            lines.append('%s: %d of %d words differ: %s' % (name, len(wrong), len(words), shown))
            continue
        lines.append('%s: status %d at %d ps%s' % (name, status, time_ps,
                                                    ', %d words as expected' % len(words) if words else ''))
    return ok, lines


# Scaler sets from register reads of the end-of-burst bank, or of the
# request bank. A read that starts at index 0 begins a new set.
def bank_readbacks(out_dir, bank=REG_SCALER_EOB, name='register read-back'):
    sets = []
    for data in tx_frames(os.path.join(out_dir, 'tx6.txt')):
        payload = udp_payload(data, UDP_PORT_CONTROL)
        if payload is None or len(payload) < 8:
            continue
        opcode, count = payload[2], payload[3]
        address = struct.unpack('>H', payload[4:6])[0]
        status = payload[6]
        if opcode != OPCODE_READ_RESPONSE or status != 0:
            continue
        if not bank <= address < bank + BANK_WORDS:
            continue
        first = address - bank
        if first == 0 or not sets:
            sets.append(dict(source='%s %d' % (name, len(sets) + 1), scalers={}, flags=0))
        for index in range(count):
            offset = 8 + 4 * index
            if offset + 4 <= len(payload):
                sets[-1]['scalers'][first + index] = struct.unpack('>I', payload[offset:offset + 4])[0]
    for item in sets:
        if item['scalers'].get(SC_TTC_LOSS_EVENTS, 0):
            item['flags'] |= FLAG_TTC_LOSS
    return sets


# Scaler sets from the scaler records that follow a burst on the farm port.
def farm_scaler_sets(out_dir):
    sets = []
    for data in tx_frames(os.path.join(out_dir, 'tx5.txt')):
        payload = udp_payload(data, UDP_PORT_DATA)
        if payload is None or len(payload) < 8 or payload[0:2] != b'\x4c\x30':
            continue
        for number in range(payload[2]):
            record = payload[8 + RECORD_BYTES * number:8 + RECORD_BYTES * (number + 1)]
            if len(record) < RECORD_BYTES or record[0] != RECORD_SCALERS:
                continue
            index, burst, first = struct.unpack('>H', record[2:4])[0], \
                struct.unpack('>H', record[6:8])[0], struct.unpack('>H', record[8:10])[0]
            if index == 0 or not sets:
                sets.append(dict(source='farm scaler records of burst %d' % burst, scalers={},
                                 flags=0, burst=burst))
            sets[-1]['flags'] |= record[1]
            for k in range(SCALERS_PER_RECORD):
                sets[-1]['scalers'][first + k] = struct.unpack('>I', record[16 + 4 * k:20 + 4 * k])[0]
    return sets


# Conservation rules of one scaler set, each as (name, left, right). A clean
# burst must meet every rule with equality. A burst flagged for TTC loss or
# for an SOB without EOB lost work to a reset, so there the left side may
# only be the larger.
def conservation_rules(scalers):
    rules = []
    for stream in range(5):
        base = 16 * stream
        accepted = scalers[base + SC_PRIM_ACCEPTED]
        rules.append(('stream %d accepted = swept + collisions' % stream, accepted,
                      scalers[base + SC_PRIM_SWEPT] + scalers[base + SC_PRIM_COLLISION]))
        rules.append(('stream %d received = null + accepted + late + future' % stream,
                      scalers[base + SC_PRIM_RECEIVED],
                      scalers[base + SC_PRIM_NULL] + accepted + scalers[base + SC_PRIM_LATE]
                      + scalers[base + SC_PRIM_FUTURE]))
    for mask in range(16):
        rules.append(('mask %d fired >= triggered' % mask, scalers[SC_MASK_BASE + 2 * mask],
                      scalers[SC_MASK_BASE + 2 * mask + 1]))
    rules.append(('control primitives >= control triggers', scalers[SC_CONTROL_PRIMITIVES],
                  scalers[SC_CONTROL_TRIGGERS]))
    # every candidate opens a trigger, joins an open one (variant B) or is lost
    rules.append(('candidates = triggers + joins + lost candidates', scalers[SC_CANDIDATES],
                  scalers[SC_TRIGGERS] + scalers[SC_JOINS] + scalers[SC_CANDIDATE_OVERFLOW]))
    rules.append(('triggers = queue drops + outcomes', scalers[SC_TRIGGERS],
                  sum(scalers[index] for index in SC_DROPS + SC_OUTCOMES)))
    rules.append(('outcomes sent = records sent', scalers[SC_TTC_SENT], scalers[SC_FARM_RECORDS]))
    return rules


CARRIED_RULES = ('outcomes sent = records sent', 'triggers = queue drops + outcomes',
                 'candidates = triggers + joins + lost candidates')


# Trigger records of each burst that left after that burst's scaler records,
# because the queue took their triggers behind the end-of-burst marker. Spy
# records there are left out, because they never count as records sent.
def records_after_series(out_dir):
    late = {}
    closed = set()
    for data in tx_frames(os.path.join(out_dir, 'tx5.txt')):
        payload = udp_payload(data, UDP_PORT_DATA)
        if payload is None or len(payload) < 8 or payload[0:2] != b'\x4c\x30':
            continue
        burst = struct.unpack('>H', payload[6:8])[0]
        for number in range(payload[2]):
            kind = payload[8 + RECORD_BYTES * number]
            if kind == RECORD_SCALERS:
                closed.add(burst)
            elif kind == RECORD_TRIGGER and burst in closed:
                late[burst] = late.get(burst, 0) + 1
    return late


# Apply the rules to every end-of-burst set. Fired and triggered counts and
# the control pair are inequalities in every burst. At least one clean set
# with accepted primitives must be checked.
def check_conservation(out_dir):
    lines = []
    checked = 0
    failed = False
    needed = [16 * stream + k for stream in range(5) for k in (
        SC_PRIM_RECEIVED, SC_PRIM_NULL, SC_PRIM_ACCEPTED, SC_PRIM_LATE, SC_PRIM_FUTURE,
        SC_PRIM_COLLISION, SC_PRIM_SWEPT)]
    needed += list(range(SC_MASK_BASE, SC_MASK_BASE + 32)) + [
        SC_CONTROL_PRIMITIVES, SC_CONTROL_TRIGGERS, SC_CANDIDATES, SC_JOINS, SC_TRIGGERS,
        SC_CANDIDATE_OVERFLOW, SC_FARM_RECORDS]
    needed += list(SC_DROPS + SC_OUTCOMES)
    sets = bank_readbacks(out_dir) + farm_scaler_sets(out_dir)
    carried = any(item['flags'] & FLAG_SOB_WITHOUT_EOB for item in sets)
    late = records_after_series(out_dir)
    for item in sets:
        scalers = item['scalers']
        missing = [index for index in needed if index not in scalers]
        if missing:
            lines.append('%s: scalers %s missing' % (item['source'],
                                                     ', '.join('%02x' % i for i in missing[:8])))
            failed = True
            continue
        flagged = bool(item['flags'] & (FLAG_TTC_LOSS | FLAG_SOB_WITHOUT_EOB))
        broken = []
        for name, left, right in conservation_rules(scalers):
            # A trigger sent before an SOB without EOB can have its record
            # counted after it, and one that leaves the core in the last
            # cycle of the old burst its queue decision, by the
            # specification's rules, so these rules are left to the compare
            # with the model there.
            if carried and not flagged and name in CARRIED_RULES:
                lines.append('%s: %s not checked, work carried over an SOB without EOB (%d and %d)'
                             % (item['source'], name, left, right))
                continue
            # Such a record is counted after its burst's copy, in that burst or
            # in the next one, by when it leaves, which the compare follows.
            burst = item.get('burst', scalers.get(SC_SNAPSHOT_BURST, 0)) & 0xFFFF
            behind = late.get(burst, 0) + late.get((burst - 1) & 0xFFFF, 0)
            if behind and name == 'outcomes sent = records sent':
                lines.append('%s: %s not checked, %d trigger records of burst %d or %d left after '
                             'their scaler records (%d and %d)'
                             % (item['source'], name, behind, (burst - 1) & 0xFFFF, burst, left,
                                right))
                continue
            exact = not flagged and ('>=' not in name)
            if left < right or (exact and left != right):
                broken.append('%s: %s broken, %d and %d' % (item['source'], name, left, right))
        figures = ' '.join('%d=%d+%d' % (scalers[16 * s + SC_PRIM_ACCEPTED],
                                         scalers[16 * s + SC_PRIM_SWEPT],
                                         scalers[16 * s + SC_PRIM_COLLISION]) for s in range(5))
        total = sum(scalers[16 * s + SC_PRIM_ACCEPTED] for s in range(5))
        lines.extend(broken)
        failed = failed or bool(broken)
        if flagged:
            lines.append('%s: flagged %x, bounds only: %s' % (item['source'], item['flags'], figures))
        elif total == 0:
            lines.append('%s: no accepted primitive, proves nothing' % item['source'])
        else:
            checked += 1
            lines.append('%s: %s, triggers %d, records %d' % (
                item['source'], figures, scalers[SC_TRIGGERS], scalers[SC_FARM_RECORDS]))
    if checked == 0:
        lines.append('no end-of-burst scalers to check')
        failed = True
    return not failed, lines


# With no burst ever copied, every word of the end-of-burst bank read back
# must be zero and no scaler record may reach the farm. At least one read-back
# of the scalers and of the burst and snapshot numbers must be there.
def check_empty_bank(out_dir):
    lines = []
    failed = False
    readbacks = bank_readbacks(out_dir)
    for item in readbacks:
        scalers = item['scalers']
        missing = len([index for index in SCALERS_READ if index not in scalers])
        nonzero = sorted(index for index, value in scalers.items() if value)
        if missing:
            lines.append('%s: %d words missing' % (item['source'], missing))
            failed = True
        elif nonzero:
            lines.append('%s: %d words not zero, the first at index %02x is %d'
                         % (item['source'], len(nonzero), nonzero[0], scalers[nonzero[0]]))
            failed = True
        else:
            lines.append('%s: all %d words zero' % (item['source'], len(scalers)))
    for item in farm_scaler_sets(out_dir):
        lines.append('%s: sent, but no burst was to be copied' % item['source'])
        failed = True
    if not readbacks:
        lines.append('no read-back of the end-of-burst bank')
        failed = True
    return not failed, lines


BANK_CHECKS = dict(conservation=check_conservation, empty=check_empty_bank)


# Every late primitive is counted as queued or refused by the spy in the
# cycle that counts it late, so the rule holds exactly in every end-of-burst
# copy and every snapshot, flagged ones included.
def check_spy_conservation(out_dir):
    lines = []
    failed = False
    checked = 0
    sets = (bank_readbacks(out_dir) + bank_readbacks(out_dir, REG_SCALER_REQ, 'snapshot read-back')
            + farm_scaler_sets(out_dir))
    for item in sets:
        scalers = item['scalers']
        figures = []
        for stream in range(5):
            indices = [16 * stream + k for k in (SC_PRIM_LATE, SC_SPY_QUEUED, SC_SPY_REFUSED)]
            present = [index in scalers for index in indices]
            if not any(present):
                continue
            if not all(present):
                lines.append('%s: stream %d late, queued and refused not all read'
                             % (item['source'], stream))
                failed = True
                continue
            late, queued, refused = (scalers[index] for index in indices)
            figures.append('%d=%d+%d' % (late, queued, refused))
            if late != queued + refused:
                lines.append('%s: stream %d late = queued + refused broken, %d and %d'
                             % (item['source'], stream, late, queued + refused))
                failed = True
        if figures:
            checked += 1
            lines.append('%s: %s' % (item['source'], ' '.join(figures)))
    if not checked:
        lines.append('no scaler set with the late and spy counts')
        failed = True
    return not failed, lines


# Farm frames with their times on the wire. A frame that does not parse is
# left to the farm check, which reports it.
def farm_frames(out_dir):
    if MODEL_PATH not in sys.path:
        sys.path.insert(0, MODEL_PATH)
    from l0tp import formats
    frames = []
    for number, (time_ps, data) in enumerate(tx_lines(os.path.join(out_dir, 'tx5.txt')), 1):
        if data[12:14] == b'\x08\x06':
            continue
        try:
            frame = formats.parse_farm_frame(data)
        except ValueError:
            continue
        frame.update(line=number, start_ps=time_ps, wire=PREAMBLE_BYTES + len(data) + GAP_BYTES,
                     end_ps=time_ps + (PREAMBLE_BYTES + len(data)) * BYTE_PS)
        frames.append(frame)
    return frames


def record_burst(record):
    offset = 18 if record[0] == RECORD_TRIGGER else 8 if record[0] == RECORD_SPY else 6
    return struct.unpack('>H', record[offset:offset + 2])[0]


# Spy entries of a trigger or spy record, and what is wrong with its layout
def spy_entries(record):
    problems = []
    if record[0] == RECORD_TRIGGER:
        count, limit, area = record[60], 3, record[64:94]
        if any(record[61:64]) or any(record[94:96]):
            problems.append('trigger record with bytes 61 to 63 or 94 to 95 set')
    elif record[0] == RECORD_SPY:
        count, limit, area = record[2], 8, record[16:96]
        if count == 0:
            problems.append('spy record without entries')
        if record[1] & ~(FLAG_SPY_END | 0x20) or any(record[10:16]):
            problems.append('spy record with flags %02x or bytes 10 to 15 set' % record[1])
    else:
        return [], problems
    if count > limit:
        problems.append('%d spy entries in a record of type %02x' % (count, record[0]))
        count = limit
    entries = [struct.unpack('>BBHIH', area[SPY_ENTRY_BYTES * index:SPY_ENTRY_BYTES * (index + 1)])
               for index in range(count)]
    if any(area[SPY_ENTRY_BYTES * count:]):
        problems.append('bytes set behind the %d spy entries of a record' % count)
    if any(entry[0] > 4 for entry in entries):
        problems.append('spy entry of stream %d' % max(entry[0] for entry in entries))
    return entries, problems


# Scaler series on the farm port in wire order: burst, flags, scalers and
# the place of their first record
def farm_series(frames):
    series = []
    place = 0
    for frame in frames:
        for record in frame['records']:
            place += 1
            if record[0] != RECORD_SCALERS:
                continue
            index, burst, first = (struct.unpack('>H', record[offset:offset + 2])[0]
                                   for offset in (2, 6, 8))
            if index == 0 or not series:
                series.append(dict(burst=burst, flags=0, scalers={}, place=place,
                                   line=frame['line']))
            series[-1]['flags'] |= record[1]
            for k in range(SCALERS_PER_RECORD):
                series[-1]['scalers'][first + k] = struct.unpack(
                    '>I', record[16 + 4 * k:20 + 4 * k])[0]
    return series


# Checks of the spy entries on the farm port that a case asks for
# (spy_checks): the entries of a burst ahead of its scaler series with at
# least one spy record written at the end of a burst, the entries of each
# stream in a burst against its SPY_QUEUED, the entries of each stream
# ahead of its burst's scaler series against its SPY_QUEUED, all entries of
# the case against everything queued less what a core reset discarded,
# refusals on the given streams, discards at a core reset, and the copy
# time-out flag of every scaler series.
def check_spy_farm(out_dir, wanted):
    frames = farm_frames(out_dir)
    series = farm_series(frames)
    lines = []
    failed = False
    sent = {}
    ahead = {}
    ahead_ends = {}
    ends = 0
    late_entries = []
    place = 0
    first_series = {}
    for item in series:
        first_series.setdefault(item['burst'], item['place'])
    for frame in frames:
        for record in frame['records']:
            place += 1
            entries, _ = spy_entries(record)
            if record[0] == RECORD_SPY and record[1] & FLAG_SPY_END:
                ends += 1
            if not entries:
                continue
            burst = record_burst(record)
            for entry in entries:
                sent[burst, entry[0]] = sent.get((burst, entry[0]), 0) + 1
            if burst in first_series and place > first_series[burst]:
                late_entries.append((frame['line'], len(entries), burst))
                continue
            ahead[burst] = ahead.get(burst, 0) + len(entries)
            for entry in entries:
                ahead[burst, entry[0]] = ahead.get((burst, entry[0]), 0) + 1
            if record[0] == RECORD_SPY and record[1] & FLAG_SPY_END:
                ahead_ends[burst] = ahead_ends.get(burst, 0) + len(entries)
    total = sum(sent.values())
    if not series:
        lines.append('no scaler series on the farm port')
        failed = True

    if wanted.get('drained_before_scalers'):
        for line, count, burst in late_entries[:5]:
            lines.append('tx5.txt:%d: %d spy entries of burst %d after its scaler series'
                         % (line, count, burst))
        if late_entries:
            failed = True
        if not ends:
            lines.append('no spy record written at the end of a burst')
            failed = True
        lines.append('%d spy records written at the end of a burst, %d records with entries '
                     'after their scaler series' % (ends, len(late_entries)))

    if wanted.get('entries_match_queued'):
        clean = [item for item in series if not item['flags'] & (FLAG_SOB_WITHOUT_EOB
                                                                  | FLAG_TTC_LOSS)]
        if not clean:
            lines.append('no unflagged scaler series to hold the entries against')
            failed = True
        if clean and not any(item['scalers'].get(16 * stream + SC_SPY_QUEUED, 0)
                             for item in clean for stream in range(5)):
            lines.append('no entry queued in an unflagged burst, proves nothing')
            failed = True
        for item in clean:
            queued = [item['scalers'].get(16 * stream + SC_SPY_QUEUED, 0) for stream in range(5)]
            found = [sent.get((item['burst'], stream), 0) for stream in range(5)]
            lines.append('burst %d: entries sent %s, queued %s' % (item['burst'], found, queued))
            if queued != found:
                lines.append('burst %d: entries sent differ from SPY_QUEUED' % item['burst'])
                failed = True

    # Only a case that queues no entry near the end of a burst can ask for
    # this, because an entry queued after the builder has passed the boundary
    # leaves after the series and still counts in the burst.
    if wanted.get('queued_before_scalers'):
        clean = [item for item in series if not item['flags'] & (FLAG_SOB_WITHOUT_EOB
                                                                  | FLAG_TTC_LOSS)]
        if not clean:
            lines.append('no unflagged scaler series to hold the entries against')
            failed = True
        queued_any = False
        for item in clean:
            burst = item['burst']
            queued = [item['scalers'].get(16 * stream + SC_SPY_QUEUED, 0) for stream in range(5)]
            found = [ahead.get((burst, stream), 0) for stream in range(5)]
            queued_any = queued_any or any(queued)
            lines.append('burst %d: entries ahead of the scaler series %s, %d of them in spy '
                         'records written at the end of the burst, queued %s'
                         % (burst, found, ahead_ends.get(burst, 0), queued))
            for stream in range(5):
                if found[stream] != queued[stream]:
                    lines.append('burst %d stream %d: %d entries ahead of the scaler series, '
                                 '%d queued' % (burst, stream, found[stream], queued[stream]))
                    failed = True
        if clean and not queued_any:
            lines.append('no entry queued in an unflagged burst, proves nothing')
            failed = True

    if wanted.get('entries_total'):
        queued = sum(item['scalers'].get(16 * stream + SC_SPY_QUEUED, 0) for item in series
                     for stream in range(5))
        discarded = sum(item['scalers'].get(SC_SPY_DISCARDED, 0) for item in series)
        lines.append('entries sent %d, discarded %d, queued %d in %d scaler series'
                     % (total, discarded, queued, len(series)))
        if total + discarded != queued:
            lines.append('entries sent and discarded differ from those queued')
            failed = True
        if not queued:
            lines.append('no entry queued, proves nothing')
            failed = True

    if wanted.get('refusals'):
        sets = bank_readbacks(out_dir) + farm_scaler_sets(out_dir)
        for stream in wanted['refusals']:
            refused = max([item['scalers'].get(16 * int(stream) + SC_SPY_REFUSED, 0)
                           for item in sets] + [0])
            lines.append('stream %d: %d late primitives refused at most in a copy'
                         % (int(stream), refused))
            if not refused:
                failed = True

    if wanted.get('discards'):
        discarded = [item['scalers'].get(SC_SPY_DISCARDED, 0) for item in series]
        lines.append('entries discarded at a core reset: %s' % discarded)
        if not any(discarded):
            failed = True

    if 'copy_timeout' in wanted:
        timed_out = [item['burst'] for item in series if item['flags'] & FLAG_COPY_TIMEOUT]
        if bool(timed_out) != bool(wanted['copy_timeout']):
            lines.append('copy time-out flag in the series of bursts %s' % (timed_out or 'none'))
            failed = True

    lines.append('%d spy entries in %d bursts' % (total, len({burst for burst, _ in sent})))
    return not failed, lines


# Rates of the farm port that a case asks for (farm_checks): the link rate
# over the traffic, with its busiest window, the wire bytes per trigger
# record with those of spy records outside the end of a burst, the time
# from each trigger's timestamp to the end of the frame that carries its
# record, and no-credit drops in every scaler set.
def check_farm_rates(out_dir, wanted):
    frames = farm_frames(out_dir)
    lines = []
    failed = False
    sobs = trace_sobs(out_dir)
    carried = [frame for frame in frames
               if not any(record[0] == RECORD_SCALERS for record in frame['records'])]
    triggers = 0
    spies = 0
    ends = 0
    wire = 0.0
    worst = None
    for frame in carried:
        share = frame['wire'] / frame['count']
        for record in frame['records']:
            if record[0] == RECORD_TRIGGER:
                triggers += 1
                wire += share
                latency = record_latency(sobs, frame['end_ps'],
                                         struct.unpack('>I', record[4:8])[0])
                if worst is None or latency > worst[0]:
                    worst = (latency, frame['line'])
            elif record[0] == RECORD_SPY and record[1] & FLAG_SPY_END:
                ends += 1
            elif record[0] == RECORD_SPY:
                spies += 1
                wire += share
    if not triggers:
        return False, ['no trigger record on the farm port']
    lines.append('%d trigger records, %d spy records and %d at the end of a burst'
                 % (triggers, spies, ends))

    if 'bytes_per_record' in wanted:
        cost = wire / triggers
        limit = float(wanted['bytes_per_record'])
        lines.append('%.1f bytes of link a trigger record, limit %g' % (cost, limit))
        failed = failed or cost > limit

    if 'link_mb_s' in wanted:
        window_ps = float(wanted.get('window_us', 100)) * 1e6
        busy = tx_lines(os.path.join(out_dir, 'tx5.txt'))
        first = min(frame['start_ps'] for frame in carried)
        last = max(frame['end_ps'] for frame in carried)
        window_ps = min(window_ps, last - first)
        starts = [first + step * window_ps / 2 for step in range(int(
            2 * (last - first - window_ps) / window_ps) + 1)] + [last - window_ps]
        peak = (0.0, first)
        for start in starts:
            stop = start + window_ps
            taken = sum(max(0, min(stop, time_ps + (PREAMBLE_BYTES + len(data) + GAP_BYTES)
                                   * BYTE_PS) - max(start, time_ps)) for time_ps, data in busy)
            peak = max(peak, (taken / window_ps * 1e6 / BYTE_PS, start))
        average = sum((PREAMBLE_BYTES + len(data) + GAP_BYTES) for time_ps, data in busy
                      if first <= time_ps < last) / ((last - first) * 1e-6)
        limit = float(wanted['link_mb_s'])
        lines.append('link %.1f MB/s on average, limit %g, and %.1f MB/s in the busiest window '
                     'of %g us at %.1f us' % (average, limit, peak[0], window_ps * 1e-6,
                                              peak[1] * 1e-6))
        failed = failed or average > limit

    if 'record_latency_us' in wanted:
        limit = float(wanted['record_latency_us'])
        lines.append('trigger record latency %.2f us at most (tx5.txt:%d), limit %g us'
                     % (worst[0] * 1e-6, worst[1], limit))
        failed = failed or worst[0] > limit * 1e6

    if wanted.get('no_credit_drops'):
        sets = bank_readbacks(out_dir) + farm_scaler_sets(out_dir)
        drops = [(item['source'], item['scalers'][SC_DROPS[0]]) for item in sets
                 if SC_DROPS[0] in item['scalers']]
        lines.append('no-credit drops %s' % (', '.join('%d (%s)' % (count, source)
                                                        for source, count in drops) or 'not read'))
        failed = failed or not drops or any(count for _, count in drops)
    return not failed, lines


# Reset releases printed by the bound checks, with the accesses seen in the
# first cycle after each. Bit k of the access field names ACCESS[kind][k].
ACCESS = dict(rx=('frame',), phy=('frame',), tx=('datagram', 'arp'),
              core=('sob_pin', 'sob', 'frame', 'config', 'trigger'), ttc=('sob', 'eob'),
              local=('request', 'arp'), unit=('request', 'arp'))


def domain_kind(domain):
    return domain.rstrip('0123456789')


def reset_releases(out_dir):
    releases = {}
    with open(os.path.join(out_dir, 'messages.txt')) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 3 or fields[1] != 'reset:' or fields[3:4] != ['released,']:
                continue
            if len(fields) != 7 or domain_kind(fields[2]) not in ACCESS:
                raise ValueError('cannot parse reset line "%s"' % line.strip())
            kind = ACCESS[domain_kind(fields[2])]
            bits = fields[6]
            seen = [name for k, name in enumerate(kind) if bits[len(bits) - 1 - k] == '1']
            releases.setdefault(fields[2], []).append((int(fields[0]), seen))
    return releases


def first_access_wanted(name):
    wanted = []
    path = os.path.join(CASES, 'first_access.txt')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            if len(fields) != 3 or domain_kind(fields[1]) not in ACCESS \
                    or fields[2] not in ACCESS[domain_kind(fields[1])]:
                raise ValueError('%s:%d cannot be parsed' % (path, number))
            if fields[0] == name:
                wanted.append((fields[1], fields[2]))
    return wanted


# Every listed domain must be released again after power-up with the listed
# access in its first cycle.
def check_first_access(out_dir, wanted):
    releases = reset_releases(out_dir)
    lines = []
    failed = False
    for domain, access in wanted:
        later = releases.get(domain, [])[1:]
        if not later:
            lines.append('%s: no release after power-up' % domain)
            failed = True
            continue
        for time_ps, seen in later:
            lines.append('%s released at %.4f us, first cycle: %s'
                         % (domain, time_ps * 1e-6, ', '.join(seen) or 'idle'))
        if not any(access in seen for _, seen in later):
            lines.append('%s: no release with %s in its first cycle' % (domain, access))
            failed = True
    return not failed, lines


# Latency of each TTC message from its trigger's timestamp to the end of the
# message. The timestamp counts ticks from the core's SOB line, which holds
# SOB_OFFSET.
SOB_OFFSET = 4


def trace_sobs(out_dir):
    sobs = []
    with open(os.path.join(out_dir, 'trace.txt')) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[1] == 'SOB':
                sobs.append(int(fields[0]))
    return sobs


# Time from a trigger's timestamp to a later time, taken from the latest SOB
# that puts the trigger before that time
def record_latency(sobs, time_ps, timestamp):
    latency = None
    for sob in reversed([sob for sob in sobs if sob <= time_ps]):
        latency = time_ps - (sob + (timestamp - SOB_OFFSET) * TICK_PS)
        if latency >= 0:
            return latency
    raise ValueError('record of timestamp %x at %d ps fits no SOB' % (timestamp, time_ps))


def check_latency(out_dir):
    sobs = trace_sobs(out_dir)
    worst = None
    count = 0
    with open(os.path.join(out_dir, 'ttc.txt')) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise ValueError('ttc.txt:%d cannot be parsed' % number)
            time_ps, timestamp = int(fields[0]), int(fields[3], 16)
            before = [sob for sob in sobs if sob <= time_ps]
            if not before:
                return False, ['ttc.txt:%d: message before any SOB' % number]

            # take the latest SOB that puts the event before its message, since
            # a trigger in flight at an SOB without EOB is sent in the next burst
            for sob in reversed(before):
                event_ps = sob + (timestamp - SOB_OFFSET) * TICK_PS
                latency = time_ps + TTC_MESSAGE_TICKS * TICK_PS - event_ps
                if latency >= 0:
                    break
            if latency < 0:
                return False, ['ttc.txt:%d: message %.3f us before its timestamp'
                               % (number, -latency * 1e-6)]
            count += 1
            if worst is None or latency > worst[0]:
                worst = (latency, number, timestamp)
    if worst is None:
        return True, ['no TTC message']
    line = 'largest of %d: %.2f us (ttc.txt:%d, timestamp %x), limit %.0f us' % (
        count, worst[0] * 1e-6, worst[1], worst[2], LATENCY_LIMIT_PS * 1e-6)
    return worst[0] <= LATENCY_LIMIT_PS, [line]


# Farm frames in the format of the specification: 96-byte records of a known
# type, 1 to 15 to a frame, every record of the frame's burst, trigger and
# spy record sequence numbers without a gap in each burst, spy entries laid
# out as specified, and one trigger record for every TTC message. A record
# of zeros is one that a core reset cut, and is only counted.
def check_farm(out_dir):
    if MODEL_PATH not in sys.path:
        sys.path.insert(0, MODEL_PATH)
    from l0tp import formats
    lines = []
    records = 0
    frames = 0
    expected = {}
    spy_expected = {}
    spies = 0
    entries = 0
    cut = 0
    failed = False
    for number, data in enumerate(tx_frames(os.path.join(out_dir, 'tx5.txt')), 1):
        if data[12:14] == b'\x08\x06':
            continue
        try:
            frame = formats.parse_farm_frame(data)
        except ValueError as error:
            lines.append('tx5.txt:%d: %s' % (number, error))
            failed = True
            continue
        frames += 1
        if not 1 <= frame['count'] <= formats.RECORDS_PER_FRAME:
            lines.append('tx5.txt:%d: %d records' % (number, frame['count']))
            failed = True
        others = sorted({record_burst(record) for record in frame['records']
                         if record[0] in (RECORD_TRIGGER, RECORD_SCALERS, RECORD_SPY)}
                        - {frame['burst']})
        if others:
            lines.append('tx5.txt:%d: frame of burst %d holds records of burst %s'
                         % (number, frame['burst'], ', '.join('%d' % other for other in others)))
            failed = True
        for record in frame['records']:
            burst = frame['burst']
            found, problems = spy_entries(record)
            entries += len(found)
            for problem in problems:
                lines.append('tx5.txt:%d: %s' % (number, problem))
                failed = True
            if record[0] == RECORD_SPY:
                spies += 1
                sequence = struct.unpack('>I', record[4:8])[0]
                if sequence != spy_expected.get(burst, 0):
                    lines.append('tx5.txt:%d: spy record %d of burst %d, %d expected'
                                 % (number, sequence, burst, spy_expected.get(burst, 0)))
                    failed = True
                spy_expected[burst] = sequence + 1
                continue
            if record[0] == 0 and not any(record):
                cut += 1
                continue
            if record[0] not in (RECORD_TRIGGER, RECORD_SCALERS):
                lines.append('tx5.txt:%d: record type %02x' % (number, record[0]))
                failed = True
            if record[0] != RECORD_TRIGGER:
                continue
            records += 1
            sequence = struct.unpack('>I', record[8:12])[0]
            if sequence != expected.get(burst, 0):
                lines.append('tx5.txt:%d: record %d of burst %d, %d expected'
                             % (number, sequence, burst, expected.get(burst, 0)))
                failed = True
            expected[burst] = sequence + 1
    with open(os.path.join(out_dir, 'ttc.txt')) as handle:
        times = [int(line.split()[0]) for line in handle if line.strip()]
    messages = len(times)
    rate = ''
    if messages > 1:
        rate = ' over %.1f us, %.3f MHz' % ((times[-1] - times[0]) * 1e-6,
                                           (messages - 1) / ((times[-1] - times[0]) * 1e-6))
    spy = ''
    if spies or entries:
        spy = ', %d spy records, %d spy entries' % (spies, entries)
    if cut:
        spy += ', %d records cut to zeros' % cut
    lines.append('%d trigger records in %d frames, %d TTC messages%s%s'
                 % (records, frames, messages, rate, spy))
    return not failed, lines, records, messages


# Cases that must send every trigger to the farm, one name a line
def no_drop_cases():
    path = os.path.join(CASES, 'no_drop.txt')
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith('#')}


def check_no_drop(out_dir, records, messages, lines):
    ok = records == messages and records > 0
    if not ok:
        lines.insert(0, '%d records for %d TTC messages' % (records, messages))
    sets = farm_scaler_sets(out_dir)
    if not sets:
        lines.insert(0, 'no scaler records')
        return False
    for item in sets:
        scalers = item['scalers']
        dropped = {index: scalers.get(index, 0) for index in SC_DROPS + SC_OUTCOMES[1:]}
        dropped.update({16 * port + SC_FRAMES_DROPPED: scalers.get(16 * port + SC_FRAMES_DROPPED, 0)
                        for port in range(5)})
        lost = {index: count for index, count in dropped.items() if count}
        if lost:
            lines.insert(0, '%s: drops %s' % (item['source'], ', '.join(
                '%02x=%d' % pair for pair in sorted(lost.items()))))
            ok = False
        if scalers.get(SC_FARM_RECORDS) != records:
            lines.insert(0, '%s: %s records counted, %d sent' % (
                item['source'], scalers.get(SC_FARM_RECORDS), records))
            ok = False
    return ok


# One trigger record for every TTC message, and none without a message, both
# keyed by trigger word, fine time and timestamp. A TTC_CLK stop can cost the
# records of a few messages that the TTC system received, and a core or base
# reset loses the records not yet sent, so a case with either is not held to
# this rule.
def check_ttc_records(out_dir, stim_dir):
    if MODEL_PATH not in sys.path:
        sys.path.insert(0, MODEL_PATH)
    from l0tp import formats
    with open(os.path.join(stim_dir, 'events.txt')) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 2:
                raise ValueError('events.txt:%d cannot be parsed' % number)
            if fields[1] in ('TTC_STOP', 'OSC_STOP'):
                return True, ['not held to one record a message, %s at %.3f us'
                              % (fields[1], int(fields[0]) * 1e-6)]
    with open(os.path.join(out_dir, 'trace.txt')) as handle:
        resets = [line.split()[0] for line in handle if line.split()[1:2] == ['CRST']]
    if len(resets) > 1:
        return True, ['not held to one record a message, core reset at %.3f us'
                      % (int(resets[1]) * 1e-6)]

    # count the messages and the trigger records of each key
    messages = {}
    with open(os.path.join(out_dir, 'ttc.txt')) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise ValueError('ttc.txt:%d cannot be parsed' % number)
            key = (int(fields[1], 16), int(fields[2], 16), int(fields[3], 16))
            messages.setdefault(key, []).append(number)
    records = {}
    for number, data in enumerate(tx_frames(os.path.join(out_dir, 'tx5.txt')), 1):
        if data[12:14] == b'\x08\x06':
            continue
        for record in formats.parse_farm_frame(data)['records']:
            if record[0] == RECORD_TRIGGER:
                key = (record[2], record[3], struct.unpack('>I', record[4:8])[0])
                records.setdefault(key, []).append(number)

    # list the messages without a record and the records without a message
    lines = []
    for key, numbers in sorted(messages.items(), key=lambda item: item[1][0]):
        for number in numbers[len(records.get(key, [])):]:
            lines.append('ttc.txt:%d: message %02x %02x %08x has no trigger record' % ((number,) + key))
    for key, numbers in sorted(records.items(), key=lambda item: item[1][0]):
        for number in numbers[len(messages.get(key, [])):]:
            lines.append('tx5.txt:%d: trigger record %02x %02x %08x has no TTC message' % ((number,) + key))
    total = sum(len(numbers) for numbers in messages.values())
    summary = '%d TTC messages, %d without a record, %d records without a message' % (
        total, sum(line.endswith('no trigger record') for line in lines),
        sum(line.endswith('no TTC message') for line in lines))
    return not lines, lines + [summary]


# Scalers of the end-of-burst sets that are not zero. The compare matches
# every byte of these sets with the model, so a passing compare covers them.
def compared_scalers(out_dir):
    covered = set()
    try:
        for item in bank_readbacks(out_dir) + farm_scaler_sets(out_dir):
            covered |= {index for index, value in item['scalers'].items() if value}
    except (OSError, ValueError):
        pass
    return covered


def run_one(case_path, variant, options, built, live=False):
    name = os.path.splitext(os.path.basename(case_path))[0]
    log = Log('%s %s:' % (name, variant), live)
    start = time.time()
    root = os.path.join(BUILD, 'cases', os.path.basename(model_dir(variant, options)), name)
    stim = os.path.join(root, 'stim')
    out = os.path.join(root, 'out')
    shutil.rmtree(root, ignore_errors=True)
    os.makedirs(out)
    env = model_env()
    passed = True

    # generate stimulus
    log_path = os.path.join(root, 'generate.log')
    status = run_logged([sys.executable, '-m', 'l0tp', 'generate', case_path, stim], log_path,
                        STEP_TIMEOUT_S, env)
    if status != 0:
        log.step('generate: FAIL (%s), see %s' % ('time-out' if status is None else 'exit %d' % status,
                                                  log_path))
        for line in tail(log_path, 3):
            log.step('  ' + line)
        return False, log
    summary = [line for line in tail(log_path, 20) if line.startswith('generate: ') and 'frames,' in line]
    log.step('generate: %s' % (summary[-1][10:] if summary else 'done'))

    # build the model once per variant
    if not built.get(variant):
        if not build(variant, options, log):
            return False, log
        built[variant] = True

    # simulate
    command = [os.path.join(model_dir(variant, options), 'Vl0tp_top'), '--stim', stim, '--out', out,
               '--timeout', str(options.timeout)]
    if options.waves:
        command += ['--waves', os.path.join(out, 'waves.fst')]
    log_path = os.path.join(root, 'simulate.log')
    sim_start = time.time()
    status = run_logged(command, log_path, options.timeout + 60)
    result = tail(os.path.join(out, 'result.txt'), 1000)
    if status is None:
        log.step('simulate: FAIL, time-out')
        passed = False
    elif not result or result[0] != 'PASS' or status != 0:
        log.step('simulate: FAIL (exit %s), see %s' % (status, log_path))
        for line in (result[1:6] if result else ['no result.txt']):
            log.step('  ' + line)
        passed = False
    else:
        ended = [line for line in tail(log_path, 10) if line.startswith('tb: ended at')]
        log.step('simulate: PASS (%s, %.0f s)' % (ended[-1][13:].split(',')[0] if ended else '',
                                                  time.time() - sim_start))
    lost = [line for line in tail(log_path, 10) if line.startswith('tb: ') and 'not sent' in line]
    if lost and not lost[-1].startswith('tb: 0 frames not sent and 0 cut'):
        log.step('  ' + lost[-1][4:])

    # check the end-of-burst scalers
    case = load_case(case_path)
    kind = str(case.get('bank_check', 'conservation'))
    try:
        ok, lines = BANK_CHECKS[kind](out)
    except KeyError:
        ok, lines = False, ['bank_check must be %s, not %s' % (' or '.join(BANK_CHECKS), kind)]
    except (OSError, ValueError) as error:
        ok, lines = False, ['cannot read the outputs: %s' % error]
    log.step('%s: %s' % ('conservation' if kind == 'conservation' else 'bank check ' + kind,
                         'PASS' if ok else 'FAIL'))
    for line in lines:
        log.step('  ' + line)
    passed = passed and ok

    # check the spy counts of every copy and snapshot
    try:
        ok, lines = check_spy_conservation(out)
    except (OSError, ValueError) as error:
        ok, lines = False, ['cannot read the outputs: %s' % error]
    log.step('spy conservation: %s' % ('PASS' if ok else 'FAIL'))
    for line in lines:
        log.step('  ' + line)
    passed = passed and ok

    # check the spy entries and the farm rates where the case asks for them
    for key, check, title in (('spy_checks', check_spy_farm, 'spy entries'),
                              ('farm_checks', check_farm_rates, 'farm rates')):
        if not case.get(key):
            continue
        try:
            ok, lines = check(out, case[key])
        except (OSError, ValueError) as error:
            ok, lines = False, ['cannot read the outputs: %s' % error]
        log.step('%s: %s' % (title, 'PASS' if ok else 'FAIL'))
        for line in lines:
            log.step('  ' + line)
        passed = passed and ok

    # check the responses that the case expects
    if any('expect' in item for key in ('register_writes', 'register_reads')
           for item in case.get(key) or []):
        try:
            ok, lines = check_register_responses(stim, out)
        except (OSError, ValueError) as error:
            ok, lines = False, ['cannot read the outputs: %s' % error]
        log.step('register responses: %s' % ('PASS' if ok else 'FAIL'))
        for line in lines:
            log.step('  ' + line)
        passed = passed and ok

    # check the first cycle after each listed reset
    try:
        wanted = first_access_wanted(name)
        if wanted:
            ok, lines = check_first_access(out, wanted)
            log.step('first access: %s' % ('PASS' if ok else 'FAIL'))
            for line in lines:
                log.step('  ' + line)
            passed = passed and ok
    except (OSError, ValueError) as error:
        log.step('first access: FAIL, %s' % error)
        passed = False

    # report the trigger latency against the limit
    try:
        ok, lines = check_latency(out)
    except (OSError, ValueError) as error:
        ok, lines = False, ['cannot read the outputs: %s' % error]
    log.step('latency: %s, %s' % ('PASS' if ok else 'FAIL', lines[0]))
    for line in lines[1:]:
        log.step('  ' + line)
    passed = passed and ok

    # check farm framing, and every record sent where the case allows no drop
    try:
        ok, lines, records, messages = check_farm(out)
        if name in no_drop_cases():
            ok = check_no_drop(out, records, messages, lines) and ok
    except (OSError, ValueError) as error:
        ok, lines = False, ['cannot read the outputs: %s' % error]
    log.step('farm: %s, %s' % ('PASS' if ok else 'FAIL', lines[-1]))
    for line in lines[:-1][:10]:
        log.step('  ' + line)
    passed = passed and ok

    # check one trigger record for every TTC message
    try:
        ok, lines = check_ttc_records(out, stim)
    except (OSError, ValueError) as error:
        ok, lines = False, ['cannot read the outputs: %s' % error]
    log.step('ttc records: %s, %s' % ('PASS' if ok else 'FAIL', lines[-1]))
    for line in lines[:-1][:10]:
        log.step('  ' + line)
    passed = passed and ok

    # compare with the model
    log_path = os.path.join(root, 'compare.log')
    status = run_logged([sys.executable, '-m', 'l0tp', 'compare', '--variant', variant, '--stim', stim,
                         '--out', out], log_path, STEP_TIMEOUT_S, env)
    summary = [line for line in tail(log_path, 40) if line.startswith('compare: ')]
    if status == 0:
        log.step('compare: PASS (%s)' % (summary[-1][9:] if summary else 'no summary'))
        log.scalers = compared_scalers(out)
    else:
        log.step('compare: FAIL (%s), see %s' % (summary[-1][9:] if summary else
                                                 'time-out' if status is None else 'exit %d' % status,
                                                 log_path))
        differences = [line for line in tail(log_path, 400) if line.startswith('difference: ')]
        for line in differences[:5]:
            log.step('  ' + line)
        passed = False

    log.step('%s (%.0f s)' % ('PASS' if passed else 'FAIL', time.time() - start))
    return passed, log


# Burst scalers that the case list must show counting and matching the model
# in each variant: the per-stream counts, the frame counts of the control
# port, both counts of every mask, and the trigger path.
STREAM_SCALERS = ('frames good', 'frames bad FCS', 'frames dropped', 'frames rejected',
                  'sequence gaps', 'received', 'null', 'accepted', 'late', 'future',
                  'collision', 'swept', 'after copy', 'spy queued', 'spy refused')


def scaler_names():
    names = {}
    for stream in range(5):
        for k, text in enumerate(STREAM_SCALERS):
            names[16 * stream + k] = 'stream %d %s' % (stream, text)
    for k, text in enumerate(('good', 'bad FCS', 'dropped', 'rejected')):
        names[0x58 + k] = 'PHY6 frames %s' % text
    for mask in range(16):
        names[SC_MASK_BASE + 2 * mask] = 'mask %d fired' % mask
        names[SC_MASK_BASE + 2 * mask + 1] = 'mask %d triggered' % mask
    for index, text in ((0x80, 'control primitives'), (0x81, 'control triggers'),
                        (0x82, 'candidates'), (0x84, 'triggers'), (0x85, 'dropped, no credit'),
                        (0x86, 'dropped, CHOKE'), (0x87, 'dropped, ERROR'), (0x88, 'sent'),
                        (0x89, 'discarded, CHOKE'), (0x8A, 'discarded, ERROR'),
                        (0x8B, 'discarded, age'), (0x8C, 'lost at a TTC loss'),
                        (0x8D, 'records'), (0x8E, 'farm frames'), (0x90, 'TTC loss events'),
                        (0x91, 'burst ticks'), (0x92, 'SOBs ignored'), (0x93, 'BUSY waits'),
                        (0x94, 'spy records'), (0x95, 'spy entries discarded at a core reset'),
                        (0xFE, 'burst number'),
                        (0xFF, 'snapshot number')):
        names[index] = text
    return names


# Scalers that no case of the list makes count, with the reason. Variant B
# also counts candidates that joined an open trigger (0x83).
SCALER_GAPS = {
    0x42: 'a stream 4 frame must start in the few cycles between the release of port 4 and '
          'the crossing of the FIFO release, and no case places a sparse LKr frame there',
    0x59: 'the case format has no fault for register requests',
    0x5A: 'no case drops a whole register request frame; the request of reset_rx6 at the '
          'release is not taken by the port in reset and leaves no frame to drop',
    0x5B: 'the case format has no fault for register requests',
}


def check_scaler_coverage(covered, variants):
    names = scaler_names()
    failed = False
    for variant in variants:
        if variant == 'B':
            names[0x83] = 'candidates that joined an open trigger'
        missing = sorted(index for index in names if index not in covered.get(variant, set())
                         and index not in SCALER_GAPS)
        print('run_case: variant %s, %d of %d burst scalers counted and matched the model'
              % (variant, len(names) - len(missing) - len(SCALER_GAPS), len(names)), flush=True)
        for index in missing:
            print('run_case: scaler %02x (%s) counts in no passing case' % (index, names[index]))
            failed = True
        for index, reason in sorted(SCALER_GAPS.items()):
            if index in covered.get(variant, set()):
                print('run_case: scaler %02x is listed as a gap but counted; remove it' % index)
            else:
                print('run_case: scaler %02x (%s) not covered: %s' % (index, names[index], reason))
    return not failed


def run_all(options):
    folder = os.path.join(CASES, 'long') if options.long else CASES
    paths = sorted(glob.glob(os.path.join(folder, '*.yaml')))
    jobs = []
    passed = failed = 0
    for path in paths:
        try:
            variants = case_variants(load_case(path))
        except (OSError, ValueError, yaml.YAMLError) as error:
            print('%s: FAIL, %s' % (os.path.basename(path), error), flush=True)
            failed += 1
            continue
        jobs += [(path, variant) for variant in variants if variant in options.variants]
    if not paths:
        print('run_case: no cases in %s' % CASES)
        failed += 1

    # build each variant before the runs share it
    built = {}
    for variant in sorted({variant for _, variant in jobs}):
        log = Log('run_case:')
        built[variant] = build(variant, options, log)
        print(log.text(), flush=True)

    print('run_case: %d runs, %d at a time' % (len(jobs), options.jobs), flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {}
        for path, variant in jobs:
            if not built[variant]:
                name = os.path.splitext(os.path.basename(path))[0]
                print('%s %s: FAIL, no model' % (name, variant), flush=True)
                failed += 1
                continue
            futures[pool.submit(run_one, path, variant, options, built)] = (path, variant)
            print('%s %s: queued' % (os.path.splitext(os.path.basename(path))[0], variant), flush=True)
        missed = []
        covered = {}
        for future in concurrent.futures.as_completed(futures):
            ok, log = future.result()
            print(log.text(), flush=True)
            covered.setdefault(futures[future][1], set()).update(log.scalers)
            if ok:
                passed += 1
            else:
                failed += 1
                missed.append(futures[future])

    # a listed miss still counts as failed, but only an unlisted one fails the run
    known = known_misses()
    unexpected = [(path, variant) for path, variant in missed
                  if (os.path.splitext(os.path.basename(path))[0], variant) not in known]
    for path, variant in sorted(missed):
        name = os.path.splitext(os.path.basename(path))[0]
        reason = known.get((name, variant))
        print('run_case: %s %s failed, %s' % (name, variant,
              'listed miss: ' + reason if reason else 'NOT LISTED'))
    for name, variant in sorted(known):
        ran = [(p, v) for p, v in jobs if os.path.splitext(os.path.basename(p))[0] == name
               and v == variant]
        if ran and ran[0] not in missed:
            print('run_case: %s %s passed but is listed as a miss; remove it from the list'
                  % (name, variant))
    # every burst scaler must count in some case of the full list
    coverage = True
    if not options.long and not options.variant:
        coverage = check_scaler_coverage(covered, options.variants)
    print('%d passed, %d failed' % (passed, failed))
    return 0 if not unexpected and passed > 0 and coverage else 1


# Cases that are known to fail, with the reason, from tests/known_misses.txt
def known_misses():
    misses = {}
    path = os.path.join(ROOT, 'tests', 'known_misses.txt')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split(None, 2)
            if len(fields) != 3 or fields[1] not in ('A', 'B'):
                raise SystemExit('run_case: %s:%d cannot be parsed' % (path, number))
            misses[(fields[0], fields[1])] = fields[2]
    return misses


def main():
    parser = argparse.ArgumentParser(description='Run top-level cases through generator, '
                                     'Verilator testbench and model compare.')
    parser.add_argument('case', nargs='?', help='case file (YAML)')
    parser.add_argument('--variant', choices=('A', 'B'), help='variant to run')
    parser.add_argument('--all', action='store_true', help='run every case in tests/cases')
    parser.add_argument('--long', action='store_true',
                        help='with --all, run the long cases of tests/cases/long instead')
    parser.add_argument('--jobs', type=int, default=4, help='runs at once with --all')
    parser.add_argument('--jobs-build', type=int, default=2, help='compile jobs for the model')
    parser.add_argument('--timeout', type=int, default=SIM_TIMEOUT_S,
                        help='simulation time-out in seconds')
    parser.add_argument('--coverage', action='store_true',
                        help='use the line-coverage model and write out/coverage.dat')
    parser.add_argument('--waves', action='store_true', help='write out/waves.fst')
    options = parser.parse_args()

    if options.all:
        options.variants = [options.variant] if options.variant else ['A', 'B']
        return run_all(options)
    if not options.case or not options.variant:
        parser.error('give a case and --variant, or --all')
    try:
        load_case(options.case)
    except (OSError, ValueError, yaml.YAMLError) as error:
        print('run_case: FAIL, %s' % error)
        return 1
    ok, _ = run_one(os.path.abspath(options.case), options.variant, options, {}, live=True)
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())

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
REG_SCALER_EOB = 0x2000
BANK_WORDS = 0x100
SCALERS_READ = list(range(0xA0)) + [0xFE, 0xFF]
SC_PRIM_ACCEPTED = 7
SC_PRIM_COLLISION = 10
SC_PRIM_SWEPT = 11
SC_TTC_LOSS_EVENTS = 0x90
RECORD_BYTES = 96
RECORD_SCALERS = 0x02
SCALERS_PER_RECORD = 20
FLAG_SOB_WITHOUT_EOB = 0x01
FLAG_TTC_LOSS = 0x02

STEP_TIMEOUT_S = 600
SIM_TIMEOUT_S = 900


class Log:
    def __init__(self, prefix, live=False):
        self.prefix = prefix
        self.live = live
        self.lines = []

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


def tx_frames(path):
    frames = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0].isdigit():
                frames.append(bytes.fromhex(fields[1]))
    return frames


# Scaler sets from register reads of the end-of-burst bank. A read that
# starts at index 0 begins a new set.
def bank_readbacks(out_dir):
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
        if not REG_SCALER_EOB <= address < REG_SCALER_EOB + BANK_WORDS:
            continue
        first = address - REG_SCALER_EOB
        if first == 0 or not sets:
            sets.append(dict(source='register read-back %d' % (len(sets) + 1), scalers={}, flags=0))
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
                                 flags=0))
            sets[-1]['flags'] |= record[1]
            for k in range(SCALERS_PER_RECORD):
                sets[-1]['scalers'][first + k] = struct.unpack('>I', record[16 + 4 * k:20 + 4 * k])[0]
    return sets


# Per stream, accepted primitives equal swept primitives plus collisions.
# A burst flagged for TTC loss or for an SOB without EOB lost its store
# contents to a reset, so it is listed but not held to the rule, and a set
# without any accepted primitive proves nothing. At least one set must be
# checked.
def check_conservation(out_dir):
    lines = []
    checked = 0
    failed = False
    for item in bank_readbacks(out_dir) + farm_scaler_sets(out_dir):
        scalers = item['scalers']
        if item['flags'] & (FLAG_TTC_LOSS | FLAG_SOB_WITHOUT_EOB):
            lines.append('%s: flagged %x, not checked' % (item['source'], item['flags']))
            continue
        figures = []
        total = 0
        for stream in range(5):
            needed = [16 * stream + SC_PRIM_ACCEPTED, 16 * stream + SC_PRIM_SWEPT,
                      16 * stream + SC_PRIM_COLLISION]
            if any(index not in scalers for index in needed):
                lines.append('%s: stream %d scalers missing' % (item['source'], stream))
                failed = True
                break
            accepted, swept, collisions = (scalers[index] for index in needed)
            total += accepted
            figures.append('%d=%d+%d' % (accepted, swept, collisions))
            if accepted != swept + collisions:
                lines.append('%s: stream %d accepted %d, swept %d, collisions %d'
                             % (item['source'], stream, accepted, swept, collisions))
                failed = True
        else:
            if total == 0:
                lines.append('%s: no accepted primitive, proves nothing' % item['source'])
                continue
            checked += 1
            lines.append('%s: %s' % (item['source'], ' '.join(figures)))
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
    kind = str(load_case(case_path).get('bank_check', 'conservation'))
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

    # compare with the model
    log_path = os.path.join(root, 'compare.log')
    status = run_logged([sys.executable, '-m', 'l0tp', 'compare', '--variant', variant, '--stim', stim,
                         '--out', out], log_path, STEP_TIMEOUT_S, env)
    summary = [line for line in tail(log_path, 40) if line.startswith('compare: ')]
    if status == 0:
        log.step('compare: PASS (%s)' % (summary[-1][9:] if summary else 'no summary'))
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


def run_all(options):
    paths = sorted(glob.glob(os.path.join(CASES, '*.yaml')))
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
        for future in concurrent.futures.as_completed(futures):
            ok, log = future.result()
            print(log.text(), flush=True)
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
    print('%d passed, %d failed' % (passed, failed))
    return 0 if not unexpected and passed > 0 else 1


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

#!/usr/bin/env python3
# Full-burst run with save and restore

import argparse
import errno
import fcntl
import glob
import hashlib
import os
import shutil
import signal
import subprocess
import sys
import time

import yaml

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import run_case  # noqa: E402

ROOT = run_case.ROOT
MODELS = os.path.join(ROOT, 'build', 'burst', 'models')
DEFAULT_CASE = os.path.join(ROOT, 'tests', 'cases', 'burst', 'burst.yaml')

# Every file that can change what the run produces. A change to any of them
# gives the run another folder, so an old save is never resumed on new RTL.
MODEL_PATTERNS = ('rtl/*.sv', 'tb/*.cpp', 'tb/*.h', 'tb/*.sv', 'tb/Makefile')
INPUT_PATTERNS = MODEL_PATTERNS + ('tb/burst.py', 'tb/run_case.py', 'model/l0tp/*.py')
STIMULUS_PATTERNS = ('model/l0tp/*.py',)

PLANTED_STOP_STATUS = 86
MODEL_BYTES_PER_PRIMITIVE = 128


class BurstError(Exception):
    pass


def content_hash(patterns, extra):
    digest = hashlib.sha256(extra.encode())
    for pattern in patterns:
        for path in sorted(glob.glob(os.path.join(ROOT, pattern))):
            digest.update(os.path.relpath(path, ROOT).encode() + b'\0')
            with open(path, 'rb') as handle:
                digest.update(handle.read())
            digest.update(b'\0')
    return digest.hexdigest()[:12]


class Log:
    def __init__(self, prefix, path):
        self.prefix = prefix
        self.handle = open(path, 'a')

    def step(self, text):
        line = '%s %s' % (self.prefix, text)
        print(line, flush=True)
        self.handle.write('%s %s\n' % (time.strftime('%Y-%m-%d %H:%M:%S'), line))
        self.handle.flush()


def hold_lock(path, wait):
    handle = open(path, 'a')
    try:
        fcntl.flock(handle, fcntl.LOCK_EX | (0 if wait else fcntl.LOCK_NB))
    except OSError as error:
        if error.errno in (errno.EAGAIN, errno.EACCES):
            raise BurstError('another run holds %s' % path)
        raise
    return handle


def build_model(variant, options, log):
    folder = os.path.join(MODELS, '%s-%s' % (variant, content_hash(MODEL_PATTERNS, variant)))
    binary = os.path.join(folder, 'Vl0tp_top')
    if os.path.isfile(binary):
        log.step('build: %s reused' % os.path.relpath(folder, ROOT))
        return binary
    os.makedirs(MODELS, exist_ok=True)
    start = time.time()
    command = ['make', '--no-print-directory', '-f', 'tb/Makefile', 'VARIANT=' + variant, 'SAVABLE=1',
               # the burst resets nothing after its start, so it is built
               # without the bound reset checks (runs/burst.md)
               'CHECKS=0',
               'JOBS=%d' % options.jobs_build, 'BUILD_DIR=' + folder + '.tmp']
    log.step('build: ' + ' '.join(command))
    shutil.rmtree(folder + '.tmp', ignore_errors=True)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise BurstError('build failed:\n' + result.stdout[-3000:])
    os.rename(folder + '.tmp', folder)
    log.step('build: done in %.0f s' % (time.time() - start))
    return binary


def make_stimulus(case, options, log):
    name = os.path.splitext(os.path.basename(case))[0]
    with open(case) as handle:
        text = handle.read()
    stim_id = content_hash(STIMULUS_PATTERNS, '%s\n%g' % (text, options.piece_us))
    folder = os.path.join(options.root, 'stim-%s-%s' % (name, stim_id))
    os.makedirs(options.root, exist_ok=True)

    # the other variant may be writing the same stimulus, so wait for it
    with hold_lock(folder + '.lock', wait=True):
        if os.path.isdir(folder):
            log.step('generate: %s reused' % os.path.relpath(folder, ROOT))
            return folder
        temporary = folder + '.tmp'
        shutil.rmtree(temporary, ignore_errors=True)
        start = time.time()
        command = [sys.executable, '-m', 'l0tp', 'generate', case, temporary, '--piece-us', '%g' % options.piece_us]
        log.step('generate: ' + ' '.join(command[1:]))
        result = subprocess.run(command, cwd=ROOT, env=run_case.model_env(), stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(options.root, 'stim-%s-%s.log' % (name, stim_id)), 'w') as handle:
            handle.write(result.stdout)
        if result.returncode != 0:
            raise BurstError('generate failed:\n' + result.stdout[-2000:])
        summary = [line for line in result.stdout.splitlines() if line.startswith('generate: ') and 'frames,' in line]
        os.rename(temporary, folder)
        log.step('generate: %s in %.0f s' % (summary[-1][10:] if summary else 'done', time.time() - start))
    return folder


def saved_before(log_path):
    if not os.path.isfile(log_path):
        return False
    with open(log_path) as handle:
        return any(line.startswith('tb: save ') for line in handle)


def simulate(binary, stim, run_dir, run_id, options, log):
    out = os.path.join(run_dir, 'out')
    save = os.path.join(run_dir, 'save', 'state')
    log_path = os.path.join(run_dir, 'simulate.log')
    result_path = os.path.join(out, 'result.txt')
    os.makedirs(os.path.dirname(save), exist_ok=True)

    # resume from the last complete save; a run that saved once and lost it fails
    resume = os.path.isfile(save)
    if not resume and saved_before(log_path):
        raise BurstError('the run saved before, but %s is missing' % save)
    if not resume:
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
    elif os.path.exists(result_path):
        os.remove(result_path)

    command = [binary, '--stim', stim, '--out', out, '--save', save, '--save-every-us', '%g' % options.save_every_us,
               '--run-id', run_id, '--rxc-spacing', '%g' % options.rxc_spacing]
    if resume:
        command.append('--restore')
    if options.stop_at_us is not None:
        command += ['--stop-at-us', '%g' % options.stop_at_us]
    if options.stop_in_save is not None:
        command += ['--stop-in-save', str(options.stop_in_save)]
    log.step('simulate: %s%s' % ('resume ' if resume else 'start ', ' '.join(command[1:])))
    start = time.time()
    with open(log_path, 'a') as handle:
        handle.write('== %s %s\n' % (time.strftime('%Y-%m-%d %H:%M:%S'), 'resume' if resume else 'start'))
        handle.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    result = run_case.tail(result_path, 6)
    if status == PLANTED_STOP_STATUS:
        log.step('simulate: stopped as planted after %.0f s; run again to resume' % (time.time() - start))
        return False
    if status < 0:
        raise BurstError('simulation ended by signal %s; run again to resume from the last save'
                         % signal.Signals(-status).name)
    if status != 0 or not result or result[0] != 'PASS':
        raise BurstError('simulation failed (exit %d): %s' % (status, ' / '.join(result) if result
                                                             else 'no result.txt'))
    ended = [line for line in run_case.tail(log_path, 12) if line.startswith('tb: ended at')]
    log.step('simulate: PASS (%s, %.0f s in this session)' % (ended[-1][13:] if ended else 'no end line',
                                                             time.time() - start))
    return True


def memory_available():
    with open('/proc/meminfo') as handle:
        for line in handle:
            if line.startswith('MemAvailable:'):
                return int(line.split()[1]) * 1024
    raise BurstError('no MemAvailable in /proc/meminfo')


def count_lines(path, word):
    count = 0
    with open(path, 'rb') as handle:
        for line in handle:
            if line.split(b' ', 2)[1:2] == [word]:
                count += 1
    return count


def compare(variant, stim, run_dir, log):
    # one compare at a time, because a full burst needs most of the memory
    with hold_lock(os.path.join(MODELS, 'compare.lock'), wait=True):
        return compare_now(variant, stim, run_dir, log)


def compare_now(variant, stim, run_dir, log):
    out = os.path.join(run_dir, 'out')
    primitives = count_lines(os.path.join(out, 'trace.txt'), b'PRIM')
    needed = primitives * MODEL_BYTES_PER_PRIMITIVE
    available = memory_available()
    if needed > available:
        raise BurstError('compare needs about %.1f GB for %d primitives, %.1f GB available; the outputs are '
                         'kept, run again to retry' % (needed / 1e9, primitives, available / 1e9))
    log_path = os.path.join(run_dir, 'compare.log')
    command = [sys.executable, '-m', 'l0tp', 'compare', '--variant', variant, '--stim', stim, '--out', out]
    log.step('compare: %d primitives, %s' % (primitives, ' '.join(command[1:])))
    start = time.time()
    with open(log_path, 'w') as handle:
        status = subprocess.run(command, cwd=ROOT, env=run_case.model_env(), stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    verdict = [line for line in lines if line.startswith('compare: ')]
    if not verdict:
        raise BurstError('compare wrote no verdict (exit %d), see %s' % (status, log_path))
    if status != 0:
        differences = [line for line in lines if line.startswith('difference: ')]
        raise BurstError('compare: %s\n%s' % (verdict[-1][9:], '\n'.join(differences[:10])))
    log.step('compare: PASS (%s, %.0f s)' % (verdict[-1][9:], time.time() - start))
    return lines


# The runner's own checks of the outputs, as for the cases of the case list,
# with the rule that every trigger reaches the farm and nothing is dropped,
# late = queued + refused on every stream in every scaler set, and the spy
# entries on the farm port that the case asks for (spy_checks).
def check_outputs(out, case, log):
    lines = []
    checks = [('conservation', lambda: run_case.check_conservation(out)),
              ('latency', lambda: run_case.check_latency(out)),
              ('farm', lambda: check_farm(out)),
              ('spy conservation', lambda: run_case.check_spy_conservation(out))]
    if case.get('spy_checks'):
        checks.append(('spy entries', lambda: run_case.check_spy_farm(out, case['spy_checks'])))
    for name, check in checks:
        ok, found = check()
        for line in found:
            lines.append('%s: %s' % (name, line))
        if not ok:
            raise BurstError('%s: %s' % (name, ' / '.join(found[:6])))
        log.step('%s: PASS' % name)
    return lines


def check_farm(out):
    ok, lines, records, messages = run_case.check_farm(out)
    ok = run_case.check_no_drop(out, records, messages, lines) and ok
    return ok, lines


# The output checks and the model's report of the burst from the compare
# log. A missing part fails the run.
def summarize(variant, checked, compare_lines):
    start = next((k for k, line in enumerate(compare_lines) if line.startswith('burst ')), None)
    if start is None:
        raise BurstError('the compare log holds no model report')
    end = next(k for k, line in enumerate(compare_lines) if line.startswith('compare: '))
    report = compare_lines[start:end]
    if not any(line.strip().startswith('stream') for line in report) or \
            not any('mask' in line for line in report):
        raise BurstError('the model report lacks the stream or mask table')
    return ['variant %s' % variant] + checked + ['model: ' + line for line in report]


def run(options):
    variant = options.variant
    case = os.path.abspath(options.case)
    name = os.path.splitext(os.path.basename(case))[0]
    with open(case) as handle:
        case_text = handle.read()
    run_id = content_hash(INPUT_PATTERNS, '%s\n%s\n%g\n%g' % (variant, case_text, options.piece_us,
                                                              options.rxc_spacing))
    run_dir = os.path.join(options.root, '%s-%s-%s' % (name, variant, run_id))
    os.makedirs(run_dir, exist_ok=True)
    lock = hold_lock(os.path.join(run_dir, 'lock'), wait=False)
    log = Log('burst %s:' % variant, os.path.join(run_dir, 'burst.log'))
    log.step('run %s' % os.path.relpath(run_dir, ROOT))

    summary_path = os.path.join(run_dir, 'summary.txt')
    if os.path.isfile(summary_path):
        with open(summary_path) as handle:
            log.step('already complete:\n' + handle.read().rstrip())
        log.step('PASS')
        return 0

    try:
        binary = build_model(variant, options, log)
        stim = make_stimulus(case, options, log)
        simulated = os.path.join(run_dir, 'simulated')
        if os.path.isfile(simulated):
            log.step('simulate: done in an earlier session')
        elif simulate(binary, stim, run_dir, run_id, options, log):
            with open(simulated, 'w') as handle:
                handle.write('PASS\n')
        else:
            return 3
        checked = check_outputs(os.path.join(run_dir, 'out'), yaml.safe_load(case_text) or {}, log)
        lines = summarize(variant, checked, compare(variant, stim, run_dir, log))
    except (BurstError, OSError, ValueError) as error:
        log.step('FAIL, %s' % error)
        return 1
    with open(summary_path + '.tmp', 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    os.rename(summary_path + '.tmp', summary_path)
    for line in lines:
        log.step(line)
    log.step('PASS')
    lock.close()
    return 0


def main():
    parser = argparse.ArgumentParser(description='Start or resume the full-burst run of one variant.')
    parser.add_argument('--variant', choices=('A', 'B'), required=True)
    parser.add_argument('--case', default=DEFAULT_CASE)
    parser.add_argument('--root', default=os.path.join(ROOT, 'build', 'burst'),
                        help='folder of the runs and their stimulus')
    parser.add_argument('--save-every-us', type=float, default=10000.0)
    parser.add_argument('--piece-us', type=float, default=100000.0, help='stimulus piece length')
    parser.add_argument('--rxc-spacing', type=float, default=4000.0,
                        help='phase step between receive clocks, in ps')
    parser.add_argument('--jobs-build', type=int, default=2)
    parser.add_argument('--stop-at-us', type=float, default=None, help='planted stop, for tests')
    parser.add_argument('--stop-in-save', type=int, default=None, help='planted stop in a save, for tests')
    options = parser.parse_args()
    options.root = os.path.abspath(options.root)
    try:
        return run(options)
    except BurstError as error:
        print('burst %s: FAIL, %s' % (options.variant, error), flush=True)
        return 1


if __name__ == '__main__':
    sys.exit(main())

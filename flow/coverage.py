#!/usr/bin/env python3
# Line coverage of the RTL by the top-level cases

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RTL = os.path.join(ROOT, 'rtl')
CASES = os.path.join(ROOT, 'tests', 'cases')
RUNS = os.path.join(ROOT, 'build', 'tb', 'cases')
OUT = os.path.join(ROOT, 'build', 'coverage')
REASONS = os.path.join(ROOT, 'flow', 'coverage_reasons.txt')
MINIMUM = 90.0

REASON_TITLES = {
    'unreachable': 'Unreachable by design',
    'reset-only': 'Reached only under a reset that no case applies',
    'simulation-only': 'Simulation-only code',
    'not-counted': 'Executed but not counted by Verilator',
    'test-gap': 'Test gaps',
    'unclassified': 'No reason recorded',
}
SIMULATION_MACROS = ('L0TP_SIM', 'L0TP_TRACE')
CHECK_CALL = re.compile(r'^\s*(\$error|\$fatal|\$warning|\$display|\$finish)\b')
FUNCTION_START = re.compile(r'^\s*function\s+(?:automatic\s+)?(?:.*\s)?(\w+)\s*\(')
RANGE_LINES = 8
RETURN_NOTE = ('a return inside a branch of a function that is called at run time; Verilator '
               '5.046 places the line counter after the return, so the branch never counts')

TESTBENCH_FILES = ('tb/l0tp_reset_checks.sv', 'tb/l0tp_reset_binds.sv', 'tb/l0tp_config_check.sv')


def fail(text):
    print('coverage: FAIL, %s' % text, flush=True)
    return 1


def run(command, timeout=600):
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, 'time-out after %d s' % timeout
    return done.returncode, done.stdout + done.stderr


# Read the per-line counts of an lcov file written by verilator_coverage.
def read_info(path):
    lines = {}
    current = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if text.startswith('SF:'):
                current = os.path.relpath(text[3:], ROOT)
                lines.setdefault(current, {})
            elif text.startswith('DA:'):
                if current is None:
                    raise ValueError('%s:%d: DA line outside a file' % (path, number))
                line, count = text[3:].split(',')[:2]
                lines[current][int(line)] = max(lines[current].get(int(line), 0), int(count))
            elif not text or text.startswith(('TN:', 'BRDA:', 'BRF:', 'BRH:', 'LF:', 'LH:', 'FN',
                                              'end_of_record')):
                continue
            else:
                raise ValueError('%s:%d: cannot parse "%s"' % (path, number, text[:60]))
    return lines


class Source:
    def __init__(self, path):
        self.path = path
        self.lines = open(os.path.join(ROOT, path)).read().splitlines()
        self.simulation = set()
        self.functions = {}
        stack = []
        function = None
        for number, text in enumerate(self.lines, 1):
            words = text.split()

            # track conditional compilation for simulation
            if words and words[0] in ('`ifdef', '`ifndef') and len(words) > 1:
                stack.append(words[0] == '`ifdef' and words[1] in SIMULATION_MACROS)
                continue
            if words and words[0] == '`else' and stack:
                stack[-1] = False
                continue
            if words and words[0] == '`endif' and stack:
                stack.pop()
                continue
            if any(stack) or CHECK_CALL.match(text):
                self.simulation.add(number)

            # note the span of every function
            match = FUNCTION_START.match(text)
            if match and function is None:
                function = (match.group(1), number)
            elif words and words[0] == 'endfunction' and function:
                self.functions[function[0]] = (function[1], number)
                function = None

    def text(self, line):
        return self.lines[line - 1].strip() if line <= len(self.lines) else ''

    def function_of(self, line):
        for name, (first, last) in self.functions.items():
            if first <= line <= last:
                return name, first
        return None, None

    # lines that a reason names: exact text, a range "A ... B", a function or the whole file
    def lines_of(self, pattern):
        if pattern == '*':
            return set(range(1, len(self.lines) + 1))
        if pattern.startswith('function '):
            span = self.functions.get(pattern.split()[1])
            return set(range(span[0], span[1] + 1)) if span else set()
        if ' ... ' in pattern:
            first, last = pattern.split(' ... ', 1)
            found = set()
            for start in range(1, len(self.lines) + 1):
                if self.text(start) != first:
                    continue
                for end in range(start, min(start + RANGE_LINES, len(self.lines)) + 1):
                    if self.text(end) == last:
                        found.update(range(start, end + 1))
                        break
            return found
        return {number for number in range(1, len(self.lines) + 1) if self.text(number) == pattern}


def read_reasons(path):
    reasons = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            if not text.strip() or text.startswith('#'):
                continue
            # the line text may hold "||", so it is what remains between the
            # first two fields and the last one
            head = text.rstrip('\n').split('|', 2)
            fields = head[:2] + head[2].rsplit('|', 1) if len(head) == 3 and '|' in head[2] else head
            fields = [field.strip() for field in fields]
            if len(fields) != 4 or fields[1] not in REASON_TITLES or fields[1] == 'unclassified' \
                    or not fields[2] or not fields[3]:
                raise ValueError('%s:%d: expected "file | reason | line text | explanation"'
                                 % (path, number))
            reasons.append(dict(file=fields[0], reason=fields[1], text=fields[2], note=fields[3],
                                number=number, used=0))
    return reasons


# Give every uncovered line the first reason that names it, then apply the
# rules for simulation code and for returns that Verilator does not count.
def classify(uncovered, reasons, counts, sources):
    groups = {key: [] for key in REASON_TITLES}
    for path, line in uncovered:
        source = sources[path]
        name = os.path.basename(path)
        entry = next((item for item in reasons if item['file'] == name
                      and line in item.setdefault('lines', {}).setdefault(
                          path, source.lines_of(item['text']))), None)
        function, first = source.function_of(line)
        if entry:
            entry['used'] += 1
            key, note = entry['reason'], entry['note']
        elif line in source.simulation:
            key, note = 'simulation-only', 'conditional simulation code or a check'
        elif function and 'return' in source.text(line).split() and counts[path].get(first, 0) > 0:
            key, note = 'not-counted', RETURN_NOTE
        else:
            key, note = 'unclassified', ''
        groups[key].append((path, line, source.text(line), note))
    return groups


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def summarize(counts):
    table = {}
    for path, lines in counts.items():
        table[path] = (sum(1 for count in lines.values() if count > 0), len(lines))
    hit = sum(value[0] for value in table.values())
    total = sum(value[1] for value in table.values())
    return table, hit, total


def main():
    parser = argparse.ArgumentParser(description='Run every top-level case with line coverage and '
                                     'report the covered share of the RTL lines.')
    parser.add_argument('--jobs', type=int, default=2, help='case runs at once')
    parser.add_argument('--jobs-build', type=int, default=2, help='compile jobs for each model')
    parser.add_argument('--reuse', action='store_true',
                        help='report on the coverage files of the last run without running the cases')
    options = parser.parse_args()
    start = time.time()

    # check the tools
    for tool in ('verilator', 'verilator_coverage'):
        if shutil.which(tool) is None:
            return fail('%s not found' % tool)
    os.makedirs(OUT, exist_ok=True)

    # run every case on the coverage models, which build in their own folders
    if not options.reuse:
        print('coverage: running every top-level case with line coverage', flush=True)
        command = [sys.executable, os.path.join(ROOT, 'tb', 'run_case.py'), '--all', '--coverage',
                   '--jobs', str(options.jobs), '--jobs-build', str(options.jobs_build)]
        log_path = os.path.join(OUT, 'cases.log')
        with open(log_path, 'w') as log:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            for text in process.stdout:
                log.write(text)
                if re.match(r'^\S+ [AB]: (PASS|FAIL)', text) or text.startswith('run_case: '):
                    print('coverage: ' + text.rstrip(), flush=True)
            process.wait()
        summary = open(log_path).read().strip().splitlines()
        print('coverage: case runs ended with "%s", exit %d'
              % (summary[-1] if summary else 'no output', process.returncode), flush=True)
    cases_status = 'not run' if options.reuse else process.returncode

    # collect one coverage file for every case and variant that the runner ran
    sys.path.insert(0, os.path.join(ROOT, 'tb'))
    import run_case
    expected = []
    for path in sorted(glob.glob(os.path.join(CASES, '*.yaml'))):
        name = os.path.splitext(os.path.basename(path))[0]
        for variant in run_case.case_variants(run_case.load_case(path)):
            expected.append((name, variant))
    missing = []
    files = {'A': [], 'B': []}
    for name, variant in expected:
        data = os.path.join(RUNS, variant + '_cov', name, 'out', 'coverage.dat')
        if os.path.isfile(data) and os.path.getsize(data) > 0:
            files[variant].append(data)
        else:
            missing.append('%s %s' % (name, variant))
    if missing:
        return fail('no coverage file for %s' % ', '.join(missing))
    print('coverage: %d coverage files, %d of A and %d of B'
          % (len(expected), len(files['A']), len(files['B'])), flush=True)

    # merge per variant and across both
    infos = {}
    for variant in ('A', 'B'):
        merged = os.path.join(OUT, variant + '.dat')
        status, text = run(['verilator_coverage', '--write', merged] + files[variant])
        if status != 0:
            return fail('verilator_coverage cannot merge variant %s: %s' % (variant, text.strip()[-300:]))
        infos[variant] = os.path.join(OUT, variant + '.info')
        status, text = run(['verilator_coverage', '--write-info', infos[variant], merged])
        if status != 0:
            return fail('verilator_coverage cannot write the lines of %s: %s'
                        % (variant, text.strip()[-300:]))
    infos['both'] = os.path.join(OUT, 'both.info')
    status, text = run(['verilator_coverage', '--write-info', infos['both'],
                        os.path.join(OUT, 'A.dat'), os.path.join(OUT, 'B.dat')])
    if status != 0:
        return fail('verilator_coverage cannot merge the variants: %s' % text.strip()[-300:])

    try:
        counts = {key: read_info(path) for key, path in infos.items()}
        reasons = read_reasons(REASONS)
    except (OSError, ValueError) as error:
        return fail(str(error))
    rtl_files = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(RTL, '*.sv')))
    unseen = [path for path in rtl_files if path not in counts['both']]
    # the reset checks are bound into the model from tb/ and are not RTL
    for key in counts:
        for path in TESTBENCH_FILES:
            counts[key].pop(path, None)
    foreign = [path for path in counts['both'] if path not in rtl_files]
    if foreign:
        return fail('coverage points outside rtl/: %s' % ', '.join(foreign))

    # per-file table
    tables = {key: summarize(value) for key, value in counts.items()}
    report = ['Line coverage of the RTL by the top-level cases', '',
              'Cases: %d runs (A %d, B %d), runner exit %s.' % (len(expected), len(files['A']),
                                                              len(files['B']), cases_status), '',
              '%-32s %15s %15s %15s' % ('File', 'A', 'B', 'Merged')]
    for path in rtl_files:
        cells = []
        for key in ('A', 'B', 'both'):
            hit, total = tables[key][0].get(path, (0, 0))
            cells.append('%4d/%4d %5.1f%%' % (hit, total, percent(hit, total)) if total else '%15s' % '-')
        report.append('%-32s %s' % (os.path.basename(path), ' '.join(cells)))
    figures = {key: percent(value[1], value[2]) for key, value in tables.items()}
    report.append('%-32s %s' % ('Total', ' '.join('%4d/%4d %5.1f%%' % (tables[key][1], tables[key][2],
                                                                     figures[key])
                                                  for key in ('A', 'B', 'both'))))
    if unseen:
        report += ['', 'Files without any coverage point: %s' % ', '.join(unseen)]

    # uncovered lines of the merged run, grouped by reason
    sources = {path: Source(path) for path in rtl_files}
    uncovered = [(path, line) for path in rtl_files
                 for line, count in sorted(counts['both'].get(path, {}).items()) if count == 0]
    groups = classify(uncovered, reasons, counts['both'], sources)
    for key, title in REASON_TITLES.items():
        report += ['', '%s (%d lines)' % (title, len(groups[key]))]
        notes = []
        for item in groups[key]:
            if item[3] not in notes:
                notes.append(item[3])
        for note in notes:
            if note:
                report.append('  %s' % note)
            report += ['    %s:%d  %s' % (os.path.basename(path), line, text)
                       for path, line, text, other in groups[key] if other == note]
    stale = [item for item in reasons if item['used'] == 0]
    if stale:
        report += ['', 'Reasons that match no uncovered line (%d)' % len(stale)]
        report += ['  line %d: %s | %s' % (item['number'], item['file'], item['text']) for item in stale]
    for key in ('A', 'B', 'both'):
        report.append('')
        report.append('%s: %.1f %% of %d lines' % ({'both': 'Merged'}.get(key, 'Variant ' + key),
                                                   figures[key], tables[key][2]))

    report_path = os.path.join(OUT, 'report.txt')
    with open(report_path, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    for key in ('A', 'B', 'both'):
        print('coverage: %s %.1f %% (%d of %d lines)' % ({'both': 'merged'}.get(key, 'variant ' + key),
                                                         figures[key], tables[key][1], tables[key][2]))
    for key, title in REASON_TITLES.items():
        print('coverage: %d uncovered lines: %s' % (len(groups[key]), title.lower()))
    print('coverage: report in %s (%.0f s)' % (os.path.relpath(report_path, ROOT), time.time() - start))

    if min(tables[key][2] for key in tables) == 0:
        return fail('no coverage points')
    if cases_status not in ('not run', 0):
        return fail('a case failed that is not a listed miss, see %s' % os.path.join(OUT, 'cases.log'))
    low = [key for key in ('A', 'B', 'both') if figures[key] < MINIMUM]
    if low:
        return fail('below %.0f %% in %s' % (MINIMUM, ', '.join({'both': 'merged'}.get(key, key)
                                                                for key in low)))
    # every uncovered line needs a reason, and every reason a line
    if groups['unclassified'] or stale:
        return fail('%d uncovered lines without a reason and %d reasons that match no line, see %s'
                    % (len(groups['unclassified']), len(stale), os.path.relpath(report_path, ROOT)))
    print('coverage: PASS, every figure at or above %.0f %%' % MINIMUM)
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# Four-state run of the top level in Icarus

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, 'tb', 'fourstate', 'tb_fourstate.sv')
CASE = os.path.join(ROOT, 'tests', 'cases', 'fourstate', 'activity.yaml')
BUILD = os.path.join(ROOT, 'build', 'fourstate')
TTC_EVENTS = ('SOB', 'EOB', 'CHOKE', 'ERROR', 'BUSY')


def fail(text):
    print('fourstate: FAIL, %s' % text, flush=True)
    return 1


def rtl_files(rtl_dir):
    names = sorted(name for name in os.listdir(rtl_dir) if name.endswith('.sv'))
    if 'l0tp_pkg.sv' not in names:
        raise FileNotFoundError('%s has no l0tp_pkg.sv' % rtl_dir)
    names.remove('l0tp_pkg.sv')
    return [os.path.join(rtl_dir, name) for name in ['l0tp_pkg.sv'] + names]


# Write one frame file a port and the TTC events in the bench's own format.
# Clock stops and drifting clocks are refused, because the bench has neither.
def write_bench_stimulus(stim_dir, bench_dir):
    sys.path.insert(0, os.path.join(ROOT, 'model'))
    from l0tp.files import load_stimulus

    stimulus = load_stimulus(stim_dir)
    if stimulus.clocks['TTC'] or stimulus.clocks['OSC'] or any(
            any(value) for value in stimulus.clocks['RXC'].values()):
        raise ValueError('the four-state bench runs every clock at its nominal frequency')
    os.makedirs(bench_dir, exist_ok=True)

    counts = [0] * 7
    handles = [open(os.path.join(bench_dir, 'frames_%d.txt' % port), 'w') for port in range(7)]
    try:
        for frame in stimulus.frames():
            port, time_ps, data, error_byte = frame[:4]
            handles[port].write('%d %d %d\n%s\n' % (time_ps, len(data), -1 if error_byte is None
                                                    else error_byte, ' '.join('%02x' % b for b in data)))
            counts[port] += 1
    finally:
        for handle in handles:
            handle.close()

    end_ps = None
    with open(os.path.join(bench_dir, 'events.txt'), 'w') as handle:
        for time_ps, kind, argument in stimulus.events:
            if kind == 'END':
                end_ps = time_ps
            elif kind in TTC_EVENTS:
                handle.write('%d %s %d\n' % (time_ps, kind, 0 if argument is None else argument))
            else:
                raise ValueError('event %s at %d ps is not played by the four-state bench'
                                 % (kind, time_ps))
    return counts, end_ps


# Bits that a PHY samples on each bus for the MDIO_CMD writes of the case, in
# order: preamble, start, opcode, PHY and register, turnaround and data. The
# bench's PHY answers a read with 0x5800 plus the PHY and register address.
MDIO_MIN_PERIOD_PS = 400000
OSCILLATOR_FAST = 1.0 + 100e-6


def mdio_expected(case_path):
    sys.path.insert(0, os.path.join(ROOT, 'model'))
    from l0tp.generator import load_case
    from l0tp.registers import REG_MDIO_CMD

    buses = ['', '']
    writes = sorted(load_case(case_path).get('register_writes') or [], key=lambda w: float(w['at_us']))
    for write in writes:
        for offset, word in enumerate(write['words']):
            if int(write['address']) + offset != REG_MDIO_CMD:
                continue
            word = int(word)
            phy, register = word >> 21 & 31, word >> 16 & 31
            data = 0x5800 | phy << 5 | register if word >> 26 & 1 else word & 0xFFFF
            buses[word >> 27 & 1] += ('1' * 32 + '01' + ('10' if word >> 26 & 1 else '01')
                                      + format(phy, '05b') + format(register, '05b')
                                      + '10' + format(data, '016b'))
    return buses


# Compare every bus with the frames of the case and the clause 22 rate.
def check_mdio(log_path, expected):
    problems = []
    seen = {}
    for line in open(log_path):
        found = re.match(r'fourstate: mdio (\d), (\d+) bits, shortest MDC period (\d+) ps, ([01xz]+)$',
                         line.strip())
        if found:
            seen[int(found.group(1))] = (int(found.group(2)), int(found.group(3)), found.group(4))
    for bus in (0, 1):
        if bus not in seen:
            problems.append('no MDIO record of bus %d' % bus)
            continue
        count, shortest, bits = seen[bus]
        if count > len(bits):
            problems.append('bus %d has %d MDC edges, more than the %d recorded' % (bus, count, len(bits)))
        elif bits[:count] != expected[bus]:
            place = next((k for k, (a, b) in enumerate(zip(bits[:count], expected[bus])) if a != b),
                         min(count, len(expected[bus])))
            problems.append('bus %d carries %d bits where the case gives %d, first difference at bit %d'
                            % (bus, count, len(expected[bus]), place))
        if count > 1 and shortest / OSCILLATOR_FAST < MDIO_MIN_PERIOD_PS:
            problems.append('bus %d has an MDC period of %d ps, above 2.5 MHz with the oscillator '
                            '100 ppm fast' % (bus, shortest))
    return problems


def run_variant(variant, options):
    out = os.path.join(BUILD, variant + options.suffix)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    start = time.time()

    # generate the stimulus with the project's generator
    stim = os.path.join(out, 'stim')
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, 'model'))
    with open(os.path.join(out, 'generate.log'), 'w') as log:
        status = subprocess.run([sys.executable, '-m', 'l0tp', 'generate', options.case, stim],
                                cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return fail('variant %s: the generator failed, see %s/generate.log' % (variant, out))
    try:
        counts, end_ps = write_bench_stimulus(stim, os.path.join(out, 'bench'))
    except (OSError, ValueError) as error:
        return fail('variant %s: %s' % (variant, error))
    print('fourstate: variant %s, %d frames on ports %s, stimulus ends at %.1f us'
          % (variant, sum(counts), ' '.join(str(count) for count in counts), end_ps * 1e-6), flush=True)

    # compile
    image = os.path.join(out, 'tb.vvp')
    command = ['iverilog', '-g2012', '-DL0TP_SIM', '-s', 'tb_fourstate',
               '-Ptb_fourstate.VARIANT=%d' % (1 if variant == 'B' else 0),
               '-Ptb_fourstate.CHECK_PS=%d' % int(options.window_us * 1e6),
               '-o', image] + rtl_files(options.rtl) + [BENCH]
    with open(os.path.join(out, 'compile.log'), 'w') as log:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=600).returncode
        except subprocess.TimeoutExpired:
            status = None
    if status != 0 or not os.path.isfile(image):
        return fail('variant %s: iverilog failed, see %s/compile.log' % (variant, out))
    print('fourstate: variant %s compiled (%.0f s)' % (variant, time.time() - start), flush=True)

    # simulate, echoing the bench's progress
    log_path = os.path.join(out, 'simulate.log')
    result = None
    with open(log_path, 'w') as log:
        process = subprocess.Popen(['vvp', '-n', image, '+stimulus=' + os.path.join(out, 'bench')],
                                   cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        deadline = time.time() + options.timeout
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith('fourstate: mdio '):
                    print('fourstate: variant %s: %s' % (variant, line[11:].rsplit(', ', 1)[0]), flush=True)
                elif line.startswith('fourstate: '):
                    print('fourstate: variant %s: %s' % (variant, line[11:].rstrip()), flush=True)
                    if line.startswith(('fourstate: PASS', 'fourstate: FAIL')):
                        result = line[11:].strip()
                if time.time() > deadline:
                    process.kill()
                    return fail('variant %s: time-out after %d s' % (variant, options.timeout))
        finally:
            process.wait()
    if process.returncode != 0:
        return fail('variant %s: vvp exited with %d, see %s' % (variant, process.returncode, log_path))
    if result is None or not result.startswith('PASS'):
        return fail('variant %s, the bench reports "%s", see %s' % (variant, result or 'no result',
                                                                  log_path))

    # the window must have seen traffic on every kind of control output
    activity = [line for line in open(log_path) if line.startswith('fourstate: activity')]
    if not activity:
        return fail('variant %s: no activity line in %s' % (variant, log_path))
    numbers = [int(word) for word in re.findall(r'\d+', activity[-1])]
    if len(numbers) != 10:
        return fail('variant %s: cannot parse "%s"' % (variant, activity[-1].strip()))
    ttc_messages, tx_rises, mdc_rises = numbers[0], numbers[1:8], numbers[8:10]
    quiet = []
    if ttc_messages == 0:
        quiet.append('no TTC message')
    if not all(tx_rises[port] for port in (0, 5, 6)):
        quiet.append('no frame sent on port 0, 5 or 6')
    if not all(mdc_rises):
        quiet.append('an MDIO bus without a transaction')
    if quiet:
        return fail('variant %s: the window saw %s' % (variant, ', '.join(quiet)))

    # check the management frames bit for bit
    problems = check_mdio(log_path, mdio_expected(options.case))
    if problems:
        return fail('variant %s: %s' % (variant, '; '.join(problems)))
    print('fourstate: variant %s, MDIO frames as written to MDIO_CMD on both buses' % variant, flush=True)
    print('fourstate: variant %s PASS (%.0f s)' % (variant, time.time() - start), flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description='Run the top level four-state in Icarus and check '
                                     'that no output is unknown after reset.')
    parser.add_argument('--variant', choices=('A', 'B'), action='append',
                        help='variant to run, both when not given')
    parser.add_argument('--rtl', default=os.path.join(ROOT, 'rtl'), help='RTL folder')
    parser.add_argument('--case', default=CASE, help='case file that gives the traffic')
    parser.add_argument('--window-us', type=float, default=105.0,
                        help='time checked after the last domain reset is released')
    parser.add_argument('--timeout', type=int, default=1200, help='simulation time-out in seconds')
    parser.add_argument('--suffix', default='', help='suffix of the build folder')
    options = parser.parse_args()
    options.rtl = os.path.abspath(options.rtl)
    options.case = os.path.abspath(options.case)

    for tool in ('iverilog', 'vvp'):
        if shutil.which(tool) is None:
            return fail('%s not found' % tool)

    failed = 0
    for variant in options.variant or ['A', 'B']:
        failed += run_variant(variant, options)
    print('fourstate: %s' % ('every variant passed' if failed == 0 else '%d variant(s) failed' % failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

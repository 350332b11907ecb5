#!/usr/bin/env python3
# Smoke case on the synthesized netlist

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(ROOT, 'build', 'netlist')
CASE = os.path.join(ROOT, 'tests', 'cases', 'full_rate.yaml')

# The netlist holds the PHYs in reset for 1,250,000 local_clk cycles (10 ms)
# after the local PLL locks, where the simulation build holds them for 200.
# The stimulus is moved later by a whole number of periods of every clock
# (200 ns), so that each clock keeps its phase to the traffic.
OFFSET_PS = 10_200_000_000
CLOCK_LCM_PS = 200_000

# PLL outputs that become top-level inputs, named as the simulation ports of
# l0tp_top, so that the same testbench drives both
PLL_PORTS = {
    'u_pll_ttc.u_pll': {'CLKOP': 'sim_core_clk', 'CLKOS': 'sim_ttc_clk', 'LOCK': 'sim_ttc_lock'},
    'u_pll_local.u_pll': {'CLKOP': 'sim_local_clk', 'LOCK': 'sim_local_lock'},
}
OUTPUT_FILES = ['ttc.txt'] + ['tx%d.txt' % port for port in range(7)]


def fail(text):
    print('netlist: FAIL, %s' % text, flush=True)
    return 1


def step(text):
    print('netlist: %s' % text, flush=True)


def run_logged(command, log_path, timeout, env=None, cwd=ROOT):
    with open(log_path, 'w') as log:
        try:
            return subprocess.run(command, cwd=cwd, env=env, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            log.write('\nnetlist: time-out after %d s\n' % timeout)
            return None


def tail(path, count=10):
    try:
        with open(path) as handle:
            return [line.rstrip('\n') for line in handle.readlines()[-count:]]
    except OSError:
        return ['(no %s)' % path]


# Replace each PLL by top-level inputs on its output nets, and drop the
# scope cells that carry no logic.
def cut_plls(source, target):
    with open(source) as handle:
        design = json.load(handle)
    top = design['modules'].get('l0tp_top')
    if top is None:
        raise ValueError('%s has no l0tp_top' % source)
    for name, ports in PLL_PORTS.items():
        cell = top['cells'].get(name)
        if cell is None or cell['type'] != 'EHXPLLL':
            raise ValueError('%s has no EHXPLLL named %s' % (source, name))
        for pin, port in ports.items():
            bits = cell['connections'][pin]
            if len(bits) != 1 or not isinstance(bits[0], int):
                raise ValueError('%s.%s is not a single net' % (name, pin))
            # the synthesis build ties the unused simulation nets of the
            # same names to zero, and those nets give way to the ports
            stub = top['netnames'].get(port)
            if stub and any(isinstance(bit, int) for bit in stub['bits']):
                raise ValueError('net %s of the netlist is not a constant stub' % port)
            top['netnames'][port] = {'hide_name': 0, 'bits': bits, 'attributes': {}}
            top['ports'][port] = {'direction': 'input', 'bits': bits}
        del top['cells'][name]
    left = [name for name, cell in top['cells'].items() if cell['type'] == 'EHXPLLL']
    if left:
        raise ValueError('unexpected PLLs: %s' % ', '.join(left))
    for name in [name for name, cell in top['cells'].items() if cell['type'] == '$scopeinfo']:
        del top['cells'][name]
    types = {}
    for cell in top['cells'].values():
        types[cell['type']] = types.get(cell['type'], 0) + 1
    with open(target, 'w') as handle:
        json.dump(design, handle)
    return types


# Move every stimulus time later by the offset.
def shift_stimulus(source, target, offset_ps):
    if offset_ps % CLOCK_LCM_PS:
        raise ValueError('an offset of %d ps moves the clocks against the traffic' % offset_ps)
    os.makedirs(target, exist_ok=True)
    with open(os.path.join(source, 'clocks.txt')) as handle:
        clocks = handle.read()
    for line in clocks.splitlines():
        fields = line.split()
        if any(float(value) != 0 for value in fields[2 if fields[0] == 'RXC' else 1:]):
            raise ValueError('the case has a clock offset or drift, which the shift would dephase')
    with open(os.path.join(target, 'clocks.txt'), 'w') as handle:
        handle.write(clocks)
    with open(os.path.join(source, 'frames.txt')) as handle, \
            open(os.path.join(target, 'frames.txt'), 'w') as out:
        for line in handle:
            fields = line.split(' ', 3)
            fields[2] = str(int(fields[2]) + offset_ps)
            out.write(' '.join(fields))
    with open(os.path.join(source, 'events.txt')) as handle, \
            open(os.path.join(target, 'events.txt'), 'w') as out:
        for line in handle:
            fields = line.split(' ', 1)
            out.write('%d %s' % (int(fields[0]) + offset_ps, fields[1]))


def simulate(model, stim, out, timeout, label):
    os.makedirs(out, exist_ok=True)
    start = time.time()
    status = run_logged([model, '--stim', stim, '--out', out, '--timeout', str(timeout)],
                        out + '.log', timeout + 60)
    result = tail(os.path.join(out, 'result.txt'), 100)
    ended = [line for line in tail(out + '.log', 20) if line.startswith('tb: ended at')]
    if status != 0 or not result or result[0] != 'PASS':
        step('%s simulation failed (exit %s): %s' % (label, status, '; '.join(result[:4])))
        return False, time.time() - start
    step('%s simulation: %s (%.0f s)' % (label, ended[-1][13:] if ended else 'ended',
                                         time.time() - start))
    return True, time.time() - start


def compare(variant, stim, out, log_path):
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, 'model'))
    status = run_logged([sys.executable, '-m', 'l0tp', 'compare', '--variant', variant, '--stim', stim,
                         '--out', out], log_path, 900, env)
    summary = [line for line in tail(log_path, 60) if line.startswith('compare: ')]
    return status == 0, summary[-1][9:] if summary else 'no summary'


def main():
    parser = argparse.ArgumentParser(description='Run a top-level case on the synthesized netlist and '
                                     'compare it with the model and with the RTL.')
    parser.add_argument('--variant', choices=('A', 'B'), required=True)
    parser.add_argument('--netlist', required=True, help='joined.json of the variant')
    parser.add_argument('--case', default=CASE, help='case file')
    parser.add_argument('--jobs', type=int, default=2, help='compile jobs')
    parser.add_argument('--timeout', type=int, default=3600, help='time-out of each simulation in s')
    parser.add_argument('--suffix', default='', help='suffix of the build folder')
    options = parser.parse_args()
    start = time.time()

    # check the tools and the cell library
    for tool in ('yosys', 'yosys-config', 'verilator'):
        if shutil.which(tool) is None:
            return fail('%s not found' % tool)
    library = os.path.join(subprocess.run(['yosys-config', '--datdir'], capture_output=True,
                                          text=True).stdout.strip(), 'ecp5')
    cells_sim = os.path.join(library, 'cells_sim.v')
    if not os.path.isfile(cells_sim):
        return fail('%s not found' % cells_sim)
    if not os.path.isfile(options.netlist):
        return fail('netlist %s not found' % options.netlist)
    out = os.path.join(BUILD, options.variant + options.suffix)
    os.makedirs(out, exist_ok=True)

    # write the netlist as Verilog with the PLLs cut out
    try:
        types = cut_plls(options.netlist, os.path.join(out, 'cut.json'))
    except (OSError, ValueError, KeyError) as error:
        return fail(str(error))
    step('variant %s netlist: %s' % (options.variant, ', '.join(
        '%d %s' % (count, name) for name, count in sorted(types.items(), key=lambda item: -item[1]))))
    netlist_v = os.path.join(out, 'netlist.v')
    status = run_logged(['yosys', '-q', '-p', 'read_json %s; write_verilog -noattr %s'
                         % (os.path.join(out, 'cut.json'), netlist_v)],
                        os.path.join(out, 'yosys.log'), 1200)
    if status != 0 or not os.path.isfile(netlist_v):
        return fail('yosys cannot write the netlist, see %s' % os.path.join(out, 'yosys.log'))

    # generate the case and move it past the PHY reset hold
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, 'model'))
    generated = os.path.join(out, 'stim_generated')
    stim = os.path.join(out, 'stim')
    shutil.rmtree(generated, ignore_errors=True)
    status = run_logged([sys.executable, '-m', 'l0tp', 'generate', options.case, generated],
                        os.path.join(out, 'generate.log'), 600, env)
    if status != 0:
        return fail('the generator failed, see %s' % os.path.join(out, 'generate.log'))
    try:
        shift_stimulus(generated, stim, OFFSET_PS)
    except (OSError, ValueError, IndexError) as error:
        return fail('cannot move the stimulus: %s' % error)
    step('case %s moved %.1f ms later' % (os.path.basename(options.case), OFFSET_PS * 1e-9))

    # build the RTL and the netlist models, each in its own folder
    rtl_dir = os.path.join(out, 'rtl_model')
    status = run_logged(['make', '--no-print-directory', '-f', os.path.join(ROOT, 'tb', 'Makefile'),
                         'VARIANT=' + options.variant, 'JOBS=%d' % options.jobs, 'BUILD_DIR=' + rtl_dir],
                        os.path.join(out, 'rtl_build.log'), 3600)
    if status != 0:
        return fail('the RTL model does not build, see %s' % os.path.join(out, 'rtl_build.log'))
    step('RTL model ready (%.0f s)' % (time.time() - start))

    # a model folder built from another checkout names its sources there
    model_dir = os.path.join(out, 'netlist_model')
    root_file = os.path.join(model_dir, 'source_root')
    recorded = open(root_file).read().strip() if os.path.exists(root_file) else None
    if os.path.isdir(model_dir) and recorded != ROOT:
        step('netlist model folder was built from another checkout or an unknown one, cleared')
        shutil.rmtree(model_dir)
    os.makedirs(model_dir, exist_ok=True)
    with open(root_file, 'w') as handle:
        handle.write(ROOT + '\n')
    build_start = time.time()
    command = ['verilator', '--cc', '--exe', '--build', '-O2', '-j', str(options.jobs),
               '--top-module', 'l0tp_top', '--pins-inout-enables', '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-Wno-MODDUP', '-I' + library, '-CFLAGS', '-std=c++17 -O1',
               '--Mdir', model_dir, '-o', 'Vl0tp_top',
               os.path.join(HERE, 'standins.v'), netlist_v, cells_sim,
               os.path.join(ROOT, 'tb', 'tb_main.cpp')]
    status = run_logged(command, os.path.join(out, 'netlist_build.log'), 7200)
    if status != 0:
        for line in tail(os.path.join(out, 'netlist_build.log'), 8):
            step('  ' + line)
        return fail('the netlist model does not build, see %s' % os.path.join(out, 'netlist_build.log'))
    build_seconds = time.time() - build_start
    step('netlist model ready (%.0f s)' % build_seconds)

    # Verilator resolves a net with two drivers without stopping, and a
    # synthesized netlist must never have one.
    with open(os.path.join(out, 'netlist_build.log')) as handle:
        doubled = [line.strip() for line in handle if line.startswith('%Warning-MULTIDRIVEN')]
    if doubled:
        return fail('the netlist drives a net twice: %s' % doubled[0])

    # run both on the same stimulus
    rtl_out = os.path.join(out, 'rtl_out')
    net_out = os.path.join(out, 'netlist_out')
    for folder in (rtl_out, net_out):
        shutil.rmtree(folder, ignore_errors=True)
    ok, _ = simulate(os.path.join(rtl_dir, 'Vl0tp_top'), stim, rtl_out, options.timeout, 'RTL')
    if not ok:
        return fail('the RTL run of the moved case fails, see %s.log' % rtl_out)
    ok, net_seconds = simulate(os.path.join(model_dir, 'Vl0tp_top'), stim, net_out, options.timeout,
                               'netlist')
    if not ok:
        return fail('the netlist run fails, see %s.log' % net_out)

    # every PHY must leave reset before the first frame
    first_frame = min(int(line.split()[2]) for line in open(os.path.join(stim, 'frames.txt')))
    released = [int(line.split()[0]) for line in open(os.path.join(net_out, 'messages.txt'))
                if line.split()[1:3] == ['tb:', 'PHY_RESET_N'] and line.split()[3] == '7f']
    if not released or released[0] > first_frame:
        return fail('the netlist releases the PHYs at %s ps, after the first frame at %d ps'
                    % (released[0] if released else 'no time', first_frame))
    step('netlist PHYs leave reset at %.3f ms, first frame at %.3f ms'
         % (released[0] * 1e-9, first_frame * 1e-9))

    # compare the RTL with the model, then the netlist with the model through
    # the RTL's trace, since the netlist writes none
    ok, summary = compare(options.variant, stim, rtl_out, os.path.join(out, 'rtl_compare.log'))
    step('RTL compare: %s (%s)' % ('PASS' if ok else 'FAIL', summary))
    if not ok:
        return fail('the RTL run of the moved case differs from the model')
    shutil.copy(os.path.join(rtl_out, 'trace.txt'), os.path.join(net_out, 'trace.txt'))
    ok, summary = compare(options.variant, stim, net_out, os.path.join(out, 'netlist_compare.log'))
    step('netlist compare: %s (%s)' % ('PASS' if ok else 'FAIL', summary))
    if not ok:
        return fail('the netlist differs from the model, see %s' % os.path.join(out, 'netlist_compare.log'))

    # the netlist must also match the RTL cycle for cycle on every output
    differ = []
    for name in OUTPUT_FILES:
        with open(os.path.join(rtl_out, name)) as handle:
            rtl_lines = handle.read().splitlines()
        with open(os.path.join(net_out, name)) as handle:
            net_lines = handle.read().splitlines()
        if rtl_lines != net_lines:
            differ.append('%s (%d and %d lines)' % (name, len(rtl_lines), len(net_lines)))
    lines = sum(len(open(os.path.join(net_out, name)).read().splitlines()) for name in OUTPUT_FILES)
    if differ:
        return fail('netlist and RTL outputs differ in %s' % ', '.join(differ))
    step('netlist and RTL outputs identical (%d lines in %d files)' % (lines, len(OUTPUT_FILES)))
    step('variant %s PASS (netlist build %.0f s, netlist simulation %.0f s, %.0f s in all)'
         % (options.variant, build_seconds, net_seconds, time.time() - start))
    return 0


if __name__ == '__main__':
    sys.exit(main())

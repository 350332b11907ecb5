# Stop and resume of the full-burst run, on a short case

import glob
import os
import shutil
import signal
import subprocess
import sys
import time

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'model'))
import burst  # noqa: E402

ROOT = burst.ROOT
CASE = 'tests/cases/burst/burst_short.yaml'
TEST_ROOT = os.path.join(ROOT, 'build', 'burst-test')
OUTPUTS = ['ttc.txt', 'trace.txt', 'messages.txt', 'result.txt'] + ['tx%d.txt' % port for port in range(7)]
STOP_US = 1700


def burst_command(root, *extra):
    options = '--root %s --piece-us 1000 --save-every-us 500 %s' % (root, ' '.join(extra))
    print('test_burst: make burst in %s %s' % (os.path.relpath(root, ROOT), ' '.join(extra)), flush=True)
    return ['make', '--no-print-directory', 'burst', 'VARIANT=A', 'BURST_CASE=' + CASE, 'BURST_OPTIONS=' + options]


def make_burst(root, *extra):
    result = subprocess.run(burst_command(root, *extra), cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    print(result.stdout[-3000:], flush=True)
    return result.returncode, result.stdout


def run_dir(root):
    found = [path for path in os.listdir(root) if path.startswith('burst_short-A-')]
    assert len(found) == 1, found
    return os.path.join(root, found[0])


def read(path):
    with open(path, 'rb') as handle:
        return handle.read()


@pytest.fixture(scope='module')
def runs():
    shutil.rmtree(TEST_ROOT, ignore_errors=True)
    roots = {name: os.path.join(TEST_ROOT, name) for name in ('straight', 'stopped', 'in_save')}

    # one run straight through
    status, text = make_burst(roots['straight'])
    assert status == 0, text

    # one run stopped between two saves, kept for the bad-save tests
    status, text = make_burst(roots['stopped'], '--stop-at-us %d' % STOP_US)
    assert status != 0 and 'stopped as planted' in text, text
    for name in ('corrupt', 'missing'):
        roots[name] = os.path.join(TEST_ROOT, name)
        shutil.copytree(roots['stopped'], roots[name])
    status, text = make_burst(roots['stopped'])
    assert status == 0, text
    roots['stopped_log'] = text

    # one run stopped half-way through its third save
    status, text = make_burst(roots['in_save'], '--stop-in-save 3')
    assert status != 0 and 'stopped as planted' in text, text
    assert os.path.isfile(os.path.join(run_dir(roots['in_save']), 'save', 'state.tmp'))
    status, text = make_burst(roots['in_save'])
    assert status == 0, text
    roots['in_save_log'] = text
    return roots


def test_resume_matches_straight_run(runs):
    straight = os.path.join(run_dir(runs['straight']), 'out')
    stopped = os.path.join(run_dir(runs['stopped']), 'out')
    for name in OUTPUTS:
        assert read(os.path.join(stopped, name)) == read(os.path.join(straight, name)), name
    with open(os.path.join(run_dir(runs['stopped']), 'simulate.log')) as handle:
        text = handle.read()
    assert 'tb: resumed at 1500.0 us from save 3' in text
    assert 'tb: save 4 at 2000.0 us' in text


def test_stop_in_save_resumes_from_previous_save(runs):
    straight = os.path.join(run_dir(runs['straight']), 'out')
    resumed = os.path.join(run_dir(runs['in_save']), 'out')
    for name in OUTPUTS:
        assert read(os.path.join(resumed, name)) == read(os.path.join(straight, name)), name
    with open(os.path.join(run_dir(runs['in_save']), 'simulate.log')) as handle:
        assert 'tb: resumed at 1000.0 us from save 2' in handle.read()


# Kill the whole run, as the end of a session does, soon after its second
# save, and resume it.
def test_kill_and_resume(runs):
    root = os.path.join(TEST_ROOT, 'killed')
    process = subprocess.Popen(burst_command(root), cwd=ROOT, stdout=subprocess.DEVNULL,
                               stderr=subprocess.STDOUT, start_new_session=True)
    deadline = time.time() + 600
    saved = False
    while not saved and time.time() < deadline and process.poll() is None:
        time.sleep(0.2)
        for path in glob.glob(os.path.join(root, 'burst_short-A-*', 'simulate.log')):
            with open(path) as handle:
                saved = 'tb: save 2 ' in handle.read()
    assert saved, 'no second save seen'
    time.sleep(1.0)
    os.killpg(process.pid, signal.SIGKILL)
    process.wait()

    status, text = make_burst(root)
    assert status == 0, text
    straight = os.path.join(run_dir(runs['straight']), 'out')
    resumed = os.path.join(run_dir(root), 'out')
    for name in OUTPUTS:
        assert read(os.path.join(resumed, name)) == read(os.path.join(straight, name)), name


def test_summary(runs):
    with open(os.path.join(run_dir(runs['straight']), 'summary.txt')) as handle:
        text = handle.read()
    assert 'latency: largest of 1337' in text
    assert 'conservation: farm scaler records of burst 1' in text
    assert 'farm: 1337 trigger records' in text
    assert 'model:   stream  received' in text
    assert 'spy conservation: farm scaler records of burst 1: 0=0+0 4755=1336+3419' in text
    assert 'spy entries: burst 1: entries sent [0, 1336, 0, 0, 0], queued [0, 1336, 0, 0, 0]' in text


def test_corrupted_save_fails(runs):
    save = os.path.join(run_dir(runs['corrupt']), 'save', 'state')
    data = bytearray(read(save))
    data[len(data) // 2] ^= 0x10
    with open(save, 'wb') as handle:
        handle.write(data)
    status, text = make_burst(runs['corrupt'])
    assert status != 0
    assert 'seal does not match its contents' in text


def test_missing_save_fails(runs):
    os.remove(os.path.join(run_dir(runs['missing']), 'save', 'state'))
    status, text = make_burst(runs['missing'])
    assert status != 0
    assert 'saved before, but' in text


# A copy of the straight run with one TTC message sent 1 ms late
def test_late_message_fails(runs, tmp_path):
    out = str(tmp_path / 'out')
    shutil.copytree(os.path.join(run_dir(runs['straight']), 'out'), out)
    with open(os.path.join(out, 'ttc.txt')) as handle:
        lines = handle.read().splitlines()
    fields = lines[-1].split()
    lines[-1] = ' '.join([str(int(fields[0]) + 1000000000)] + fields[1:])
    with open(os.path.join(out, 'ttc.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    log = burst.Log('test', str(tmp_path / 'log'))
    with pytest.raises(burst.BurstError, match='latency'):
        burst.check_outputs(out, {}, log)


# The straight run's outputs against a case that wants refusals on stream 0,
# which refused nothing
def test_spy_check_of_the_case_fails(runs, tmp_path):
    out = os.path.join(run_dir(runs['straight']), 'out')
    log = burst.Log('test', str(tmp_path / 'log'))
    with pytest.raises(burst.BurstError, match='spy entries'):
        burst.check_outputs(out, {'spy_checks': {'refusals': [0]}}, log)


def test_compare_without_report_fails():
    with pytest.raises(burst.BurstError, match='no model report'):
        burst.summarize('A', [], ['note: nothing', 'compare: 0 differences'])


def test_pieces_read_as_one_file(tmp_path):
    from l0tp import files, generator
    case = os.path.join(ROOT, 'tests', 'cases', 'long', 'full_rate_1ms.yaml')
    generator.generate(case, str(tmp_path / 'single'))
    generator.generate(case, str(tmp_path / 'pieces'), piece_us=5000)
    assert read(str(tmp_path / 'pieces' / 'frames' / '00000.txt')) == read(str(tmp_path / 'single' / 'frames.txt'))

    short = os.path.join(ROOT, CASE)
    generator.generate(short, str(tmp_path / 'short'), piece_us=1000)
    names = sorted(os.listdir(str(tmp_path / 'short' / 'frames')))
    assert len(names) == 4
    joined = b''.join(read(str(tmp_path / 'short' / 'frames' / name)) for name in names)
    numbered = list(files.frame_lines(str(tmp_path / 'short')))
    assert [number for number, _ in numbered] == list(range(1, joined.count(b'\n') + 1))
    assert '\n'.join(line for _, line in numbered) + '\n' == joined.decode()


def test_piece_not_a_multiple_of_the_chunk_fails(tmp_path):
    from l0tp import generator
    with pytest.raises(ValueError, match='not a multiple'):
        generator.generate(os.path.join(ROOT, CASE), str(tmp_path), piece_us=7000)

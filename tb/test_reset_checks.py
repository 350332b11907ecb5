# Reset checks seen to fail on bad inputs

import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, 'build', 'reset_checks_test')

BAD = {'bad_frame_write': 1, 'bad_frame_phantom': 1, 'bad_frame_read': 1, 'bad_frame_torn': 1, 'bad_async_write': 1,
       'bad_async_read': 1, 'bad_farm_write': 1, 'bad_farm_free': 1, 'bad_event_extra': 1,
       'bad_event_reset': 1, 'bad_unit': 1, 'bad_top': 3}


@pytest.fixture(scope='module')
def report():
    if shutil.which('verilator') is None:
        pytest.fail('verilator is not installed')
    os.makedirs(BUILD, exist_ok=True)
    print('reset checks test: building in %s' % BUILD, flush=True)
    subprocess.run(['verilator', '--binary', '--timing', '-Wno-fatal', '-j', '2',
                    '--top-module', 'l0tp_reset_checks_test', '--Mdir', BUILD, '-o', 'test',
                    os.path.join(ROOT, 'tb', 'l0tp_reset_checks.sv'),
                    os.path.join(ROOT, 'tb', 'l0tp_reset_checks_test.sv')],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=600)
    result = subprocess.run([os.path.join(BUILD, 'test'), '+verilator+error+limit+1000'], capture_output=True, text=True,
                            timeout=60)
    return result.stdout + result.stderr


def test_every_bad_input_fails(report):
    assert 'reset checks test: done' in report
    errors = [line for line in report.splitlines() if 'reset check:' in line]
    for name, count in BAD.items():
        seen = [line for line in errors if re.search(r'\.%s\b' % name, line)]
        assert len(seen) == count, (name, errors)


def test_good_inputs_pass(report):
    errors = [line for line in report.splitlines() if 'reset check:' in line]
    assert not [line for line in errors if '.good_' in line], errors
    assert len(errors) == sum(BAD.values()), errors

"""Resource table of a routed run."""

import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "flow", "resources.py")
KEYS = ("TRELLIS_COMB", "TRELLIS_RAMW", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL",
        "DCCA")


def write_run(folder, utilization):
    run = folder / "A-s2-0-0-0"
    run.mkdir()
    (run / "report.json").write_text(json.dumps({"utilization": utilization}))
    cells = {"ram": {"type": "TRELLIS_COMB", "parameters": {"MODE": "DPRAM"}},
             "lut": {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"}}}
    (run / "routed.json").write_text(json.dumps({"modules": {"top": {"cells": cells}}}))
    return run


def run_script(run):
    return subprocess.run([sys.executable, SCRIPT, str(run)], capture_output=True, text=True)


def test_table_counts_distributed_ram(tmp_path):
    run = write_run(tmp_path, {key: {"used": 2, "available": 10} for key in KEYS})
    result = run_script(run)
    assert result.returncode == 0, result.stdout
    assert "A seed 2" in result.stdout
    line = next(line for line in result.stdout.splitlines() if "DPRAM" in line)
    assert line.split()[-4] == "1"


def test_missing_entry_fails(tmp_path):
    utilization = {key: {"used": 2, "available": 10} for key in KEYS if key != "DCCA"}
    result = run_script(write_run(tmp_path, utilization))
    assert result.returncode == 1
    assert "no DCCA entry" in result.stdout

"""Packing count of flow/core_packing.py."""

import json
import os
import subprocess
import sys

FLOW = os.path.join(os.path.dirname(__file__), "..", "..", "flow")
SCRIPT = os.path.join(FLOW, "core_packing.py")


def placement(full, partial):
    """Core cells filling `full` tiles with eight LUTs and `partial` tiles with four."""
    cells = {}
    for tile in range(full + partial):
        x, y = 10 + tile % 100, 10 + tile // 100
        for k in range(8 if tile < full else 4):
            cells[f"u_core.lut_{tile}_{k}"] = f"X{x}/Y{y}/SLICE{'ABCD'[k // 2]}.K{k % 2}"
        cells[f"u_core.ff_{tile}"] = f"X{x}/Y{y}/SLICEA.Q0"
    return {"source": "test", "cells": cells}


def run(tmp_path, data, *extra):
    path = tmp_path / "core_placement.json"
    path.write_text(data if isinstance(data, str) else json.dumps(data))
    done = subprocess.run([sys.executable, SCRIPT, str(path), *extra], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def test_spread_placement_passes(tmp_path):
    status, text = run(tmp_path, placement(1400, 600))
    assert status == 0
    assert "1400 tiles with 7 or 8 core LUTs of 13600 LUTs, limit 1450, PASS" in text


def test_packed_placement_fails(tmp_path):
    status, text = run(tmp_path, placement(1540, 100))
    assert status == 3
    assert "1540 tiles" in text and "PACKED" in text


def test_limit_is_inclusive(tmp_path):
    assert run(tmp_path, placement(10, 0), "--limit", "10")[0] == 0
    assert run(tmp_path, placement(11, 0), "--limit", "10")[0] == 3


def test_unreadable_or_empty_placement_fails(tmp_path):
    assert run(tmp_path, "{not json")[0] == 1
    assert run(tmp_path, {"source": "test"})[0] == 1
    status, text = run(tmp_path, {"source": "test", "cells": {"u_core.ff": "X1/Y1/SLICEA.Q0"}})
    assert status == 1 and "no core LUT" in text

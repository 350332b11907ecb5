"""Packing verdict of flow/core_packing.py and the attempts of flow/core_place.sh."""

import json
import os
import stat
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


def fake_tools(tmp_path, packed_seeds):
    """A stand-in nextpnr-ecp5 that writes a placement packed for the given seeds."""
    bin_dir = tmp_path / "bin"
    bin_dir.mkdir()
    tool = bin_dir / "nextpnr-ecp5"
    tool.write_text(f"""#!{sys.executable}
import json, sys
args = sys.argv[1:]
seed = int(args[args.index("--seed") + 1])
out = args[args.index("--write") + 1]
log = args[args.index("--log") + 1]
full = 1600 if seed in {sorted(packed_seeds)!r} else 1400 - seed
open(out, "w").write(json.dumps({{"seed": seed, "full": full}}))
open(log, "w").write("Info: Program finished normally.\\n")
""")
    tool.chmod(tool.stat().st_mode | stat.S_IEXEC)
    return bin_dir


def run_place(tmp_path, packed_seeds, seed=1):
    bin_dir = fake_tools(tmp_path, packed_seeds)
    flow_copy = tmp_path / "flow"
    flow_copy.mkdir()
    for name in ("core_place.sh", "core_packing.py"):
        (flow_copy / name).write_text(open(os.path.join(FLOW, name)).read())
    (flow_copy / "shell_lock.py").write_text(f"""import json, sys
sys.path.insert(0, {str(os.path.dirname(__file__))!r})
from test_core_packing import placement
data = json.load(open(sys.argv[2]))
json.dump(placement(data["full"], 100), open(sys.argv[3], "w"))
""")
    work = tmp_path / "work"
    work.mkdir()
    env = dict(os.environ, PATH=f"{bin_dir}:{os.environ['PATH']}")
    done = subprocess.run(["bash", str(flow_copy / "core_place.sh"), "joined.json", str(seed), "--opt"],
                          cwd=work, env=env, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr, work


def test_first_spread_attempt_is_taken(tmp_path):
    status, text, work = run_place(tmp_path, packed_seeds=set())
    assert status == 0, text
    assert "attempt-1 (1399 full tiles) taken for seed 1" in text
    assert not (work / "attempt-11").exists()


def test_packed_attempt_is_placed_again(tmp_path):
    status, text, work = run_place(tmp_path, packed_seeds={1})
    assert status == 0, text
    assert "core_place: seed 1 packed, placing again" in text
    assert "attempt-11 (1389 full tiles) taken for seed 1" in text
    assert json.load(open(work / "core_placement.json")) == json.load(open(work / "attempt-11" / "core_placement.json"))


def test_every_attempt_packed_keeps_the_least_packed(tmp_path):
    status, text, work = run_place(tmp_path, packed_seeds={1, 11, 21})
    assert status == 0, text
    assert "every attempt packed, keeping the least packed" in text
    assert (work / "core_placement.json").exists()

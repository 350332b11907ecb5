"""Routing demand of flow/core_congestion.py and the attempts of flow/core_place.sh."""

import json
import os
import stat
import subprocess
import sys

FLOW = os.path.join(os.path.dirname(__file__), "..", "..", "flow")
SCRIPT = os.path.join(FLOW, "core_congestion.py")


def netlist(per_tile, hot_tiles=100, wide_nets=0):
    """A placed netlist with `per_tile` two-pin nets inside each of `hot_tiles` core tiles.

    A net inside one tile adds 2 to that tile's demand, so with 100 of the
    5,043 core-band tiles hot the 99th percentile is 2 * per_tile.
    """
    cells = {}
    bit = 10
    for tile in range(hot_tiles):
        x, y = 3 + tile % 100, 3 + tile // 100 * 2
        for n in range(per_tile):
            for end in ("a", "b"):
                cells[f"u_core.c{tile}_{n}{end}"] = {
                    "type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEA.K0"},
                    "connections": {"A": [bit]}}
            bit += 1
    for n in range(wide_nets):
        for k in range(41):
            cells[f"u_core.w{n}_{k}"] = {"type": "TRELLIS_COMB",
                                         "attributes": {"NEXTPNR_BEL": f"X{3 + k % 2}/Y{3 + k % 2}/SLICEB.K0"},
                                         "connections": {"A": [bit]}}
        bit += 1
    cells["clock"] = {"type": "DCCA", "attributes": {"NEXTPNR_BEL": "X67/Y0/TDCC3"}, "connections": {"CLKO": [5]}}
    cells["u_core.ff"] = {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X120/Y40/SLICEA.Q0"},
                          "connections": {"CLK": [5]}}
    return {"modules": {"top": {"cells": cells}}}


def run(tmp_path, data, *extra):
    path = tmp_path / "placed.json"
    path.write_text(data if isinstance(data, str) else json.dumps(data))
    done = subprocess.run([sys.executable, SCRIPT, str(path), *extra], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def test_spread_placement_passes(tmp_path):
    status, text = run(tmp_path, netlist(50))
    assert status == 0, text
    assert "100.0 wires per tile at the 99th percentile of 5043 core-band tiles, limit 113.0, PASS" in text


def test_congested_placement_fails(tmp_path):
    status, text = run(tmp_path, netlist(60))
    assert status == 3, text
    assert "120.0 wires per tile" in text and "CONGESTED" in text


def test_few_hot_tiles_stay_under_the_percentile(tmp_path):
    # 40 hot tiles are under 1 % of the band: the percentile lands on an empty tile
    status, text = run(tmp_path, netlist(80, hot_tiles=40))
    assert status == 0 and "0.0 wires per tile" in text, text


def test_wide_nets_and_clocks_are_left_out(tmp_path):
    # nets of 41 pins in one tile would add 2 each; they and the clock net add nothing
    status, text = run(tmp_path, netlist(50, wide_nets=100))
    assert status == 0 and "100.0 wires per tile" in text, text


def test_limit_is_inclusive(tmp_path):
    assert run(tmp_path, netlist(50), "--limit", "100")[0] == 0
    assert run(tmp_path, netlist(51), "--limit", "100")[0] == 3


def test_unreadable_or_empty_netlist_fails(tmp_path):
    assert run(tmp_path, "{not json")[0] == 1
    assert run(tmp_path, {"modules": {}})[0] == 1
    status, text = run(tmp_path, {"modules": {"top": {"cells": {
        "shell.x": {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X5/Y60/SLICEA.K0"},
                    "connections": {"A": [7]}}}}}})
    assert status == 1 and "no placed cell in the core band" in text


def fake_tools(tmp_path, congested_seeds):
    """A stand-in nextpnr-ecp5 that writes a placed netlist, congested for the given seeds."""
    bin_dir = tmp_path / "bin"
    bin_dir.mkdir()
    tool = bin_dir / "nextpnr-ecp5"
    tool.write_text(f"""#!{sys.executable}
import json, sys
sys.path.insert(0, {str(os.path.dirname(__file__))!r})
from test_core_congestion import netlist
args = sys.argv[1:]
seed = int(args[args.index("--seed") + 1])
out = args[args.index("--write") + 1]
log = args[args.index("--log") + 1]
per_tile = 70 - seed // 10 if seed in {sorted(congested_seeds)!r} else 50 - seed // 10
open(out, "w").write(json.dumps(netlist(per_tile)))
open(log, "w").write("Info: Program finished normally.\\n")
""")
    tool.chmod(tool.stat().st_mode | stat.S_IEXEC)
    return bin_dir


def run_place(tmp_path, congested_seeds, seed=1):
    bin_dir = fake_tools(tmp_path, congested_seeds)
    flow_copy = tmp_path / "flow"
    flow_copy.mkdir()
    for name in ("core_place.sh", "core_packing.py", "core_congestion.py", "floorplan.py", "shell_cells.py"):
        (flow_copy / name).write_text(open(os.path.join(FLOW, name)).read())
    (flow_copy / "shell_lock.py").write_text("""import json, sys
cells = json.load(open(sys.argv[2]))["modules"]["top"]["cells"]
json.dump({"source": sys.argv[2], "cells": {n: c["attributes"]["NEXTPNR_BEL"] for n, c in cells.items()}},
          open(sys.argv[3], "w"))
""")
    work = tmp_path / "work"
    work.mkdir()
    env = dict(os.environ, PATH=f"{bin_dir}:{os.environ['PATH']}")
    done = subprocess.run(["bash", str(flow_copy / "core_place.sh"), "joined.json", str(seed), "--opt"],
                          cwd=work, env=env, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr, work


def test_first_attempt_within_the_limit_is_taken(tmp_path):
    status, text, work = run_place(tmp_path, congested_seeds=set())
    assert status == 0, text
    assert "attempt-1 (100.0 wires per tile) taken for seed 1" in text
    assert not (work / "attempt-11").exists()
    assert "core_packing:" in (work / "attempt-1" / "packing.txt").read_text()


def test_congested_attempt_is_placed_again(tmp_path):
    status, text, work = run_place(tmp_path, congested_seeds={1, 11})
    assert status == 0, text
    assert "core_place: seed 1 congested, placing again" in text
    assert "core_place: seed 11 congested, placing again" in text
    assert "attempt-21 (96.0 wires per tile) taken for seed 1" in text
    assert json.load(open(work / "core_placement.json")) == json.load(open(work / "attempt-21" / "core_placement.json"))


def test_every_attempt_congested_keeps_the_least_congested(tmp_path):
    status, text, work = run_place(tmp_path, congested_seeds={1, 11, 21, 31, 41, 51})
    assert status == 0, text
    assert "every attempt congested, keeping the least congested, attempt-51" in text
    assert "attempt-51 (130.0 wires per tile) taken for seed 1" in text
    assert (work / "core_placement.json").exists()


def test_broken_attempt_fails(tmp_path):
    bin_dir = fake_tools(tmp_path, set())
    (bin_dir / "nextpnr-ecp5").write_text("#!/bin/sh\necho 'ERROR: placer failed' > \"$(echo \"$@\" | sed 's/.*--log \\([^ ]*\\).*/\\1/')\"\nexit 2\n")
    flow_copy = tmp_path / "flow"
    flow_copy.mkdir()
    (flow_copy / "core_place.sh").write_text(open(os.path.join(FLOW, "core_place.sh")).read())
    work = tmp_path / "work"
    work.mkdir()
    env = dict(os.environ, PATH=f"{bin_dir}:{os.environ['PATH']}")
    done = subprocess.run(["bash", str(flow_copy / "core_place.sh"), "joined.json", "1", "--opt"],
                          cwd=work, env=env, capture_output=True, text=True)
    assert done.returncode != 0
    assert not (work / "core_placement.json").exists()

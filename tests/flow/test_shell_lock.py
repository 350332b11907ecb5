"""Shell placement extraction and comparison of flow/shell_lock.py."""

import json
import os
import subprocess
import sys

import pytest

FLOW = os.path.join(os.path.dirname(__file__), "..", "..", "flow")
sys.path.insert(0, FLOW)
import floorplan  # noqa: E402
import shell_cells  # noqa: E402

SCRIPT = os.path.join(FLOW, "shell_lock.py")


def cell(cell_type, bel, **connections):
    entry = {"type": cell_type, "attributes": {}, "connections": connections, "parameters": {}}
    if cell_type == "TRELLIS_FF":
        entry["parameters"]["SD"] = "1 " if connections.get("DI") else "0 "
    if bel:
        entry["attributes"]["NEXTPNR_BEL"] = bel
    return entry


def design(shell_feed=0, core_feed=1, moved=None, drop=None, core_bel="X50/Y20/SLICEA.FF0"):
    """A placed netlist with one shell carry chain fed by a packer feed cell."""
    cells = {
        "u_control.flag_TRELLIS_FF_Q": cell("TRELLIS_FF", "X40/Y50/SLICEA.FF0", M=[30]),
        "u_control.hold_TRELLIS_FF_Q": cell("TRELLIS_FF", "X40/Y50/SLICEA.FF1", DI=[31]),
        "g_stream[0].count_CCU2C_S0$CCU2_COMB0": cell("TRELLIS_COMB", "X10/Y75/SLICEB.K0", FCI=[10], FCO=[11]),
        "g_stream[0].count_CCU2C_S0$CCU2_COMB1": cell("TRELLIS_COMB", "X10/Y75/SLICEB.K1", FCI=[11], FCO=[]),
        f"$nextpnr_CCU2C_{shell_feed}$CCU2_COMB0": cell("TRELLIS_COMB", "X10/Y75/SLICEA.K0", FCI=[], FCO=[12]),
        f"$nextpnr_CCU2C_{shell_feed}$CCU2_COMB1": cell("TRELLIS_COMB", "X10/Y75/SLICEA.K1", FCI=[12], FCO=[10]),
        "u_core.sum_CCU2C_S0$CCU2_COMB0": cell("TRELLIS_COMB", "X60/Y20/SLICEB.K0", FCI=[20], FCO=[21]),
        "u_core.sum_CCU2C_S0$CCU2_COMB1": cell("TRELLIS_COMB", "X60/Y20/SLICEB.K1", FCI=[21], FCO=[]),
        f"$nextpnr_CCU2C_{core_feed}$CCU2_COMB0": cell("TRELLIS_COMB", "X60/Y20/SLICEA.K0", FCI=[], FCO=[22]),
        f"$nextpnr_CCU2C_{core_feed}$CCU2_COMB1": cell("TRELLIS_COMB", "X60/Y20/SLICEA.K1", FCI=[22], FCO=[20]),
        "u_core.hit_TRELLIS_FF_Q": cell("TRELLIS_FF", core_bel),
        "phy_rxc[0]$tr_io": cell("TRELLIS_IO", "X0/Y44/PIOA"),
    }
    if moved:
        cells[moved]["attributes"]["NEXTPNR_BEL"] = "X41/Y50/SLICEA.FF0"
    if drop:
        del cells[drop]
    netnames = {"flag": {"bits": [30], "attributes": {"ROUTING": "X40/Y50/Q0;;1"}}}
    return {"modules": {"l0tp_top": {"cells": cells, "netnames": netnames}}}


def write(tmp_path, name, content):
    path = tmp_path / name
    path.write_text(json.dumps(content))
    return str(path)


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)


def test_feed_cells_keep_their_key_when_the_counter_moves():
    first = shell_cells.netlist_keys(design(shell_feed=0, core_feed=1))
    second = shell_cells.netlist_keys(design(shell_feed=7, core_feed=0))
    shell_first = {key for key in first if not shell_cells.is_core_key(key)}
    shell_second = {key for key in second if not shell_cells.is_core_key(key)}
    assert shell_first == shell_second
    assert "g_stream[0].count_CCU2C_S0$CCU2_COMB0$feed_in$COMB1" in shell_first
    assert "u_core.sum_CCU2C_S0$CCU2_COMB0$feed_in$COMB0" in first


def test_unconnected_feed_cell_fails():
    netlist = design()
    cells = netlist["modules"]["l0tp_top"]["cells"]
    cells["$nextpnr_CCU2C_0$CCU2_COMB1"]["connections"]["FCO"] = []
    with pytest.raises(shell_cells.ShellKeyError):
        shell_cells.netlist_keys(netlist)


def test_same_shell_passes(tmp_path):
    reference = write(tmp_path, "a.json", design(shell_feed=0, core_feed=1))
    other = write(tmp_path, "b.json", design(shell_feed=3, core_feed=0, core_bel="X70/Y20/SLICEC.FF1"))
    result = run("compare", reference, other)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 moved, 0 missing, 0 extra, 0 with another data input, PASS" in result.stdout


def test_moved_shell_cell_fails(tmp_path):
    reference = write(tmp_path, "a.json", design())
    other = write(tmp_path, "b.json", design(moved="u_control.flag_TRELLIS_FF_Q"))
    result = run("compare", reference, other)
    assert result.returncode == 1
    assert "moved: u_control.flag_TRELLIS_FF_Q X40/Y50/SLICEA.FF0 -> X41/Y50/SLICEA.FF0" in result.stdout
    assert "1 moved" in result.stdout and "FAIL" in result.stdout


def test_moved_core_cell_counts_only_for_every_cell(tmp_path):
    reference = write(tmp_path, "a.json", design())
    other = write(tmp_path, "b.json", design(core_bel="X70/Y20/SLICEC.FF1"))
    assert run("compare", reference, other).returncode == 0
    result = run("compare", "--every-cell", reference, other)
    assert result.returncode == 1
    assert "moved: u_core.hit_TRELLIS_FF_Q" in result.stdout


def test_other_routing_fails_when_asked(tmp_path):
    reference = write(tmp_path, "a.json", design())
    netlist = design()
    netlist["modules"]["l0tp_top"]["netnames"]["flag"]["attributes"]["ROUTING"] = "X40/Y50/Q0;;1;X40/Y51/H01;X40/Y50/Q0->H01;1"
    other = write(tmp_path, "b.json", netlist)
    assert run("compare", reference, other).returncode == 0
    result = run("compare", "--every-cell", "--routing", reference, other)
    assert result.returncode == 1
    assert "1 routed differently" in result.stdout
    same = write(tmp_path, "c.json", design())
    assert run("compare", "--every-cell", "--routing", reference, same).returncode == 0


def test_other_data_input_fails(tmp_path):
    reference = write(tmp_path, "a.json", design())
    netlist = design()
    flop = netlist["modules"]["l0tp_top"]["cells"]["u_control.hold_TRELLIS_FF_Q"]
    flop["connections"] = {"M": [31]}
    flop["parameters"]["SD"] = "0 "
    other = write(tmp_path, "b.json", netlist)
    result = run("compare", reference, other)
    assert result.returncode == 1
    assert "other data input: u_control.hold_TRELLIS_FF_Q select 1 -> 0" in result.stdout


def test_select_that_contradicts_the_input_fails(tmp_path):
    netlist = design()
    netlist["modules"]["l0tp_top"]["cells"]["u_control.hold_TRELLIS_FF_Q"]["parameters"]["SD"] = "0 "
    routed = write(tmp_path, "a.json", netlist)
    result = run("extract", routed, str(tmp_path / "shell.json"))
    assert result.returncode != 0
    assert "does not match its data input" in result.stderr


def test_missing_shell_cell_fails(tmp_path):
    reference = write(tmp_path, "a.json", design())
    other = write(tmp_path, "b.json", design(drop="u_control.flag_TRELLIS_FF_Q"))
    result = run("compare", reference, other)
    assert result.returncode == 1
    assert "1 missing" in result.stdout


def test_unplaced_shell_cell_fails(tmp_path):
    netlist = design()
    del netlist["modules"]["l0tp_top"]["cells"]["u_control.flag_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"]
    reference = write(tmp_path, "a.json", design())
    other = write(tmp_path, "b.json", netlist)
    result = run("compare", reference, other)
    assert result.returncode != 0
    assert "has no placement" in result.stderr


def test_missing_netlist_fails(tmp_path):
    reference = write(tmp_path, "a.json", design())
    result = run("compare", reference, str(tmp_path / "absent.json"))
    assert result.returncode != 0
    assert "missing" in result.stderr


def test_extract_keeps_shell_cells_only(tmp_path):
    routed = write(tmp_path, "a.json", design())
    output = str(tmp_path / "shell.json")
    result = run("extract", routed, output)
    assert result.returncode == 0, result.stdout + result.stderr
    with open(output) as handle:
        cells = json.load(handle)["cells"]
    assert len(cells) == 7
    assert not any(shell_cells.is_core_key(key) for key in cells)
    with open(output) as handle:
        select = json.load(handle)["ff_select"]
    assert select == {"u_control.flag_TRELLIS_FF_Q": "0", "u_control.hold_TRELLIS_FF_Q": "1"}


def test_extract_refuses_shell_cell_in_core_region(tmp_path):
    netlist = design()
    netlist["modules"]["l0tp_top"]["cells"]["u_control.flag_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"] = \
        "X50/Y20/SLICEA.FF0"
    routed = write(tmp_path, "a.json", netlist)
    result = run("extract", routed, str(tmp_path / "shell.json"))
    assert result.returncode != 0
    assert "lie in the core region" in result.stderr
    assert not os.path.exists(tmp_path / "shell.json")


def test_extract_core_keeps_core_cells_only(tmp_path):
    placed = write(tmp_path, "b.json", design())
    output = str(tmp_path / "core.json")
    result = run("extract-core", placed, output)
    assert result.returncode == 0, result.stdout + result.stderr
    with open(output) as handle:
        cells = json.load(handle)["cells"]
    assert cells and all(shell_cells.is_core_key(key) for key in cells)
    assert cells["u_core.hit_TRELLIS_FF_Q"] == "X50/Y20/SLICEA.FF0"


def test_extract_core_refuses_core_cell_outside_core_region(tmp_path):
    placed = write(tmp_path, "b.json", design(core_bel="X50/Y60/SLICEA.FF0"))
    result = run("extract-core", placed, str(tmp_path / "core.json"))
    assert result.returncode != 0
    assert "outside the core region" in result.stderr
    assert not os.path.exists(tmp_path / "core.json")


def test_extract_core_refuses_unplaced_core_cell(tmp_path):
    placed = write(tmp_path, "b.json", design(core_bel=None))
    result = run("extract-core", placed, str(tmp_path / "core.json"))
    assert result.returncode != 0
    assert "has no placement" in result.stderr


def test_core_region_lies_on_the_fabric():
    x0, y0, x1, y1 = floorplan.CORE_RECT
    assert 2 <= x0 <= x1 <= 124 and 2 <= y0 <= y1 <= 93
    tiles = floorplan.region_tiles()
    assert tiles[floorplan.CORE_REGION] + tiles[floorplan.SHELL_REGION] == 10455


def test_core_region_holds_the_b_core_at_80_percent():
    sites = floorplan.region_tiles()[floorplan.CORE_REGION] * floorplan.LUTS_PER_TILE
    assert sites >= 19433 / 0.80


def test_locations_split_at_the_core_edge():
    x0, y0, x1, y1 = floorplan.CORE_RECT
    assert floorplan.region_of_location(x0, y0) == floorplan.CORE_REGION
    assert floorplan.region_of_location(x1, y1) == floorplan.CORE_REGION
    assert floorplan.region_of_location(x0 - 1, y0) == floorplan.SHELL_REGION
    assert floorplan.region_of_location(x1, y1 + 1) == floorplan.SHELL_REGION


def test_regions_are_disjoint_rectangles_over_the_whole_fabric():
    core, shell = floorplan.CORE_RECT, floorplan.SHELL_RECT
    overlap_x = min(core[2], shell[2]) >= max(core[0], shell[0])
    overlap_y = min(core[3], shell[3]) >= max(core[1], shell[1])
    assert not (overlap_x and overlap_y)
    for x in floorplan.SLICE_COLUMNS:
        for y in floorplan.SLICE_ROWS:
            inside = [rect for rect in (core, shell) if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            assert len(inside) == 1, (x, y)


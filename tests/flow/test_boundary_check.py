"""Shell-core boundary check of flow/boundary_check.py."""

import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "boundary_check.py")

PINS = {
    "TRELLIS_FF": {"CLK": "input", "DI": "input", "M": "input", "CE": "input", "LSR": "input", "Q": "output"},
    "LUT4": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
    "CCU2C": {"A0": "input", "B0": "input", "CIN": "input", "S0": "output", "COUT": "output"},
    "EHXPLLL": {"CLKI": "input", "CLKFB": "input", "CLKOP": "output", "LOCK": "output"},
    "TRELLIS_IO": {"B": "inout", "I": "input", "O": "output"},
}
CLOCK = 2


def cell(kind, **connections):
    directions = {port: PINS[kind][port] for port in connections}
    return {"type": kind, "parameters": {}, "attributes": {},
            "port_directions": directions, "connections": {port: list(bits) for port, bits in connections.items()}}


def flop(data, out):
    return cell("TRELLIS_FF", CLK=[CLOCK], DI=[data], Q=[out])


def netlist(extra=None, ports=None, names=None):
    """Shell and core flip-flops on one PLL clock, joined by one registered bit each way."""
    cells = {
        "u_pll.u_pll": cell("EHXPLLL", CLKI=[3], CLKOP=[CLOCK]),
        "u_timebase.stamp_TRELLIS_FF_Q": flop(20, 10),
        "u_core.stamp_q_TRELLIS_FF_Q": flop(10, 11),
        "u_core.hit_TRELLIS_FF_Q": flop(11, 12),
        "u_trigger_path.hit_q_TRELLIS_FF_Q": flop(12, 13),
        "u_trigger_path.valid_TRELLIS_FF_Q": flop(13, 20),
    }
    cells.update(extra or {})
    netnames = {
        "core_clk": {"hide_name": 0, "bits": [CLOCK], "attributes": {}},
        "u_timebase.stamp": {"hide_name": 0, "bits": [10], "attributes": {}},
        "u_core.stamp": {"hide_name": 0, "bits": [10], "attributes": {}},
        "u_core.hit": {"hide_name": 0, "bits": [12], "attributes": {}},
    }
    for name, bits in (names or {}).items():
        netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
    top_ports = {"osc_clk": {"direction": "input", "bits": [3]}}
    top_ports.update(ports or {})
    return {"modules": {"l0tp_top": {"attributes": {}, "ports": top_ports, "cells": cells, "netnames": netnames}}}


def run(tmp_path, design, *options):
    path = tmp_path / "joined.json"
    path.write_text(design if isinstance(design, str) else json.dumps(design))
    result = subprocess.run([sys.executable, SCRIPT, str(path), *options], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def summary(result):
    return [line for line in result.stdout.splitlines() if line.startswith("boundary:")][-1]


def test_registered_crossing_passes(tmp_path):
    result = run(tmp_path, netlist())
    assert result.returncode == 0
    assert summary(result) == ("boundary: 2 bits cross (1 shell to core, 1 core to shell), "
                               "0 not registered on both sides, PASS")


def test_shell_lut_driver_fails(tmp_path):
    extra = {"u_timebase.late_LUT4_Z": cell("LUT4", A=[20], Z=[30]),
             "u_core.late_q_TRELLIS_FF_Q": flop(30, 31)}
    result = run(tmp_path, netlist(extra, names={"u_timebase.late": [30]}))
    assert result.returncode == 1
    assert "u_timebase.late -> u_core.late_q_TRELLIS_FF_Q: 1 bit, driver LUT4" in result.stdout
    assert summary(result).endswith("3 bits cross (2 shell to core, 1 core to shell), "
                                    "1 not registered on both sides, FAIL")


def test_core_lut_sink_fails(tmp_path):
    extra = {"u_core.sum_CCU2C_S0": cell("CCU2C", A0=[10], S0=[31]),
             "u_core.window_LUT4_Z": cell("LUT4", A=[10], Z=[32])}
    result = run(tmp_path, netlist(extra))
    assert result.returncode == 1
    assert "u_timebase.stamp -> u_core.stamp: 1 bit, sink CCU2C/LUT4" in result.stdout
    assert "1 not registered on both sides, FAIL" in summary(result)


def test_core_to_shell_fails_both_ways(tmp_path):
    extra = {"u_core.match_LUT4_Z": cell("LUT4", A=[11], Z=[40]),
             "u_trigger_path.match_q_TRELLIS_FF_Q": flop(40, 41),
             "u_trigger_path.count_CCU2C_S0": cell("CCU2C", A0=[12], S0=[42])}
    result = run(tmp_path, netlist(extra, names={"u_core.match": [40]}))
    assert result.returncode == 1
    assert "u_core.match -> u_trigger_path.match_q_TRELLIS_FF_Q: 1 bit, driver LUT4" in result.stdout
    assert "u_core.hit -> u_trigger_path.count_CCU2C_S0: 1 bit, sink CCU2C" in result.stdout
    assert summary(result).endswith("3 bits cross (1 shell to core, 2 core to shell), "
                                    "2 not registered on both sides, FAIL")


def test_clocks_are_left_out(tmp_path):
    # a gated clock that reaches only clock pins is left out too
    extra = {"u_control.gated_LUT4_Z": cell("LUT4", A=[CLOCK], Z=[50]),
             "u_core.slow_TRELLIS_FF_Q": cell("TRELLIS_FF", CLK=[50], DI=[11], Q=[51])}
    result = run(tmp_path, netlist(extra))
    assert result.returncode == 0
    assert "2 clock bits left out" in result.stdout
    assert summary(result).startswith("boundary: 2 bits cross")


def test_clock_pin_fed_with_data_fails(tmp_path):
    extra = {"u_control.gated_LUT4_Z": cell("LUT4", A=[20], Z=[50]),
             "u_core.slow_TRELLIS_FF_Q": cell("TRELLIS_FF", CLK=[50], DI=[11], Q=[51]),
             "u_core.gate_TRELLIS_FF_Q": flop(50, 52)}
    result = run(tmp_path, netlist(extra))
    assert result.returncode == 1
    assert "driver LUT4, sink TRELLIS_FF.CLK" in result.stdout


def test_constants_are_left_out(tmp_path):
    extra = {"u_core.tie_TRELLIS_FF_Q": cell("TRELLIS_FF", CLK=[CLOCK], DI=["0"], CE=["1"], LSR=["x"], Q=[60])}
    result = run(tmp_path, netlist(extra))
    assert result.returncode == 0
    assert summary(result).startswith("boundary: 2 bits cross")


def test_unknown_cell_type_fails(tmp_path):
    extra = {"osc_clk$tr_io": cell("TRELLIS_IO", B=[3], O=[4])}
    result = run(tmp_path, netlist(extra))
    assert result.returncode == 1
    assert "unknown cell types: TRELLIS_IO" in result.stdout


def test_no_crossing_fails(tmp_path):
    design = netlist()
    cells = design["modules"]["l0tp_top"]["cells"]
    for name in [name for name in cells if name.startswith("u_core.")]:
        del cells[name]
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert "no bit crosses" in result.stdout


def test_bad_input_fails(tmp_path):
    assert run(tmp_path, '{"modules": {').returncode == 1
    result = run(tmp_path, {"modules": {"l0tp_shell": {}}})
    assert result.returncode == 1
    assert "no module l0tp_top" in result.stdout


def test_allow_file(tmp_path):
    extra = {"u_core.sum_CCU2C_S0": cell("CCU2C", A0=[10], S0=[31])}
    allow = tmp_path / "allow.txt"

    # allowed group passes
    allow.write_text("# static settings\nu_timebase\\.stamp  # held constant during a burst\n")
    result = run(tmp_path, netlist(extra), "--allow", str(allow))
    assert result.returncode == 0
    assert "allowed: u_timebase.stamp -> u_core.stamp: 1 bit, sink CCU2C (held constant during a burst)" \
        in result.stdout
    assert "1 bits allowed by" in result.stdout
    assert "0 not registered on both sides, PASS" in summary(result)

    # unused line fails
    allow.write_text("u_timebase\\.stamp  # held constant\nu_control\\..*  # settings\n")
    result = run(tmp_path, netlist(extra), "--allow", str(allow))
    assert result.returncode == 1
    assert "allow pattern u_control\\..* matches no failing bit" in result.stdout
    assert summary(result).endswith("FAIL")

    # line without a reason fails
    allow.write_text("u_timebase\\.stamp\n")
    assert run(tmp_path, netlist(extra), "--allow", str(allow)).returncode == 1


def test_top_level_input_into_core_fails(tmp_path):
    extra = {"u_core.sob_TRELLIS_FF_Q": flop(70, 71), "sob_q_TRELLIS_FF_Q": flop(70, 72)}
    ports = {"ttc_sob": {"direction": "input", "bits": [70]}}
    result = run(tmp_path, netlist(extra, ports, names={"ttc_sob": [70]}))
    assert result.returncode == 1
    assert "ttc_sob -> u_core.sob_TRELLIS_FF_Q: 1 bit, driver top-level input" in result.stdout


def test_core_into_top_level_output_fails(tmp_path):
    ports = {"led": {"direction": "output", "bits": [12]}}
    result = run(tmp_path, netlist(ports=ports, names={"led": [12]}))
    assert result.returncode == 1
    assert "u_core.hit -> led: 1 bit, sink top-level output" in result.stdout


def test_long_list_is_cut(tmp_path):
    extra, names = {}, {}
    for index in range(45):
        extra[f"u_core.lane{index}_LUT4_Z"] = cell("LUT4", A=[10], Z=[100 + index])
        extra[f"u_core.lane{index}_TRELLIS_FF_Q"] = cell("TRELLIS_FF", CLK=[CLOCK], DI=[100 + index], Q=[200 + index])
        extra[f"u_control.lane{index}_LUT4_Z"] = cell("LUT4", A=[20], Z=[300 + index])
        extra[f"u_core.copy{index}_TRELLIS_FF_Q"] = cell("TRELLIS_FF", CLK=[CLOCK], DI=[300 + index], Q=[400 + index])
        names[f"u_control.lane{index}"] = [300 + index]
    result = run(tmp_path, netlist(extra, names=names))
    assert result.returncode == 1
    assert "... 6 more groups, use --all to list them" in result.stdout
    listed = run(tmp_path, netlist(extra, names=names), "--all")
    assert listed.stdout.count(" -> ") == 46
    assert "u_control.lane9 -> " in listed.stdout.splitlines()[12]

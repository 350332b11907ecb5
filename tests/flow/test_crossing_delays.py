"""Write side of the RAM crossings in flow/crossing_delays.py."""

import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
CHECK = os.path.join(ROOT, "flow", "crossing_delays.py")
sys.path.insert(0, os.path.join(ROOT, "flow"))
import crossing_delays  # noqa: E402

CORE, LOCAL, TTC = "$glbnet$core_clk", "$glbnet$local_clk", "$glbnet$ttc_clk"
PERIODS = {CORE: 12.5, LOCAL: 8.0, TTC: 25.0}

# SDPRAME entries as the Trellis database gives them, in ps
DATABASE = {"SDPRAME": [
    {"type": "IOPath", "from_pin": "RAD0", "to_pin": "F0", "rising": [153, 166, 180], "falling": [153, 166, 180]},
    {"type": "IOPath", "from_pin": "WCK", "to_pin": "F0", "rising": [706, 710, 714], "falling": [706, 710, 714]},
    {"type": "IOPath", "from_pin": "WCK", "to_pin": "F1", "rising": [708, 712, 717], "falling": [708, 712, 717]},
]}


class Design:
    """A small routed design, its report and its joined netlist."""

    def __init__(self):
        self.cells, self.nets, self.timings = {}, {}, []
        self.cell("$PACKER_GND", "TRELLIS_COMB", {}, {"F": "$PACKER_GND_NET"}, MODE="LOGIC")

    def bit(self, net):
        return self.nets.setdefault(net, 100 + len(self.nets))

    def cell(self, name, kind, inputs, outputs, **parameters):
        pins = {**inputs, **outputs}
        self.cells[name] = dict(
            type=kind, parameters=parameters, attributes={},
            connections={pin: [self.bit(net)] for pin, net in pins.items()},
            port_directions={pin: "input" if pin in inputs else "output" for pin in pins})

    def arrival(self, cell, pin, clock, delay):
        self.timings.append(dict(driver="", port="", event=f"posedge {clock}", net="", sources=[], endpoints=[
            dict(cell=cell, port=pin, event=f"posedge {clock}", delay=[delay / 2, delay])]))

    def fifo(self, prefix, write_clock, read_clock, write=(2.0, 3.0, 4.5), read=5.25, reader_clock=None):
        """One distributed RAM cell with its write and read registers."""
        ram = f"{prefix}.mem.0.0"
        for name, net in (("wr_data", "wr_data"), ("wr_bin", "wr_bin"), ("wr_en", "wr_en")):
            self.cell(f"{prefix}.{name}_TRELLIS_FF_Q", "TRELLIS_FF", {"CLK": write_clock}, {"Q": f"{prefix}.{net}"})
        self.cell(f"{prefix}.rd_bin_TRELLIS_FF_Q", "TRELLIS_FF", {"CLK": read_clock}, {"Q": f"{prefix}.rd_bin"})

        # write port, with the second address bit tied off
        self.cell(f"{ram}$RAMW_SLICE", "TRELLIS_RAMW",
                  {"C1": f"{prefix}.wr_data", "D0": f"{prefix}.wr_bin", "B0": "$PACKER_GND_NET"},
                  {"WDO0": f"{ram}$wdo0", "WADO0": f"{ram}$wado0", "WADO1": f"{ram}$wado1"})
        self.cell(f"{ram}$DPRAM_COMB0", "TRELLIS_COMB",
                  {"WCK": write_clock, "WD": f"{ram}$wdo0", "WAD0": f"{ram}$wado0", "WAD1": f"{ram}$wado1",
                   "WRE": f"{prefix}.wr_en", "A": f"{prefix}.rd_bin"},
                  {"F": f"{ram}_DO"}, MODE="DPRAM")
        for pin, delay in zip(("WD", "WAD0", "WRE"), write):
            if delay is not None:
                self.arrival(f"{ram}$DPRAM_COMB0", pin, write_clock, delay)

        # one LUT to the read register
        self.cell(f"{prefix}.rd_data_LUT4_Z", "TRELLIS_COMB", {"A": f"{ram}_DO"}, {"F": f"{prefix}.rd_data"},
                  MODE="LOGIC")
        head_clock = reader_clock or read_clock
        self.cell(f"{prefix}.head_TRELLIS_FF_Q", "TRELLIS_FF", {"CLK": head_clock, "DI": f"{prefix}.rd_data"},
                  {"Q": f"{prefix}.head"})
        if read is not None:
            self.arrival(f"{prefix}.head_TRELLIS_FF_Q", "DI", head_clock, read)

    def routed(self):
        return {"modules": {"l0tp_top": {
            "cells": self.cells, "netnames": {name: {"bits": [bit]} for name, bit in self.nets.items()}}}}

    def report(self):
        fmax = {clock: {"achieved": 1000.0 / period, "constraint": 1000.0 / period}
                for clock, period in PERIODS.items()}
        return {"fmax": fmax, "detailed_net_timings": self.timings}

    def joined(self):
        return {"modules": {"l0tp_top": {"cells": {}, "netnames": {}}}}

    def netlist(self):
        periods, arrivals = crossing_delays.read_report(self.report())
        return crossing_delays.Netlist(self.routed(), self.joined(), [], periods), arrivals

    def write(self, folder, bounds=None):
        """Files of one run, and a copy of the clock and reset plan with other bounds."""
        folder.mkdir(exist_ok=True)
        for name, content in (("routed.json", self.routed()), ("report.json", self.report()),
                              ("joined.json", self.joined()), ("cells.json", DATABASE)):
            (folder / name).write_text(json.dumps(content))
        with open(os.path.join(ROOT, "doc", "clocks.rst")) as handle:
            text = handle.read()
        for title, bound in (bounds or {}).items():
            row = rf"(   \* - {re.escape(title)}\n     - [^\n]*\n     - )[^\n]*"
            text, count = re.subn(row, rf"\g<1>{bound}", text)
            assert count == 1, title
        (folder / "clocks.rst").write_text(text)
        return folder


def copy_fifo(design, **options):
    design.fifo("u_control.u_scalers.u_copy_fifo", CORE, LOCAL, **options)


def run_check(folder):
    print(f"running the crossing check on {folder}")
    return subprocess.run(
        [sys.executable, CHECK, str(folder), "--netlist", str(folder / "joined.json"),
         "--clocks-doc", str(folder / "clocks.rst"), "--timing-db", str(folder / "cells.json")],
        capture_output=True, text=True)


# timing data

def test_write_to_output_is_the_largest_database_figure(tmp_path):
    (tmp_path / "cells.json").write_text(json.dumps(DATABASE))
    assert crossing_delays.write_to_output(str(tmp_path / "cells.json")) == pytest.approx(0.717)


def test_database_without_the_write_clock_path_fails(tmp_path):
    entries = [entry for entry in DATABASE["SDPRAME"] if entry["to_pin"] != "F1"]
    (tmp_path / "cells.json").write_text(json.dumps({"SDPRAME": entries}))
    with pytest.raises(crossing_delays.CheckError, match="no SDPRAME delay from WCK to F1"):
        crossing_delays.write_to_output(str(tmp_path / "cells.json"))


def test_missing_database_fails(tmp_path):
    with pytest.raises(crossing_delays.CheckError, match="missing timing database"):
        crossing_delays.write_to_output(str(tmp_path / "cells.json"))


# measurement

def test_write_side_adds_ram_and_read_arrival():
    design = Design()
    copy_fifo(design)
    netlist, arrivals = design.netlist()
    failures = []
    paths = crossing_delays.write_side(netlist, arrivals, 0.717, failures)
    assert failures == []
    assert len(paths) == 1
    path = paths[0]
    assert (path["dest"], path["pin"], path["depth"]) == ("u_control.u_scalers.u_copy_fifo.head_TRELLIS_FF_Q", "DI", 1)
    assert (path["source_clock"], path["clock"]) == (CORE, LOCAL)
    assert path["write_arrival"] == pytest.approx(4.5)
    assert path["delay"] == pytest.approx(0.717 + 5.25)


def test_untimed_write_input_fails():
    design = Design()
    copy_fifo(design, write=(2.0, 3.0, None))
    netlist, arrivals = design.netlist()
    failures = []
    paths = crossing_delays.write_side(netlist, arrivals, 0.717, failures)
    assert failures == ["no routed delay in the report for the write input "
                        "u_control.u_scalers.u_copy_fifo.mem.0.0$DPRAM_COMB0.WRE"]
    assert paths[0]["write_arrival"] == pytest.approx(3.0)


def test_untimed_read_register_fails():
    design = Design()
    copy_fifo(design, read=None)
    netlist, arrivals = design.netlist()
    failures = []
    assert crossing_delays.write_side(netlist, arrivals, 0.717, failures) == []
    assert failures == ["no routed delay in the report for u_control.u_scalers.u_copy_fifo.head_TRELLIS_FF_Q.DI "
                        "behind u_control.u_scalers.u_copy_fifo.mem.0.0$DPRAM_COMB0"]


def test_register_on_a_third_clock_fails():
    design = Design()
    copy_fifo(design, reader_clock=TTC)
    netlist, arrivals = design.netlist()
    failures = []
    assert crossing_delays.write_side(netlist, arrivals, 0.717, failures) == []
    assert len(failures) == 1 and "whose read address is launched on local_clk" in failures[0]


def test_ram_on_one_clock_has_no_write_side():
    design = Design()
    design.fifo("u_core.u_order.queue", CORE, CORE)
    netlist, arrivals = design.netlist()
    failures = []
    assert crossing_delays.write_side(netlist, arrivals, 0.717, failures) == []
    assert failures == []


# whole check

def test_check_bounds_the_write_side_and_fails_on_a_part_without_path(tmp_path):
    design = Design()
    copy_fifo(design)
    design.fifo("u_trigger_path.u_ttc_fifo", CORE, TTC, read=9.0)
    result = run_check(design.write(tmp_path / "run"))
    output = result.stdout
    print(output)
    assert result.returncode == 1
    assert "distributed RAM write clock to output 0.717 ns" in output
    assert re.search(r"Scaler copy FIFO write side +1 +5\.97\* +16\.0  met", output)
    assert "RAM 0.72 + read 5.25 ns, write inputs 4.50 ns before the write edge" in output
    assert re.search(r"Trigger and outcome FIFO write side +1 +9\.72\* +50\.0  met", output)
    assert "FAIL: row 'Trigger and outcome FIFO write side' found no path for u_outcome_fifo" in output
    assert "FAIL: row 'Trigger and outcome FIFO data' found no path for u_outcome_fifo" in output
    assert not [line for line in output.splitlines() if "write side" in line and "EXCEEDED" in line]


def test_check_fails_on_a_bound_set_too_tight(tmp_path):
    design = Design()
    copy_fifo(design)
    result = run_check(design.write(tmp_path / "run", {"Scaler copy FIFO write side": "5.0 ns"}))
    print(result.stdout)
    assert result.returncode == 1
    assert re.search(r"Scaler copy FIFO write side +1 +5\.97\* +5\.0  EXCEEDED", result.stdout)
    assert "FAIL: row 'Scaler copy FIFO write side': 5.97 ns exceeds 5.0 ns" in result.stdout


def test_check_fails_on_a_bound_above_the_cycles(tmp_path):
    design = Design()
    copy_fifo(design)
    result = run_check(design.write(tmp_path / "run", {"Scaler copy FIFO write side": "20.0 ns"}))
    print(result.stdout)
    assert result.returncode == 1
    assert ("FAIL: row 'Scaler copy FIFO write side' lists 20.0 ns, more than 2 periods of local_clk (16.0 ns)"
            in result.stdout)


def test_check_fails_on_an_unlisted_write_side(tmp_path):
    design = Design()
    design.fifo("u_control.u_spare_fifo", CORE, LOCAL)
    result = run_check(design.write(tmp_path / "run"))
    print(result.stdout)
    assert result.returncode == 1
    assert "FAIL: unlisted RAM write side core_clk to local_clk: u_control.u_spare_fifo.mem.0.0" in result.stdout
    assert "FAIL: row 'Scaler copy FIFO write side' found no path" in result.stdout

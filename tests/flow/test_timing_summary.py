"""Setup and hold readings of flow/timing_summary.py."""

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
CASES = os.path.join(ROOT, "tests", "cases", "hold")
SUMMARY = os.path.join(ROOT, "flow", "timing_summary.py")
sys.path.insert(0, os.path.join(ROOT, "flow"))
import timing_summary  # noqa: E402


def excerpt(name):
    with open(os.path.join(CASES, name)) as handle:
        return handle.read()


def run_dir(tmp_path, log, report=None):
    with open(tmp_path / "nextpnr.log", "w") as handle:
        handle.write(log)
    with open(tmp_path / "report.json", "w") as handle:
        handle.write(report if report is not None else excerpt("report.json"))
    return str(tmp_path)


def statuses(tmp_path, log, report=None):
    rows, hold, holds, used = timing_summary.summarize(run_dir(tmp_path, log, report))
    return {clock: (status, detail) for clock, status, detail in holds}


def summary(directory, *options):
    return subprocess.run([sys.executable, SUMMARY, directory, *options], capture_output=True, text=True)


# excerpts of real runs

def test_clean_run_meets_hold(tmp_path):
    assert statuses(tmp_path, excerpt("met.log")) == {"$glbnet$clk$TRELLIS_IO_IN": ("met", "")}
    result = summary(str(tmp_path), "--require-met")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "  hold: no violation after routing" in result.stdout


def test_setup_line_is_kept(tmp_path):
    result = summary(run_dir(tmp_path, excerpt("met.log")))
    assert "  $glbnet$clk$TRELLIS_IO_IN                          896.86 MHz  target   40.00  PASS" in result.stdout
    assert "  TRELLIS_FF     512" in result.stdout


def test_violation_is_attributed_and_fails(tmp_path):
    found = statuses(tmp_path, excerpt("violated.log"))
    assert found == {"clk$TRELLIS_IO_IN": ("violated", "5 of the listed paths, worst slack -0.18 ns")}
    result = summary(str(tmp_path), "--require-met")
    assert result.returncode == 1
    assert "  hold: 5 violations after routing, 5 listed" in result.stdout
    assert "timing: NOT MET (setup fails on 0 of 1 clocks, hold is not met on 1 of 1)" in result.stdout


def test_violation_without_require_met_is_reported_only(tmp_path):
    result = summary(run_dir(tmp_path, excerpt("violated.log")))
    assert result.returncode == 0
    assert "violated" in result.stdout


def test_clock_beyond_the_listed_ten_is_not_known(tmp_path):
    found = statuses(tmp_path, excerpt("over_ten.log"))
    assert found["clk$TRELLIS_IO_IN"][0] == "violated"
    assert found["core_clk"] == ("not known", "11 violations, only 10 listed")


def test_late_capture_clock_is_not_analysed(tmp_path):
    found = statuses(tmp_path, excerpt("late_capture.log"))
    assert found["clk$TRELLIS_IO_IN"] == ("met", "")
    assert found["capture_clk"][0] == "not analysed"
    assert "related to clk$TRELLIS_IO_IN by 1.44 ns" in found["capture_clk"][1]
    assert summary(str(tmp_path), "--require-met").returncode == 1


def test_late_launch_clock_violation_is_marked(tmp_path):
    found = statuses(tmp_path, excerpt("late_launch.log"))
    status, detail = found["clk$TRELLIS_IO_IN"]
    assert status == "violated"
    assert "related to launch_clk by -1.44 ns" in detail


# inputs that must not read as met

def test_log_without_path_report_is_not_analysed(tmp_path):
    log = "\n".join(line for line in excerpt("met.log").splitlines() if "type curr  total name" not in line)
    assert statuses(tmp_path, log) == {"$glbnet$clk$TRELLIS_IO_IN": ("not analysed", "the log has no path report after routing")}
    result = summary(str(tmp_path), "--require-met")
    assert result.returncode == 1
    assert "hold: not analysed" in result.stdout


def test_missing_count_line_fails(tmp_path):
    log = excerpt("violated.log").replace("Info: 5 Hold/min time violations (showing 10 worst paths):\n", "")
    with pytest.raises(SystemExit, match="without the count line"):
        statuses(tmp_path, log)


def test_count_that_disagrees_with_the_list_fails(tmp_path):
    log = excerpt("violated.log").replace("Info: 5 Hold/min", "Info: 6 Hold/min")
    with pytest.raises(SystemExit, match="6 hold violations counted but 5 paths listed"):
        statuses(tmp_path, log)


def test_unparsed_hold_line_fails(tmp_path):
    log = excerpt("violated.log").replace("Hold/min time violation for clock", "Hold/min time violation at clock", 1)
    with pytest.raises(SystemExit, match="unparsed hold line"):
        statuses(tmp_path, log)


def test_hold_path_without_hold_segment_fails(tmp_path):
    lines = excerpt("violated.log").splitlines()
    lines.remove(next(line for line in lines if line.startswith("Info:       hold ")))
    with pytest.raises(SystemExit, match="unparsed hold path"):
        statuses(tmp_path, "\n".join(lines))


def test_unknown_segment_type_fails(tmp_path):
    log = excerpt("violated.log").replace("Info:       hold -0.23", "Info:   holdmin -0.23", 1)
    with pytest.raises(SystemExit, match="unparsed path segment"):
        statuses(tmp_path, log)


def test_unknown_report_section_fails(tmp_path):
    report = json.loads(excerpt("report.json"))
    report["hold_paths"] = []
    with pytest.raises(SystemExit, match="report section hold_paths is not understood"):
        statuses(tmp_path, excerpt("met.log"), json.dumps(report))


def test_unrouted_run_fails(tmp_path):
    log = excerpt("met.log").replace("Info: Routing complete.", "Info: Routing stopped.")
    with pytest.raises(SystemExit, match="routing did not complete"):
        statuses(tmp_path, log)


# the designs of tests/cases/hold through synthesis, place and route

def place_and_route(tmp_path, source, top, parameters=(), options=()):
    netlist = tmp_path / "design.json"
    reads = " ".join(f"-G {parameter}" for parameter in parameters)
    print(f"hold test: synthesize {top} {' '.join(parameters)}")
    subprocess.run(["yosys", "-q", "-p", f"read_slang {reads} --top {top} {os.path.join(CASES, source)}; "
                    f"synth_ecp5 -top {top}; write_json {netlist}"], check=True)
    print(f"hold test: place and route {top} {' '.join(options)}")
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1",
                    "--timing-allow-fail", *options, "--json", str(netlist), "--lpf", os.path.join(CASES, "hold.lpf"),
                    "--report", str(tmp_path / "report.json"), "--log", str(tmp_path / "nextpnr.log")],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    result = summary(str(tmp_path), "--require-met")
    print(result.stdout)
    return result


def test_real_run_on_global_clock_meets_hold(tmp_path):
    result = place_and_route(tmp_path, "hold_shift.sv", "hold_shift")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "  hold $glbnet$clk$TRELLIS_IO_IN" in result.stdout


def test_real_run_on_fabric_clock_violates_hold(tmp_path):
    result = place_and_route(tmp_path, "hold_shift.sv", "hold_shift", options=["--no-promote-globals"])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "  hold clk$TRELLIS_IO_IN                           violated" in result.stdout


def test_real_run_with_late_capture_clock_is_not_analysed(tmp_path):
    result = place_and_route(tmp_path, "hold_related.sv", "hold_related", parameters=["LATE_CAPTURE=1"])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "  hold capture_clk                                 not analysed" in result.stdout

"""Setup and hold readings of flow/timing_summary.py."""

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
CASES = os.path.join(ROOT, "tests", "cases", "hold")
# run another copy of the script when TIMING_SUMMARY names one, to see that
# the tests catch a planted fault
SUMMARY = os.environ.get("TIMING_SUMMARY", os.path.join(ROOT, "flow", "timing_summary.py"))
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


# listed setup misses

GLOBAL = "$glbnet$clk$TRELLIS_IO_IN"
HASHES = "s4-3f0c2a61-91be07d4-5d07e2c1"


def frequency(clock, fmax, target):
    verdict = "PASS" if fmax >= target else "FAIL"
    level = "Info" if verdict == "PASS" else "Warning"
    return f"{level}: Max frequency for clock '{clock}': {fmax:.2f} MHz ({verdict} at {target:.2f} MHz)"


def with_clocks(log, placed=(), routed=()):
    """Add frequency lines before routing and after the final analysis."""
    lines = log.splitlines()
    final = max(index for index, line in enumerate(lines) if "Max frequency for clock" in line)
    lines[final + 1:final + 1] = [frequency(*clock) for clock in routed]
    lines[1:1] = [frequency(*clock) for clock in placed]
    return "\n".join(lines) + "\n"


def core_miss(log="met.log"):
    return with_clocks(excerpt(log), placed=[("core_clk", 84.10, 80)], routed=[("core_clk", 76.92, 80)])


def checked(tmp_path, log, entries, name="A-" + HASHES, options=("--require-met",)):
    folder = tmp_path / name
    folder.mkdir(parents=True)
    misses = tmp_path / "known_misses.txt"
    misses.write_text("".join(entry + "\n" for entry in entries))
    print(f"timing summary test: {name} with {len(entries)} list lines")
    result = summary(run_dir(folder, log), *options, "--known-misses", str(misses))
    print(result.stdout + result.stderr)
    return result


@pytest.mark.parametrize("variant, other", [("A", "B"), ("B", "A")])
def test_listed_miss_passes(tmp_path, variant, other):
    entries = ["# variant clock reason", "",
               f"{variant} core_clk mask match spans five references",
               f"{other} merge_clk not placed in this variant"]
    result = checked(tmp_path, core_miss(), entries, name=f"{variant}-{HASHES}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "76.92 MHz  target   80.00  FAIL" in result.stdout
    assert "  listed miss core_clk: 76.92 of 80.00 MHz, mask match spans five references" in result.stdout
    assert "merge_clk" not in result.stdout
    assert result.stdout.splitlines()[-1] == "timing: met on 1 of 2 clocks, 1 listed miss, hold met"


def test_listed_miss_without_require_met_is_reported_only(tmp_path):
    result = checked(tmp_path, core_miss(), ["A core_clk mask match"], options=())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "  listed miss core_clk: 76.92 of 80.00 MHz, mask match" in result.stdout
    assert "timing: met on" not in result.stdout


def test_unlisted_miss_fails(tmp_path):
    log = with_clocks(core_miss(), routed=[("merge_clk", 71.43, 80)])
    result = checked(tmp_path, log, ["A core_clk mask match spans five references"])
    assert result.returncode == 1
    assert "  listed miss core_clk: 76.92 of 80.00 MHz" in result.stdout
    assert "listed miss merge_clk" not in result.stdout
    assert ("timing: NOT MET (setup fails on 1 of 3 clocks besides 1 listed, 0 list entries wrong, "
            "hold is not met on 0 of 3)") in result.stdout


def test_empty_list_waives_nothing(tmp_path):
    result = checked(tmp_path, core_miss(), ["# no listed misses", ""])
    assert result.returncode == 1
    assert "  listed miss" not in result.stdout
    assert "timing: NOT MET (setup fails on 1 of 2 clocks besides 0 listed" in result.stdout


def test_listed_clock_that_meets_fails(tmp_path):
    # fails before routing, meets after it
    log = with_clocks(excerpt("met.log"), placed=[("core_clk", 76.92, 80)], routed=[("core_clk", 83.33, 80)])
    result = checked(tmp_path, log, ["A core_clk mask match spans five references"])
    assert result.returncode == 1
    assert "  listed miss core_clk is met at 83.33 MHz: take it off the list" in result.stdout
    assert ("timing: NOT MET (setup fails on 0 of 2 clocks besides 0 listed, 1 list entries wrong, "
            "hold is not met on 0 of 2)") in result.stdout


def test_listed_clock_absent_from_run_fails(tmp_path):
    entries = ["A core_clk mask match spans five references", "A merge_clk merge of duplicate triggers"]
    result = checked(tmp_path, core_miss(), entries)
    assert result.returncode == 1
    assert "  listed miss core_clk: 76.92 of 80.00 MHz" in result.stdout
    assert "  listed miss merge_clk is not a clock of this run" in result.stdout
    assert "1 listed, 1 list entries wrong" in result.stdout


def test_entry_for_other_variant_is_ignored(tmp_path):
    # waives nothing in B
    result = checked(tmp_path / "miss", core_miss(), ["A core_clk mask match"], name="B-" + HASHES)
    assert result.returncode == 1
    assert "  listed miss" not in result.stdout
    assert "timing: NOT MET (setup fails on 1 of 2 clocks besides 0 listed, 0 list entries wrong" in result.stdout

    # is neither stale nor absent in B
    entries = [f"A {GLOBAL} global clock", "A core_clk mask match"]
    result = checked(tmp_path / "met", excerpt("met.log"), entries, name="B-" + HASHES)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "  listed miss" not in result.stdout
    assert result.stdout.splitlines()[-1] == "timing: met on 1 of 1 clocks, 0 listed misses, hold met"


@pytest.mark.parametrize("line", ["C core_clk mask match", "a core_clk mask match", "A core_clk",
                                  "B core_clk", "core_clk A mask match", "A"])
def test_malformed_list_line_fails(tmp_path, line):
    entries = ["# variant clock reason", "", "A core_clk mask match spans five references", line]
    result = checked(tmp_path, core_miss(), entries)
    assert result.returncode == 1
    assert f"{tmp_path / 'known_misses.txt'}:4: expected 'variant clock reason'" in result.stderr


def test_unreadable_list_fails(tmp_path):
    folder = tmp_path / ("A-" + HASHES)
    folder.mkdir()
    result = summary(run_dir(folder, excerpt("met.log")), "--require-met", "--known-misses", str(tmp_path / "absent.txt"))
    assert result.returncode == 1
    assert "cannot read" in result.stderr and "absent.txt" in result.stderr


@pytest.mark.parametrize("name", [HASHES, "C-" + HASHES, "a-" + HASHES, "pnr"])
def test_folder_without_variant_fails(tmp_path, name):
    result = checked(tmp_path, excerpt("met.log"), ["A core_clk mask match"], name=name)
    assert result.returncode == 1
    assert "cannot tell the variant from the folder name" in result.stderr

    # the same run passes without a list
    result = summary(str(tmp_path / name), "--require-met")
    assert result.returncode == 0, result.stdout + result.stderr


def test_hold_violation_is_not_waived(tmp_path):
    log = with_clocks(excerpt("violated.log"), routed=[("clk$TRELLIS_IO_IN", 35.71, 40)])
    result = checked(tmp_path, log, ["A clk$TRELLIS_IO_IN fabric clock without a global buffer"])
    assert result.returncode == 1
    assert "  listed miss clk$TRELLIS_IO_IN: 35.71 of 40.00 MHz, fabric clock without a global buffer" in result.stdout
    assert "  hold clk$TRELLIS_IO_IN                           violated" in result.stdout
    assert ("timing: NOT MET (setup fails on 0 of 1 clocks besides 1 listed, 0 list entries wrong, "
            "hold is not met on 1 of 1)") in result.stdout


def test_setup_miss_without_list_fails_as_before(tmp_path):
    result = summary(run_dir(tmp_path, core_miss()), "--require-met")
    assert result.returncode == 1
    assert "  listed miss" not in result.stdout
    assert result.stdout.splitlines()[-1] == "timing: NOT MET (setup fails on 1 of 2 clocks, hold is not met on 0 of 2)"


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

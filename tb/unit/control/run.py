#!/usr/bin/env python3
"""Unit tests of the control endpoint, registers, scalers, MDIO, resets and clock monitor."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "control")

RTL = [
    "rtl/l0tp_pkg.sv",
    "rtl/l0tp_cdc.sv",
    "rtl/l0tp_frame_fifo.sv",
    "rtl/l0tp_control_scaler_bank.sv",
    "rtl/l0tp_scalers.sv",
    "rtl/l0tp_control_config.sv",
    "rtl/l0tp_control_endpoint.sv",
    "rtl/l0tp_control_resets.sv",
    "rtl/l0tp_clock_monitor.sv",
    "rtl/l0tp_mdio.sv",
    "rtl/l0tp_control.sv",
]
TB = "tb/unit/control/tb_control.sv"
WAIVER = "tb/unit/control/lint.vlt"

TESTS = ["registers", "errors", "commit", "pending", "reload", "snapshot", "banks", "forced",
         "fullrate", "crossings", "mdio", "monitor", "resets", "ready", "cut"]

# Planted faults: a line of a copy of the RTL is changed, and the named test
# must fail in Icarus with an error that matches the pattern.
FAULTS = [
    ("read_while_waiting", "rtl/l0tp_control_config.sv",
     "assign xfer_rd_en = !cfg_ready;", "assign xfer_rd_en = 1'b1;",
     "ready", r"read while a complete copy waits"),
    ("cut_copy_ready", "rtl/l0tp_control_config.sv",
     "cfg_ready <= intact && expected == 8'(CFG_W_SEQUENCE) &&",
     "cfg_ready <= expected == 8'(CFG_W_SEQUENCE) &&",
     "cut", r"cfg_ready 1, expected 0|cut by the reset reported complete"),
    ("pending_early", "rtl/l0tp_control_config.sv",
     "if (cfg_taken) taken_seq_core <= cfg_taken_seq;",
     "if (cfg_taken) taken_seq_core <= cfg_taken_seq + 16'd1;",
     "pending", r"pending cleared by an SOB that took the older copy"),
    ("refused_trailer", "rtl/l0tp_control_config.sv",
     "if (walk == FINISH && (copying || sending)) begin", "if (walk == FINISH) begin",
     "commit", r"a refused commit sent \d+ words"),
    ("check_words_sent", "rtl/l0tp_control_config.sv",
     "xfer_wr_en   <= (read_2 && (copy_2 || send_2)) || trailer_due;",
     "xfer_wr_en   <= read_2 || trailer_due;",
     "pending", r"commit sent \d+ words, expected 193"),
    ("trailer_old_count", "rtl/l0tp_control_config.sv",
     "trailer_seq <= commit_seq + 16'(copying && !sending && !initializing);",
     "trailer_seq <= commit_seq;",
     "pending", r"trailer carries count 0, expected 1"),
    ("reload_ignored", "rtl/l0tp_control_config.sv",
     "if (reload_local) send_pending <= 1'b1;", "if (1'b0) send_pending <= 1'b1;",
     "reload", r"reload: \d+ complete copies"),
    ("ttc_reset_unheld", "rtl/l0tp_control_resets.sv",
     "assign pulse_start = {ttc_waiting && (ttc_quiet_local || ttc_lost), pulse_request[7:0]};",
     "assign pulse_start = pulse_request;",
     "resets", r"TTC resets before the sender was quiet"),
    ("mdc_divider_50", "rtl/l0tp_control.sv",
     "parameter int MDIO_HALF_PERIOD = 26,", "parameter int MDIO_HALF_PERIOD = 25,",
     "mdio", r"MDC above 2\.5 MHz with the oscillator 100 ppm fast"),
]

# lines a simulation may print besides its own progress
KNOWN = [
    re.compile(r"^\[control\] "),
    re.compile(r"^RESULT (PASS|FAIL)"),
    re.compile(r"^ERROR "),
    re.compile(r"^  \S.* = \d+, expected \d+$"),
    re.compile(r"^- "),
    re.compile(r"^\S+\.sv:\d+: \$finish called"),
    re.compile(r"^VCD info"),
]
FAILURE = re.compile(r"(%Error|%Fatal|ERROR|Error:|error:|Assertion|FAIL)")
# an RTL check that stopped the simulation, as Verilator reports it
RTL_CHECK = re.compile(r"%Error: \S+\.sv:\d+: Assertion failed in \S+: (scaler bank|scalers):")

failures = []


def say(message):
    print(message, flush=True)


def run(step, command, timeout, cwd=ROOT, tolerate_stop=False):
    """Run one tool command, returning its output, or None when it could not finish.

    With tolerate_stop, a simulation that a check of the RTL stopped still
    returns its output, so that a corrupted run can be judged as caught.
    """
    tool = command[0]
    if shutil.which(tool) is None and not os.path.exists(tool):
        failures.append(f"{step}: {tool} not found")
        say(f"  FAIL {step}: {tool} not found")
        return None
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        failures.append(f"{step}: time-out after {timeout} s")
        say(f"  FAIL {step}: time-out after {timeout} s")
        return None
    output = result.stdout + result.stderr
    if result.returncode != 0 and not (tolerate_stop and RTL_CHECK.search(output)):
        failures.append(f"{step}: exit status {result.returncode}")
        say(f"  FAIL {step}: exit status {result.returncode}")
        for line in output.splitlines()[-20:]:
            say(f"    {line}")
        return None
    return output


def judge(step, output):
    """A simulation passes only with exactly one PASS line, no failure line and no stray line."""
    if output is None:
        return False
    lines = output.splitlines()
    problems = []
    for line in lines:
        if not line.strip():
            continue
        if not any(pattern.search(line) for pattern in KNOWN):
            problems.append(f"unparsed line: {line}")
        elif FAILURE.search(line):
            problems.append(line)
    if sum(1 for line in lines if line.strip() == "RESULT PASS") != 1:
        problems.append("no RESULT PASS line")
    return problems


def lint():
    say("[control] lint: verilator -Wall")
    output = run("lint", ["verilator", "--lint-only", "-Wall", WAIVER] + RTL +
                 ["--top-module", "l0tp_control"], 300)
    if output is not None:
        say("  PASS lint")
    say("[control] parse: yosys read_slang")
    log = os.path.join(BUILD, "read_slang.log")
    output = run("read_slang", ["yosys", "-q", "-l", log, "-p",
                                "read_slang " + " ".join(RTL) + " --top l0tp_control; "
                                "hierarchy -top l0tp_control"], 600)
    if output is not None:
        say("  PASS read_slang")


def icarus_build():
    say("[control] build: iverilog -g2012")
    image = os.path.join(BUILD, "tb_icarus.vvp")
    output = run("iverilog", ["iverilog", "-g2012", "-o", image, "-s", "tb_control"] + RTL + [TB],
                 300)
    if output is None:
        return None
    errors = [line for line in output.splitlines() if "error" in line.lower()]
    if errors:
        failures.append("iverilog: " + errors[0])
        say("  FAIL iverilog: " + errors[0])
        return None
    say("  PASS iverilog build")
    return image


def icarus(image, corrupt):
    # four-state run of the reset and error checks
    step = "icarus errors" + (" corrupted" if corrupt else "")
    say(f"[control] run: {step}")
    arguments = ["vvp", "-n", image, "+test=errors"] + (["+corrupt"] if corrupt else [])
    report(step, run(step, arguments, 900, cwd=BUILD), corrupt)


def verilator_build():
    say("[control] build: verilator --binary --timing")
    output = run("verilator build", ["verilator", "--binary", "--timing", "-j", "2",
                                     "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                     "--top-module", "tb_control",
                                     "-Mdir", os.path.join(BUILD, "vobj"), "-o", "tb_control"]
                 + RTL + [TB], 1200)
    if output is not None:
        say("  PASS verilator build")
    return output is not None


def report(step, output, corrupt):
    problems = judge(step, output)
    if problems is False:
        return
    if corrupt:
        # a corrupted input must be caught
        if problems:
            say(f"  PASS {step}: caught ({problems[0]})")
        else:
            failures.append(f"{step}: corrupted input passed")
            say(f"  FAIL {step}: corrupted input passed")
    elif problems:
        failures.append(f"{step}: {problems[0]}")
        say(f"  FAIL {step}")
        for problem in problems[:10]:
            say(f"    {problem}")
    else:
        say(f"  PASS {step}")


def simulate(test, corrupt, seed):
    binary = os.path.join(BUILD, "vobj", "tb_control")
    step = f"{test}" + (" corrupted" if corrupt else "") + f" seed {seed}"
    say(f"[control] run: {step}")
    arguments = [binary, f"+test={test}", f"+seed={seed}"] + (["+corrupt"] if corrupt else [])
    report(step, run(step, arguments, 600, cwd=BUILD, tolerate_stop=corrupt), corrupt)


def fault_run(name, file_name, original, replacement, test, pattern):
    """Build a copy of the RTL with one line changed and run one test on it in Icarus."""
    folder = os.path.join(BUILD, "faults", name)
    os.makedirs(folder, exist_ok=True)
    sources = []
    for path in RTL:
        if path == file_name:
            with open(os.path.join(ROOT, path)) as handle:
                text = handle.read()
            if text.count(original) != 1:
                return f"the line not found once in {file_name}"
            path = os.path.join(folder, os.path.basename(path))
            with open(path, "w") as handle:
                handle.write(text.replace(original, replacement))
        sources.append(path)
    image = os.path.join(folder, "tb.vvp")
    step = f"fault {name}"
    if run(step, ["iverilog", "-g2012", "-o", image, "-s", "tb_control"] + sources + [TB],
           300) is None:
        return "build failed"
    output = run(step, ["vvp", "-n", image, f"+test={test}"], 1200, cwd=folder)
    if output is None:
        return "simulation did not finish"
    with open(os.path.join(folder, f"{test}.log"), "w") as handle:
        handle.write(output)
    lines = output.splitlines()
    if not any(line.startswith("RESULT FAIL") for line in lines):
        return "test passed"
    matches = [line for line in lines if line.startswith("ERROR ") and re.search(pattern, line)]
    if not matches:
        return f"no error matching {pattern!r}"
    return matches[0]


def planted_faults():
    say(f"[control] planted faults: {len(FAULTS)} in Icarus, 3 at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        jobs = {pool.submit(fault_run, *fault): fault for fault in FAULTS}
        for job in concurrent.futures.as_completed(jobs):
            name, test = jobs[job][0], jobs[job][4]
            result = job.result()
            if result.startswith("ERROR "):
                say(f"  PASS fault {name} caught by {test}: {result}")
            else:
                failures.append(f"fault {name}: {result}")
                say(f"  FAIL fault {name} not caught by {test}: {result}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=2, help="seeds of the full run")
    parser.add_argument("--no-selfcheck", action="store_true",
                        help="skip the runs with corrupted inputs")
    arguments = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)

    lint()
    image = icarus_build()
    if image:
        icarus(image, corrupt=False)
    if verilator_build():
        for seed in range(1, arguments.seeds + 1):
            simulate("all", False, seed)
        if not arguments.no_selfcheck:
            for test in TESTS:
                simulate(test, True, 1)
    if image and not arguments.no_selfcheck:
        icarus(image, corrupt=True)
        planted_faults()

    if failures:
        say(f"FAIL control unit tests: {len(failures)} failed")
        for failure in failures:
            say(f"  {failure}")
        return 1
    say("PASS control unit tests")
    return 0


if __name__ == "__main__":
    sys.exit(main())

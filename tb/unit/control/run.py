#!/usr/bin/env python3
"""Unit tests of the control endpoint, registers, scalers, MDIO, resets and clock monitor."""

import argparse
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
         "fullrate", "crossings", "mdio", "monitor", "resets"]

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

    if failures:
        say(f"FAIL control unit tests: {len(failures)} failed")
        for failure in failures:
            say(f"  {failure}")
        return 1
    say("PASS control unit tests")
    return 0


if __name__ == "__main__":
    sys.exit(main())

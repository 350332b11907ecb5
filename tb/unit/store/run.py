#!/usr/bin/env python3
"""Store unit tests"""

import concurrent.futures
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "store" / "unit"
RTL = [ROOT / "rtl" / name for name in
       ("l0tp_pkg.sv", "l0tp_cdc.sv", "l0tp_timebase.sv", "l0tp_config_take.sv", "l0tp_unpack.sv",
        "l0tp_slot_store.sv")]
BENCH = ROOT / "tb" / "unit" / "store" / "tb_store.sv"
BENCH_PACKAGE = ROOT / "tb" / "unit" / "l0tp_tb_config.sv"
OWN_FILES = ("l0tp_timebase.sv", "l0tp_config_take.sv", "l0tp_unpack.sv", "l0tp_slot_store.sv")
WORKERS = 2
TIME_LIMIT = 900

TESTS = ["late_edge", "future_edge", "same_slot", "frame_243", "epoch_stale",
         "horizon_64", "horizon_1525", "reset_clear", "sob_4096", "config_at_sob",
         "eob", "ttc_hold", "sequence", "sob_traffic", "swap_rules", "random"]

# Planted faults: a line of a copy of the RTL is changed, and the named test
# must fail with an error that matches the pattern.
FAULTS = [
    ("no_bypass", "l0tp_slot_store.sv",
     "s2_old   <= s1_bypass ? wr_data : insert_rdata;", "s2_old   <= insert_rdata;",
     "same_slot", r"window at centre"),
    ("short_guard", "l0tp_slot_store.sv",
     "LATE_BASE = 32'(GUARD_TICKS + 1)", "LATE_BASE = 32'(1)",
     "late_edge", r"GUARD:"),
    ("lost_collision", "l0tp_slot_store.sv",
     "collision <= accepted && !stores;", "collision <= 1'b0;",
     "frame_243", r"conservation errors"),
    ("no_epoch", "l0tp_slot_store.sv",
     "h.live = e.valid && e.epoch == ep && e.lap == lap;", "h.live = e.valid && e.lap == lap;",
     "epoch_stale", r"window at centre"),
    ("no_clear", "l0tp_slot_store.sv",
     "clearing      <= 1'b1;", "clearing      <= 1'b0;",
     "reset_clear", r"not cleared|window at centre"),
    ("early_sob", "l0tp_timebase.sv",
     "sob && !ttc_hold && lap_done;", "sob && !ttc_hold;",
     "sob_4096", r"SOB inside the lock-out not ignored"),
    ("eob_late", "l0tp_timebase.sv",
     "{12'd0, eob_grace} + 32'd2;", "{12'd0, eob_grace} + 32'd3;",
     "eob", r"swept at"),
    ("no_sequence", "l0tp_unpack.sv",
     "sequence_gap <= 1'b1;", "sequence_gap <= 1'b0;",
     "sequence", r"gaps"),
    ("unsigned_offset", "l0tp_unpack.sv",
     "{{16{offset[15]}}, offset}", "{16'd0, offset}",
     "random", r"primitive [0-9a-f]+ [0-9a-f]+ [0-9a-f]+, expected"),
    ("null_passes", "l0tp_unpack.sv",
     "if (forward && prim_id == '0)", "if (forward && prim_id == 16'hFFFF)",
     "random", r"unexpected primitive|null \d+ expected"),
    ("read_in_reset", "l0tp_unpack.sv",
     "if (rd_valid && alive)", "if (rd_valid)",
     "reset_clear", r"port active in reset|first cycle after reset"),
    ("wrong_stream", "l0tp_unpack.sv",
     "rd_data[47:40] != 8'(STREAM)", "rd_data[47:40] == 8'(STREAM)",
     "same_slot", r"header of stream"),
    ("wide_config_kept", "l0tp_config_take.sv",
     "require_st[J][M] <= require_in;",
     "require_st[J][M] <= require_st[J][M];",
     "config_at_sob", r"wide configuration staged at the SOB differs"),
    ("swap_in_sob", "l0tp_timebase.sv",
     "cfg_ready && !cfg_swap && !sob_take && sob_recent == '0 && !core_hold;",
     "cfg_ready && !cfg_swap && sob_recent == '0 && !core_hold;",
     "swap_rules", r"swap 1 cycles after an SOB"),
    ("short_swap_window", "l0tp_timebase.sv",
     "!sob_take && sob_recent == '0 &&", "!sob_take && sob_recent[2:0] == '0 &&",
     "swap_rules", r"swap 5 cycles after an SOB"),
    ("swap_in_hold", "l0tp_timebase.sv",
     "sob_recent == '0 && !core_hold;", "sob_recent == '0;",
     "swap_rules", r"swap while the core holds"),
    ("swap_takes_old", "l0tp_timebase.sv",
     "assign horizon_next = cfg_swap ? horizon_in    : horizon_st;",
     "assign horizon_next = horizon_st;",
     "swap_rules", r"differs from copy|not taken at SOB"),
    ("loaded_early", "l0tp_timebase.sv",
     "if (cfg_swap) cfg_loaded <= 1'b1;", "if (cfg_ready) cfg_loaded <= 1'b1;",
     "sob_4096", r"cfg_loaded 1, expected 0"),
    ("hold_ignored", "l0tp_timebase.sv",
     "if (ttc_hold && running) begin", "if (1'b0) begin",
     "ttc_hold", r"hold did not stop the core"),
    ("trace_letter", "l0tp_slot_store.sv",
     'stores ? "A" : "C", trace_now);', '"A", trace_now);',
     "frame_243", r"trace .* differs from pulses"),
]

KNOWN_LINES = [
    re.compile(r"tb_store: running \w+$"),
    re.compile(r"PRIM [0-4] [0-9a-f]{8} [0-9a-f]{2} [0-9a-f]{4} [ACLF] [0-9a-f]{8}$"),
    re.compile(r"(SOB [0-9a-f]{8} [0-9a-f]{4}|EOB [0-9a-f]{8})$"),
    re.compile(r"HOLD [0-9a-f]{8} [0-9a-f]{8}$"),
    re.compile(r"CRST [0-9a-f]{8} [01]$"),
    re.compile(r"RECV [0-4] [0-9a-f]{8}$"),
    re.compile(r"stream \d (SOB|TTC loss|end): accepted \d+ = swept \d+ "
               r"\+ collisions \d+ \+ resident \d+$"),
    re.compile(r"SUMMARY \w+( \w+=-?\d+)+$"),
    re.compile(r"swap: SOB \d+ cycles before the copy, swap \d+ cycles after the SOB"
               r"( with the hold)?$"),
    re.compile(r"bench: SOB inside the lock-out$"),
    re.compile(r"ERROR \d+ .*"),
    re.compile(r"ERROR: \S+:\d+: .*"),
    re.compile(r"\s+Time: \d+ +Scope: .*"),
    re.compile(r"(PASS|FAIL) \w+.*$"),
    re.compile(r"\S+: \$finish called at \d+ \(1ps\)$"),
]


def say(text):
    print(text, flush=True)


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise RuntimeError(f"{name} not found")
    return path


def run(cmd, log, timeout=TIME_LIMIT):
    try:
        result = subprocess.run(cmd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout, cwd=BUILD)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return 124, "time-out"
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def lint():
    """Verilator, Icarus and Yosys must accept the three modules."""
    problems = []
    for top in ("l0tp_timebase", "l0tp_unpack", "l0tp_slot_store"):
        for defines in ([], ["-DL0TP_TRACE"]):
            cmd = [tool("verilator"), "--lint-only", "-Wall", *defines,
                   *map(str, RTL), "--top-module", top]
            _, out = run(cmd, BUILD / f"lint_{top}{'_trace' if defines else ''}.log")
            own = [line for line in out.splitlines()
                   if line.startswith("%") and any(f in line for f in OWN_FILES)]
            problems += own
    code, out = run([tool("iverilog"), "-g2012", "-o", "parse.vvp", *map(str, RTL)],
                    BUILD / "iverilog_parse.log")
    if code != 0 or out.strip():
        problems.append("iverilog: " + out.strip())
    for top in ("l0tp_timebase", "l0tp_unpack", "l0tp_slot_store"):
        script = (f"read_slang -DSYNTHESIS {' '.join(map(str, RTL))} --top {top}; "
                  f"hierarchy -check -top {top}")
        code, out = run([tool("yosys"), "-q", "-p", script], BUILD / f"slang_{top}.log")
        if code != 0:
            problems.append(f"yosys read_slang {top}: exit {code}")
    return problems


def compile_bench(name, sources):
    image = BUILD / f"{name}.vvp"
    cmd = [tool("iverilog"), "-g2012", "-DL0TP_TRACE", "-s", "tb_store", "-o", str(image),
           *map(str, sources), str(BENCH_PACKAGE), str(BENCH)]
    code, out = run(cmd, BUILD / f"compile_{name}.log")
    if code != 0 or out.strip():
        raise RuntimeError(f"compile {name} failed:\n{out}")
    return image


def mutant(name, file_name, original, replacement):
    """Copy the RTL with one line changed, and fail if the line is not there."""
    folder = BUILD / "mutants" / name
    folder.mkdir(parents=True, exist_ok=True)
    sources = []
    for path in RTL:
        text = path.read_text()
        if path.name == file_name:
            if text.count(original) != 1:
                raise RuntimeError(f"fault {name}: {original!r} not found once in {file_name}")
            text = text.replace(original, replacement)
        copy = folder / path.name
        copy.write_text(text)
        sources.append(copy)
    return sources


def simulate(image, test, tag):
    log = BUILD / f"{tag}.log"
    code, out = run([tool("vvp"), "-n", str(image), f"+test={test}"], log)
    return code, out.splitlines(), log


def judge(test, code, lines):
    """Return (passed, reasons, summary) for one run."""
    reasons = []
    if code != 0:
        reasons.append(f"exit code {code}")
    unknown = [l for l in lines if not any(p.match(l) for p in KNOWN_LINES)]
    if unknown:
        reasons.append(f"unparsed line: {unknown[0]!r}")
    summary = {}
    for line in lines:
        if line.startswith("SUMMARY "):
            summary = {k: int(v) for k, v in
                       (field.split("=") for field in line.split()[2:])}
    # each SOB that the bench gives inside the lock-out fires the time base's
    # assertion once, and no other SOB may
    lockout = "an SOB passed by the TTC block met the lock-out"
    given = sum(1 for l in lines if l == "bench: SOB inside the lock-out")
    fired = sum(1 for l in lines if l.startswith("ERROR") and lockout in l)
    if fired != given:
        reasons.append(f"lock-out assertion fired {fired} times for {given} SOBs inside the lock-out")
    errors = [l for l in lines if l.startswith("ERROR") and lockout not in l]
    if errors:
        reasons.append(errors[0])
    verdict = [l for l in lines if l.startswith(("PASS ", "FAIL "))]
    if verdict != [f"PASS {test}"]:
        reasons.append("no PASS line" if not verdict else verdict[-1])
    if not summary:
        reasons.append("no summary")
    else:
        # the trace must show every decision that the pulses counted
        letters = {k: 0 for k in "ACLF"}
        for line in lines:
            if line.startswith("PRIM "):
                letters[line.split()[5]] += 1
        expected = {"A": summary["accepted"] - summary["collision"],
                    "C": summary["collision"], "L": summary["late"], "F": summary["future"]}
        if letters != expected:
            reasons.append(f"trace {letters} differs from pulses {expected}")
        sobs = sum(1 for l in lines if l.startswith("SOB "))
        if sobs != summary["sob"]:
            reasons.append(f"{sobs} SOB trace lines for {summary['sob']} SOBs")
    return not reasons, reasons, summary


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    failures = []

    say("store: lint")
    try:
        problems = lint()
    except RuntimeError as error:
        problems = [str(error)]
    for problem in problems:
        say(f"  {problem}")
    if problems:
        failures.append("lint")
    say(f"{'FAIL' if problems else 'PASS'} lint")

    say("store: compile")
    try:
        clean = compile_bench("tb", RTL)
        faulty = {name: compile_bench(f"fault_{name}", mutant(name, file_name, original, changed))
                  for name, file_name, original, changed, _, _ in FAULTS}
    except RuntimeError as error:
        say(str(error))
        say("FAIL compile")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=WORKERS) as pool:
        say(f"store: {len(TESTS)} tests, {WORKERS} at a time")
        jobs = {pool.submit(simulate, clean, test, test): test for test in TESTS}
        for job in concurrent.futures.as_completed(jobs):
            test = jobs[job]
            code, lines, log = job.result()
            passed, reasons, summary = judge(test, code, lines)
            detail = " ".join(f"{k}={summary[k]}" for k in
                              ("accepted", "late", "future", "collision", "swept",
                               "min_margin_cycles") if k in summary)
            say(f"{'PASS' if passed else 'FAIL'} {test}  {detail}")
            if not passed:
                failures.append(test)
                for reason in reasons:
                    say(f"  {reason}")
                say(f"  log {log}")

        say(f"store: {len(FAULTS)} planted faults")
        jobs = {pool.submit(simulate, faulty[name], test, f"fault_{name}"): (name, test, pattern)
                for name, _, _, _, test, pattern in FAULTS}
        for job in concurrent.futures.as_completed(jobs):
            name, test, pattern = jobs[job]
            code, lines, log = job.result()
            passed, reasons, _ = judge(test, code, lines)
            # the run must end in a verdict, so a crash never counts as a catch
            ended = code == 0 and any(line.startswith(("PASS ", "FAIL ")) for line in lines)
            evidence = [l for l in lines if l.startswith("ERROR")] + reasons
            caught = (ended and not passed
                      and any(re.search(pattern, line) for line in evidence))
            say(f"{'PASS' if caught else 'FAIL'} fault {name} caught by {test}")
            if not caught:
                failures.append(f"fault {name}")
                say(f"  expected an error matching {pattern!r}, log {log}")

    if failures:
        say(f"FAIL store unit tests: {', '.join(failures)}")
        return 1
    say("PASS store unit tests")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Timing and utilization summary of one nextpnr run."""

import argparse
import json
import os
import re
import sys

FMAX_LINE = re.compile(r"Max frequency for clock\s+'(?P<clock>[^']+)':\s+(?P<fmax>[\d.]+) MHz \((?P<verdict>PASS|FAIL) at (?P<target>[\d.]+) MHz\)")
HOLD_LINE = re.compile(r"(Hold|Hold/min) time violation", re.IGNORECASE)
HOLD_SECTION = re.compile(r"hold (analysis|report|slack)", re.IGNORECASE)


def summarize(run_dir):
    report_path = os.path.join(run_dir, "report.json")
    log_path = os.path.join(run_dir, "nextpnr.log")
    for path in (report_path, log_path):
        if not os.path.exists(path):
            raise SystemExit(f"timing_summary: missing {path}")
    with open(report_path) as handle:
        report = json.load(handle)
    with open(log_path) as handle:
        log = handle.read()
    if "fmax" not in report or "utilization" not in report:
        raise SystemExit("timing_summary: report has no fmax or utilization section")

    # take the last analysis in the log, which follows routing
    final = {}
    for match in FMAX_LINE.finditer(log):
        final[match.group("clock")] = match
    if not final:
        raise SystemExit("timing_summary: no clock frequency found in the log")
    if "Routing complete" not in log and "Router2 time" not in log:
        raise SystemExit("timing_summary: routing did not complete")
    # nextpnr 0.11 runs no hold analysis, so a missing section is not a zero
    holds = len(HOLD_LINE.findall(log)) if HOLD_SECTION.search(log) else None

    rows = []
    for clock, match in sorted(final.items()):
        rows.append((clock, float(match.group("fmax")), float(match.group("target")), match.group("verdict")))
    used = {name: value["used"] for name, value in report["utilization"].items() if value["used"]}
    return rows, holds, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    parser.add_argument("--require-met", action="store_true")
    args = parser.parse_args()
    rows, holds, used = summarize(args.run_dir)
    print(f"timing: {args.run_dir}")
    for clock, fmax, target, verdict in rows:
        print(f"  {clock:<48} {fmax:8.2f} MHz  target {target:7.2f}  {verdict}")
    if holds is None:
        print("  hold: not analysed, the log has no hold section")
    else:
        print(f"  hold violations reported: {holds}")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "EHXPLLL", "TRELLIS_IO"):
        if name in used:
            print(f"  {name:<14} {used[name]}")
    failed = [row for row in rows if row[3] != "PASS"]
    if args.require_met and (failed or holds != 0):
        hold_text = "hold not analysed" if holds is None else f"{holds} hold violations"
        print(f"timing: NOT MET ({len(failed)} clocks fail, {hold_text})")
        sys.exit(1)


if __name__ == "__main__":
    main()

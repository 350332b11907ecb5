#!/usr/bin/env python3
"""Timing and utilization summary of one nextpnr run."""

import argparse
import json
import os
import re
import sys

FMAX_LINE = re.compile(r"Max frequency for clock\s+'(?P<clock>[^']+)':\s+(?P<fmax>[\d.]+) MHz \((?P<verdict>PASS|FAIL) at (?P<target>[\d.]+) MHz\)")
ROUTED = "Info: Routing complete."
PATH_HEADER = re.compile(r"^Info:\s+type curr\s+total name$")
SETUP_HEADER = re.compile(r"^Info: Critical path report for clock '[^']+'")
CROSS_HEADER = re.compile(r"^Info: Critical path report for cross-domain path '(?P<launch>[^']+)' -> '(?P<capture>[^']+)':$")
HOLD_COUNT = re.compile(r"^Info: (?P<count>\d+) Hold/min time violations \(showing (?P<shown>\d+) worst paths\):$")
HOLD_HEADER = re.compile(r"^(?:Warning|ERROR): Hold/min time violation for "
                         r"(?:clock '(?P<clock>[^']+)'|path '(?P<launch>[^']+)' -> '(?P<capture>[^']+)'):$")
SEGMENT_SHAPE = re.compile(r"^Info:\s+\S+\s+-?\d+\.\d+\s+-?\d+\.\d+ ")
SEGMENT = re.compile(r"^Info:\s+(?P<type>clk-to-clk|clk-skew|clk-to-q|source|logic|routing|setup|hold)\s+"
                     r"(?P<delay>-?\d+\.\d+)\s+(?P<total>-?\d+\.\d+) (?:Source|Net) ")
PATH_END = re.compile(r"^Info: -?\d+\.\d+ ns logic, -?\d+\.\d+ ns routing$")
CLOCK_TO_CLOCK = re.compile(r"^Info: Clock to clock delay (?P<launch>\S+ \S+)\s+-> (?P<capture>\S+ \S+)\s*: (?P<delay>-?\d+\.\d+) ns$")
REPORT_SECTIONS = {"utilization", "fmax", "critical_paths", "detailed_net_timings"}


def fail(message):
    raise SystemExit(f"timing_summary: {message}")


def clock_of(event):
    edge, _, name = event.partition(" ")
    if edge not in ("posedge", "negedge") or not name:
        fail(f"unparsed clock event '{event}'")
    return name


def read_hold(log):
    """Hold findings of the analysis that follows routing."""
    start = log.rfind(ROUTED)
    if start < 0:
        fail("routing did not complete")
    hold = {"analysed": False, "count": None, "shown": None, "violations": [], "related": {}}
    block = None
    # nextpnr prints the hold count only when it is above zero, from the same
    # report that prints the setup paths, so a path header after routing is
    # taken as the sign that the check ran
    for line in log[start:].splitlines():
        if PATH_HEADER.match(line):
            hold["analysed"] = True
            continue

        # read the count line and the violation headers
        if "Hold/min" in line:
            count = HOLD_COUNT.match(line)
            header = HOLD_HEADER.match(line)
            if count and hold["count"] is None:
                hold["count"], hold["shown"] = int(count.group("count")), int(count.group("shown"))
            elif header:
                launch = header.group("clock") or header.group("launch")
                capture = header.group("clock") or header.group("capture")
                block = {"launch": clock_of(launch), "capture": clock_of(capture), "slack": None, "closed": False}
                hold["violations"].append(block)
            else:
                fail(f"unparsed hold line: {line.strip()}")
            continue

        # note related clocks from their clock-to-clock delay
        cross = CROSS_HEADER.match(line)
        if cross:
            block = {"cross": (cross.group("launch"), cross.group("capture"))}
            continue
        if SETUP_HEADER.match(line):
            block = None
            continue
        skew = CLOCK_TO_CLOCK.match(line)
        if skew:
            hold["related"][(clock_of(skew.group("launch")), clock_of(skew.group("capture")))] = float(skew.group("delay"))
            continue
        if block is None:
            continue

        # follow the segments of the open path
        if SEGMENT_SHAPE.match(line):
            segment = SEGMENT.match(line)
            if not segment:
                fail(f"unparsed path segment: {line.strip()}")
            if "cross" in block and segment.group("type") == "clk-to-clk":
                launch, capture = block["cross"]
                hold["related"][(clock_of(launch), clock_of(capture))] = float(segment.group("delay"))
            if "capture" in block and not block["closed"]:
                block["slack"] = float(segment.group("total"))
                block["last"] = segment.group("type")
        elif PATH_END.match(line):
            if "capture" in block:
                block["closed"] = True
            block = None

    # check the listed paths against the count
    if hold["violations"] and hold["count"] is None:
        fail("hold violations without the count line")
    if hold["count"] is not None:
        if not hold["analysed"]:
            fail("hold count without a path report")
        if hold["shown"] != 10:
            fail(f"hold count line shows {hold['shown']} paths, expected 10")
        if len(hold["violations"]) != min(hold["count"], hold["shown"]):
            fail(f"{hold['count']} hold violations counted but {len(hold['violations'])} paths listed")
    for violation in hold["violations"]:
        if not violation["closed"] or violation.get("last") != "hold":
            fail(f"unparsed hold path into {violation['capture']}")
    return hold


def hold_status(clock, hold):
    """Hold verdict of the paths that one clock captures."""
    if not hold["analysed"]:
        return "not analysed", "the log has no path report after routing"
    violations = [violation for violation in hold["violations"] if violation["capture"] == clock]

    # nextpnr 0.11 adds the clock-to-clock delay of related clocks with the
    # wrong sign, so a late capture clock hides a violation; such a capture
    # clock is not taken as met
    related = [f"related to {launch} by {delay:.2f} ns, which nextpnr 0.11 applies with the wrong sign"
               for (launch, capture), delay in sorted(hold["related"].items()) if capture == clock]
    if violations:
        worst = min(violation["slack"] for violation in violations)
        return "violated", ", ".join([f"{len(violations)} of the listed paths, worst slack {worst:.2f} ns"] + related)
    if related:
        return "not analysed", ", ".join(related)
    if hold["count"] and hold["count"] > hold["shown"]:
        return "not known", f"{hold['count']} violations, only {hold['shown']} listed"
    return "met", ""


def summarize(run_dir):
    report_path = os.path.join(run_dir, "report.json")
    log_path = os.path.join(run_dir, "nextpnr.log")
    for path in (report_path, log_path):
        if not os.path.exists(path):
            fail(f"missing {path}")
    with open(report_path) as handle:
        report = json.load(handle)
    with open(log_path) as handle:
        log = handle.read()
    if "fmax" not in report or "utilization" not in report:
        fail("report has no fmax or utilization section")
    unknown = sorted(set(report) - REPORT_SECTIONS)
    if unknown:
        fail(f"report section {', '.join(unknown)} is not understood")

    # take the last analysis in the log, which follows routing
    final = {}
    for match in FMAX_LINE.finditer(log):
        final[match.group("clock")] = match
    if not final:
        fail("no clock frequency found in the log")
    hold = read_hold(log)

    rows = []
    for clock, match in sorted(final.items()):
        rows.append((clock, float(match.group("fmax")), float(match.group("target")), match.group("verdict")))
    clocks = set(final) | {violation["capture"] for violation in hold["violations"]}
    clocks |= {capture for _, capture in hold["related"]}
    holds = [(clock, *hold_status(clock, hold)) for clock in sorted(clocks)]
    used = {name: value["used"] for name, value in report["utilization"].items() if value["used"]}
    return rows, hold, holds, used


def read_misses(path, variant):
    """Setup misses listed for one variant: clock name to reason."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    misses = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 2)
        if len(fields) < 3 or fields[0] not in ("A", "B"):
            fail(f"{path}:{number}: expected 'variant clock reason'")
        if fields[0] == variant:
            misses[fields[1]] = fields[2]
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    parser.add_argument("--require-met", action="store_true")
    parser.add_argument("--known-misses", help="listed setup misses, 'variant clock reason' per line")
    args = parser.parse_args()
    rows, hold, holds, used = summarize(args.run_dir)
    misses = {}
    if args.known_misses:
        variant = os.path.basename(os.path.normpath(args.run_dir))[:1]
        if variant not in ("A", "B"):
            fail(f"cannot tell the variant from the folder name {args.run_dir}")
        misses = read_misses(args.known_misses, variant)
    print(f"timing: {args.run_dir}")
    for clock, fmax, target, verdict in rows:
        print(f"  {clock:<48} {fmax:8.2f} MHz  target {target:7.2f}  {verdict}")

    # print hold per capture clock
    if not hold["analysed"]:
        print("  hold: not analysed, the log has no path report after routing")
    elif hold["count"]:
        plural = "" if hold["count"] == 1 else "s"
        print(f"  hold: {hold['count']} violation{plural} after routing, {min(hold['count'], hold['shown'])} listed")
    else:
        print("  hold: no violation after routing")
    for clock, status, detail in holds:
        print(f"  hold {clock:<43} {status}{', ' + detail if detail else ''}")

    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "EHXPLLL", "TRELLIS_IO"):
        if name in used:
            print(f"  {name:<14} {used[name]}")
    # A listed setup miss is reported with its reason and does not fail the
    # step. A listed clock that is met fails it, so that the list stays true.
    failed = [row for row in rows if row[3] != "PASS" and row[0] not in misses]
    listed = [row for row in rows if row[3] != "PASS" and row[0] in misses]
    stale = [row for row in rows if row[3] == "PASS" and row[0] in misses]
    unknown = sorted(set(misses) - {row[0] for row in rows})
    for clock, fmax, target, _ in listed:
        print(f"  listed miss {clock}: {fmax:.2f} of {target:.2f} MHz, {misses[clock]}")
    for clock, fmax, target, _ in stale:
        print(f"  listed miss {clock} is met at {fmax:.2f} MHz: take it off the list")
    for clock in unknown:
        print(f"  listed miss {clock} is not a clock of this run")
    unmet = [row for row in holds if row[1] != "met"]
    if args.require_met and (failed or stale or unknown or unmet or hold["count"]):
        if args.known_misses:
            print(f"timing: NOT MET (setup fails on {len(failed)} of {len(rows)} clocks besides "
                  f"{len(listed)} listed, {len(stale) + len(unknown)} list entries wrong, "
                  f"hold is not met on {len(unmet)} of {len(holds)})")
        else:
            print(f"timing: NOT MET (setup fails on {len(failed)} of {len(rows)} clocks, "
                  f"hold is not met on {len(unmet)} of {len(holds)})")
        sys.exit(1)
    if args.require_met:
        print(f"timing: met on {len(rows) - len(listed)} of {len(rows)} clocks, "
              f"{len(listed)} listed miss{'es' if len(listed) != 1 else ''}, hold met")


if __name__ == "__main__":
    main()

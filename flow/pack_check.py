#!/usr/bin/env python3
"""Packing check of one nextpnr --pack-only run."""

import argparse
import re
import sys

ROW = re.compile(r"^Info:\s+(?P<name>\w+):\s+(?P<used>\d+)/\s*(?P<total>\d+)\s+(?P<percent>\d+)%\s*$")
REQUIRED = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL")


def check(log):
    if "Device utilisation:" not in log:
        return None, ["the log has no device utilisation section"]
    section = log.split("Device utilisation:", 1)[1].splitlines()[1:]
    rows = {}
    for line in section:
        if not line.strip() or line.strip() == "Info:":
            break
        match = ROW.match(line)
        if not match:
            return rows, [f"unparsed utilisation line: {line.strip()}"]
        rows[match.group("name")] = (int(match.group("used")), int(match.group("total")))
    problems = [f"{name} is missing from the utilisation" for name in REQUIRED if name not in rows]
    problems += [f"{name} needs {used} of {total}" for name, (used, total) in rows.items() if used > total]
    if "Program finished normally." not in log:
        problems.append("nextpnr did not finish normally")
    return rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--variant", required=True)
    args = parser.parse_args()
    with open(args.log) as handle:
        rows, problems = check(handle.read())
    print(f"pack {args.variant}: {args.log}")
    for name in REQUIRED:
        if rows and name in rows:
            used, total = rows[name]
            print(f"  {name:<14} {used:6d} / {total:6d}  {100.0 * used / total:5.1f} %")
    for problem in problems:
        print(f"pack {args.variant}: FAIL, {problem}")
    if problems:
        sys.exit(1)
    print(f"pack {args.variant}: fits the device")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Resource table of routed runs"""

import argparse
import json
import os
import re
import sys

ROWS = [
    ("TRELLIS_COMB", "LUT4 sites (TRELLIS_COMB)"),
    ("DPRAM", "of which distributed RAM (DPRAM)"),
    ("TRELLIS_RAMW", "distributed RAM write ports (TRELLIS_RAMW)"),
    ("TRELLIS_FF", "flip-flops (TRELLIS_FF)"),
    ("DP16KD", "block RAM (DP16KD)"),
    ("TRELLIS_IO", "I/O pins (TRELLIS_IO)"),
    ("IOLOGIC", "I/O logic cells, side banks (IOLOGIC)"),
    ("SIOLOGIC", "I/O logic cells, top and bottom banks (SIOLOGIC)"),
    ("EHXPLLL", "PLLs (EHXPLLL)"),
    ("DCCA", "global clocks (DCCA)"),
]


class CheckError(Exception):
    pass


def read_run(run_dir):
    report_path = os.path.join(run_dir, "report.json")
    routed_path = os.path.join(run_dir, "routed.json")
    for path in (report_path, routed_path):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    with open(report_path) as handle:
        utilization = json.load(handle).get("utilization")
    if not utilization:
        raise CheckError(f"{report_path} has no utilization section")

    # count the LUT sites that hold distributed RAM
    with open(routed_path) as handle:
        modules = json.load(handle).get("modules", {})
    if len(modules) != 1:
        raise CheckError(f"{routed_path} must hold exactly one module")
    cells = next(iter(modules.values())).get("cells", {})
    dpram = sum(1 for cell in cells.values()
                if cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM")

    figures = {}
    for key, _ in ROWS:
        if key == "DPRAM":
            figures[key] = (dpram, utilization["TRELLIS_COMB"]["available"])
            continue
        entry = utilization.get(key)
        if not entry or "used" not in entry or "available" not in entry:
            raise CheckError(f"{report_path} has no {key} entry")
        figures[key] = (entry["used"], entry["available"])
    return figures


def run_name(run_dir):
    folder = os.path.basename(os.path.normpath(run_dir))
    match = re.match(r"([AB])-s(\d+)-", folder)
    return f"{match.group(1)} seed {match.group(2)}" if match else folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_dirs", nargs="+", help="place-and-route folders under build/pnr")
    parser.add_argument("--rst", action="store_true", help="print a list-table for the documents")
    args = parser.parse_args()

    try:
        runs = [(run_name(run_dir), read_run(run_dir)) for run_dir in args.run_dirs]
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"resources: FAIL: {error}")
        sys.exit(1)

    if args.rst:
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - Resource")
        for name, _ in runs:
            print(f"     - {name}")
        print("     - Available")
        for key, label in ROWS:
            print(f"   * - {label}")
            for _, figures in runs:
                used, available = figures[key]
                print(f"     - {used:,} ({100.0 * used / available:.1f} %)")
            print(f"     - {runs[0][1][key][1]:,}")
        return

    header = f"{'resource':<44}" + "".join(f"{name:>20}" for name, _ in runs) + f"{'available':>11}"
    print(f"resources: {header}")
    for key, label in ROWS:
        cells = "".join(f"{figures[key][0]:>11,} {100.0 * figures[key][0] / figures[key][1]:5.1f} %"
                        for _, figures in runs)
        print(f"resources: {label:<44}{cells}{runs[0][1][key][1]:>11,}")


if __name__ == "__main__":
    main()

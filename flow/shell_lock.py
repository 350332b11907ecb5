#!/usr/bin/env python3
"""Shell placement: extract from one variant, compare with another."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402
import shell_cells  # noqa: E402


def read(path):
    print(f"shell_lock: reading {path}", flush=True)
    if not os.path.exists(path):
        raise SystemExit(f"shell_lock: missing {path}")
    with open(path) as handle:
        return json.load(handle)


def shell_bels(placed, label, every_cell=False):
    bels = {}
    for key, (name, bel) in placed.items():
        if shell_cells.is_core_key(key) and not every_cell:
            continue
        if not bel:
            raise SystemExit(f"shell_lock: shell cell {name} has no placement in {label}")
        bels[key] = bel
    return bels


def data_inputs(design, placed):
    """Select value of every shell flip-flop, 1 where its LUT feeds it directly."""
    cells = next(iter(design["modules"].values()))["cells"]
    select = {}
    for key, (name, _) in placed.items():
        cell = cells[name]
        if cell["type"] == "TRELLIS_FF" and not shell_cells.is_core_key(key):
            value = str(cell.get("parameters", {}).get("SD", "")).strip()
            if value != ("1" if cell.get("connections", {}).get("DI") else "0"):
                raise SystemExit(f"shell_lock: select of {name} does not match its data input")
            select[key] = value
    return dict(sorted(select.items()))


def extract(args):
    design = read(args.routed)
    placed = shell_cells.netlist_keys(design)
    bels = shell_bels(placed, args.routed)

    # refuse a shell cell in the core region
    inside = []
    for key, bel in bels.items():
        x, y, _ = shell_cells.bel_location(bel)
        if floorplan.region_of_location(x, y) == floorplan.CORE_REGION:
            inside.append(key)
    if inside:
        raise SystemExit(f"shell_lock: {len(inside)} shell cells lie in the core region, first {inside[0]}")

    with open(args.output + ".tmp", "w") as handle:
        json.dump({"source": os.path.abspath(args.routed), "cells": dict(sorted(bels.items())),
                   "ff_select": data_inputs(design, placed)}, handle, indent=0)
    os.replace(args.output + ".tmp", args.output)
    print(f"shell_lock: {len(bels)} shell cells written to {args.output}")


def extract_core(args):
    """Placement of every core cell, from a run of the whole design without the lock."""
    design = read(args.placed)
    placed = shell_cells.netlist_keys(design)
    bels = {}
    for key, (name, bel) in placed.items():
        if not shell_cells.is_core_key(key):
            continue
        if not bel:
            raise SystemExit(f"shell_lock: core cell {name} has no placement in {args.placed}")
        x, y, _ = shell_cells.bel_location(bel)
        if floorplan.region_of_location(x, y) != floorplan.CORE_REGION:
            raise SystemExit(f"shell_lock: core cell {name} lies outside the core region at {bel}")
        bels[key] = bel
    if not bels:
        raise SystemExit(f"shell_lock: no core cell found in {args.placed}")
    with open(args.output + ".tmp", "w") as handle:
        json.dump({"source": os.path.abspath(args.placed), "cells": dict(sorted(bels.items()))}, handle, indent=0)
    os.replace(args.output + ".tmp", args.output)
    print(f"shell_lock: {len(bels)} core cells written to {args.output}")


def routes(design):
    top = next(iter(design["modules"].values()))
    return {name: net.get("attributes", {}).get("ROUTING", "") for name, net in top["netnames"].items()}


def compare_routing(reference_path, other_path):
    reference = routes(read(reference_path))
    other = routes(read(other_path))
    differ = sorted(name for name in set(reference) | set(other) if reference.get(name) != other.get(name))
    for name in differ[:5]:
        print(f"  routed differently: {name}")
    print(f"shell_lock: {other_path}: {len(reference)} nets, {len(differ)} routed differently")
    return not differ


def net_sides(design):
    """Nets whose driver and every user are shell cells, and the clock nets."""
    top = next(iter(design["modules"].values()))
    owners = {}
    for name, cell in top["cells"].items():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                owners.setdefault(bit, set()).add(shell_cells.is_core_key(name))
    shell, clocks = {}, {}
    for name, net in top["netnames"].items():
        routing = net.get("attributes", {}).get("ROUTING", "")
        if name.startswith("$glbnet$"):
            clocks[name] = set(pip for pip in routing.split(";")[1::3] if pip)
        elif name.startswith("$nextpnr_CCU2C_"):
            continue
        elif all(owners.get(bit) == {False} for bit in net["bits"]):
            shell[name] = routing
    return shell, clocks


def report_shell_routing(reference_path, other_path):
    reference_shell, reference_clocks = net_sides(read(reference_path))
    other_shell, other_clocks = net_sides(read(other_path))
    common = set(reference_shell) & set(other_shell)
    same = sum(1 for name in common if reference_shell[name] == other_shell[name])
    print(f"shell_lock: {other_path}: {same} of {len(common)} shell nets routed alike")
    for name in sorted(set(reference_clocks) & set(other_clocks)):
        first, second = reference_clocks[name], other_clocks[name]
        if not first and not second:
            print(f"  {name}: no routing in either netlist")
            continue
        print(f"  {name}: {len(first & second)} pips in both, {len(first - second)} only in the reference, "
              f"{len(second - first)} only here")


def load_with_inputs(path):
    design = read(path)
    placed = shell_cells.netlist_keys(design)
    return placed, data_inputs(design, placed)


def compare(args):
    placed, reference_inputs = load_with_inputs(args.reference)
    reference = shell_bels(placed, args.reference, args.every_cell)
    failures = 0
    for path in args.other:
        placed, other_inputs = load_with_inputs(path)
        other = shell_bels(placed, path, args.every_cell)
        missing = sorted(set(reference) - set(other))
        extra = sorted(set(other) - set(reference))
        moved = sorted(key for key in set(reference) & set(other) if reference[key] != other[key])
        for key in missing[:5]:
            print(f"  missing in {path}: {key}")
        for key in extra[:5]:
            print(f"  not in the reference: {key}")
        for key in moved[:5]:
            print(f"  moved: {key} {reference[key]} -> {other[key]}")
        rewired = sorted(key for key in set(reference_inputs) & set(other_inputs)
                         if reference_inputs[key] != other_inputs[key])
        for key in rewired[:5]:
            print(f"  other data input: {key} select {reference_inputs[key]} -> {other_inputs[key]}")
        verdict = "PASS" if not (missing or extra or moved or rewired) else "FAIL"
        kind = "cells" if args.every_cell else "shell cells"
        print(f"shell_lock: {path}: {len(reference)} {kind}, {len(moved)} moved, "
              f"{len(missing)} missing, {len(extra)} extra, {len(rewired)} with another data input, {verdict}")
        if verdict != "PASS":
            failures += 1
        if args.routing and not compare_routing(args.reference, path):
            failures += 1
        if args.shell_routing:
            report_shell_routing(args.reference, path)
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    extract_parser = commands.add_parser("extract")
    extract_parser.add_argument("routed")
    extract_parser.add_argument("output")
    core_parser = commands.add_parser("extract-core")
    core_parser.add_argument("placed")
    core_parser.add_argument("output")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("reference")
    compare_parser.add_argument("other", nargs="+")
    compare_parser.add_argument("--every-cell", action="store_true", help="compare core cells too")
    compare_parser.add_argument("--routing", action="store_true", help="compare the routing of every net")
    compare_parser.add_argument("--shell-routing", action="store_true",
                                help="count the shell nets and clock pips routed alike, without a verdict")
    args = parser.parse_args()
    if args.command == "extract":
        extract(args)
    elif args.command == "extract-core":
        extract_core(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Registered shell-core boundary check."""

import argparse
import json
import re
import sys

TOP = "l0tp_top"
CORE_PREFIX = "u_core."
LIST_LIMIT = 40
CONSTANTS = {"0", "1", "x", "z"}

# clock inputs of every cell type the check knows
CLOCK_PINS = {
    "TRELLIS_FF": {"CLK"},
    "LUT4": set(),
    "CCU2C": set(),
    "DP16KD": {"CLKA", "CLKB"},
    "TRELLIS_DPR16X4": {"WCK"},
    "DELAYG": set(),
    "IDDRX1F": {"SCLK"},
    "ODDRX1F": {"SCLK"},
    "EHXPLLL": {"CLKI", "CLKFB"},
    "$_TBUF_": set(),
    "$scopeinfo": set(),
}

# Clock outputs of a PLL are left out wherever they go. LOCK and INTLOCK are
# data, so they are checked like any other bit.
PLL_CLOCKS = {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "CLKINTFB", "REFCLK"}


def fail(message):
    print(f"boundary: {message}", flush=True)
    print("boundary: FAIL", flush=True)
    sys.exit(1)


def in_core(name):
    return name.startswith(CORE_PREFIX)


def read_allow(path):
    patterns = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text, _, reason = line.partition("#")
        text, reason = text.strip(), reason.strip()
        if not text:
            continue
        if not reason:
            fail(f"{path}:{number}: allow line without a '#' reason")
        try:
            patterns.append((re.compile(text), reason, f"{path}:{number}"))
        except re.error as error:
            fail(f"{path}:{number}: bad pattern: {error}")
    return patterns


def load_top(path):
    print(f"boundary: reading {path}", flush=True)
    try:
        with open(path) as handle:
            design = json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        fail(f"{path} is not JSON: {error}")
    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict) or TOP not in modules:
        fail(f"{path} has no module {TOP}")
    top = modules[TOP]
    for key in ("cells", "ports", "netnames"):
        if not isinstance(top.get(key), dict):
            fail(f"module {TOP} has no {key}")
    return top


def index_bits(top):
    """Driver and sinks of every net bit, each pin as (cell name, cell type, port)."""
    drivers, sinks = {}, {}
    unknown = {}
    for name, cell in top["cells"].items():
        kind = cell.get("type")
        if kind not in CLOCK_PINS:
            unknown.setdefault(kind, name)
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            direction = directions.get(port)
            if direction not in ("input", "output"):
                fail(f"cell {name} ({kind}) port {port} has direction {direction}")
            for bit in bits:
                if isinstance(bit, str) and bit in CONSTANTS:
                    continue
                if not isinstance(bit, int) or isinstance(bit, bool):
                    fail(f"cell {name} port {port} has unparsable bit {bit!r}")
                if direction == "output":
                    if bit in drivers:
                        fail(f"bit {bit} is driven by both {drivers[bit][0]} and {name}")
                    drivers[bit] = (name, kind, port)
                else:
                    sinks.setdefault(bit, []).append((name, kind, port))
    if unknown:
        listed = ", ".join(f"{kind} ({name})" for kind, name in sorted(unknown.items(), key=str))
        fail(f"unknown cell types: {listed}")

    # top-level pins are part of the shell
    inputs = {}
    for port, entry in top["ports"].items():
        direction = entry.get("direction")
        for bit in entry.get("bits", []):
            if isinstance(bit, str) and bit in CONSTANTS:
                continue
            if not isinstance(bit, int) or isinstance(bit, bool):
                fail(f"top-level port {port} has unparsable bit {bit!r}")
            if direction in ("input", "inout") and bit not in drivers:
                inputs[bit] = port
            if direction in ("output", "inout"):
                sinks.setdefault(bit, []).append((port, "top-level output", ""))
    return drivers, sinks, inputs


def classify(drivers, sinks, inputs):
    """Crossing bits, each with its direction and the reasons it fails."""
    crossings, clocks = {}, 0
    for bit, pins in sinks.items():
        driver = drivers.get(bit)

        # A bit without a driver is taken as driven from the shell. A top-level
        # input then fails at the core because no shell register catches it, and
        # an undriven bit fails because nothing registers it at all.
        if driver is None:
            port = inputs.get(bit)
            driver = (port, "top-level input", "") if port else (f"bit {bit}", "no driver", "")
        from_core = in_core(driver[0])

        far = [pin for pin in pins if pin[1] != "top-level output" and in_core(pin[0]) != from_core]
        far += [pin for pin in pins if pin[1] == "top-level output" and from_core]
        if not far:
            continue

        if driver[1] == "EHXPLLL" and driver[2] in PLL_CLOCKS:
            clocks += 1
            continue
        if all(pin[2] in CLOCK_PINS.get(pin[1], ()) for pin in far):
            clocks += 1
            continue

        reasons = set()
        if (driver[1], driver[2]) != ("TRELLIS_FF", "Q"):
            reasons.add(("driver", driver[1]))
        refused = []
        for name, kind, port in far:
            if kind != "TRELLIS_FF":
                reasons.add(("sink", kind))
                refused.append((name, kind, port))
            elif port == "CLK":
                reasons.add(("sink", "TRELLIS_FF.CLK"))
                refused.append((name, kind, port))

        # name the crossing after a refused sink where there is one
        named = set(refused)
        far = refused + [pin for pin in far if pin not in named]
        crossings[bit] = (from_core, driver, far, reasons)
    return crossings, clocks


def bit_names(top, wanted):
    """Every (net name, index, width) that carries one of the wanted bits."""
    names = {}
    for name, entry in top["netnames"].items():
        bits = entry.get("bits", [])
        for index, bit in enumerate(bits):
            if bit in wanted:
                names.setdefault(bit, []).append((name, index, len(bits)))
    return names


def pick(candidates, cell):
    """Net name of one side: the wire the cell is named after, else the deepest."""
    if not candidates:
        return None
    named = [entry for entry in candidates if cell == entry[0] or cell.startswith(entry[0] + "_")]
    if named:
        return max(named, key=lambda entry: len(entry[0]))
    return min(candidates, key=lambda entry: (-entry[0].count("."), entry[0]))


def group(crossings, names):
    groups = {}
    for bit, (from_core, driver, far, reasons) in crossings.items():
        candidates = names.get(bit, [])
        near_name = pick([entry for entry in candidates if in_core(entry[0]) == from_core], driver[0])
        far_name = pick([entry for entry in candidates if in_core(entry[0]) != from_core], far[0][0])
        source = near_name[0] if near_name else driver[0]
        target = far_name[0] if far_name else far[0][0]
        entry = groups.setdefault((source, target), {"bits": 0, "indices": [], "width": 1, "reasons": set()})
        entry["bits"] += 1
        entry["reasons"] |= reasons
        if near_name:
            entry["indices"].append(near_name[1])
            entry["width"] = near_name[2]
    return groups


def describe(source, target, entry):
    span = ""
    if entry["width"] > 1 and entry["indices"]:
        span = f"[{min(entry['indices'])}..{max(entry['indices'])}]"
    count = "1 bit" if entry["bits"] == 1 else f"{entry['bits']} bits"
    roles = []
    for role in ("driver", "sink"):
        kinds = sorted(kind for each, kind in entry["reasons"] if each == role)
        if kinds:
            roles.append(f"{role} {'/'.join(kinds)}")
    return f"{source}{span} -> {target}: {count}, {', '.join(roles)}"


def natural(key):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", " ".join(key))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="joined, flattened netlist after synth_ecp5 (Yosys JSON)")
    parser.add_argument("--all", action="store_true", help="list every failing group")
    parser.add_argument("--allow", metavar="FILE", help="net-name patterns to report as allowed")
    args = parser.parse_args()

    patterns = read_allow(args.allow) if args.allow else []
    top = load_top(args.netlist)
    core_cells = sum(1 for name in top["cells"] if in_core(name))
    print(f"boundary: {len(top['cells'])} cells, {core_cells} in the core", flush=True)

    # find crossing bits
    try:
        drivers, sinks, inputs = index_bits(top)
    except (AttributeError, TypeError) as error:
        fail(f"unparsable cell or port entry: {error}")
    crossings, clocks = classify(drivers, sinks, inputs)
    to_core = sum(1 for value in crossings.values() if not value[0])
    to_shell = len(crossings) - to_core
    print(f"boundary: {len(crossings)} crossing bits, {clocks} clock bit{'' if clocks == 1 else 's'} left out",
          flush=True)
    if not crossings:
        fail(f"no bit crosses between the shell and {CORE_PREFIX.rstrip('.')}")

    # name and group the unregistered bits
    failing = {bit: value for bit, value in crossings.items() if value[3]}
    groups = group(failing, bit_names(top, failing))

    # A pattern must match a whole net name at either end of a failing group.
    # One that matches no failing bit is stale and fails the check.
    used = set()
    allowed, refused = [], []
    for (source, target), entry in sorted(groups.items(), key=lambda item: natural(item[0])):
        matches = [pattern for pattern in patterns if pattern[0].fullmatch(source) or pattern[0].fullmatch(target)]
        used.update(pattern[2] for pattern in matches)
        if matches:
            allowed.append((describe(source, target, entry), matches[0][1], entry["bits"]))
        else:
            refused.append((describe(source, target, entry), entry["bits"]))

    # list failures and allowances
    shown = refused if args.all else refused[:LIST_LIMIT]
    for line, _ in shown:
        print(f"  {line}")
    if len(shown) < len(refused):
        print(f"  ... {len(refused) - len(shown)} more groups, use --all to list them")
    for line, reason, _ in allowed:
        print(f"  allowed: {line} ({reason})")
    stale = [pattern for pattern in patterns if pattern[2] not in used]
    for pattern in stale:
        print(f"  {pattern[2]}: allow pattern {pattern[0].pattern} matches no failing bit")

    unregistered = sum(bits for _, bits in refused)
    if allowed:
        print(f"boundary: {sum(bits for _, _, bits in allowed)} bits allowed by {args.allow}")
    passed = unregistered == 0 and not stale
    print(f"boundary: {len(crossings)} bits cross ({to_core} shell to core, {to_shell} core to shell), "
          f"{unregistered} not registered on both sides, {'PASS' if passed else 'FAIL'}", flush=True)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Board pin table"""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_pins import read_ports  # noqa: E402

PACKAGE = "CABGA554"

VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8",
         "LVCMOS15": "1.5", "LVCMOS12": "1.2"}

STATEMENTS = [
    ("frequency", re.compile(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHz;$')),
    ("locate", re.compile(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+[0-9]+)";$')),
    ("iobuf", re.compile(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+);$')),
]

errors = []


def say(text):
    print(f"board_table: {text}", file=sys.stderr, flush=True)


def fail(text):
    errors.append(text)
    say(f"ERROR {text}")


def read_lpf(path):
    sites, buffers = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            for kind, pattern in STATEMENTS:
                found = pattern.match(text)
                if found:
                    break
            else:
                fail(f"line {number}: unparsed: {text}")
                continue
            if kind == "locate":
                sites.setdefault(found.group(1), []).append(found.group(2))
            elif kind == "iobuf":
                settings = dict(item.split("=") for item in found.group(2).split())
                buffers.setdefault(found.group(1), []).append(settings)
    return sites, buffers


def read_package(database_path):
    with open(database_path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    last_row = max(m["row"] for m in database["pio_metadata"])
    last_col = max(m["col"] for m in database["pio_metadata"])
    balls = {}
    for ball, place in database["packages"].get(PACKAGE, {}).items():
        info = metadata.get((place["row"], place["col"], place["pio"]))
        if info is None:
            continue
        if place["col"] == 0:
            side = "left"
        elif place["col"] == last_col:
            side = "right"
        elif place["row"] == 0:
            side = "top"
        elif place["row"] == last_row:
            side = "bottom"
        else:
            side = "?"
        balls[ball] = {"bank": info["bank"], "function": info.get("function", ""), "side": side}
    return balls


def build_rows(ports, sites, buffers, balls):
    rows = []
    for name in sites.keys() | buffers.keys():
        if name not in ports:
            fail(f"{name} is constrained but is not a port of l0tp_top")
    # follow the order of the constraint file, which groups each PHY's pins
    order = list(dict.fromkeys([*sites, *buffers, *ports]))
    for name in order:
        direction = ports.get(name)
        if direction is None:
            continue
        port_sites = sites.get(name, [])
        port_buffers = buffers.get(name, [])
        if len(port_sites) > 1 or len(port_buffers) > 1:
            fail(f"{name} has {len(port_sites)} LOCATE and {len(port_buffers)} IOBUF lines")
            continue
        ball = port_sites[0] if port_sites else None
        pad = balls.get(ball)
        if pad is None:
            fail(f"{name} has no bank: " + (f"{ball} is not an I/O ball of {PACKAGE}" if ball else "no LOCATE line"))
            continue
        settings = port_buffers[0] if port_buffers else {}
        io_type = settings.get("IO_TYPE")
        if io_type is None:
            fail(f"{name} has no I/O standard: no IOBUF line with IO_TYPE")
            continue
        if io_type not in VCCIO:
            fail(f"{name} has I/O standard {io_type}, whose VCCIO this table does not know")
            continue
        unknown = set(settings) - {"IO_TYPE", "PULLMODE", "DRIVE"}
        if unknown:
            fail(f"{name} has IOBUF settings this table does not show: {', '.join(sorted(unknown))}")
        rows.append({
            "port": name,
            "dir": {"input": "in", "output": "out", "inout": "inout"}[direction],
            "ball": ball,
            "bank": pad["bank"],
            "side": pad["side"],
            "function": pad["function"] or "-",
            "io_type": io_type,
            "vccio": VCCIO[io_type],
            "pull": settings.get("PULLMODE", "not set"),
            "drive": settings.get("DRIVE", "-" if direction == "input" else "not set"),
        })
    return rows


def check_banks(rows):
    banks = {}
    for row in rows:
        banks.setdefault(row["bank"], []).append(row)
    for bank, members in sorted(banks.items()):
        levels = sorted({row["vccio"] for row in members})
        if len(levels) != 1:
            fail(f"bank {bank} mixes VCCIO {' and '.join(levels)} V")
    users = {}
    for row in rows:
        users.setdefault(row["ball"], []).append(row["port"])
    for ball, names in users.items():
        if len(names) > 1:
            fail(f"ball {ball} is used by {', '.join(names)}")
    return banks


def table(header, rows):
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{widths[i]}}" for i, cell in enumerate(header)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{cell:<{widths[i]}}" for i, cell in enumerate(row)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Print the board's bank and pin tables")
    parser.add_argument("lpf", nargs="?", default=os.path.join(ROOT, "flow", "l0tp.lpf"))
    parser.add_argument("--database", default=os.path.join(
        os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"), "ECP5", "LFE5U-85F", "iodb.json"))
    args = parser.parse_args()

    # read the inputs
    for path in (args.lpf, args.database):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    if errors:
        return 1
    ports = read_ports()
    say(f"{len(ports)} port bits in l0tp_top")
    sites, buffers = read_lpf(args.lpf)
    say(f"{len(sites)} LOCATE and {len(buffers)} IOBUF ports in {args.lpf}")
    balls = read_package(args.database)
    if not balls:
        fail(f"no balls of {PACKAGE} in {args.database}")
        return 1
    say(f"{len(balls)} balls in {PACKAGE}")

    # join and check
    rows = build_rows(ports, sites, buffers, balls)
    banks = check_banks(rows)
    if errors:
        say(f"FAIL, {len(errors)} error" + ("s" if len(errors) > 1 else ""))
        return 1

    # print the tables
    bank_rows = [(str(bank), members[0]["vccio"], members[0]["side"], str(len(members)))
                 for bank, members in sorted(banks.items())]
    lines = table(("Bank", "VCCIO", "Side", "Pins"), bank_rows)
    lines.append("")
    pin_rows = [(row["port"], row["dir"], row["ball"], str(row["bank"]), row["function"], row["io_type"],
                 row["vccio"], row["pull"], row["drive"]) for row in rows]
    lines += table(("Port", "Dir", "Ball", "Bank", "Function", "I/O", "VCCIO", "Pull", "Drive"), pin_rows)
    print("\n".join(lines))
    say(f"PASS {len(rows)} pins in {len(banks)} banks")
    return 0


if __name__ == "__main__":
    sys.exit(main())

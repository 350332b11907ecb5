#!/usr/bin/env python3
"""Routing demand of a placement over the core band, by RUDY.

B's core is placed in a run of B without the lock, and that placement is
locked for the run that routes. This script reads that run's placed netlist
and estimates the routing demand of every logic tile of the core band with
RUDY (rectangular uniform wire density): each net of 2 to MAX_PINS pins
spreads its half-perimeter wire length, in tile lengths, evenly over the
tiles of its bounding box. Wider nets (resets, enables, configuration
strobes) spread so thinly that they are left out, and the global clocks run
on their own wires. The figure judged is the 99th percentile of the demand
over the core band's logic tiles.

Every core placement of the recorded runs whose figure was 110.6 or less
routed or came within 8 overused wires, and every one of 115.1 or more
stalled router2 between 2,500 and 6,700 overused wires, whether it had many
tiles full of core LUTs or few (runs/b_congestion.md). The limit lies
between the two.

Exit status 0 when the figure is within the limit, 3 when it is over, and
1 when the netlist cannot be read or places no cell in the core band.
"""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

LIMIT = 113.0
MAX_PINS = 40
PERCENTILE = 99
SITE = re.compile(r"^X(\d+)/Y(\d+)/")
CLOCK_BUFFERS = {"DCCA", "DCSC", "ECLKBRIDGECS", "ECLKSYNCB", "CLKDIVF"}


def pin_tiles(module):
    """Net bit -> list of tiles (x, y) of the cell pins on it."""
    nets = {}
    for cell in module["cells"].values():
        if cell.get("type") in CLOCK_BUFFERS:
            continue
        site = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = SITE.match(site) if isinstance(site, str) else None
        if not match:
            continue
        tile = (int(match.group(1)), int(match.group(2)))
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    nets.setdefault(bit, []).append(tile)
    return nets


def demand_map(nets, width, height):
    """RUDY of every tile, as a list of columns, built from a 2-D difference array."""
    diff = [[0.0] * (height + 1) for _ in range(width + 1)]
    for tiles in nets.values():
        if not 2 <= len(tiles) <= MAX_PINS:
            continue
        xs = [x for x, _ in tiles]
        ys = [y for _, y in tiles]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        w, h = x1 - x0 + 1, y1 - y0 + 1
        value = (w + h) / (w * h)
        diff[x0][y0] += value
        diff[x1 + 1][y0] -= value
        diff[x0][y1 + 1] -= value
        diff[x1 + 1][y1 + 1] += value
    for x in range(width + 1):
        for y in range(1, height + 1):
            diff[x][y] += diff[x][y - 1]
    for x in range(1, width + 1):
        for y in range(height + 1):
            diff[x][y] += diff[x - 1][y]
    return diff


def percentile(values, rank):
    """Nearest-rank percentile."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(rank / 100 * len(ordered)) - 1)]


def core_demand(module):
    """99th percentile of RUDY over the core band's logic tiles, and the tile count."""
    nets = pin_tiles(module)
    x0, y0, x1, y1 = floorplan.CORE_RECT
    in_band = [t for tiles in nets.values() for t in tiles if x0 <= t[0] <= x1 and y0 <= t[1] <= y1]
    if not in_band:
        return None, 0
    width = max([x1] + [t[0] for tiles in nets.values() for t in tiles]) + 2
    height = max([y1] + [t[1] for tiles in nets.values() for t in tiles]) + 2
    demand = demand_map(nets, width, height)
    band = [demand[x][y] for x in floorplan.SLICE_COLUMNS if x0 <= x <= x1
            for y in floorplan.SLICE_ROWS if y0 <= y <= y1]
    return percentile(band, PERCENTILE), len(band)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed", help="placed netlist (nextpnr --write) of B placed without the lock")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args(argv)
    try:
        with open(args.placed) as handle:
            modules = json.load(handle)["modules"]
        module = modules["top"] if "top" in modules else next(iter(modules.values()))
        module["cells"]
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        print(f"core_congestion: cannot read {args.placed}: {error}")
        return 1
    figure, tiles = core_demand(module)
    if figure is None:
        print(f"core_congestion: no placed cell in the core band in {args.placed}")
        return 1
    verdict = "CONGESTED" if figure > args.limit else "PASS"
    print(f"core_congestion: {figure:.1f} wires per tile at the {PERCENTILE}th percentile of {tiles} "
          f"core-band tiles, limit {args.limit:.1f}, {verdict}")
    return 3 if figure > args.limit else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Packing of a core placement: logic tiles that hold seven or eight core LUTs.

B's core is placed in a run of B without the lock, and that placement is
locked for the run that routes. This count judged those placements up to
release 1.2, with a limit of 1,450 tiles; a placement of 1,424 full tiles
then stalled router2 and one of 1,413 came within 8 overused wires, so the
count alone does not separate routable placements from the others
(runs/release12_relayout.md). flow/core_congestion.py judges them now, and
flow/core_place.sh writes this count beside its verdict for the record.

Exit status 0 when the count is within the limit, 3 when it is over, and
1 when the file cannot be read or holds no LUT of the core.
"""

import argparse
import collections
import json
import re
import sys

LIMIT = 1450
FULL = 7
LUT_BEL = re.compile(r"^X(\d+)/Y(\d+)/SLICE[A-D]\.K[01]$")


def full_tiles(cells):
    """Count of logic tiles with FULL or more core LUTs, and the LUT count."""
    tiles = collections.Counter()
    for bel in cells.values():
        match = LUT_BEL.match(bel)
        if match:
            tiles[int(match.group(1)), int(match.group(2))] += 1
    return sum(1 for count in tiles.values() if count >= FULL), sum(tiles.values())


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placement", help="core_placement.json of shell_lock.py extract-core")
    parser.add_argument("--limit", type=int, default=LIMIT)
    args = parser.parse_args(argv)
    try:
        with open(args.placement) as handle:
            cells = json.load(handle)["cells"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"core_packing: cannot read {args.placement}: {error}")
        return 1
    full, luts = full_tiles(cells)
    if not luts:
        print(f"core_packing: no core LUT in {args.placement}")
        return 1
    verdict = "PACKED" if full > args.limit else "PASS"
    print(f"core_packing: {full} tiles with {FULL} or 8 core LUTs of {luts} LUTs, limit {args.limit}, {verdict}")
    return 3 if full > args.limit else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Placement picture of a routed design, coloured by unit."""

import json
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

# The variant core's parts of one searched stream: its lanes, the masks'
# stream part and the configuration groups of that stream's conditions.
STREAM_SHADES = [(255, 170, 170), (200, 60, 60), (140, 0, 0), (255, 110, 80), (230, 0, 90)]


def stream_pattern(stream):
    groups = "|".join(str(6 + 4 * stream + quad) for quad in range(4))
    return (rf"^u_core\.(reference_stream\[\d\]\.searched_stream\[{stream}\]\.|"
            rf"u_masks\.stream_part\[{stream}\]\.|u_config\.g_group\[({groups})\]\.)")


# unit colours, first match wins
UNITS = [(f"variant core, stream {j}", stream_pattern(j), STREAM_SHADES[j]) for j in range(5)] + [
    ("variant core, other", r"^u_core\.", (220, 40, 40)),
    ("store and unpack", r"^g_stream\[", (40, 90, 220)),
    ("receive and FIFOs", r"^(g_rx\[|g_frame_fifo\[|u_request_fifo)", (230, 170, 20)),
    ("transmit", r"^g_tx\[", (150, 110, 40)),
    ("trigger path", r"^u_trigger_path\.", (180, 40, 200)),
    ("control and scalers", r"^u_control\.", (30, 160, 70)),
    ("time base", r"^u_timebase\.", (20, 180, 190)),
]
OTHER = (120, 120, 120)
BACKGROUND = (250, 250, 250)
OUTLINE = (0, 0, 0)
SCALE = 4


def bel_position(bel):
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    return (int(match.group(1)), int(match.group(2))) if match else None


def main():
    routed, out_path = sys.argv[1], sys.argv[2]
    with open(routed) as handle:
        design = json.load(handle)
    top = next(iter(design["modules"].values()))
    top_cells = top["cells"]
    tiles = {}
    width = height = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        position = bel_position(bel)
        if position is None:
            continue
        colour = OTHER
        for _, pattern, unit_colour in UNITS:
            if re.search(pattern, name):
                colour = unit_colour
                break
        tiles.setdefault(position, []).append(colour)
        width = max(width, position[0] + 1)
        height = max(height, position[1] + 1)
    if not tiles:
        sys.exit("placement_png: no placed cell found")

    # colour each tile by its most common unit
    pixels = [[BACKGROUND] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), colours in tiles.items():
        colour = max(set(colours), key=colours.count)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour

    # outline the core region; the shell region is the rest of the die
    x0, y0, x1, y1 = floorplan.CORE_RECT
    left, top = x0 * SCALE, y0 * SCALE
    right = min((x1 + 1) * SCALE, width * SCALE) - 1
    bottom = min((y1 + 1) * SCALE, height * SCALE) - 1
    for x in range(left, right + 1):
        pixels[top][x] = pixels[bottom][x] = OUTLINE
    for y in range(top, bottom + 1):
        pixels[y][left] = pixels[y][right] = OUTLINE

    # in B, the stripes that hold each searched stream's part of the core
    stripes = any(name.startswith(floorplan.B_MARKER) for name in top_cells)
    if stripes:
        for stream in range(1, floorplan.STREAM_STRIPES):
            edge = floorplan.stripe_rect(stream)[0] * SCALE - 1
            for y in range(top, bottom + 1, 2):
                pixels[y][edge] = OUTLINE

    # write an RGB PNG
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width * SCALE, height * SCALE, 8, 2, 0, 0, 0)
    with open(out_path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"placement_png: {len(tiles)} tiles, {width} x {height}, written to {out_path}")
    for label, _, colour in UNITS:
        print(f"  {label}: rgb{colour}")
    print(f"  core region outline: rgb{OUTLINE}" + (", stream stripes dotted" if stripes else ""))


if __name__ == "__main__":
    main()

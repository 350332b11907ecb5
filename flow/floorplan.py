"""Floorplan regions and shell lock."""

import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(globals().get("__file__", "flow/floorplan.py"))))
import shell_cells  # noqa: E402

# Tile rectangles of the variant core and of the shell, corners included.
# Slices occupy x 2 to 124 and y 2 to 93 except the DSP rows (y 10, 34, 58)
# and block RAM rows (y 22, 46, 70, 82). The core takes the full width of the
# upper rows and the shell everything below, so that each region is one
# rectangle: HeAP clamps its legaliser's search to the bounding box of a
# cell's region, which for a region wrapped around another is the whole die.
# The boundary at y 45/46 leaves B's core 44 % of the band's LUTs and the
# shell 65 % of its own. With the boundary at y 40/41, where both had about
# the same fill, B's core did not route on three of four seeds of one
# netlist, and at y 44/45 on two of five (runs/b_band.md).
CORE_RECT = (2, 2, 124, 45)
SHELL_RECT = (2, 46, 124, 93)
CORE_REGION = "core"
SHELL_REGION = "shell"
FABRIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}
SLICE_COLUMNS = range(2, 125)
SLICE_ROWS = [y for y in range(2, 94) if y not in (10, 22, 34, 46, 58, 70, 82)]
LUTS_PER_TILE = 8
# The packer's constant drivers. The packer pairs each with the first
# flip-flop whose data is that constant, through the flip-flop's DI input,
# which only the LUT in the same slice drives, and which flip-flop that is
# changes with the netlist. When the ground driver, kept in the shell, was
# paired with a flip-flop of B's core, the pair fitted in neither region and
# HeAP's strict legaliser searched for a site forever (runs/full_closure.md).
# A constant driver therefore goes to the region of its paired flip-flop.
CONSTANT_DRIVERS = ("$PACKER_GND", "$PACKER_VCC")
# In B, each searched stream's four lanes, the masks' part for that stream,
# the configuration copies of its conditions and its window registers are
# kept in one stripe of the core band, five stripes side by side. B's
# placements without stripes packed the masks' selections of all five
# streams into one dense block that router2 could not route on some seeds
# (runs/full_closure.md). The rest of the core stays free within the band.
STREAM_STRIPES = 5
STRIPE_PATTERNS = (
    re.compile(r"u_core\.reference_stream\[\d\]\.searched_stream\[(\d)\]\."),
    re.compile(r"u_core\.u_masks\.stream_part\[(\d)\]\."),
    re.compile(r"u_core\.u_config\.(?:require|forbid)_st\[(\d)\]"),
)
CONDITION_GROUP = re.compile(r"u_core\.u_config\.g_group\[(\d+)\]\.")
CONDITION_FIRST_GROUP = 6
QUADS = 4
B_MARKER = "u_core.merging."
GROUP_SUFFIX = re.compile(r"\$(CCU2_COMB[01]|DPRAM_COMB\d|RAMW_BLOCK\d|RAMW_SLICE)$")


def slice_tiles(x0, y0, x1, y1):
    columns = sum(1 for x in SLICE_COLUMNS if x0 <= x <= x1)
    rows = sum(1 for y in SLICE_ROWS if y0 <= y <= y1)
    return columns * rows


def stripe_rect(stream):
    """Tile rectangle of one stream's stripe, a fifth of the core band."""
    x0, y0, x1, y1 = CORE_RECT
    width = x1 - x0 + 1
    left = x0 + (stream * width) // STREAM_STRIPES
    right = x0 + ((stream + 1) * width) // STREAM_STRIPES - 1
    return left, y0, right, y1


def stripe_region(stream):
    return f"core_stream{stream}"


def stream_of(name):
    """Searched stream of a core cell kept in a stripe, else None."""
    for pattern in STRIPE_PATTERNS:
        match = pattern.match(name)
        if match:
            return int(match.group(1))
    match = CONDITION_GROUP.match(name)
    if match and int(match.group(1)) >= CONDITION_FIRST_GROUP:
        return (int(match.group(1)) - CONDITION_FIRST_GROUP) // QUADS
    return None


# Window registers carry no stream in their cell names, only in the bit
# index of their output net: 150 bits of window a stream, 8 of half-window.
# Left free, the window registers of all five streams sat beside the stores
# in the middle of the band and reached the lanes of the outer stripes
# across it.
WINDOW_CELL = re.compile(r"u_core\.(window_q|window_d1|window_d2|half_window)_TRELLIS_FF")
WINDOW_NET = re.compile(r"u_core\.(window_q|window_d1|window_d2|half_window)\[(\d+)\]$")
WINDOW_BITS = {"window_q": 150, "window_d1": 150, "window_d2": 150, "half_window": 8}


def window_stream(name, output):
    """Stream of a core window register from its output net's name, else None."""
    if not WINDOW_CELL.match(name):
        return None
    match = WINDOW_NET.match(output or "")
    return int(match.group(2)) // WINDOW_BITS[match.group(1)] if match else None


# With SHELL_WINDOWS, the shell's window registers, the shell side of the
# boundary into the core, are kept in the columns of their stream's stripe,
# in both variants. The run that places the shell then leaves them where the
# other variant's lanes read them: placed free in A's run they followed A's
# small core, and B with A's shell locked had 82 % more wire on the nets that
# cross the boundary than B placed whole (runs/full_closure.md). Regions of
# the shell rows 47 to 57 alone stopped HeAP in its first iteration, so each
# takes the full height of the shell (runs/shell_in_a.md).
SHELL_WINDOW_NET = re.compile(r"^(?:g_stream\[(\d)\]\.u_store\.window\[(\d+)\]|window\[(\d+)\])$")
SHELL_WINDOW_ROWS = (SHELL_RECT[1], SHELL_RECT[3])


def shell_window_stream(name, output):
    """Stream of a shell window register from its output net's name, else None."""
    match = SHELL_WINDOW_NET.match(output or "")
    if not match:
        return None
    if match.group(1) is not None:
        return int(match.group(1))
    return int(match.group(3)) // WINDOW_BITS["window_q"]


def shell_window_rect(stream):
    left, _, right, _ = stripe_rect(stream)
    return left, SHELL_WINDOW_ROWS[0], right, SHELL_WINDOW_ROWS[1]


def shell_window_region(stream):
    return f"shell_window{stream}"


def region_of_location(x, y):
    x0, y0, x1, y1 = CORE_RECT
    return CORE_REGION if x0 <= x <= x1 and y0 <= y <= y1 else SHELL_REGION


def region_tiles():
    return {CORE_REGION: slice_tiles(*CORE_RECT), SHELL_REGION: slice_tiles(*SHELL_RECT)}


def each(mapping):
    # Some nextpnr map iterators lack __iter__, so step them by hand.
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


class Netlist:
    """Packed netlist as seen by the pre-place hook."""

    def __init__(self, context):
        self.context = context
        self.cells = {}
        for item in each(context.cells):
            self.cells[str(item.first)] = item.second
        self.ports = {}
        for name, cell in self.cells.items():
            self.ports[name] = {str(port.first): port.second.net for port in each(cell.ports)}

    def fco_user(self, name):
        net = self.ports.get(name, {}).get("FCO")
        if net is None:
            return None
        for user in each(net.users):
            if user.cell is not None and str(user.cell.name) != name:
                return str(user.cell.name)
        return None

    def di_driver(self, name):
        net = self.ports.get(name, {}).get("DI")
        if net is None or net.driver.cell is None:
            return None
        return str(net.driver.cell.name)

    def fci_driver(self, name):
        net = self.ports.get(name, {}).get("FCI")
        if net is None or net.driver.cell is None:
            return None
        driver = str(net.driver.cell.name)
        return driver if driver != name else None

    def key(self, name):
        return shell_cells.stable_key(name, self.fco_user, self.fci_driver)

    def output(self, name):
        net = self.ports.get(name, {}).get("Q")
        return str(net.name) if net is not None else None


def group_cells(netlist, names):
    """Carry chains and distributed RAMs, which the placer moves as one."""
    parent = {name: name for name in names}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    def union(first, second):
        if first in parent and second in parent:
            parent[find(first)] = find(second)

    stems = {}
    for name in names:
        stem = GROUP_SUFFIX.sub("", name)
        if stem != name:
            union(name, stems.setdefault(stem, name))
        user = netlist.fco_user(name)
        if user is not None:
            union(name, user)
        if str(netlist.cells[name].type) == "TRELLIS_FF" and netlist.di_driver(name) in CONSTANT_DRIVERS:
            union(name, netlist.di_driver(name))
    groups = {}
    for name in names:
        groups.setdefault(find(name), []).append(name)
    return list(groups.values())


def assign_regions(netlist):
    """Region of every fabric cell, the same for every cell of a group."""
    names = [name for name, cell in netlist.cells.items() if str(cell.type) in FABRIC_TYPES]
    keys = {name: netlist.key(name) for name in names}
    stripes = any(key.startswith(B_MARKER) for key in keys.values())
    regions = {}
    for members in group_cells(netlist, names):
        # a constant driver follows the flip-flop paired with it
        deciding = [name for name in members if name not in CONSTANT_DRIVERS] or members
        sides = {CORE_REGION if shell_cells.is_core_key(keys[name]) else SHELL_REGION for name in deciding}
        if len(sides) > 1:
            raise RuntimeError(f"floorplan: group of {members[0]} has cells of both shell and core")
        side = sides.pop()
        if side == SHELL_REGION and os.environ.get("L0TP_SHELL_WINDOWS") == "1":
            streams = {shell_window_stream(name, netlist.output(name)) for name in deciding}
            if len(streams) == 1 and None not in streams:
                side = shell_window_region(streams.pop())
        if side == CORE_REGION and stripes:
            streams = {stream_of(keys[name]) if window_stream(name, netlist.output(name)) is None
                       else window_stream(name, netlist.output(name)) for name in deciding}
            if len(streams) == 1 and None not in streams:
                side = stripe_region(streams.pop())
        for name in members:
            regions[name] = side
    return regions, keys


def fill_table(netlist, regions):
    """Fill of the shell, the core band and each stripe in use."""
    names = [SHELL_REGION, CORE_REGION] + sorted({r for r in regions.values() if r not in (SHELL_REGION, CORE_REGION)})
    counts = {region: {"TRELLIS_COMB": 0, "TRELLIS_FF": 0, "DP16KD": 0} for region in names}
    for name, region in regions.items():
        cell_type = str(netlist.cells[name].type)
        for counted in {region, SHELL_REGION if region.startswith("shell") else CORE_REGION}:
            if cell_type in counts[counted]:
                counts[counted][cell_type] += 1
    tiles_of = region_tiles()
    for region in names[2:]:
        if region.startswith("core_stream"):
            tiles_of[region] = slice_tiles(*stripe_rect(int(region[len("core_stream"):])))
        else:
            tiles_of[region] = slice_tiles(*shell_window_rect(int(region[len("shell_window"):])))
    rows = []
    for region in names:
        luts = tiles_of[region] * LUTS_PER_TILE
        used = counts[region]
        rows.append((region, tiles_of[region], used["TRELLIS_COMB"], used["TRELLIS_FF"], used["DP16KD"],
                     100.0 * used["TRELLIS_COMB"] / luts, 100.0 * used["TRELLIS_FF"] / luts))
    return rows


def load_lock(path):
    with open(path) as handle:
        return json.load(handle)["cells"]


def unpair_core_flipflops(context, netlist):
    """Give core flip-flops paired with a constant driver the constant on M.

    In the locked variant's run the constant drivers take the sites of the
    run that placed the shell, so a core flip-flop that this variant's
    packer paired with one of them can no longer sit in its slice; it is
    locked where the variant's core placement put it and routed
    through M, as flow/shell_pairing.py does for the shell's flip-flops.
    """
    moved = []
    for name, cell in netlist.cells.items():
        if str(cell.type) != "TRELLIS_FF" or netlist.di_driver(name) not in CONSTANT_DRIVERS:
            continue
        if not shell_cells.is_core_key(netlist.key(name)):
            continue
        if netlist.ports[name].get("M") is not None:
            raise RuntimeError(f"floorplan: {name} takes a constant on DI and has M in use")
        net = str(netlist.ports[name]["DI"].name)
        context.disconnectPort(name, "DI")
        if "M" not in netlist.ports[name]:
            cell.addInput("M")
        context.connectPort(net, name, "M")
        cell.setParam("SD", "0")
        moved.append(name)
    print(f"floorplan: {len(moved)} core flip-flops paired with a constant driver take it through M"
          + (": " + ", ".join(moved) if moved else ""))
    return Netlist(context) if moved else netlist


def apply_floorplan(context):
    netlist = Netlist(context)
    if os.environ.get("L0TP_CORE_PLACEMENT"):
        netlist = unpair_core_flipflops(context, netlist)
    print("floorplan: assigning regions", flush=True)
    regions, keys = assign_regions(netlist)

    # create regions and constrain cells
    context.createRectangularRegion(CORE_REGION, *CORE_RECT)
    context.createRectangularRegion(SHELL_REGION, *SHELL_RECT)
    for stream in sorted({int(r[len("core_stream"):]) for r in regions.values() if r.startswith("core_stream")}):
        context.createRectangularRegion(stripe_region(stream), *stripe_rect(stream))
    for stream in sorted({int(r[len("shell_window"):]) for r in regions.values() if r.startswith("shell_window")}):
        context.createRectangularRegion(shell_window_region(stream), *shell_window_rect(stream))
    for name, region in regions.items():
        context.constrainCellToRegion(name, region)

    digest = hashlib.sha256("".join(f"{name} {regions[name]}\n" for name in sorted(regions)).encode()).hexdigest()
    print(f"floorplan: {len(regions)} fabric cells constrained, assignment {digest[:12]}")
    print(f"  {'region':<12} {'tiles':>6} {'LUTs':>6} {'FFs':>6} {'EBR':>4} {'LUT %':>6} {'FF %':>5}")
    for row in fill_table(netlist, regions):
        print("  {:<12} {:>6} {:>6} {:>6} {:>4} {:>6.1f} {:>5.1f}".format(*row))

    # lock the shell, and the core, where a placement is given
    for side, variable in (("shell", "L0TP_SHELL_PLACEMENT"), ("core", "L0TP_CORE_PLACEMENT")):
        lock_path = os.environ.get(variable)
        if lock_path:
            lock_side(netlist, keys, side, lock_path)


def lock_side(netlist, keys, side, lock_path):
    """Give every cell of one side the site it has in the given placement."""
    lock = load_lock(lock_path)
    side_names = {}
    for name in netlist.cells:
        key = keys.get(name) or netlist.key(name)
        if shell_cells.is_core_key(key) == (side == "core"):
            side_names[key] = name
    missing = sorted(set(lock) - set(side_names))
    extra = sorted(set(side_names) - set(lock))
    if missing or extra:
        raise RuntimeError(f"floorplan: {side} placement does not fit this netlist: {len(missing)} locked cells "
                           f"not found (first {missing[:3]}), {len(extra)} {side} cells not locked "
                           f"(first {extra[:3]})")
    locked = placed = 0
    for key, bel in lock.items():
        cell = netlist.cells[side_names[key]]
        site = str(cell.bel) if cell.bel is not None else ""
        if site:
            if site != bel:
                raise RuntimeError(f"floorplan: {key} is already at {site}, not {bel}")
            placed += 1
            continue
        cell.setAttr("BEL", bel)
        locked += 1
    print(f"floorplan: {locked} {side} cells locked from {lock_path}, {placed} already at their sites")


if "ctx" in globals():
    apply_floorplan(globals()["ctx"])

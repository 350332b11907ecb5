"""Shell cell names that hold in both variants."""

import re

CORE_PREFIX = "u_core."
FEED_NAME = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB([01])$")
BEL_NAME = re.compile(r"^X(\d+)/Y(\d+)/(.+)$")


class ShellKeyError(Exception):
    pass


def feed_pair(name):
    """Both halves of the packer's carry feed cell that `name` belongs to."""
    stem = name[: -len("COMB0")]
    return stem + "COMB0", stem + "COMB1"


def stable_key(name, fco_user, fci_driver, depth=0):
    """Key of a packed cell that does not depend on the packer's counters.

    The packer names the carry feed-in and feed-out cells it adds with one
    counter over the whole design, so the same shell chain gets other names
    when the core differs. Such a cell is named here after the chain cell
    that it feeds or is fed by, which keeps its synthesis name.
    """
    match = FEED_NAME.match(name)
    if not match:
        return name
    if depth > 4:
        raise ShellKeyError(f"carry feed cell {name}: no named chain cell within four steps")
    half = match.group(1)
    first, second = feed_pair(name)
    anchor = fco_user(second)
    if anchor is not None:
        return f"{stable_key(anchor, fco_user, fci_driver, depth + 1)}$feed_in$COMB{half}"
    anchor = fci_driver(first)
    if anchor is not None:
        return f"{stable_key(anchor, fco_user, fci_driver, depth + 1)}$feed_out$COMB{half}"
    raise ShellKeyError(f"carry feed cell {name} is connected to no chain")


def is_core_key(key):
    return key.startswith(CORE_PREFIX)


def bel_location(bel):
    match = BEL_NAME.match(bel)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2)), match.group(3)


def netlist_keys(design):
    """Map every placed cell of a nextpnr JSON netlist to (key, bel)."""
    top = next(iter(design["modules"].values()))
    cells = top["cells"]

    # index carry connections by net bit
    drivers, users = {}, {}
    for name, cell in cells.items():
        if cell.get("type") != "TRELLIS_COMB":
            continue
        connections = cell.get("connections", {})
        for bit in connections.get("FCO", []):
            drivers[bit] = name
        for bit in connections.get("FCI", []):
            users.setdefault(bit, []).append(name)

    def fco_user(name):
        for bit in cells.get(name, {}).get("connections", {}).get("FCO", []):
            for user in users.get(bit, []):
                if user != name:
                    return user
        return None

    def fci_driver(name):
        for bit in cells.get(name, {}).get("connections", {}).get("FCI", []):
            driver = drivers.get(bit)
            if driver is not None and driver != name:
                return driver
        return None

    placed = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        key = stable_key(name, fco_user, fci_driver)
        if key in placed:
            raise ShellKeyError(f"two cells share the key {key}")
        placed[key] = (name, bel)
    return placed

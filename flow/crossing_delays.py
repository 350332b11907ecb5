#!/usr/bin/env python3
"""Routed delays of the clock crossings"""

import argparse
import json
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCKS_DOC = os.path.join(ROOT, "doc", "clocks.rst")
RTL = os.path.join(ROOT, "rtl")
CDC_FILE = "l0tp_cdc.sv"

# Rows of the table Routed crossing delays, tried in order. A part finds its
# cells by the cell name or an output net name of the joined netlist, and each
# of its names must appear in the table Clock crossings. Kinds and bounds:
#   pointer  gray count into a synchronizer, faster clock of the pair
#   data     word held by a handshake, destination clock
#   ram      word written on one clock and read on the other, destination clock
#   any      every path out of one always_ff block, destination clock
#   level    synchronizer in a cell that Clock crossings lists, destination clock
#   write    write side of a distributed RAM, from its write inputs through the
#            cell to every register behind its output, the given number of
#            destination periods (clock and reset plan, Crossing delay bounds)
ROWS = [
    ("Committed and free pointers, ports 0 to 4", [
        dict(kind="pointer", names=("u_published", "u_freed"), dest_cell="l0tp_sync",
             dest=r"^g_frame_fifo\[[0-4]\]\.u_fifo\.u_(published|freed)\.meta\b",
             source=r"^g_frame_fifo\[[0-4]\]\.u_fifo\.(published|freed)_gray\b"),
    ]),
    ("Committed and free pointers, port 6", [
        dict(kind="pointer", names=("u_published", "u_freed"), dest_cell="l0tp_sync",
             dest=r"^u_request_fifo\.u_(published|freed)\.meta\b",
             source=r"^u_request_fifo\.(published|freed)_gray\b"),
    ]),
    ("Frame FIFO data, ports 0 to 4 and 6", [
        dict(kind="ram", names=("mem",),
             source=r"^(g_frame_fifo\[[0-4]\]\.u_fifo|u_request_fifo)\.mem\b"),
    ]),
    ("Configuration transfer pointers and data", [
        dict(kind="pointer", names=("u_transfer",), dest_cell="l0tp_sync",
             dest=r"^u_control\.u_config\.u_transfer\.u_(published|freed)\.meta\b",
             source=r"^u_control\.u_config\.u_transfer\.(published|freed)_gray\b"),
        dict(kind="ram", names=("u_transfer",),
             source=r"^u_control\.u_config\.u_transfer\.mem\b"),
    ]),
    ("TTC_MAX_AGE", [
        dict(kind="data", names=("u_ttc_cfg",), dest_cell="l0tp_bus_sync",
             source=r"^u_control\.u_config\.u_ttc_cfg\.hold\b"),
    ]),
    ("Scaler copy FIFO pointers and data", [
        dict(kind="pointer", names=("u_copy_fifo",), dest_cell="l0tp_sync",
             dest=r"^u_control\.u_scalers\.u_copy_fifo\.u_(rd|wr)_ptr\.meta\b",
             source=r"^u_control\.u_scalers\.u_copy_fifo\.(rd|wr)_gray\b"),
        dict(kind="ram", names=("u_copy_fifo",),
             source=r"^u_control\.u_scalers\.u_copy_fifo\.mem\b"),
    ]),
    ("Trigger and outcome FIFO pointers", [
        dict(kind="pointer", names=("u_ttc_fifo", "u_outcome_fifo"), dest_cell="l0tp_sync",
             dest=r"^u_trigger_path\.u_(ttc|outcome)_fifo\.u_(rd|wr)_ptr\.meta\b",
             source=r"^u_trigger_path\.u_(ttc|outcome)_fifo\.(rd|wr)_gray\b"),
    ]),
    ("Trigger and outcome FIFO data", [
        dict(kind="ram", names=("u_ttc_fifo",), source=r"^u_trigger_path\.u_ttc_fifo\.mem\b"),
        dict(kind="ram", names=("u_outcome_fifo",), source=r"^u_trigger_path\.u_outcome_fifo\.mem\b"),
    ]),
    ("BUSY wait count", [
        dict(kind="pointer", names=("u_busy_wait",), dest_cell="l0tp_sync",
             dest=r"^u_busy_wait\.meta\b", source=r"^wait_gray\b"),
    ]),
    ("Record slot counters", [
        dict(kind="pointer", names=("u_wr_ptr", "u_rd_ptr"), dest_cell="l0tp_sync",
             dest=r"^u_trigger_path\.u_crossing\.u_(rd|wr)_ptr\.meta\b",
             source=r"^u_trigger_path\.u_crossing\.(rd|wr)_gray\b"),
    ]),
    ("Record words and marker flags", [
        dict(kind="ram", names=("mem",), source=r"^u_trigger_path\.u_crossing\.mem\b"),
        # the marker flags keep no name of their own through synthesis
        dict(kind="any", names=("wr_marker",), block=("l0tp_farm_crossing.sv", "wr_marker"),
             exclude=r"\.(wr_gray|wr_slot)\b"),
    ]),
    ("ARP request", [
        dict(kind="data", names=("u_arp",), dest_cell="l0tp_bus_sync",
             source=r"^g_rx\[\d\]\.u_mac_rx\.u_arp\.hold\b"),
    ]),
    ("Scaler requests, SOB news and copy taken", [
        dict(kind="data", names=("u_freeze_req", "u_sob_news", "u_taken"), dest_cell="l0tp_bus_sync",
             source=r"^u_control\.(u_scalers\.u_(freeze_req|sob_news)|u_config\.u_taken)\.hold\b"),
    ]),
    ("Level and pulse synchronizers", [
        dict(kind="level"),
    ]),
    ("Scaler copy FIFO write side", [
        dict(kind="write", names=("u_copy_fifo",), cycles=2,
             source=r"^u_control\.u_scalers\.u_copy_fifo\.mem\b"),
    ]),
    ("Trigger and outcome FIFO write side", [
        dict(kind="write", names=("u_ttc_fifo",), cycles=2,
             source=r"^u_trigger_path\.u_ttc_fifo\.mem\b"),
        dict(kind="write", names=("u_outcome_fifo",), cycles=2,
             source=r"^u_trigger_path\.u_outcome_fifo\.mem\b"),
    ]),
]

SYNC_CELLS = ("l0tp_sync", "l0tp_pulse_sync", "l0tp_bus_sync")
# Each receive MAC releases its reset request through a synchronizer of its
# own, written in the MAC with one kept copy of the last stage per group of
# flip-flops; the request asserts those stages asynchronously.
MAC_RESET_SYNC = re.compile(r"^g_rx\[\d\]\.u_mac_rx\.(rst_meta|rst_copy|rx_rst)(_|\[|$)")
MAX_LUTS = {"pointer": 1, "data": 1, "level": 1, "ram": 1}

# pins of the device cells
FF_DATA = ("DI", "M", "CE", "LSR")
RAM_WRITE = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
IO_DATA = ("TXDATA0", "TXDATA1", "TSDATA0", "TSDATA1", "CE", "LSR")
COMB_TYPES = ("TRELLIS_COMB", "TRELLIS_RAMW")
COMB_INPUTS = ("A", "B", "C", "D", "M", "F1", "FXA", "FXB", "FCI")
# the RAMW cell passes each write input to one output, as nextpnr 0.11 times it
RAMW_INPUT = {"WADO0": "D0", "WADO1": "B0", "WADO2": "C0", "WADO3": "A0",
              "WDO0": "C1", "WDO1": "A1", "WDO2": "D1", "WDO3": "B1"}
# read-side inputs of a block RAM in pseudo dual-port mode
PDP_READ = ("OCEB", "CEB") + tuple(f"ADB{index}" for index in range(5, 14))
COMB_OUTPUTS = ("F", "OFX", "FCO")
READ_ADDRESS = ("A", "B", "C", "D")

# timing data of the device, speed grade 8
TRELLIS = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
TRELLIS_CELLS = (os.path.join(TRELLIS, "ECP5", "timing", "speed_8", "cells.json"),
                 "/usr/share/trellis/database/ECP5/timing/speed_8/cells.json")


class CheckError(Exception):
    pass


def say(text):
    print(f"crossing_delays: {text}", flush=True)


def load_json(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"missing {what} {path}")
    say(f"reading {path} ({os.path.getsize(path) / 1e6:.0f} MB)")
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        raise CheckError(f"cannot parse {path}: {error}")


def write_to_output(path):
    """Largest delay from the write clock of a distributed RAM to its output, ns."""
    if path is None:
        path = next((candidate for candidate in TRELLIS_CELLS if os.path.isfile(candidate)), None)
        if path is None:
            raise CheckError("missing the Trellis timing data (speed_8/cells.json); give --timing-db")
    data = load_json(path, "timing database")
    if not isinstance(data, dict) or "SDPRAME" not in data:
        raise CheckError(f"{path} has no SDPRAME entries")
    found = {}
    try:
        for entry in data["SDPRAME"]:
            if entry["type"] == "IOPath" and entry["from_pin"] == "WCK" and entry["to_pin"] in ("F0", "F1"):
                found[entry["to_pin"]] = max(entry["rising"] + entry["falling"]) / 1000.0
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"cannot parse the SDPRAME entries of {path}: {error}")
    if sorted(found) != ["F0", "F1"]:
        raise CheckError(f"{path} has no SDPRAME delay from WCK to {' and '.join(sorted({'F0', 'F1'} - set(found)))}")
    return max(found.values())


# document tables

def read_list_table(lines, title, path):
    """Cells of the first list-table under a heading, one list per row."""
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.fullmatch(r"[=~^-]{3,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise CheckError(f"section {title} not found in {path}")

    index = start
    while index < len(lines) and lines[index].strip() != ".. list-table::":
        if re.fullmatch(r"[=~^-]{3,}", lines[index].strip()):
            raise CheckError(f"section {title} of {path} has no list-table")
        index += 1
    if index == len(lines):
        raise CheckError(f"section {title} of {path} has no list-table")

    rows = []
    for number in range(index + 1, len(lines)):
        line = lines[number]
        if not line.strip():
            continue
        if re.match(r"   :[\w-]+:", line) and not rows:
            continue
        match = re.match(r"   \* - (.*)$", line)
        if match:
            rows.append([match.group(1).strip()])
            continue
        match = re.match(r"     - (.*)$", line)
        if match and rows:
            rows[-1].append(match.group(1).strip())
            continue
        if line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
            continue
        if not line.startswith(" "):
            break
        raise CheckError(f"cannot parse line {number + 1} of {path}: {line.rstrip()}")
    if not rows:
        raise CheckError(f"the list-table of {title} in {path} is empty")
    return rows


def read_document(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing clock and reset plan {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()

    # take the names of every listed crossing
    crossings = read_list_table(lines, "Clock crossings", path)
    if crossings[0][:4] != ["Signal (module, instance)", "From", "To", "Cell"]:
        raise CheckError(f"unexpected header of Clock crossings: {crossings[0]}")
    names, synchronizers = set(), set()
    for row in crossings[1:]:
        if len(row) != 5:
            raise CheckError(f"row of Clock crossings with {len(row)} cells: {row[0]}")
        listed = set(re.findall(r"``([^`]+)``", row[0]))
        names |= listed
        cells = set(re.findall(r"``([^`]+)``", row[3]))
        if cells & set(SYNC_CELLS):
            synchronizers |= {name for name in listed if re.match(r"u_\w+$", name)}

    # take the rows and bounds of the routed table
    routed = read_list_table(lines, "Routed crossing delays", path)
    if routed[0] != ["Crossing", "Routed delay", "Bound"]:
        raise CheckError(f"unexpected header of Routed crossing delays: {routed[0]}")
    bounds = {}
    for row in routed[1:]:
        if len(row) != 3:
            raise CheckError(f"row of Routed crossing delays with {len(row)} cells: {row[0]}")
        text = row[2]
        if text == "destination period":
            bounds[row[0]] = None
        elif re.fullmatch(r"\d+(\.\d+)? ns(, \d+(\.\d+)? ns)*", text):
            bounds[row[0]] = [float(value) for value in re.findall(r"(\d+(?:\.\d+)?) ns", text)]
        else:
            raise CheckError(f"cannot parse the bound '{text}' of row {row[0]}")
    return names, synchronizers, bounds


# RTL origin of a cell

def module_lines(path):
    """Line ranges of the modules of one source file."""
    if not os.path.isfile(path):
        raise CheckError(f"missing source {path}")
    ranges, current = [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = (match.group(1), number)
            elif re.match(r"\s*endmodule\b", line) and current:
                ranges.append((current[0], current[1], number))
                current = None
    if not ranges:
        raise CheckError(f"no module found in {path}")
    return ranges


def block_line(path, register):
    """Line of the always_ff block that assigns a register."""
    if not os.path.isfile(path):
        raise CheckError(f"missing source {path}")
    block = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"\s*always_ff\b", line):
                block = number
            elif re.search(rf"\b{register}\b(\[[^]]*\])*\s*<=", line) and block:
                return block
    raise CheckError(f"no always_ff block assigns {register} in {path}")


def origins_of(cell):
    """Source file and line of every RTL statement that made a cell."""
    text = cell.get("attributes", {}).get("src", "")
    found = []
    for entry in text.split("|"):
        match = re.match(r"(.+?):(\d+)\.\d+", entry)
        if match:
            found.append((os.path.basename(match.group(1)), int(match.group(2))))
    return found


# netlist

class Netlist:
    def __init__(self, routed, joined, cdc_ranges, periods):
        modules = routed.get("modules")
        if not modules or len(modules) != 1:
            raise CheckError("routed.json must hold exactly one module")
        top = next(iter(modules.values()))
        for key in ("cells", "netnames"):
            if key not in top:
                raise CheckError(f"routed.json has no {key} section")
        self.cells = top["cells"]
        self.net_name = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                self.net_name[bit] = name
        self.cdc_ranges = cdc_ranges
        self.periods = periods

        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell.get("connections", {}).items():
                if len(bits) > 1:
                    raise CheckError(f"pin {name}.{pin} has {len(bits)} bits")
                if not bits or bits[0] not in self.net_name:
                    continue
                if cell["port_directions"].get(pin) == "output":
                    self.driver[bits[0]] = (name, pin)

        # keep the names that synthesis gave each driven net
        self.aliases = {}
        joined_modules = joined.get("modules", {})
        if "l0tp_top" not in joined_modules:
            raise CheckError("the joined netlist has no module l0tp_top")
        joined_top = joined_modules["l0tp_top"]
        by_bit = {}
        for name, net in joined_top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    by_bit.setdefault(bit, []).append(name)
        for name, cell in joined_top["cells"].items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.aliases.setdefault(name, set()).update(by_bit.get(bit, []))
        self.labels_memo = {}
        self.sinks = None

    def clock(self, name, pin):
        """Clock net of a clock pin, checked against the report."""
        bits = self.cells[name]["connections"].get(pin)
        if not bits or bits[0] not in self.net_name:
            raise CheckError(f"clock pin {name}.{pin} is not connected")
        net = self.net_name[bits[0]]
        if net not in self.periods:
            raise CheckError(f"clock net {net} of {name} has no constraint in the report")
        return net

    def names(self, name):
        """Cell name and the names of its output nets, with DPRAM parts joined."""
        base = name.split("$")[0]
        found = {name, base}
        found |= self.aliases.get(name, set()) | self.aliases.get(base, set())
        return found

    def cdc_module(self, name):
        for source, line in origins_of(self.cells[name]):
            if source == CDC_FILE:
                for module, first, last in self.cdc_ranges:
                    if first <= line <= last:
                        return module
        return None

    def is_dpram(self, name):
        cell = self.cells[name]
        return cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM"

    def is_pdp(self, name):
        # nextpnr writes integer parameters as 32-bit binary strings
        width = self.cells[name].get("parameters", {}).get("DATA_WIDTH_A", "0")
        return int(width, 2 if len(width) == 32 else 10) == 36

    def ram_clock(self, name, pin):
        """Clock of a block RAM pin, as the timer assigns it."""
        if self.is_pdp(name):
            reads = pin.startswith("DO") or pin in PDP_READ
            return self.clock(name, "CLKB" if reads else "CLKA")
        side = re.match(r"[A-Z]+([AB])\d*$", pin)
        if not side:
            raise CheckError(f"unexpected block RAM pin {name}.{pin}")
        return self.clock(name, f"CLK{side.group(1)}")

    def ram_write_clocks(self, name):
        """Clocks that write the contents of a RAM."""
        cell = self.cells[name]
        if cell["type"] != "DP16KD":
            return {self.clock(name, "WCK")}
        if self.is_pdp(name):
            return {self.clock(name, "CLKA")}
        clocks = set()
        for pin, bits in cell["connections"].items():
            if pin.startswith("DI") and bits and bits[0] in self.net_name:
                clocks.add(self.ram_clock(name, pin))
        return clocks

    def endpoint_clock(self, name, pin):
        """Capture clock of a sequential input pin, or None for other pins."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF" and pin in FF_DATA:
            return self.clock(name, "CLK")
        if kind == "DP16KD" and not pin.startswith("CLK"):
            return self.ram_clock(name, pin)
        if kind == "TRELLIS_COMB" and pin in RAM_WRITE and self.is_dpram(name):
            return self.clock(name, "WCK")
        if kind in ("IOLOGIC", "SIOLOGIC") and pin in IO_DATA:
            return self.clock(name, "CLK")
        return None

    def comb_inputs(self, name, pin):
        """Nets that reach one output of a combinational cell."""
        cell = self.cells[name]
        if cell["type"] == "TRELLIS_RAMW":
            if pin not in RAMW_INPUT:
                raise CheckError(f"unexpected output {name}.{pin}")
            pins = [RAMW_INPUT[pin]]
        else:
            pins = COMB_INPUTS
        return [cell["connections"][pin][0] for pin in pins
                if cell["connections"].get(pin) and cell["connections"][pin][0] in self.net_name]

    def comb_outputs(self, name, pin):
        """Output nets of a combinational cell that one input reaches, or None."""
        cell = self.cells[name]
        if cell["type"] == "TRELLIS_RAMW":
            outputs = [output for output, source in RAMW_INPUT.items() if source == pin]
        elif cell["type"] == "TRELLIS_COMB" and pin in COMB_INPUTS:
            outputs = COMB_OUTPUTS
        else:
            return None
        return [cell["connections"][output][0] for output in outputs
                if cell["connections"].get(output) and cell["connections"][output][0] in self.net_name]

    def read_clocks(self, name):
        """Launch clocks of the read address of a distributed RAM cell."""
        found = set()
        for pin in READ_ADDRESS:
            bits = self.cells[name]["connections"].get(pin)
            if bits and bits[0] in self.net_name:
                found |= self.labels(bits[0])
        return found - {"pin", "pll"}

    def readers(self, name):
        """Sequential inputs behind a RAM output, with the fewest LUTs to each."""
        if self.sinks is None:
            self.sinks = {}
            for cell_name, cell in self.cells.items():
                for pin, bits in cell.get("connections", {}).items():
                    if cell["port_directions"].get(pin) == "input" and bits and bits[0] in self.net_name:
                        self.sinks.setdefault(bits[0], []).append((cell_name, pin))
        found, seen = {}, {}
        output = self.cells[name]["connections"].get("F")
        if not output or output[0] not in self.net_name:
            return {}
        frontier = [(output[0], 0)]
        while frontier:
            bit, depth = frontier.pop()
            if seen.get(bit, 1 << 30) <= depth:
                continue
            seen[bit] = depth
            for cell, pin in self.sinks.get(bit, ()):
                clock = self.endpoint_clock(cell, pin)
                if clock is not None:
                    previous = found.get((cell, pin))
                    found[(cell, pin)] = (clock, depth if previous is None else min(previous[1], depth))
                    continue
                outputs = self.comb_outputs(cell, pin)
                if outputs is None:
                    raise CheckError(f"cannot follow the output of {name} through {cell}.{pin} "
                                     f"({self.cells[cell]['type']})")
                step = 1 if self.cells[cell]["type"] == "TRELLIS_COMB" else 0
                frontier.extend((output, depth + step) for output in outputs)
        return found

    def source_labels(self, name, pin):
        """Launch clocks of a sequential output, or None for a combinational one."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF" and pin == "Q":
            return {self.clock(name, "CLK")}
        if kind == "DP16KD":
            return {self.ram_clock(name, pin)} | self.ram_write_clocks(name)
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return {self.clock(name, "CLK")} if pin.startswith("RXDATA") else {"pin"}
        if kind == "TRELLIS_IO":
            return {"pin"}
        if kind == "EHXPLLL":
            return {"pll"}
        if kind == "DCCA":
            raise CheckError(f"clock net of {name} is used as data")
        if kind in COMB_TYPES:
            return None
        raise CheckError(f"cell {name} of type {kind} is not known to this check")

    def labels(self, bit):
        """Launch clocks that reach a net, through any depth of logic."""
        memo = self.labels_memo
        if bit in memo:
            return memo[bit]
        open_nets = set()
        stack = [(bit, None)]
        while stack:
            current, inputs = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if inputs is None:
                driver = self.driver.get(current)
                fixed = set() if driver is None else self.source_labels(*driver)
                if fixed is not None:
                    memo[current] = frozenset(fixed)
                    stack.pop()
                    continue
                inputs = self.comb_inputs(*driver)
                stack[-1] = (current, inputs)
                open_nets.add(current)
            pending = [net for net in inputs if net not in memo]
            if pending:
                # an open net is still being traced further up, so meeting it again is a loop
                if any(net in open_nets for net in pending):
                    raise CheckError(f"combinational loop through {self.driver[current][0]}")
                stack.extend((net, None) for net in pending)
                continue
            found = set()
            for net in inputs:
                found |= memo[net]
            name = self.driver[current][0]
            if self.is_dpram(name):
                found |= self.ram_write_clocks(name)
            memo[current] = frozenset(found)
            open_nets.discard(current)
            stack.pop()
        return memo[bit]

    def origins(self, bit, clock):
        """Sources in one clock behind a net, with the fewest LUTs to each."""
        found = {}
        frontier = [(bit, 0)]
        seen = {}
        while frontier:
            current, depth = frontier.pop()
            if seen.get(current, 1 << 30) <= depth:
                continue
            seen[current] = depth
            driver = self.driver.get(current)
            if driver is None or clock not in self.labels(current):
                continue
            name, pin = driver
            if self.source_labels(name, pin) is not None:
                kind = "reg"
                if self.cells[name]["type"] == "DP16KD" and clock != self.ram_clock(name, pin):
                    kind = "ram"
                found[(name, kind)] = min(found.get((name, kind), depth), depth)
                continue
            if self.is_dpram(name) and clock in self.ram_write_clocks(name):
                found[(name, "ram")] = min(found.get((name, "ram"), depth), depth)
            step = 1 if self.cells[name]["type"] == "TRELLIS_COMB" else 0
            for net in self.comb_inputs(name, pin):
                frontier.append((net, depth + step))
        return found

    def endpoints(self):
        for name, cell in self.cells.items():
            for pin, bits in cell.get("connections", {}).items():
                if cell["port_directions"].get(pin) != "input" or not bits or bits[0] not in self.net_name:
                    continue
                clock = self.endpoint_clock(name, pin)
                if clock is not None:
                    yield name, pin, bits[0], clock


# report

def pretty(clock):
    name = clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return re.sub(r"^phy_rxc\[(\d)\]$", r"rx_clk[\1]", name)


def read_report(report):
    for key in ("fmax", "detailed_net_timings"):
        if key not in report:
            raise CheckError(f"report.json has no {key} section; run nextpnr with --detailed-timing-report")
    periods = {}
    for clock, entry in report["fmax"].items():
        try:
            periods[clock] = 1000.0 / float(entry["constraint"])
        except (KeyError, TypeError, ValueError, ZeroDivisionError):
            raise CheckError(f"cannot parse the fmax entry of {clock}: {entry}")
    arrivals = {}
    for net in report["detailed_net_timings"]:
        try:
            for endpoint in net["endpoints"]:
                event = endpoint["event"]
                match = re.fullmatch(r"(posedge|negedge) (.+)", event)
                if not match:
                    if event == "<async>":
                        continue
                    raise CheckError(f"cannot parse the event '{event}' of net {net['net']}")
                low, high = (float(value) for value in endpoint["delay"])
                key = (endpoint["cell"], endpoint["port"])
                arrivals.setdefault(key, []).append((match.group(2), low, high))
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"cannot parse a detailed net timing entry: {error} in {str(net)[:200]}")
    if not arrivals:
        raise CheckError("the detailed net timing section of report.json is empty")
    return periods, arrivals


# classification

def compile_rows():
    rows = []
    for title, parts in ROWS:
        compiled = []
        for part in parts:
            entry = dict(part)
            for key in ("dest", "source", "exclude"):
                if key in entry:
                    entry[key] = re.compile(entry[key])
            if "block" in entry:
                source, register = entry["block"]
                entry["block"] = (source, block_line(os.path.join(RTL, source), register))
            compiled.append(entry)
        rows.append((title, compiled))
    return rows


def matches(pattern, names):
    return any(pattern.search(name) for name in names)


def sync_instance(netlist, name):
    for candidate in sorted(netlist.names(name)):
        match = re.match(r"^(.*)\.meta\b", candidate)
        if match:
            return match.group(1)
    return None


def classify(netlist, rows, synchronizers, path):
    """Row and part of a crossing path, or a reason for none."""
    dest_names = netlist.names(path["dest"])
    source_names = netlist.names(path["source"])
    dest_module = netlist.cdc_module(path["dest"])
    for title, parts in rows:
        for part in parts:
            kind = part["kind"]
            if (kind == "write") != (path["kind"] == "write"):
                continue
            if kind == "write":
                if matches(part["source"], source_names):
                    return title, part, None
                continue
            if (kind == "ram") != (path["kind"] == "ram") or path["pin"] == "LSR":
                continue
            if kind == "level":
                if dest_module != "l0tp_sync":
                    continue
                instance = sync_instance(netlist, path["dest"])
                if instance is None:
                    return None, None, f"synchronizer {path['dest']} has no meta name"
                # accept the synchronizer itself or the cell of l0tp_cdc around it
                components = {re.sub(r"\[.*$", "", item) for item in instance.split(".")[-2:]}
                if components & synchronizers:
                    return title, part, None
                continue
            if "dest_cell" in part and dest_module != part["dest_cell"]:
                continue
            if "dest" in part and not matches(part["dest"], dest_names):
                continue
            if "block" in part:
                source, line = part["block"]
                if (source, line) not in origins_of(netlist.cells[path["source"]]):
                    continue
                if "exclude" in part and matches(part["exclude"], source_names):
                    continue
            if "source" in part and not matches(part["source"], source_names):
                if "dest" in part:
                    return None, None, f"{path['dest']} is fed from {path['source']}, not from {part['source'].pattern}"
                continue
            return title, part, None
    return None, None, None


def find_netlist(run_dir):
    """Joined netlist of a run, from the folder names that the Makefile gives."""
    folder = os.path.basename(os.path.normpath(run_dir))
    match = re.fullmatch(r"([AB])-s\d+-(\w+)-(\w+)-\w+", folder)
    if not match:
        raise CheckError(f"cannot find the netlist from folder name {folder}; give --netlist")
    build = os.path.dirname(os.path.dirname(os.path.normpath(run_dir)))
    return os.path.join(build, "join", f"{match.group(1)}-{match.group(2)}-{match.group(3)}", "joined.json")


def choose_bound(netlist, title, part, path, doc_bounds, failures):
    """Bound of one path: the rule picks it, the document must list it."""
    source_period = netlist.periods[path["source_clock"]]
    dest_period = netlist.periods[path["clock"]]
    if part.get("bound"):
        rule = part["bound"]
    elif part["kind"] == "pointer":
        rule = min(source_period, dest_period)
    elif part["kind"] == "write":
        rule = part["cycles"] * dest_period
    else:
        rule = dest_period
    listed = doc_bounds.get(title)
    if listed is None:
        return rule
    if len(listed) == 1:
        if part["kind"] == "write" and listed[0] > rule + 0.05:
            failures.append(f"row '{title}' lists {listed[0]:.1f} ns, more than {part['cycles']} periods "
                            f"of {pretty(path['clock'])} ({rule:.1f} ns)")
        return listed[0]
    if any(abs(rule - value) < 0.05 for value in listed):
        return rule
    failures.append(f"row '{title}' lists {listed} ns but its rule gives {rule:.1f} ns for {path['dest']}")
    return rule


def describe(path):
    text = (f"{path['source']} -> {path['dest']}.{path['pin']} "
            f"({pretty(path['source_clock'])} to {pretty(path['clock'])}, {path['depth']} LUTs")
    if path["kind"] == "write":
        text += (f"; RAM {path['write_to_output']:.2f} + read {path['read_arrival']:.2f} ns, "
                 f"write inputs {path['write_arrival']:.2f} ns before the write edge")
    return text + ")"


def write_side(netlist, arrivals, delay, failures):
    """Write-side paths of every distributed RAM written and read on different clocks."""
    paths = []
    for name in sorted(netlist.cells):
        if not netlist.is_dpram(name):
            continue
        write_clock = netlist.clock(name, "WCK")
        read_clocks = netlist.read_clocks(name)
        if not read_clocks - {write_clock}:
            continue

        # take the latest write input, as the write clock times it
        write_arrivals = []
        for pin in RAM_WRITE:
            bits = netlist.cells[name]["connections"].get(pin)
            # leave out the inputs that are tied off, such as unused address bits
            if not bits or bits[0] not in netlist.net_name or not netlist.labels(bits[0]):
                continue
            found = [entry[2] for entry in arrivals.get((name, pin), []) if entry[0] == write_clock]
            if not found:
                failures.append(f"no routed delay in the report for the write input {name}.{pin}")
            write_arrivals += found
        if not write_arrivals:
            failures.append(f"no write input of {name} is timed")
            continue
        write_arrival = max(write_arrivals)

        # add the read arrival at every register behind the output
        for (dest, pin), (clock, depth) in sorted(netlist.readers(name).items()):
            if clock == write_clock:
                continue
            if clock not in read_clocks:
                failures.append(f"{dest}.{pin} on {pretty(clock)} is behind {name}, "
                                f"whose read address is launched on {', '.join(sorted(map(pretty, read_clocks)))}")
                continue
            found = [entry[2] for entry in arrivals.get((dest, pin), []) if entry[0] == clock]
            if not found:
                failures.append(f"no routed delay in the report for {dest}.{pin} behind {name}")
                continue
            read_arrival = max(found)
            paths.append(dict(dest=dest, pin=pin, clock=clock, source=name, source_clock=write_clock,
                              kind="write", depth=depth, upper=True, write_arrival=write_arrival,
                              write_to_output=delay, read_arrival=read_arrival,
                              delay=delay + read_arrival))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_dir", help="place-and-route folder under build/pnr")
    parser.add_argument("--netlist", help="joined netlist that was placed (default: found from the folder name)")
    parser.add_argument("--clocks-doc", default=CLOCKS_DOC, help="clock and reset plan")
    parser.add_argument("--timing-db", help="Trellis timing data of speed grade 8 (default: the installed cells.json)")
    parser.add_argument("--list", action="store_true", help="print every crossing path")
    args = parser.parse_args()
    started = time.time()
    failures = []

    # read the document, the report and both netlists
    try:
        say(f"run {args.run_dir}")
        doc_names, synchronizers, doc_bounds = read_document(args.clocks_doc)
        say(f"{len(doc_names)} names in Clock crossings, {len(doc_bounds)} rows in Routed crossing delays")
        cdc_ranges = module_lines(os.path.join(RTL, CDC_FILE))
        rows = compile_rows()
        netlist_path = args.netlist or find_netlist(args.run_dir)

        report = load_json(os.path.join(args.run_dir, "report.json"), "timing report")
        periods, arrivals = read_report(report)
        del report
        say(f"{len(arrivals)} timed inputs, clocks "
            + ", ".join(f"{pretty(clock)} {period:.1f} ns" for clock, period in sorted(periods.items())))
        routed = load_json(os.path.join(args.run_dir, "routed.json"), "routed design")
        joined = load_json(netlist_path, "joined netlist")
        netlist = Netlist(routed, joined, cdc_ranges, periods)
        del routed, joined
        write_delay = write_to_output(args.timing_db)
        say(f"distributed RAM write clock to output {write_delay:.3f} ns (SDPRAME, WCK to F)")
    except CheckError as error:
        say(f"FAIL: {error}")
        sys.exit(1)

    # check the rows and names against the document
    titles = [title for title, _ in rows]
    for title in titles:
        if title not in doc_bounds:
            failures.append(f"row '{title}' is missing from the table Routed crossing delays")
    for title in doc_bounds:
        if title not in titles:
            failures.append(f"row '{title}' of Routed crossing delays has no rule in this check")
    for title, parts in rows:
        for part in parts:
            for name in part.get("names", ()):
                if name not in doc_names:
                    failures.append(f"'{name}' of row '{title}' is not named in Clock crossings")
    known = set()
    for name in netlist.cells:
        for candidate in netlist.names(name):
            known |= {re.sub(r"\[.*$", "", item) for item in candidate.split(".")}
    for name in sorted(doc_names):
        if re.fullmatch(r"[ug]_\w+", name) and name not in known:
            failures.append(f"'{name}' is named in Clock crossings but is not in the routed design")

    # trace every sequential input back to its launch clocks
    say(f"tracing the inputs of {len(netlist.cells)} cells")
    paths, from_pins = [], 0
    try:
        for name, pin, bit, clock in netlist.endpoints():
            labels = netlist.labels(bit)
            if labels & {"pin", "pll"}:
                from_pins += 1
            for source_clock in sorted(labels - {clock, "pin", "pll"}):
                for (source, kind), depth in sorted(netlist.origins(bit, source_clock).items()):
                    paths.append(dict(dest=name, pin=pin, clock=clock, source=source, kind=kind,
                                      source_clock=source_clock, depth=depth, labels=labels))
    except CheckError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    say(f"{len(paths)} crossing paths, {from_pins} inputs also reached from pins or PLL lock (not bounded)")

    # A word that crosses inside a RAM is launched again by the read. Logic more
    # than one LUT behind the RAM output is destination-clock logic, timed from
    # the read address by the clock constraint, so it is counted and left out.
    rams = {}
    for path in paths:
        if path["kind"] == "ram":
            rams.setdefault(path["source"].split("$")[0], set()).add((path["source_clock"], path["clock"]))
    deep_rams = {path["source"].split("$")[0] for path in paths
                 if path["kind"] == "ram" and path["depth"] > MAX_LUTS["ram"]}
    deep = sum(1 for path in paths if path["kind"] == "ram" and path["depth"] > MAX_LUTS["ram"])
    paths = [path for path in paths if path["kind"] != "ram" or path["depth"] <= MAX_LUTS["ram"]]
    say(f"{len(rams)} RAM cells written and read on different clocks, "
        f"{deep} read paths more than one LUT behind them left to the clock constraints")
    for ram, pairs in sorted(rams.items()):
        if not any(part["kind"] == "ram" and matches(part["source"], netlist.names(ram))
                   for _, parts in rows for part in parts):
            crossed = ", ".join(f"{pretty(source)} to {pretty(dest)}" for source, dest in sorted(pairs))
            failures.append(f"unlisted RAM crossing {crossed}: {ram}")

    # A block RAM holds the word inside the block until its own read clock
    # takes it, so only the write side of a distributed RAM has a routed path.
    blocks = sum(1 for ram in rams if netlist.cells.get(ram, {}).get("type") == "DP16KD")
    try:
        writes = write_side(netlist, arrivals, write_delay, failures)
    except CheckError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    written = {}
    for path in writes:
        written.setdefault(path["source"].split("$")[0], set()).add((path["source_clock"], path["clock"]))
    say(f"{blocks} block RAMs keep the word inside the block, {len(written)} distributed RAMs have "
        f"{len(writes)} write-side paths to registers of the read clock")
    paths += writes

    # measure each path and sort it into its row
    results = {title: [] for title in titles}
    part_paths = {}
    resets, unlisted, unlisted_writes = [], [], {}
    for path in paths:
        if path["kind"] != "write":
            entries = [entry for entry in arrivals.get((path["dest"], path["pin"]), []) if entry[0] == path["clock"]]
            path["delay"] = max((entry[2] for entry in entries), default=None)
            path["upper"] = len(path["labels"] - {"pll"}) > 1
        if path["pin"] == "LSR" and (netlist.cdc_module(path["dest"]) == "l0tp_reset_sync"
                                     or MAC_RESET_SYNC.match(path["dest"])):
            resets.append(path)
            continue
        title, part, reason = classify(netlist, rows, synchronizers, path)
        if reason:
            failures.append(reason)
            continue
        if title is None:
            if path["kind"] == "write":
                unlisted_writes.setdefault(path["source"].split("$")[0], set()).add(
                    (path["source_clock"], path["clock"]))
            elif path["kind"] != "ram":
                unlisted.append(path)
            continue
        part_paths[id(part)] = part_paths.get(id(part), 0) + 1
        if path["delay"] is None:
            failures.append(f"no routed delay in the report for {path['dest']}.{path['pin']}")
            continue
        limit = MAX_LUTS.get(part["kind"])
        if limit is not None and path["depth"] > limit:
            failures.append(f"{path['depth']} LUTs from {path['source']} to {path['dest']}, "
                            f"at most {limit} allowed in row '{title}'")
        path["bound"] = choose_bound(netlist, title, part, path, doc_bounds, failures)
        results[title].append(path)
    for path in unlisted:
        failures.append(f"unlisted crossing {describe(path)}")
    for ram, pairs in sorted(unlisted_writes.items()):
        crossed = ", ".join(f"{pretty(source)} to {pretty(dest)}" for source, dest in sorted(pairs))
        failures.append(f"unlisted RAM write side {crossed}: {ram}")

    # report each row against its bounds
    say("")
    say(f"{'Crossing':<46} {'Paths':>5} {'Worst':>8} {'Bound':>6}")
    for title, parts in rows:
        found = results[title]
        if not found:
            failures.append(f"row '{title}' found no path")
            say(f"{title:<46} {0:>5} {'-':>8} {'-':>6}  no path")
            continue
        for part in parts:
            if not part_paths.get(id(part)):
                names = ", ".join(part.get("names", ())) or part["kind"]
                # a RAM whose every read path is deeper is still read across
                if part["kind"] == "ram" and any(matches(part["source"], netlist.names(ram))
                                                 for ram in deep_rams):
                    say(f"{title}: every read path of {names} is more than one LUT deep, "
                        f"left to the clock constraints")
                    continue
                failures.append(f"row '{title}' found no path for {names}")
        for bound in sorted({path["bound"] for path in found}, reverse=True):
            group = [path for path in found if path["bound"] == bound]
            worst = max(group, key=lambda path: path["delay"])
            mark = "*" if worst["upper"] else " "
            verdict = "met" if worst["delay"] <= bound else "EXCEEDED"
            say(f"{title:<46} {len(group):>5} {worst['delay']:>7.2f}{mark} {bound:>6.1f}  {verdict}")
            say(f"    {describe(worst)}")
            for path in group:
                if path["delay"] > bound:
                    failures.append(f"row '{title}': {path['delay']:.2f} ns exceeds {bound:.1f} ns, {describe(path)}")
    if resets:
        timed = [path["delay"] for path in resets if path["delay"] is not None]
        worst = f"worst {max(timed):.2f} ns" if timed else "untimed"
        say(f"reset assertions into l0tp_reset_sync and the MACs' own synchronizers: {len(resets)} paths, "
            f"{worst}, no bound")
    say("* upper bound: the destination input is also reached from another clock or a RAM read address; "
        "a write side adds the RAM's write-to-output delay and the read arrival at the register")

    if args.list:
        say("")
        for title in titles:
            for path in sorted(results[title], key=lambda path: -path["delay"]):
                say(f"{title}: {path['delay']:.2f} ns of {path['bound']:.1f}  {describe(path)}")

    say("")
    for failure in failures:
        say(f"FAIL: {failure}")
    say(f"{sum(1 for title in titles if results[title])} of {len(titles)} rows with paths, "
        f"{len(unlisted)} unlisted crossings, {len(failures)} failures, {time.time() - started:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

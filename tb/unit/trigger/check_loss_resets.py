#!/usr/bin/env python3
"""TTC loss reset check"""

import json
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "trigger" / "loss_resets"
CORE_FILES = ("l0tp_lane.sv", "l0tp_masks.sv", "l0tp_order.sv", "l0tp_merge.sv",
              "l0tp_config_take.sv", "l0tp_variant_core.sv")
LOSS_NET = "ttc_lost_core"

# The loss may reset the trigger and outcome crossings once they are drained.
# Every other flip-flop must see it as a synchronous level.
ALLOWED = ("u_trigger_path.u_ttc_fifo.", "u_trigger_path.u_outcome_fifo.")

# A commit walk that waits for room in the configuration transfer FIFO holds
# the register endpoint busy, and the FIFO drains only when the time base swaps
# the copy in, which the loss delays. A write of DOMAIN_RESET then lands later,
# but the loss never resets anything through this path, so the search stops at
# the busy flag. A TTC domain reset that you request waits for the sender to
# go quiet, which a loss can bring sooner or later, but the loss never starts a
# reset through that path either, so the search also stops at the sender's
# answer in local_clk.
FLOW_CONTROL = ("u_control.config_busy", "u_control.u_resets.ttc_quiet_local")

# Planted faults: the stores are reset by the loss as well as by core_rst, and
# the loss requests a domain reset beside the register write.
PLANTS = [
    ("store reset", "l0tp_top.sv",
     re.compile(r"(u_store \([^;]*?\.rst\()core_rst\)", re.S), r"\1core_rst | ttc_lost_core)",
     "u_store"),
    ("domain reset request", "l0tp_control.sv",
     re.compile(r"\.pulse_request\(domain_request\)"),
     ".pulse_request(domain_request | {8'd0, ttc_lost_core})", "u_control.u_resets"),
]


def say(text):
    print(text, flush=True)


def sources(folder):
    names = sorted(path.name for path in folder.glob("*.sv"))
    names.remove("l0tp_pkg.sv")
    ordered = ["l0tp_pkg.sv"] + names
    shell = [folder / name for name in ordered if name not in CORE_FILES]
    core = [folder / name for name in CORE_FILES]
    return shell, core


def elaborate(folder, out):
    """Elaborate the shell as the flow does, with the core as a black box."""
    yosys = shutil.which("yosys")
    if yosys is None:
        raise RuntimeError("yosys not found")
    shell, core = sources(folder)
    netlist = out / "elaborated.json"
    script = ("read_slang -DL0TP_ECP5 -DL0TP_SHELL --top l0tp_top "
              "--blackboxed-module l0tp_variant_core "
              + " ".join(map(str, shell + core))
              + f"; hierarchy -top l0tp_top; write_json {netlist}")
    result = subprocess.run([yosys, "-q", "-l", str(out / "elaborate.log"), "-p", script],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not netlist.exists():
        raise RuntimeError(f"elaboration failed, see {out / 'elaborate.log'}")
    return json.loads(netlist.read_text())


def loss_resets(netlist):
    """Return the asynchronous resets reached by the loss, by instance, and the core's hit ports."""
    top = netlist["modules"]["l0tp_top"]
    names = top["netnames"]
    if LOSS_NET not in names:
        raise RuntimeError(f"net {LOSS_NET} not found")

    # follow every cell from input to output, and every flip-flop from D to Q
    fanout = defaultdict(list)
    for cell in top["cells"].values():
        kind, ports = cell["type"], cell["connections"]
        if kind in ("$aldff", "$dff", "$adff", "$dffe", "$adffe", "$aldffe"):
            if kind not in ("$aldff", "$dff"):
                raise RuntimeError(f"cell type {kind} not handled")
            outputs = [bit for bit in ports["Q"] if isinstance(bit, int)]
            for bit in ports["D"]:
                if isinstance(bit, int):
                    fanout[bit].append(outputs)
            continue
        if not kind.startswith("$") or kind.startswith("$mem"):
            continue
        directions = cell["port_directions"]
        outputs = [bit for port, bits in ports.items() if directions.get(port) == "output"
                   for bit in bits if isinstance(bit, int)]
        for port, bits in ports.items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        fanout[bit].append(outputs)

    stops = set()
    for name in FLOW_CONTROL:
        if name not in names:
            raise RuntimeError(f"net {name} not found")
        stops.update(bit for bit in names[name]["bits"] if isinstance(bit, int))

    # start from the loss at every level of the hierarchy, because a port can
    # pass it through a buffer
    start = [bit for name, net in names.items()
             if name == LOSS_NET or name.endswith("." + LOSS_NET)
             for bit in net["bits"] if isinstance(bit, int)]
    cone, todo = set(start), list(start)
    while todo:
        source = todo.pop()
        if source in stops:
            continue
        for outputs in fanout[source]:
            for bit in outputs:
                if bit not in cone:
                    cone.add(bit)
                    todo.append(bit)

    # name each flip-flop after a net that its output drives, a named one first
    owner = {}
    for name, net in sorted(names.items(), key=lambda item: item[0].startswith("$")):
        for bit in net["bits"]:
            if isinstance(bit, int):
                owner.setdefault(bit, name)
    hits = Counter()
    core_ports = []
    for name, cell in top["cells"].items():
        ports = cell["connections"]
        if cell["type"] == "$aldff" and any(bit in cone for bit in ports["ALOAD"]):
            hits[owner.get(ports["Q"][0], name).rsplit(".", 1)[0]] += 1
        if cell["type"] == "l0tp_variant_core" and any(bit in cone for bit in ports["rst"]):
            core_ports.append(name + ".rst")
    return hits, core_ports, len(cone)


def check(folder, out):
    out.mkdir(parents=True, exist_ok=True)
    hits, core_ports, size = loss_resets(elaborate(folder, out))
    say(f"  {size} bits follow from {LOSS_NET}")
    for name, count in sorted(hits.items()):
        say(f"  asynchronous reset of {name} ({count} flip-flops)")
    wrong = [name for name in hits if not name.startswith(ALLOWED)] + core_ports
    if not any(name.startswith(ALLOWED) for name in hits):
        wrong.append("no reset of the trigger crossings found, so the search is broken")
    return wrong


def main():
    failures = []

    say("loss resets: design")
    try:
        wrong = check(ROOT / "rtl", BUILD / "design")
    except RuntimeError as error:
        wrong = [str(error)]
    for name in wrong:
        say(f"  not allowed: {name}")
    say(f"{'FAIL' if wrong else 'PASS'} loss resets of the design")
    if wrong:
        failures.append("design")

    for label, file_name, original, replacement, expected in PLANTS:
        say(f"loss resets: planted fault, {label}")
        tag = label.replace(" ", "_")
        folder = BUILD / "planted" / tag / "rtl"
        folder.mkdir(parents=True, exist_ok=True)
        for path in (ROOT / "rtl").glob("*.sv"):
            text = path.read_text()
            if path.name == file_name:
                text, count = original.subn(replacement, text)
                if count != 1:
                    say(f"FAIL planted fault {label}: the line not found once in {file_name}")
                    return 1
            (folder / path.name).write_text(text)
        try:
            wrong = check(folder, BUILD / "planted" / tag)
        except RuntimeError as error:
            wrong = []
            say(f"  {error}")
        caught = any(expected in name for name in wrong)
        say(f"{'PASS' if caught else 'FAIL'} planted fault caught, {label}")
        if not caught:
            failures.append(f"planted fault {label}")

    if failures:
        say(f"FAIL loss reset check: {', '.join(failures)}")
        return 1
    say("PASS loss reset check")
    return 0


if __name__ == "__main__":
    sys.exit(main())

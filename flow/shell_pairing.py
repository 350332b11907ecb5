"""Flip-flop data paths of the locked shell."""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(globals().get("__file__", "flow/shell_pairing.py"))))
import floorplan  # noqa: E402
import shell_cells  # noqa: E402


def port_net(cell, port):
    for item in floorplan.each(cell.ports):
        if str(item.first) == port and item.second.net is not None:
            return str(item.second.net.name)
    return None


def match_pairing(context, lock_path):
    """Give every shell flip-flop the data input it has in the locked run.

    The packer pairs a flip-flop with the LUT that drives it (select 1, input
    DI) only for the first such flip-flop it meets, and the order in which it
    meets them changes with the core. A flip-flop that the run which placed
    the shell fed through M but this run pairs would be locked away from its
    LUT and could not be routed, so each one is rewired to the input that
    the placing run used.
    """
    with open(lock_path) as handle:
        select = json.load(handle)["ff_select"]
    netlist = floorplan.Netlist(context)
    changed = 0
    for name, cell in netlist.cells.items():
        if str(cell.type) != "TRELLIS_FF":
            continue
        key = netlist.key(name)
        if shell_cells.is_core_key(key):
            continue
        if key not in select:
            raise RuntimeError(f"shell_pairing: no data input recorded for {key}")
        wanted = select[key]
        current = "1" if port_net(cell, "DI") is not None else "0"
        if wanted == current:
            continue
        old_port, new_port = ("DI", "M") if wanted == "0" else ("M", "DI")
        net = port_net(cell, old_port)
        if net is None:
            raise RuntimeError(f"shell_pairing: {key} has no net on {old_port}")
        context.disconnectPort(name, old_port)
        if new_port not in [str(item.first) for item in floorplan.each(cell.ports)]:
            cell.addInput(new_port)
        context.connectPort(net, name, new_port)
        cell.setParam("SD", wanted)
        changed += 1
    print(f"shell_pairing: {changed} shell flip-flops rewired to the data input of the locked run")


if "ctx" in globals() and os.environ.get("L0TP_SHELL_PLACEMENT"):
    match_pairing(globals()["ctx"], os.environ["L0TP_SHELL_PLACEMENT"])

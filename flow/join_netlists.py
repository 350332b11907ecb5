#!/usr/bin/env python3
"""Join the shell netlist and one variant core netlist.

The shell carries the core as a black box. Its definition is replaced by the
core's, and every other module is taken once. A module defined differently in
the two netlists, other than a cell-library black box, is an error.
"""

import json
import sys


def main():
    shell_path, core_path, box, out_path = sys.argv[1:5]
    with open(shell_path) as handle:
        shell = json.load(handle)
    with open(core_path) as handle:
        core = json.load(handle)
    modules = shell["modules"]
    if box not in modules:
        sys.exit(f"join_netlists: {box} not found in the shell")
    if box not in core["modules"]:
        sys.exit(f"join_netlists: {box} not found in the core")
    del modules[box]
    for name, module in core["modules"].items():
        if name not in modules:
            modules[name] = module
        elif module.get("attributes", {}).get("blackbox") is None and name != box:
            if module != modules[name]:
                sys.exit(f"join_netlists: module {name} differs between shell and core")
    shell["modules"] = modules
    with open(out_path, "w") as handle:
        json.dump(shell, handle)
    print(f"join_netlists: {len(modules)} modules written to {out_path}")


if __name__ == "__main__":
    main()

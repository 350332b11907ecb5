#!/usr/bin/env python3
"""Remove the parameters that read_slang attaches to a black-box instance.

read_slang exports every parameter and local parameter of a black-boxed
module onto its instance, which makes the shell netlist depend on the core's
internals and stops hierarchy. The shell must not depend on them, so they are
dropped here, on the elaborated netlist in JSON form.
"""

import json
import sys


def main():
    path, box = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        design = json.load(handle)
    stripped = 0
    for module in design["modules"].values():
        for cell in module.get("cells", {}).values():
            if cell["type"] == box:
                stripped += len(cell.get("parameters", {}))
                cell["parameters"] = {}
    definition = design["modules"].get(box)
    if definition is not None:
        definition.pop("parameter_default_values", None)
    print(f"strip_box_params: {stripped} parameters removed from {box} instances")
    if stripped == 0 and definition is None:
        sys.exit(f"strip_box_params: no instance of {box} found")
    with open(path, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()

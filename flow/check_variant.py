#!/usr/bin/env python3
# Variant number check of a synthesized core
#
# The shell is synthesized once for both variants, so the variant number
# reported in VERSION and in the farm records must reach the shell as a
# constant on the core's variant_id port. This reads the core netlist and
# fails unless every bit of that port is tied to the expected value.

import json
import sys


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("A", "B"):
        print("usage: check_variant.py CORE_JSON A|B")
        return 2
    path, variant = sys.argv[1], sys.argv[2]
    expected = 0x0A if variant == "A" else 0x0B

    # find the port
    with open(path) as handle:
        netlist = json.load(handle)
    module = netlist.get("modules", {}).get("l0tp_variant_core")
    if module is None:
        print("check_variant: FAIL, %s has no module l0tp_variant_core" % path)
        return 1
    port = module.get("ports", {}).get("variant_id")
    if port is None or port.get("direction") != "output":
        print("check_variant: FAIL, no output port variant_id in %s" % path)
        return 1

    # read the tied value, least significant bit first
    value = 0
    for index, bit in enumerate(port["bits"]):
        if bit not in ("0", "1"):
            print("check_variant: FAIL, variant_id[%d] is driven by logic, not tied" % index)
            return 1
        value |= int(bit) << index

    if value != expected:
        print("check_variant: FAIL, variant %s core reports variant number 0x%02X, expected 0x%02X"
              % (variant, value, expected))
        return 1
    print("check_variant: PASS, variant %s core ties variant_id to 0x%02X" % (variant, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())

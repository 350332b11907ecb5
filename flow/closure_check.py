#!/usr/bin/env python3
"""Closure verdict of the full-size runs."""

import argparse
import re
import sys

LINE = re.compile(r"^(?P<variant>[AB]) (?P<seed>\d+) (?P<verdict>met|not met)$")


def fail(message):
    raise SystemExit(f"closure: {message}")


def read_verdicts(path):
    verdicts = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        found = LINE.match(line)
        if not found:
            fail(f"{path}:{number}: unparsed line '{line}'")
        key = (found.group("variant"), int(found.group("seed")))
        if key in verdicts:
            fail(f"{path}:{number}: variant {key[0]} seed {key[1]} reported twice")
        verdicts[key] = found.group("verdict") == "met"
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("verdicts", help="one 'variant seed met|not met' line per run")
    parser.add_argument("--committed", type=int, required=True)
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--variants", nargs="+", default=["A", "B"])
    options = parser.parse_args()

    if options.committed not in options.seeds:
        fail(f"committed seed {options.committed} is not among the seeds {options.seeds}")
    verdicts = read_verdicts(options.verdicts)

    # every run must be reported, and nothing else
    wanted = {(variant, seed) for variant in options.variants for seed in options.seeds}
    missing = sorted(wanted - set(verdicts))
    extra = sorted(set(verdicts) - wanted)
    if missing:
        fail("no verdict for " + ", ".join(f"{variant} seed {seed}" for variant, seed in missing))
    if extra:
        fail("verdict for a run not asked for: " + ", ".join(f"{variant} seed {seed}" for variant, seed in extra))

    # closed: the committed seed and at least one other meet every target
    closed = True
    for variant in options.variants:
        met = [seed for seed in options.seeds if verdicts[(variant, seed)]]
        missed = [seed for seed in options.seeds if not verdicts[(variant, seed)]]
        others = [seed for seed in met if seed != options.committed]
        verdict = "closed" if options.committed in met and others else "not closed"
        closed = closed and verdict == "closed"
        print(f"closure: {variant} met on seeds {', '.join(map(str, met)) or 'none'}, "
              f"not met on {', '.join(map(str, missed)) or 'none'} (committed seed {options.committed}): {verdict}",
              flush=True)
    print("closure: PASS" if closed else "closure: FAIL", flush=True)
    return 0 if closed else 1


if __name__ == "__main__":
    sys.exit(main())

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


def committed_seeds(entries, variants):
    """Committed seed of each variant from one SEED for all or VARIANT=SEED entries."""
    if len(entries) == 1 and entries[0].isdigit():
        return {variant: int(entries[0]) for variant in variants}
    seeds = {}
    for entry in entries:
        variant, _, seed = entry.partition("=")
        if variant not in variants or not seed.isdigit():
            fail(f"committed seed '{entry}' is neither a seed nor VARIANT=SEED of {', '.join(variants)}")
        if variant in seeds:
            fail(f"committed seed of {variant} given twice")
        seeds[variant] = int(seed)
    missing = [variant for variant in variants if variant not in seeds]
    if missing:
        fail("no committed seed for " + ", ".join(missing))
    return seeds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("verdicts", help="one 'variant seed met|not met' line per run")
    parser.add_argument("--committed", nargs="+", required=True,
                        help="the committed seed of every variant, or VARIANT=SEED for each")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--variants", nargs="+", default=["A", "B"])
    options = parser.parse_args()
    committed = committed_seeds(options.committed, options.variants)

    for variant, seed in committed.items():
        if seed not in options.seeds:
            fail(f"committed seed {seed} of {variant} is not among the seeds {options.seeds}")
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
        others = [seed for seed in met if seed != committed[variant]]
        verdict = "closed" if committed[variant] in met and others else "not closed"
        closed = closed and verdict == "closed"
        print(f"closure: {variant} met on seeds {', '.join(map(str, met)) or 'none'}, "
              f"not met on {', '.join(map(str, missed)) or 'none'} (committed seed {committed[variant]}): {verdict}",
              flush=True)
    print("closure: PASS" if closed else "closure: FAIL", flush=True)
    return 0 if closed else 1


if __name__ == "__main__":
    sys.exit(main())

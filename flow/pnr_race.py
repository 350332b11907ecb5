#!/usr/bin/env python3
"""Place and route one variant with several seeds side by side and pack the
first seed that routes.

Whether router2 converges on variant B depends on the placement found
(runs/pnr_third.md), so one seed is not enough for a result that CI can rely
on. Each seed runs `make pnr` in its own process group. A seed whose router2
overuse is still above a bound at a given iteration is stopped as stalled;
converging runs of B were below 200 overused wires at iteration 20, stalled
ones above 3,000. The first seed whose `make pnr` succeeds is packed with
`make bit`, and the others are stopped. The run fails when every seed fails
or stalls, when a check after routing fails, or at the time limit.
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
ITERATION = re.compile(r"^Info:\s+iter=(\d+) wires=\d+ overused=(\d+) overuse=\d+ archfail=\S+\s*$")


def verdict(log_text, stall_iteration, stall_overuse):
    """Return 'placing', 'routing' or 'stalled' for a nextpnr log so far.

    A router2 progress line that does not parse raises ValueError, so that a
    changed log format stops the run instead of hiding a stall."""
    last = None
    for line in log_text.splitlines():
        if "iter=" not in line or "overused=" not in line:
            continue
        found = ITERATION.match(line)
        if found is None:
            raise ValueError("unparsed router2 line: %s" % line.strip())
        last = (int(found.group(1)), int(found.group(2)))
    if last is None:
        return "placing"
    iteration, overused = last
    if iteration >= stall_iteration and overused > stall_overuse:
        return "stalled"
    return "routing"


def make_command(target, variant, seed):
    return ["make", "--no-print-directory", target, "VARIANT=" + variant, "SEED=%d" % seed]


def pnr_dir(variant, seed):
    done = subprocess.run(make_command("pnr-dir", variant, seed), cwd=ROOT, capture_output=True,
                          text=True, check=True)
    return os.path.join(ROOT, done.stdout.strip())


def stop(process):
    if process.poll() is None:
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()


def say(text):
    print("pnr_race: " + text, flush=True)


def race(args):
    folders = {seed: pnr_dir(args.variant, seed) for seed in args.seeds}
    log_dir = os.path.join(ROOT, "build", "pnr_race")
    os.makedirs(log_dir, exist_ok=True)
    running = {}
    for seed in args.seeds:
        log_path = os.path.join(log_dir, "%s-s%d.log" % (args.variant, seed))
        with open(log_path, "w") as handle:
            running[seed] = subprocess.Popen(make_command("pnr", args.variant, seed), cwd=ROOT,
                                             stdout=handle, stderr=subprocess.STDOUT,
                                             start_new_session=True)
        say("%s seed %d started, %s" % (args.variant, seed, os.path.relpath(folders[seed], ROOT)))

    start = time.time()
    winner = None
    try:
        while running and winner is None:
            if time.time() - start > args.limit_minutes * 60:
                say("FAIL, no seed routed within %d minutes" % args.limit_minutes)
                return 1
            time.sleep(args.poll)
            for seed, process in list(running.items()):
                code = process.poll()
                folder = folders[seed]
                if code == 0:
                    winner = seed
                    break
                if code is not None:
                    del running[seed]
                    if os.path.exists(os.path.join(folder, "routed.config")):
                        say("FAIL, seed %d routed but a check after routing failed, see "
                            "build/pnr_race/%s-s%d.log" % (seed, args.variant, seed))
                        return 1
                    say("seed %d failed (exit %d), see build/pnr_race/%s-s%d.log"
                        % (seed, code, args.variant, seed))
                    continue
                log_path = os.path.join(folder, "nextpnr.log")
                if not os.path.exists(log_path):
                    continue
                with open(log_path, errors="replace") as handle:
                    state = verdict(handle.read(), args.stall_iteration, args.stall_overuse)
                if state == "stalled":
                    stop(process)
                    del running[seed]
                    say("seed %d stalled: more than %d overused wires at router2 iteration %d "
                        "or later, stopped" % (seed, args.stall_overuse, args.stall_iteration))
    finally:
        for seed, process in running.items():
            if seed != winner:
                stop(process)

    if winner is None:
        say("FAIL, every seed failed or stalled")
        return 1
    say("seed %d routed after %.0f minutes; packing it" % (winner, (time.time() - start) / 60))
    with open(os.path.join(log_dir, "%s-s%d.log" % (args.variant, winner))) as handle:
        sys.stdout.write(handle.read())
    sys.stdout.flush()
    return subprocess.run(make_command("bit", args.variant, winner), cwd=ROOT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--variant", choices=("A", "B"), required=True)
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--stall-iteration", type=int, default=20)
    parser.add_argument("--stall-overuse", type=int, default=1000)
    parser.add_argument("--limit-minutes", type=int, default=90)
    parser.add_argument("--poll", type=float, default=15.0)
    args = parser.parse_args()
    try:
        return race(args)
    except (ValueError, subprocess.CalledProcessError, OSError) as error:
        say("FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())

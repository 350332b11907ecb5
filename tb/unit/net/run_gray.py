#!/usr/bin/env python3
"""Frame FIFO gray counter tests"""

import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "net" / "gray"
RTL = [ROOT / "rtl" / "l0tp_cdc.sv", ROOT / "rtl" / "l0tp_frame_fifo.sv"]
BENCH = ROOT / "tb" / "unit" / "net" / "tb_frame_fifo_gray.sv"
TIME_LIMIT = 600

RUNS = [
    ("rx 125 MHz, core 80 MHz", ["+seed=1", "+rd_period=12500"]),
    ("rx 125 MHz, local 125 MHz", ["+seed=2", "+rd_period=8000"]),
]

# The gray register that carries commits to the reader, by the form of the
# FIFO: a frame counter or a word pointer that follows the committed frame
# start. Each form has a planted fault that publishes a whole frame at once.
FORMS = [
    ("frames_gray", "frames_gray    <= to_gray(frames_written + 1'b1);",
     "frames_gray    <= to_gray(write_word ? wr_ptr_next : wr_ptr);"),
    ("published_gray", "published_gray <= to_gray(published + 1'b1);",
     "published_gray <= to_gray(frame_start);"),
]
COMMIT_PATTERN = r"commit pointer changed \d+ bits"

# A binary read pointer is planted in either form.
READ_FAULT = ("freed_gray <= to_gray(freed + 1'b1);", "freed_gray <= freed + 1'b1;",
              r"read pointer (changed \d+ bits|sampled between .* decodes to)")


def say(text):
    print(text, flush=True)


def commit_form():
    text = RTL[1].read_text()
    found = [form for form in FORMS if form[1] in text]
    if len(found) != 1:
        raise RuntimeError("the commit crossing of the frame FIFO is of no known form")
    return found[0]


def compile_bench(name, sources, signal):
    iverilog = shutil.which("iverilog")
    if iverilog is None or shutil.which("vvp") is None:
        raise RuntimeError("iverilog or vvp not found")
    image = BUILD / f"{name}.vvp"
    result = subprocess.run([iverilog, "-g2012", f"-DCOMMIT_GRAY={signal}",
                             "-s", "tb_frame_fifo_gray", "-o", str(image),
                             *map(str, sources), str(BENCH)],
                            capture_output=True, text=True)
    if result.returncode != 0 or result.stdout.strip() or result.stderr.strip():
        raise RuntimeError(f"compile {name} failed:\n{result.stdout}{result.stderr}")
    return image


def mutant(name, original, replacement):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    text = RTL[1].read_text()
    if text.count(original) != 1:
        raise RuntimeError(f"fault {name}: line not found once in {RTL[1].name}")
    copy = folder / RTL[1].name
    copy.write_text(text.replace(original, replacement))
    return [RTL[0], copy]


def simulate(image, arguments, tag):
    log = BUILD / f"{tag}.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image), *arguments], capture_output=True,
                                text=True, timeout=TIME_LIMIT)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out\n", 124
    log.write_text(output)
    lines = output.splitlines()
    verdict = [line for line in lines if line.startswith("RESULT ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    return code, lines, verdict[-1] if verdict else None, errors, log


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    failures = []

    say("gray: compile")
    try:
        signal, original, changed = commit_form()
        say(f"  commits cross as {signal}")
        faults = [("whole_frame", original, changed, COMMIT_PATTERN),
                  ("binary_read_pointer", *READ_FAULT)]
        clean = compile_bench("clean", RTL, signal)
        faulty = {name: compile_bench(name, mutant(name, before, after), signal)
                  for name, before, after, _ in faults}
    except RuntimeError as error:
        say(str(error))
        say("FAIL gray counter tests: compile")
        return 1

    with ThreadPoolExecutor(max_workers=2) as pool:
        say(f"gray: {len(RUNS)} runs")
        jobs = [(label, pool.submit(simulate, clean, arguments, arguments[0].strip("+=")))
                for label, arguments in RUNS]
        for label, job in jobs:
            code, lines, verdict, errors, log = job.result()
            for line in lines:
                if line.startswith("gray:"):
                    say("  " + line)
            passed = code == 0 and verdict == "RESULT PASS" and not errors
            say(f"{'PASS' if passed else 'FAIL'} {label}")
            if not passed:
                failures.append(label)
                for line in errors[:5]:
                    say("  " + line)
                say(f"  log {log}")

        say(f"gray: {len(faults)} planted faults")
        jobs = [(name, pattern, pool.submit(simulate, faulty[name], RUNS[0][1], f"fault_{name}"))
                for name, _, _, pattern in faults]
        for name, pattern, job in jobs:
            code, lines, verdict, errors, log = job.result()
            # a crash or time-out is never a catch
            caught = (code == 0 and verdict == "RESULT FAIL"
                      and any(re.search(pattern, line) for line in errors))
            say(f"{'PASS' if caught else 'FAIL'} fault {name} caught")
            if caught:
                say("  " + errors[0])
            else:
                failures.append(f"fault {name}")
                say(f"  expected an error matching {pattern!r}, log {log}")

    if failures:
        say(f"FAIL gray counter tests: {', '.join(failures)}")
        return 1
    say("PASS gray counter tests")
    return 0


if __name__ == "__main__":
    sys.exit(main())

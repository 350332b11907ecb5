#!/usr/bin/env python3
"""Planted-fault table"""

import argparse
import ast
import csv
import os
import random
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutations.csv")
WORK = os.path.join(ROOT, "build", "mutation")
FIELDS = ["row", "seed", "file", "line", "operator", "original", "mutated",
          "check", "equivalent", "note"]

sys.path.insert(0, os.path.join(ROOT, "flow"))
import check_pins  # noqa: E402

STORE = "python3 tb/unit/store/run.py"
TRIGGER = "bash tb/unit/trigger/run.sh"
PINS = "python3 flow/check_pins.py"

# files that faults are drawn from, with the check that must catch them
GROUPS = {
    "store": (STORE, ["rtl/l0tp_slot_store.sv", "rtl/l0tp_unpack.sv", "rtl/l0tp_timebase.sv"]),
    "trigger": (TRIGGER, ["rtl/l0tp_trigger_queue.sv", "rtl/l0tp_ttc.sv"]),
    "lpf": (PINS, ["flow/l0tp.lpf"]),
}

# sources that a mutated module is elaborated with to see that it builds
SOURCES = {
    "store": ["rtl/l0tp_pkg.sv", "rtl/l0tp_cdc.sv", "rtl/l0tp_timebase.sv",
              "rtl/l0tp_unpack.sv", "rtl/l0tp_slot_store.sv"],
    "trigger": ["rtl/l0tp_pkg.sv", "rtl/l0tp_cdc.sv", "rtl/l0tp_trigger_ram.sv",
                "rtl/l0tp_trigger_queue.sv", "rtl/l0tp_ttc.sv"],
}

# cores that each check keeps busy with L0TP_JOBS=1, and its time in seconds
CORES = {STORE: 2, TRIGGER: 1, PINS: 1}
ESTIMATE = {STORE: 45, TRIGGER: 240, PINS: 2}

# the fixed list of operators
SV_OPERATORS = ["relational", "negate_if", "constant", "plus_one", "and_or"]
LPF_OPERATORS = ["io_type", "frequency", "locate"]
RELATIONAL = {"<": "<=", "<=": "<", ">": ">=", ">=": ">", "==": "!=", "!=": "=="}
TOKEN = re.compile(r"<<<=|>>>=|<<=|>>=|===|!==|<<<|>>>|<<|>>|<->|->|=>"
                   r"|<=|>=|==|!=|&&|\|\||[<>=]")
DECLARATION = re.compile(r"(\(\*.*?\*\)\s*)?(logic|wire|reg|bit|byte|int|integer|longint|"
                         r"shortint|genvar|parameter|localparam|typedef|input|output|inout|"
                         r"import|module|endmodule|function|endfunction|task|endtask|"
                         r"string|real|struct|enum|event)\b")
TYPED = re.compile(r"\w+_t\b(\s*\[[^\]]*\])*\s+\w+\s*[,;\[]")


def say(text):
    print(text, flush=True)


# Verilog scanning

def blank_code(lines):
    """Return the lines with comments and string contents blanked, same lengths."""
    result = []
    in_comment = False
    for line in lines:
        out = []
        index = 0
        while index < len(line):
            if in_comment:
                end = line.find("*/", index)
                stop = len(line) if end < 0 else end + 2
                out.append(" " * (stop - index))
                index = stop
                in_comment = end < 0
            elif line.startswith("/*", index):
                in_comment = True
            elif line.startswith("//", index):
                out.append(" " * (len(line) - index))
                index = len(line)
            elif line[index] == '"':
                end = line.find('"', index + 1)
                stop = len(line) if end < 0 else end + 1
                out.append('"' + "_" * (stop - index - 2) + '"' if end >= 0 else " " * (stop - index))
                index = stop
            else:
                out.append(line[index])
                index += 1
        result.append("".join(out))
    return result


def live_lines(lines):
    """Yield (number, code) for every statement line that faults may be drawn from."""
    code_lines = blank_code(lines)
    conditional = 0
    header = False
    header_paren = False
    header_depth = 0
    declaration = False
    brace_depth = 0
    for number, code in enumerate(code_lines, 1):
        text = code.strip()

        # skip conditional blocks, trace and simulation code
        if re.match(r"`(ifdef|ifndef)\b", text):
            conditional += 1
            continue
        if re.match(r"`endif\b", text):
            conditional -= 1
            continue
        if text.startswith("`") or conditional or not text:
            continue

        # skip the module header up to its port list's end
        if re.match(r"module\b", text):
            header, header_paren, header_depth = True, False, 0
        if header:
            for char in text:
                if char == "(":
                    header_depth += 1
                    header_paren = True
                elif char == ")":
                    header_depth -= 1
                elif char == ";" and header_depth == 0 and header_paren:
                    header = False
            continue

        # skip declarations to the end of their statement
        if not declaration and (DECLARATION.match(text) or TYPED.match(text)):
            declaration, brace_depth = True, 0
        if declaration:
            for char in text:
                if char == "{":
                    brace_depth += 1
                elif char == "}":
                    brace_depth -= 1
                elif char == ";" and brace_depth == 0:
                    declaration = False
            if re.match(r"(endfunction|endtask|endmodule)\b", text) or re.match(r"function\b", text):
                declaration = False
            continue

        # skip loop headers, a changed bound can hang elaboration
        if re.search(r"\bfor\s*\(", text):
            continue
        yield number, code


def closing(code, start):
    depth = 0
    for index in range(start, len(code)):
        depth += {"(": 1, ")": -1}.get(code[index], 0)
        if depth == 0:
            return index
    return None


def sv_sites(line, code):
    """Return [(operator, mutated)] for one source line, stripped."""
    lead = len(line) - len(line.lstrip())
    text = line.strip()
    code = code[lead:lead + len(text)]
    sites = []

    # tokens with their bracket depth
    tokens = []
    depth = 0
    index = 0
    while index < len(code):
        char = code[index]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        else:
            found = TOKEN.match(code, index)
            if found:
                tokens.append((index, found.group(), depth))
                index = found.end()
                continue
        index += 1

    def replace(start, length, new):
        return text[:start] + new + text[start + length:]

    # relational operators, leaving the assignment alone
    assigned = False
    for start, token, depth in tokens:
        if token == "=" or (token == "<=" and depth == 0 and not assigned):
            assigned = True
            continue
        if token in RELATIONAL:
            sites.append(("relational", replace(start, len(token), RELATIONAL[token])))

    # if conditions
    for found in re.finditer(r"\bif\s*\(", code):
        start = found.end() - 1
        end = closing(code, start)
        if end is not None:
            sites.append(("negate_if", text[:start] + "(!(" + text[start + 1:end] + "))" + text[end + 1:]))

    # one-bit constants
    for found in re.finditer(r"(?<![\w'])1'b([01])(?![\w])", code):
        flipped = "0" if found.group(1) == "1" else "1"
        sites.append(("constant", replace(found.start(1), 1, flipped)))

    # increments by one
    for found in re.finditer(r"(?<![+])\+(\s*)(1'b1|\d+'[sS]?[dDhHbB]0*1|1)(?![\w'.])", code):
        sites.append(("plus_one", replace(found.start(), 1, "-")))

    # logical and, logical or
    for start, token, _ in tokens:
        if token in ("&&", "||"):
            sites.append(("and_or", replace(start, 2, "||" if token == "&&" else "&&")))
    return sites


# LPF scanning

def lpf_sites(lines):
    """Return [(number, operator, [mutated choices])] for the constraint file."""
    balls = check_pins.read_package()
    used = set()
    for line in lines:
        found = re.match(r'\s*LOCATE COMP "[^"]+" SITE "(\w+)";', line)
        if found:
            used.add(found.group(1))
    sites = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        found = re.search(r"IO_TYPE=(LVCMOS25|LVCMOS33)", text)
        if found:
            other = "LVCMOS33" if found.group(1) == "LVCMOS25" else "LVCMOS25"
            sites.append((number, "io_type", [text.replace(found.group(0), f"IO_TYPE={other}")]))
        found = re.search(r"(FREQUENCY PORT \"[^\"]+\" )([0-9.]+)( MHz;)", text)
        if found:
            lowered = f"{float(found.group(2)) * 0.8:.1f}"
            sites.append((number, "frequency", [text.replace(found.group(0), found.group(1) + lowered + found.group(3))]))
        found = re.search(r'SITE "(\w+)"', text)
        if found and text.startswith("LOCATE") and found.group(1) in balls:
            bank = balls[found.group(1)][0]
            others = sorted((b for b, (k, _) in balls.items() if k == bank and b not in used),
                            key=lambda b: (re.sub(r"\d", "", b), int(re.sub(r"\D", "", b))))
            if others:
                sites.append((number, "locate", [text.replace(found.group(0), f'SITE "{b}"') for b in others]))
    return sites


def planted_lines():
    """Return the RTL lines that the store bench plants its own faults on."""
    path = os.path.join(ROOT, "tb", "unit", "store", "run.py")
    with open(path) as handle:
        tree = ast.parse(handle.read())
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(t, "id", "") == "FAULTS" for t in node.targets):
            return [(fault[1], fault[2]) for fault in ast.literal_eval(node.value)]
    sys.exit("mutate: no FAULTS list in tb/unit/store/run.py")


def group_sites(group):
    """Return every site of a group as (file, line, operator, original, choices)."""
    files = GROUPS[group][1]
    planted = planted_lines()
    sites = []
    for name in files:
        with open(os.path.join(ROOT, name)) as handle:
            lines = handle.read().split("\n")
        if name.endswith(".lpf"):
            for number, operator, choices in lpf_sites(lines):
                sites.append((name, number, operator, lines[number - 1].strip(), choices))
            continue
        guarded = [text for file, text in planted if file == os.path.basename(name)]
        for number, code in live_lines(lines):
            line = lines[number - 1]
            if any(text in line for text in guarded):
                continue
            for operator, mutated in sv_sites(line, code):
                if any(text in mutated for text in guarded):
                    continue
                sites.append((name, number, operator, line.strip(), [mutated]))
    return sites


# table

def read_table(path):
    if not os.path.isfile(path):
        sys.exit(f"mutate: {path} not found")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != FIELDS:
            sys.exit(f"mutate: {path} must start with the header {','.join(FIELDS)}")
        rows = []
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(FIELDS):
                sys.exit(f"mutate: {path}:{number}: {len(fields)} fields, {len(FIELDS)} expected")
            row = dict(zip(FIELDS, fields))
            if not row["row"].isdigit() or not row["line"].isdigit() or row["equivalent"] not in ("", "yes"):
                sys.exit(f"mutate: {path}:{number}: unparsed row")
            if row["operator"] not in SV_OPERATORS + LPF_OPERATORS:
                sys.exit(f"mutate: {path}:{number}: operator {row['operator']} is not in the fixed list")
            if row["equivalent"] == "yes" and not row["note"]:
                sys.exit(f"mutate: {path}:{number}: an equivalent fault needs its reason in the note")
            rows.append(row)
    numbers = [row["row"] for row in rows]
    if len(set(numbers)) != len(numbers):
        sys.exit(f"mutate: {path}: a row number is used twice")
    return rows


def draw(args):
    path = os.path.abspath(args.table)
    rows = read_table(path) if os.path.exists(path) else []
    taken = {(row["file"], row["original"], row["operator"], row["mutated"]) for row in rows}
    next_row = max((int(row["row"]) for row in rows), default=0) + 1
    new_file = not os.path.exists(path)

    with open(path, "a", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        if new_file:
            writer.writerow(FIELDS)
        for row in range(next_row, next_row + args.count):
            # draw the group, then a site, then its fault
            rng = random.Random(f"{args.seed}:{row}")
            group = args.group or rng.choice(sorted(GROUPS))
            sites = [site for site in group_sites(group)
                     if not any((site[0], site[3], site[2], choice) in taken for choice in site[4])]
            if not sites:
                sys.exit(f"mutate: no site left in group {group}")
            file, line, operator, original, choices = rng.choice(sites)
            mutated = rng.choice(choices)
            taken.add((file, original, operator, mutated))
            writer.writerow([row, args.seed, file, line, operator, original, mutated,
                             GROUPS[group][0], "", ""])
            say(f"row {row}: {file}:{line} {operator}: {original}  ->  {mutated}")
    return 0


# run

def copy_tree(target):
    """Copy the checkout's files, as they are in the working tree, to target."""
    if os.path.lexists(target):
        shutil.rmtree(target)
    listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                             cwd=ROOT, stdout=subprocess.PIPE, check=True).stdout
    for name in listing.decode().split("\0"):
        source = os.path.join(ROOT, name)
        if not name or not os.path.lexists(source) or os.path.isdir(source):
            continue
        os.makedirs(os.path.dirname(os.path.join(target, name)), exist_ok=True)
        shutil.copy2(source, os.path.join(target, name), follow_symlinks=False)


def locate(row, lines):
    """Return the index of the row's line, or None when it is gone."""
    number = int(row["line"])
    if 0 < number <= len(lines) and lines[number - 1].strip() == row["original"]:
        return number - 1
    matches = [index for index, line in enumerate(lines) if line.strip() == row["original"]]
    return matches[0] if len(matches) == 1 else None


def execute(command, folder, log, limit):
    """Run a command in folder, return its exit code, or None on a time-out."""
    words = shlex.split(command)
    if words[0] == "python3":
        words[0] = sys.executable
    environment = dict(os.environ, L0TP_JOBS="1")
    with open(log, "w") as handle:
        process = subprocess.Popen(words, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def group_of(row):
    for name, (check, files) in GROUPS.items():
        if row["check"] == check and row["file"] in files:
            return name
    return None


def builds(folder, group, module_file, log):
    """Elaborate the module of a mutated file with yosys and return True when it builds."""
    if group not in SOURCES:
        return True
    with open(os.path.join(folder, module_file)) as handle:
        found = re.search(r"^module\s+(\w+)", handle.read(), re.M)
    if found is None:
        return False
    script = (f"read_slang -DL0TP_ECP5 --top {found.group(1)} {' '.join(SOURCES[group])}; "
              f"hierarchy -check -top {found.group(1)}")
    return execute(f"yosys -p {shlex.quote(script)}", folder, log, 300) == 0


class Pool:
    """Run jobs, each as soon as its cores fit in the budget, first fit in list order."""

    def __init__(self, cores):
        self.cores = cores
        self.free = cores
        self.lock = threading.Condition()

    def run(self, jobs):
        pending = [(min(need, self.cores), work) for need, work in jobs]
        threads = []
        with self.lock:
            while pending:
                fit = next((job for job in pending if job[0] <= self.free), None)
                if fit is None:
                    self.lock.wait()
                    continue
                pending.remove(fit)
                self.free -= fit[0]
                thread = threading.Thread(target=self.body, args=fit)
                thread.start()
                threads.append(thread)
        for thread in threads:
            thread.join()

    def body(self, need, work):
        try:
            work()
        except Exception as error:
            say(f"mutate: {type(error).__name__}: {error}")
        finally:
            with self.lock:
                self.free += need
                self.lock.notify_all()


def run(args):
    path = os.path.abspath(args.table)
    rows = read_table(path)
    if args.row:
        rows = [row for row in rows if row["row"] in args.row]
    if not rows:
        say("mutate: no rows to run")
        return 1
    prefix = "" if path == TABLE else os.path.splitext(os.path.basename(path))[0] + "-"
    os.makedirs(WORK, exist_ok=True)
    for tool in ("git", "yosys"):
        if shutil.which(tool) is None:
            say(f"mutate: {tool} not found")
            return 1

    results = {}
    baseline = {}
    printer = threading.Lock()

    def report(text):
        with printer:
            say(text)

    # check every command on an unchanged copy, a failing check proves nothing
    def check_baseline(check, slug):
        folder = os.path.join(WORK, f"{prefix}base-{slug}")
        copy_tree(folder)
        started = time.time()
        code = execute(check, folder, os.path.join(folder, "check.log"), args.time_limit)
        baseline[check] = code == 0
        state = "passes" if code == 0 else ("timed out" if code is None else f"FAILS with exit {code}")
        report(f"baseline {slug}: {check} {state} ({time.time() - started:.0f} s)")

    def check_row(row):
        number = row["row"]
        label = f"row {number} {row['file']}:{row['line']} {row['operator']}"
        folder = os.path.join(WORK, f"{prefix}{number}")
        copy_tree(folder)
        target = os.path.join(folder, row["file"])
        if not os.path.isfile(target):
            results[number] = "gone"
            report(f"{label}: line gone (no file)")
            return
        with open(target) as handle:
            lines = handle.read().split("\n")
        index = locate(row, lines)
        if index is None:
            results[number] = "gone"
            report(f"{label}: line gone")
            return
        moved = "" if index == int(row["line"]) - 1 else f", now line {index + 1}"
        if row["equivalent"] == "yes":
            results[number] = "equivalent"
            report(f"{label}: equivalent, not run{moved}")
            return

        # plant the fault in the copy
        lines[index] = lines[index].replace(row["original"], row["mutated"], 1)
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
        group = group_of(row)
        if not builds(folder, group, row["file"], os.path.join(folder, "build.log")):
            results[number] = "unbuilt"
            report(f"{label}: does not build{moved}, see {folder}/build.log")
            return

        started = time.time()
        code = execute(row["check"], folder, os.path.join(folder, "check.log"), args.time_limit)
        elapsed = time.time() - started
        if code is None:
            results[number] = "error"
            report(f"{label}: check timed out after {elapsed:.0f} s{moved}")
        elif code == 0:
            results[number] = "survived"
            report(f"{label}: SURVIVED, check passes ({elapsed:.0f} s){moved}, see {folder}/check.log")
        else:
            results[number] = "caught"
            report(f"{label}: caught, check exits {code} ({elapsed:.0f} s){moved}")

    # start the slow checks first
    checks = sorted({row["check"] for row in rows if row["equivalent"] != "yes"},
                    key=lambda check: -ESTIMATE.get(check, 60))
    slugs = {check: next((name for name, (known, _) in GROUPS.items() if known == check),
                         f"check{index}") for index, check in enumerate(checks)}
    jobs = [(-ESTIMATE.get(check, 60), 0, CORES.get(check, 1),
             lambda check=check: check_baseline(check, slugs[check])) for check in checks]
    jobs += [(-ESTIMATE.get(row["check"], 60), 1, CORES.get(row["check"], 1),
              lambda row=row: check_row(row)) for row in rows]
    jobs.sort(key=lambda job: job[:2])
    say(f"mutate: {len(rows)} rows, {len(checks)} checks, {args.cores} cores")
    Pool(args.cores).run([job[2:] for job in jobs])

    # a row counts only when its check passed on the unchanged copy
    for row in rows:
        if row["row"] not in results:
            results[row["row"]] = "error"
            say(f"row {row['row']}: no result")
        if results.get(row["row"]) in ("caught", "survived") and not baseline.get(row["check"]):
            results[row["row"]] = "error"
            say(f"row {row['row']}: not counted, its check fails without the fault")

    counts = {state: sum(1 for value in results.values() if value == state)
              for state in ("caught", "survived", "gone", "equivalent", "unbuilt", "error")}
    problems = []
    if not args.row and counts["caught"] < args.minimum:
        problems.append(f"fewer than {args.minimum} faults caught")
    if not args.row and not any(results.get(row["row"]) == "caught" and not row["file"].endswith(".sv") for row in rows):
        problems.append("no fault in constraints or flow settings caught")
    for problem in problems:
        say(f"mutate: {problem}")

    summary = f"{counts['caught']} caught, {counts['survived']} survived, {counts['gone']} gone"
    extra = [f"{counts[state]} {word}" for state, word in
             (("equivalent", "equivalent"), ("unbuilt", "not built"), ("error", "errors"))
             if counts[state]]
    say(", ".join([summary] + extra))
    failed = counts["caught"] + counts["equivalent"] != len(rows) or problems
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Draw and run planted faults.")
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="add rows to the table")
    drawing.add_argument("count", type=int)
    drawing.add_argument("--seed", type=int, default=1)
    drawing.add_argument("--group", choices=sorted(GROUPS))
    drawing.add_argument("--table", default=TABLE)
    running = commands.add_parser("run", help="plant every row in a copy and run its check")
    running.add_argument("--table", default=TABLE)
    running.add_argument("--row", action="append", help="run only this row, can be repeated")
    running.add_argument("--cores", type=int, default=3)
    running.add_argument("--time-limit", type=int, default=600)
    running.add_argument("--minimum", type=int, default=3)
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())

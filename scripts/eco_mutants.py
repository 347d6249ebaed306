#!/usr/bin/env python3
"""Mutants on the RTL lines that an ECO's patch adds, run against the ECO's bench."""
import argparse
import csv
import heapq
import itertools
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

VERDICT = re.compile(r"^BENCH (PASS|FAIL)", re.M)
ERROR_LINE = re.compile(r"^(?:ERROR|.*%Error|.*\$error).*$", re.M)
SURVIVOR_HEADER = ["file", "line", "mutated", "reason"]
KEYWORDS = {"begin", "end", "else", "if", "case", "default", "genvar", "assign", "for"}
RESET_CONDITION = re.compile(r"\bif\s*\(\s*!\s*\w*rst\w*\s*\)")
UNOPTIMIZED = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"


class Mutant:
    def __init__(self, number, file, line, original, mutated, kind):
        self.number = number
        self.file = file
        self.line = line
        self.original = original
        self.mutated = mutated
        self.kind = kind


# Patch reading

def added_lines(patches):
    """(file, new line number, text) of every line the patches add, in patch order."""
    added = []
    for patch in patches:
        file = None
        number = 0
        for raw in Path(patch).read_text().splitlines():
            if raw.startswith("+++ "):
                file = re.sub(r"^b/", "", raw[4:].split("\t")[0].strip())
                continue
            if raw.startswith("--- "):
                continue
            hunk = re.match(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", raw)
            if hunk:
                number = int(hunk.group(1))
                continue
            if file is None or raw.startswith("\\"):
                continue
            if raw.startswith("+"):
                added.append((file, number, raw[1:]))
                number += 1
            elif raw.startswith(" ") or raw == "":
                number += 1
    return added


def one_bit_signals(text):
    """Names declared in a file, True where the declaration has no packed range."""
    widths = {}
    for match in re.finditer(r"^\s*(?:input|output|inout)?\s*(?:logic|wire|reg|bit)\s+(?:signed\s+)?"
                             r"((?:\[[^\]]*\]\s*)*)([A-Za-z_][\w\s,]*?)\s*[;,)]?\s*$", text, re.M):
        for name in re.split(r"\s*,\s*", match.group(2).strip()):
            if re.fullmatch(r"[A-Za-z_]\w*", name):
                widths[name] = not match.group(1).strip()
    return widths


def strip_comment(text):
    return re.sub(r"\s*//.*$", "", text).strip()


def classify(text, source_lines, number):
    """The form of an added line and the spans of it to mutate, or None for a line without logic."""
    line = strip_comment(text)
    if not line:
        return None
    if re.match(r"^(input|output|inout|logic|wire|reg|bit|int|integer|localparam|parameter|typedef|genvar)\b", line):
        return None
    if re.match(r"^[.()]", line) or line in (");", ")"):
        return None
    if re.match(r"^(always_ff|always_comb|always_latch|always|initial|module|endmodule|endcase|endgenerate|"
                r"function|endfunction|task|endtask)\b", line):
        return None
    if re.fullmatch(r"(end\s+else\s+)?begin(\s*:\s*\w+)?|end(\s*:\s*\w+)?|else(\s+begin)?|end\s+else(\s+begin)?", line):
        return None

    offset = text.index(line)
    match = re.fullmatch(r"assign\s+([\w\[\]:]+)\s*=\s*(.+);", line)
    if match:
        return {"form": "assignment", "lhs": match.group(1),
                "spans": [(offset + match.start(2), offset + match.end(2), "expression")]}
    match = re.fullmatch(r"(?:end\s+else\s+)?if\s*\((.+)\)(\s*begin)?", line)
    if match:
        reset = bool(RESET_CONDITION.search(line))
        return {"form": "reset condition" if reset else "condition", "lhs": None,
                "spans": [(offset + match.start(1), offset + match.end(1), "condition")]}
    match = re.fullmatch(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*\d+\s*;\s*\w+\s*<\s*(\d+)\s*;.*\)\s*begin(\s*:\s*\w+)?", line)
    if match:
        return {"form": "loop bound", "lhs": None,
                "spans": [(offset + match.start(2), offset + match.end(2), "bound")]}
    match = re.fullmatch(r"([^:?]+?):\s*([\w\[\]]+)\s*=\s*(.+);", line)
    if match and not line.startswith("default"):
        return {"form": "case item", "lhs": match.group(2),
                "spans": [(offset + match.start(1), offset + match.end(1), "label"),
                          (offset + match.start(3), offset + match.end(3), "operands")]}
    match = re.fullmatch(r"([\w\[\]:]+)\s*<?=\s*(.+);", line)
    if match:
        # An assignment under `if (!rst_n)` is a reset value
        reset = False
        for previous in reversed(source_lines[:number - 1]):
            previous = strip_comment(previous)
            if re.search(r"\bif\s*\(|\belse\b", previous):
                reset = bool(RESET_CONDITION.search(previous)) and not re.search(r"\belse\b", previous)
                break
        return {"form": "reset value" if reset else "assignment", "lhs": match.group(1),
                "spans": [(offset + match.start(2), offset + match.end(2), "expression")]}
    match = re.fullmatch(r"[-+&|^]\s*(.+?);?", line)
    if match:
        return {"form": "continuation", "lhs": None,
                "spans": [(offset + match.start(1), offset + match.end(1), "operands")]}
    raise ValueError(f"line {number}: no rule for '{line}'")


# Mutation rules

def lowered(value):
    return value - 1 if value > 0 else 1


def operands(region):
    """(start, end) of each plain operand in an expression: a name with an optional constant or part select."""
    found = []
    for match in re.finditer(r"[A-Za-z_]\w*", region):
        start, end = match.span()
        name = match.group()
        if name in KEYWORDS or (start > 0 and (region[start - 1] in "'.$" or region[start - 1].isalnum())):
            continue
        before = region[:start].rstrip()
        if before.endswith(("!", "~")):
            continue
        select = re.match(r"\[[^\]]*\]", region[end:])
        if select:
            end += select.end()
        after = region[end:].lstrip()
        if after.startswith(("'", "(")) or region[end:end + 1] == "[":
            continue
        # Operands of a comparison are left to the constant rules
        if re.match(r"(==|!=|<=|>=|<|>)", after) or re.search(r"(==|!=|<=|>=|<|>)$", before):
            continue
        found.append((start, end))
    return found


def region_mutants(region, kind_of_span, one_bit, reset):
    """Mutated texts of one span of a line, each with its kind."""
    results = []

    # Inverted operands
    if kind_of_span in ("expression", "condition", "operands"):
        for match in re.finditer(r"!(?!=)\s*(?=[A-Za-z_(])", region):
            results.append((region[:match.start()] + region[match.end():],
                            "reset inverted" if reset and kind_of_span == "condition" else "invert"))
        for start, end in operands(region):
            results.append((region[:start] + "!" + region[start:], "invert"))

    # Operators
    for match in re.finditer(r"&&|\|\|", region):
        swapped = "||" if match.group() == "&&" else "&&"
        results.append((region[:match.start()] + swapped + region[match.end():], "operator"))
    for match in re.finditer(r"(?<![&|])[&|](?![&|=])", region):
        swapped = "|" if match.group() == "&" else "&"
        results.append((region[:match.start()] + swapped + region[match.end():], "operator"))

    # Constants and indices
    for match in re.finditer(r"(\d+)'([bdhBDH])([0-9a-fA-F_]+)", region):
        width, base, digits = match.group(1), match.group(2).lower(), match.group(3).replace("_", "")
        radix = {"b": 2, "d": 10, "h": 16}[base]
        value = lowered(int(digits, radix))
        if value >= 1 << int(width):
            continue
        text = {"b": format(value, "b"), "d": str(value), "h": format(value, "x")}[base]
        results.append((region[:match.start()] + f"{width}'{match.group(2)}{text}" + region[match.end():],
                        "reset value" if reset and kind_of_span == "expression" else "constant"))
    for match in re.finditer(r"\[(\d+)\]", region):
        results.append((region[:match.start(1)] + str(lowered(int(match.group(1)))) + region[match.end(1):],
                        "index"))
    if kind_of_span == "bound":
        results.append((str(lowered(int(region))), "constant"))

    # Stuck values
    if kind_of_span == "condition":
        results.append(("1'b0", "reset lost" if reset else "stuck-at-0"))
        results.append(("1'b1", "stuck-at-1"))
    elif kind_of_span == "expression" and one_bit:
        results.append(("1'b0", "stuck-at-0"))
        results.append(("1'b1", "stuck-at-1"))
    elif kind_of_span == "operands":
        for start, end in operands(region):
            if one_bit(region[start:end]):
                for value in ("0", "1"):
                    results.append((region[:start] + f"1'b{value}" + region[end:], f"stuck-at-{value}"))
    return results


def generate(patches, sources):
    """The mutants of every added line with logic, in patch order."""
    mutants = []
    texts = {}
    for file, number, text in added_lines(patches):
        path = sources / file
        if file not in texts:
            if not path.is_file():
                raise ValueError(f"{file}: not in {sources}")
            texts[file] = path.read_text().splitlines()
        lines = texts[file]
        if number > len(lines) or lines[number - 1] != text:
            raise ValueError(f"{file}:{number}: the patch's line does not match the sources")
        form = classify(text, lines, number)
        if form is None:
            continue
        widths = one_bit_signals("\n".join(lines))
        lhs = form["lhs"]
        lhs_one_bit = bool(lhs) and "[" not in lhs and widths.get(lhs, False)
        reset = form["form"] in ("reset condition", "reset value")

        def one_bit(operand):
            return widths.get(operand, False) or bool(re.fullmatch(r"\w+\[\d+\]", operand))

        seen = {text.strip()}
        for start, end, span_kind in form["spans"]:
            for mutated_region, kind in region_mutants(text[start:end], span_kind,
                                                       lhs_one_bit if span_kind == "expression" else one_bit,
                                                       reset):
                mutated = text[:start] + mutated_region + text[end:]
                if mutated.strip() in seen:
                    continue
                seen.add(mutated.strip())
                mutants.append(Mutant(len(mutants) + 1, file, number, text.strip(), mutated.strip(), kind))
        if len(seen) == 1:
            raise ValueError(f"{file}:{number}: no mutant for '{text.strip()}'")
    return mutants


def planted(mutants, sources, patches):
    """A mutant that changes nothing: the first added assignment with its expression in parentheses."""
    for file, number, text in added_lines(patches):
        match = re.fullmatch(r"(\s*assign\s+[\w\[\]:]+\s*=\s*)(.+);", text)
        if match:
            return Mutant(len(mutants) + 1, file, number, text.strip(),
                          f"{match.group(1)}({match.group(2)});".strip(), "planted")
    raise ValueError("no added assignment to plant on")


def apply(mutant, root):
    path = root / mutant.file
    lines = path.read_text().splitlines(keepends=True)
    line = lines[mutant.line - 1]
    if line.count(mutant.original) != 1:
        raise ValueError(f"mutant {mutant.number}: '{mutant.original}' is found "
                         f"{line.count(mutant.original)} times on {mutant.file}:{mutant.line}")
    lines[mutant.line - 1] = line.replace(mutant.original, mutant.mutated)
    path.write_text("".join(lines))


# Bench folders and runs

def private_sources(sources, folder):
    """A copy of the sources whose design.json lists its RTL as rtl/NAME for run_bench.sh's RTL_DIR."""
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(sources, folder, ignore=shutil.ignore_patterns("*.dat"))
    design_file = folder / "design.json"
    design = json.loads(design_file.read_text())
    files = []
    for path in design["files"]:
        name = Path(path).name
        if not (folder / "rtl" / name).is_file():
            raise ValueError(f"{path}: not among the sources' RTL")
        files.append(f"rtl/{name}")
    design["files"] = files
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    return folder


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9_=,.-]", "_", re.sub(r" \+", ",", plusargs.lstrip("+")))


def judge(log, returncode, timed_out):
    """None for a passing run, else the reason it failed."""
    text = log.read_text(errors="replace") if log.is_file() else ""
    if timed_out:
        return "time-out"
    verdicts = VERDICT.findall(text)
    if "FAIL" in verdicts:
        error = ERROR_LINE.search(text)
        return "BENCH FAIL" + (f": {error.group(0).strip()[:160]}" if error else "")
    error = ERROR_LINE.search(text)
    if error:
        return error.group(0).strip()[:160]
    if returncode != 0:
        return f"exit status {returncode}"
    if not verdicts:
        return "no verdict"
    return None


def stop(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass


def execute(command, log, cwd, env, limit, cancel=None):
    """Runs a command in its own process group; returns (status, timed out, cancelled)."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        deadline = time.monotonic() + limit if limit else None
        while True:
            try:
                status = process.wait(timeout=0.5)
                return status, False, False
            except subprocess.TimeoutExpired:
                if deadline and time.monotonic() > deadline:
                    stop(process)
                    process.wait()
                    return None, True, False
                if cancel is not None and cancel():
                    stop(process)
                    process.wait()
                    return None, False, True


class Slots:
    """Thread slots granted in order of priority, so that started mutants finish first."""

    def __init__(self, count):
        self.free = count
        self.waiting = []
        self.order = itertools.count()
        self.lock = threading.Lock()

    def acquire(self, count, priority):
        event = threading.Event()
        with self.lock:
            heapq.heappush(self.waiting, (priority, next(self.order), count, event))
            self.grant()
        event.wait()

    def release(self, count):
        with self.lock:
            self.free += count
            self.grant()

    def grant(self):
        while self.waiting and self.waiting[0][2] <= self.free:
            _, _, count, event = heapq.heappop(self.waiting)
            self.free -= count
            event.set()


class Bench:
    def __init__(self, sources, build, runs, period, optimized, slots):
        self.sources = sources
        self.build = build
        self.runs = runs
        self.period = period
        self.optimized = optimized
        self.slots = slots
        self.build_limit = None
        self.run_limits = [None] * len(runs)

    def evaluate(self, name, mutant, priority, keep=False):
        """Builds one variant and runs the bench; returns per-run results and the build's seconds."""
        folder = self.build / name
        if folder.exists():
            shutil.rmtree(folder)
        logs = folder / "logs"
        logs.mkdir(parents=True)
        root = private_sources(self.sources, folder / "src")
        if mutant is not None:
            apply(mutant, root)
        bench = folder / "bench"
        env = dict(os.environ, BENCH_BUILD=str(bench), PERIOD_NS=self.period, SKIP_BUILD="0",
                   RTL_DIR=str(root / "rtl"), MAKEFLAGS="" if self.optimized else UNOPTIMIZED)
        results = [None] * len(self.runs)

        # Build, with the first run as the build script makes it
        # run_bench.sh runs its first run in the same call, so that run's
        # log comes from the bench folder and its limit adds to the build's.
        self.slots.acquire(2, priority + (0,))
        start = time.monotonic()
        try:
            limit = self.build_limit + self.run_limits[0] if self.build_limit else None
            status, timed_out, _ = execute([str(root / "tb" / "run_bench.sh"), self.runs[0]],
                                           logs / "build.log", root, env, limit)
        finally:
            self.slots.release(2)
        build_seconds = time.monotonic() - start
        binary = bench / "Vhib_tb"
        if not binary.is_file():
            raise RuntimeError(f"{name}: the bench did not build; see {logs / 'build.log'}")
        first_log = bench / f"{run_name(self.runs[0])}.log"
        if first_log.is_file():
            shutil.copy(first_log, logs / "run_01.log")
        reported = re.search(r"^\S+\s+([\d.]+) s\s", (logs / "build.log").read_text(), re.M)
        seconds = float(reported.group(1)) if reported else build_seconds
        results[0] = {"reason": judge(logs / "run_01.log", 0 if status is not None else -1, timed_out),
                      "seconds": seconds}
        if results[0]["reason"] is not None and not keep:
            self.tidy(folder)
            return results, build_seconds

        # Other runs, stopping those after the first that fails
        first_failure = [len(self.runs)]
        lock = threading.Lock()

        def one(index):
            if index > first_failure[0]:
                return
            self.slots.acquire(1, priority + (index,))
            try:
                if index > first_failure[0]:
                    return
                log = logs / f"run_{index + 1:02d}.log"
                begin = time.monotonic()
                status, timed_out, cancelled = execute(
                    [str(binary), *self.runs[index].split(), f"+period_ns={self.period}"], log, root, env,
                    self.run_limits[index], cancel=lambda: index > first_failure[0])
                if cancelled:
                    return
                reason = judge(log, status, timed_out)
                results[index] = {"reason": reason, "seconds": time.monotonic() - begin}
                if reason is not None and not keep:
                    with lock:
                        first_failure[0] = min(first_failure[0], index)
            finally:
                self.slots.release(1)

        threads = [threading.Thread(target=one, args=(index,)) for index in range(1, len(self.runs))]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        self.tidy(folder)
        return results, build_seconds

    @staticmethod
    def tidy(folder):
        # The bench's objects take about 200 MB for each variant
        shutil.rmtree(folder / "bench", ignore_errors=True)
        shutil.rmtree(folder / "src" / "tb", ignore_errors=True)
        shutil.rmtree(folder / "src" / "tests", ignore_errors=True)


# Survivors file

def read_survivors(path):
    if path is None:
        return {}
    if not path.is_file():
        raise ValueError(f"{path}: does not exist")
    listed = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != SURVIVOR_HEADER:
        raise ValueError(f"{path}: the first line must be the header {' '.join(SURVIVOR_HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[1].isdigit() or not fields[3].strip():
            raise ValueError(f"{path}:{number}: not file, line, mutated text and a reason")
        listed[(fields[0], int(fields[1]), fields[2].strip())] = fields[3].strip()
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", action="append", required=True, type=Path, help="RTL patch (repeatable)")
    parser.add_argument("--sources", required=True, type=Path, help="the patched sources folder")
    parser.add_argument("--build", required=True, type=Path, help="folder for the mutants' copies and benches")
    parser.add_argument("--period", default="7.692", help="core clock period in ns")
    parser.add_argument("--jobs", type=int, default=4, help="threads: a build takes two, a run one")
    parser.add_argument("--survivors", type=Path, help="TSV of known survivors with their reasons")
    parser.add_argument("--timeout-factor", type=float, default=5.0,
                        help="limit of each run and build as a multiple of the baseline's")
    parser.add_argument("--optimized", action="store_true", help="build with the C++ compiler's optimisation")
    parser.add_argument("--plant", action="store_true", help="add a mutant that changes nothing")
    parser.add_argument("--mutants", help="comma-separated mutant numbers, or 'planted', to run (default: all)")
    parser.add_argument("--list", action="store_true", help="print the table of mutants and stop")
    parser.add_argument("--out", type=Path, help="TSV of the verdicts (default: BUILD/mutants.tsv)")
    args = parser.parse_args()

    sources = args.sources.resolve()
    build = args.build.resolve()
    patches = [patch.resolve() for patch in args.patch]
    out = (args.out or build / "mutants.tsv").resolve()
    try:
        mutants = generate(patches, sources)
        if args.plant:
            mutants.append(planted(mutants, sources, patches))
        listed = read_survivors(args.survivors)
    except (ValueError, OSError) as error:
        print(f"ECO-MUTANTS FAIL: {error}")
        return 1

    # Table
    lines_with_logic = sorted({(m.file, m.line) for m in mutants if m.kind != "planted"})
    print(f"{len(mutants)} mutants on {len(lines_with_logic)} added lines with logic")
    for mutant in mutants:
        print(f"{mutant.number:>3}  {mutant.file}:{mutant.line:<4} {mutant.kind:<14} "
              f"{mutant.original}  ->  {mutant.mutated}")
    if args.list:
        return 0
    if args.mutants:
        chosen = {word.strip() for word in args.mutants.split(",")}
        mutants = [mutant for mutant in mutants
                   if str(mutant.number) in chosen or (mutant.kind == "planted" and "planted" in chosen)]
        if not mutants:
            print("ECO-MUTANTS FAIL: --mutants selects none")
            return 1

    runs_file = sources / "tb" / "runs.txt"
    if not runs_file.is_file() or not (sources / "tb" / "run_bench.sh").is_file():
        print(f"ECO-MUTANTS FAIL: {sources} has no tb/runs.txt or tb/run_bench.sh")
        return 1
    runs = [line.strip() for line in runs_file.read_text().splitlines() if line.strip()]
    build.mkdir(parents=True, exist_ok=True)
    slots = Slots(args.jobs)
    bench = Bench(sources, build, runs, args.period, args.optimized, slots)
    started = time.monotonic()

    # Baseline
    try:
        baseline, build_seconds = bench.evaluate("baseline", None, (0,), keep=True)
    except (RuntimeError, ValueError) as error:
        print(f"ECO-MUTANTS FAIL: baseline: {error}")
        return 1
    failed = [(runs[index], result["reason"]) for index, result in enumerate(baseline)
              if result is None or result["reason"] is not None]
    for index, result in enumerate(baseline):
        print(f"baseline {runs[index]:<60} {result['seconds']:7.1f} s  "
              f"{'pass' if result['reason'] is None else result['reason']}")
    print(f"baseline build {build_seconds:.1f} s")
    if failed:
        for run, reason in failed:
            print(f"FAIL baseline {run}: {reason}")
        print("ECO-MUTANTS FAIL: the unmutated bench does not pass")
        return 1
    bench.build_limit = args.timeout_factor * build_seconds
    bench.run_limits = [args.timeout_factor * result["seconds"] for result in baseline]

    # Mutants, at most as many in flight as there are slots
    verdicts = {}
    problems = []
    gate = threading.Semaphore(max(1, args.jobs))

    def one(mutant):
        with gate:
            begin = time.monotonic()
            try:
                results, _ = bench.evaluate(f"m{mutant.number:03d}", mutant, (mutant.number,))
            except (RuntimeError, ValueError) as error:
                problems.append(str(error))
                verdicts[mutant.number] = ("error", "", str(error), time.monotonic() - begin)
                return
            caught = [(index, result) for index, result in enumerate(results)
                      if result is not None and result["reason"] is not None]
            if caught:
                index, result = caught[0]
                verdicts[mutant.number] = ("caught", runs[index], result["reason"], time.monotonic() - begin)
            elif any(result is None for result in results):
                problems.append(f"mutant {mutant.number}: a run gave no result")
                verdicts[mutant.number] = ("error", "", "a run gave no result", time.monotonic() - begin)
            else:
                verdicts[mutant.number] = ("survived", "", "", time.monotonic() - begin)
            print(f"mutant {mutant.number:>3} {verdicts[mutant.number][0]:<8} "
                  f"{verdicts[mutant.number][1]:<40} {verdicts[mutant.number][3]:6.0f} s", flush=True)

    threads = [threading.Thread(target=one, args=(mutant,)) for mutant in mutants]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # Verdicts
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["mutant", "file", "line", "kind", "original", "mutated", "verdict", "caught_by", "detail"])
        for mutant in mutants:
            verdict, run, detail, _ = verdicts[mutant.number]
            writer.writerow([mutant.number, mutant.file, mutant.line, mutant.kind, mutant.original,
                             mutant.mutated, verdict, run, detail])

    failures = list(problems)
    numbers = {(m.file, m.line, m.mutated): m for m in mutants}
    for mutant in mutants:
        key = (mutant.file, mutant.line, mutant.mutated)
        verdict = verdicts[mutant.number][0]
        if verdict == "survived" and key not in listed:
            failures.append(f"mutant {mutant.number} survived: {mutant.file}:{mutant.line} "
                            f"{mutant.original} -> {mutant.mutated}")
        if verdict == "caught" and key in listed:
            failures.append(f"mutant {mutant.number} is listed as a survivor but was caught "
                            f"by {verdicts[mutant.number][1]}")
    all_keys = {(m.file, m.line, m.mutated) for m in generate(patches, sources)}
    for key in listed:
        if key not in all_keys:
            failures.append(f"listed survivor {key[0]}:{key[1]} '{key[2]}' matches no mutant")
        elif key in numbers and verdicts[numbers[key].number][0] == "survived":
            print(f"listed survivor: mutant {numbers[key].number}: {listed[key]}")

    caught = sum(1 for verdict in verdicts.values() if verdict[0] == "caught")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"verdicts in {out}; wall time {time.monotonic() - started:.0f} s")
    print(f"ECO-MUTANTS {'FAIL' if failures else 'PASS'}: caught {caught} of {len(mutants)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

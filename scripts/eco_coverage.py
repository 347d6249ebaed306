#!/usr/bin/env python3
"""Line and branch coverage of the RTL files that an ECO's patch touches, and of each line it adds."""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_mutants import (UNOPTIMIZED, added_lines, classify, execute, judge, private_sources,  # noqa: E402
                         run_name, strip_comment)

UNREACHED_HEADER = ["file", "line", "reason"]
POINT = re.compile(r"^C '(.*)' (\d+)$")
TAKEN = ("if", "elsif")


def read_points(path):
    """Coverage points of a Verilator data file as (file, line, type, comment, column, count)."""
    points = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        match = POINT.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: not a coverage point")
        keys = {}
        for item in match.group(1).split("\x01"):
            if item:
                key, _, value = item.partition("\x02")
                keys[key] = value
        if not {"f", "l", "page"} <= keys.keys() or not keys["l"].isdigit():
            raise ValueError(f"{path}:{number}: a point without file, line or page")
        points.append((keys["f"], int(keys["l"]), keys["page"].split("/")[0], keys.get("o", ""),
                       keys.get("n", ""), int(match.group(2))))
    return points


def read_unreached(path):
    if path is None:
        return {}
    if not path.is_file():
        raise ValueError(f"{path}: does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != UNREACHED_HEADER:
        raise ValueError(f"{path}: the first line must be the header {' '.join(UNREACHED_HEADER)}")
    listed = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].strip():
            raise ValueError(f"{path}:{number}: not file, line and a reason")
        listed[(fields[0], int(fields[1]))] = fields[2].strip()
    return listed


def toggled(toggles, name, select):
    """True when a bit of the signal in the select went both ways; None when it has no toggle points."""
    bits = toggles.get(name)
    if not bits:
        return None
    wanted = list(bits)
    constant = re.fullmatch(r"\[(\d+)\]", select or "")
    part = re.fullmatch(r"\[(\d+):(\d+)\]", select or "")
    if constant:
        wanted = [f"[{constant.group(1)}]"]
    elif part:
        low, high = sorted((int(part.group(1)), int(part.group(2))))
        wanted = [f"[{bit}]" for bit in range(low, high + 1)]
    return any(bits.get(bit, {}).get("0->1", 0) > 0 and bits.get(bit, {}).get("1->0", 0) > 0 for bit in wanted)


def named_signals(text, toggles):
    """Signals named on a line, each with its select, among those that have toggle points."""
    found = []
    for match in re.finditer(r"(?<!['\w.$])([A-Za-z_]\w*)(\[[^\]]*\])?", text):
        if match.group(1) in toggles:
            found.append((match.group(1), match.group(2) or ""))
    return found


def evidence(file, number, lines, points, toggles):
    """(reached, how) for one added line: True, False, or None when nothing in the data speaks for it."""
    text = strip_comment(lines[number - 1])
    own = [point for point in points if point[1] == number and point[2] in ("v_line", "v_branch", "v_expr")]
    if own:
        hit = sum(1 for point in own if point[5] > 0)
        missed = sorted({point[3] for point in own if point[5] == 0})
        how = f"{hit} of {len(own)} points on the line hit"
        if missed and hit:
            how += f" (never: {'; '.join(missed)[:120]})"
        return hit > 0, how

    # A statement under an if counts by the if's taken branch
    previous = number - 2
    while previous >= 0 and not strip_comment(lines[previous]):
        previous -= 1
    if previous >= 0 and re.search(r"\b(if\s*\(.*\)|else)\s*begin$", strip_comment(lines[previous])):
        taken = [point for point in points if point[1] == previous + 1 and point[3] in TAKEN]
        if taken:
            count = sum(point[5] for point in taken)
            return count > 0, f"branch of line {previous + 1} taken {count} times"

    # A generate loop by the bits its body drives
    loop = re.fullmatch(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*(\d+)\s*;\s*\w+\s*<\s*(\d+)\s*;.*", text)
    if loop:
        body = strip_comment(lines[number]) if number < len(lines) else ""
        target = re.match(r"assign\s+(\w+)\s*\[\s*" + loop.group(1) + r"\s*\]", body)
        if not target or target.group(1) not in toggles:
            return None, "generate loop without a driven signal that has toggle points"
        bits = range(int(loop.group(2)), int(loop.group(3)))
        quiet = [bit for bit in bits if not toggled(toggles, target.group(1), f"[{bit}]")]
        return not quiet, (f"{target.group(1)}[{bits.start}:{bits.stop - 1}] toggled both ways" if not quiet
                           else f"{target.group(1)} bits {quiet} never toggled both ways")

    # A continuous assignment or a continuation by its signals' toggles
    signals = named_signals(text, toggles)
    if not signals:
        return None, "no coverage point and no signal with toggle points"
    quiet = [f"{name}{select}" for name, select in signals if not toggled(toggles, name, select)]
    if quiet:
        return False, f"never toggled both ways: {', '.join(quiet)}"
    return True, "toggled both ways: " + ", ".join(f"{name}{select}" for name, select in signals)


def cover(sources, build, runs, args):
    """Builds the bench with coverage, runs every run and merges the data; returns a problem or None."""

    # Bench with coverage
    # run_bench.sh calls verilator from PATH, so a wrapper ahead of it adds
    # the coverage options and the script stays the one list of files.
    if build.exists():
        shutil.rmtree(build)
    data = build / "data"
    logs = build / "logs"
    data.mkdir(parents=True)
    logs.mkdir()
    root = private_sources(sources, build / "src")
    verilator = shutil.which("verilator")
    merger = shutil.which("verilator_coverage")
    if not verilator or not merger:
        return "verilator or verilator_coverage is not on PATH"
    wrapper = build / "wrapper" / "verilator"
    wrapper.parent.mkdir()
    wrapper.write_text(f'#!/bin/sh\nexec "{verilator}" --coverage "$@"\n')
    wrapper.chmod(0o755)
    bench = build / "bench"
    env = dict(os.environ, PATH=f"{wrapper.parent}:{os.environ['PATH']}", BENCH_BUILD=str(bench),
               PERIOD_NS=args.period, SKIP_BUILD="0", RTL_DIR=str(root / "rtl"),
               MAKEFLAGS="" if args.optimized else UNOPTIMIZED)
    first = f"{runs[0]} +verilator+coverage+file+{data / 'run_01.dat'}"
    _, timed_out, _ = execute([str(root / "tb" / "run_bench.sh"), first], logs / "build.log", root, env,
                              args.timeout)
    if not (bench / "Vhib_tb").is_file():
        return f"the bench did not build; see {logs / 'build.log'}"
    if (bench / f"{run_name(first)}.log").is_file():
        shutil.copy(bench / f"{run_name(first)}.log", logs / "run_01.log")
    outcomes = {0: judge(logs / "run_01.log", 0, timed_out)}

    def one(index):
        log = logs / f"run_{index + 1:02d}.log"
        command = [str(bench / "Vhib_tb"), *runs[index].split(), f"+period_ns={args.period}",
                   f"+verilator+coverage+file+{data / f'run_{index + 1:02d}.dat'}"]
        status, timed_out, _ = execute(command, log, root, env, args.timeout)
        return index, judge(log, status, timed_out)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for index, reason in pool.map(one, range(1, len(runs))):
            outcomes[index] = reason
    problems = []
    for index, run in enumerate(runs):
        dat = data / f"run_{index + 1:02d}.dat"
        if outcomes[index] is not None:
            problems.append(f"{run}: {outcomes[index]}")
        if not dat.is_file() or dat.stat().st_size == 0:
            problems.append(f"{run}: no coverage file {dat}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return "the coverage runs did not all pass and write their data"

    # Merged data, and annotated sources to read by eye
    merged = build / "merged.dat"
    result = subprocess.run([merger, "--write", str(merged), *sorted(str(p) for p in data.glob("*.dat"))],
                            capture_output=True, text=True)
    if result.returncode or not merged.is_file():
        return f"verilator_coverage could not merge the data\n{result.stdout}{result.stderr}"
    subprocess.run([merger, "--annotate", str(build / "annotated"), "--annotate-all", str(merged)],
                   capture_output=True, text=True)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", action="append", required=True, type=Path, help="RTL patch (repeatable)")
    parser.add_argument("--sources", required=True, type=Path, help="the patched sources folder")
    parser.add_argument("--build", required=True, type=Path, help="folder for the coverage bench and its data")
    parser.add_argument("--period", default="7.692", help="core clock period in ns")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3600.0, help="limit of each run in seconds")
    parser.add_argument("--unreached", type=Path, help="TSV of added lines known to be unreached, with reasons")
    parser.add_argument("--plant", action="append", default=[],
                        help="FILE:LINE taken as an added line (repeatable), to see the check fail")
    parser.add_argument("--optimized", action="store_true", help="build with the C++ compiler's optimisation")
    parser.add_argument("--report", type=Path, help="report file (default: BUILD/coverage.txt)")
    parser.add_argument("--from-data", action="store_true",
                        help="read the merged data that an earlier run left in --build, without building or running")
    args = parser.parse_args()

    sources = args.sources.resolve()
    build = args.build.resolve()
    patches = [patch.resolve() for patch in args.patch]
    report_path = (args.report or build / "coverage.txt").resolve()
    started = time.monotonic()

    def fail(message):
        print(f"ECO-COVERAGE FAIL: {message}")
        return 1

    # Added lines with logic, and every file a patch touches
    try:
        listed = read_unreached(args.unreached)
        files = []
        targets = []
        for file, number, text in added_lines(patches):
            if file not in files:
                files.append(file)
            source = (sources / file).read_text().splitlines()
            if number > len(source) or source[number - 1] != text:
                return fail(f"{file}:{number}: the patch's line does not match the sources")
            if classify(text, source, number) is not None:
                targets.append((file, number, "added"))
        for plant in args.plant:
            file, _, number = plant.rpartition(":")
            if not file or not number.isdigit():
                return fail(f"--plant {plant}: not FILE:LINE")
            if file not in files:
                files.append(file)
            targets.append((file, int(number), "planted"))
    except (ValueError, OSError) as error:
        return fail(str(error))
    runs_file = sources / "tb" / "runs.txt"
    if not runs_file.is_file() or not (sources / "tb" / "run_bench.sh").is_file():
        return fail(f"{sources} has no tb/runs.txt or tb/run_bench.sh")
    runs = [line.strip() for line in runs_file.read_text().splitlines() if line.strip()]

    merged = build / "merged.dat"
    root = build / "src"
    if args.from_data:
        if not merged.is_file() or not root.is_dir():
            return fail(f"{build} holds no merged data and sources of an earlier run")
    else:
        problem = cover(sources, build, runs, args)
        if problem:
            return fail(problem)
    try:
        points = read_points(merged)
    except ValueError as error:
        return fail(str(error))

    # Points of the touched files, summed over instances
    by_file = {}
    toggles = {}
    for file in files:
        path = str(root / file)
        summed = defaultdict(int)
        for point in points:
            if point[0] == path:
                summed[point[1:5]] += point[5]
        by_file[file] = [key + (count,) for key, count in summed.items()]
        bits = defaultdict(lambda: defaultdict(dict))
        for line, kind, comment, _, count in by_file[file]:
            if kind != "v_toggle":
                continue
            match = re.fullmatch(r"([A-Za-z_]\w*)((?:\[\d+\])*):(0->1|1->0)", comment)
            if not match:
                return fail(f"{file}:{line}: toggle point '{comment}' not understood")
            bits[match.group(1)][match.group(2)][match.group(3)] = count
        toggles[file] = bits

    problems = []
    report = []
    report.append(f"Coverage of the files that {', '.join(p.name for p in patches)} touches, "
                  f"{len(runs)} runs at {args.period} ns")
    report.append("")
    report.append(f"{'file':<28} {'line':>14} {'branch':>14} {'expression':>14} {'toggle':>16}")
    for file in files:
        if not by_file[file]:
            problems.append(f"{file}: no coverage point in the data")
        cells = []
        for kind in ("v_line", "v_branch", "v_expr", "v_toggle"):
            chosen = [point for point in by_file[file] if point[1] == kind]
            hit = sum(1 for point in chosen if point[4] > 0)
            cells.append(f"{hit}/{len(chosen)} {100.0 * hit / len(chosen):5.1f}%" if chosen else "none")
        report.append(f"{file:<28} {cells[0]:>14} {cells[1]:>14} {cells[2]:>14} {cells[3]:>16}")
    report.append("")

    # Each added line
    reached_count = 0
    seen = set()
    for file, number, origin in targets:
        lines = (root / file).read_text().splitlines()
        key = (file, number)
        seen.add(key)
        if number < 1 or number > len(lines):
            reached, how = None, "beyond the end of the file"
            text = ""
        else:
            text = lines[number - 1].strip()
            file_points = [(file,) + point for point in by_file[file]]
            reached, how = evidence(file, number, lines, file_points, toggles[file])
        state = {True: "reached", False: "NOT REACHED", None: "UNDECIDED"}[reached]
        if reached:
            reached_count += 1
        report.append(f"{file}:{number:<4} {state:<11} {text}")
        report.append(f"{'':>8}{how}{' (planted)' if origin == 'planted' else ''}")
        if reached and key in listed:
            problems.append(f"{file}:{number} is listed as unreached but was reached")
        elif not reached and key not in listed:
            problems.append(f"{file}:{number} {state.lower()}: {how}")
        elif not reached:
            report.append(f"{'':>8}listed: {listed[key]}")
    for key in listed:
        if key not in seen:
            problems.append(f"listed line {key[0]}:{key[1]} is not an added line with logic")

    report.append("")
    for problem in problems:
        report.append(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    report.append(f"ECO-COVERAGE {verdict}: {reached_count} of {len(targets)} added lines reached")
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"report in {report_path}; wall time {time.monotonic() - started:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Runs the testbench over several core clock periods and seeds.

A run that prints no verdict or no digest, or crashes, fails the check.
"""
import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

DIGEST = re.compile(r"^stimulus digest ([0-9a-f]{16}) after (\d+) draws", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)", re.M)
PROBE = re.compile(r"^probe search S in \[(\d+), (\d+)\): first probe at try (\d+), (\d+) tries", re.M)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sources", required=True, type=Path, help="folder with tb/ and design.json")
    parser.add_argument("--build", required=True, type=Path, help="the bench's build folder")
    parser.add_argument("--periods", required=True, help="core clock periods in ns, comma-separated")
    parser.add_argument("--seeds", default="own",
                        help="comma-separated seeds; 'own' is the run's plusargs as listed, with no +seed")
    parser.add_argument("--runs", action="append", default=[],
                        help="plusargs of one run (repeatable); default: every line of the folder's tb/runs.txt")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--optimized", action="store_true",
                        help="build with the C++ optimisation that tb/run_bench.sh gives, for many short runs")
    parser.add_argument("--skip-build", action="store_true",
                        help="use the bench already built in --build (tb/run_bench.sh's SKIP_BUILD)")
    parser.add_argument("--require", action="append", choices=["pass", "digest"], default=[],
                        help="pass: every run ends in BENCH PASS; digest: the stimulus digest of a run "
                             "and seed is the same at every period")
    parser.add_argument("--digest-periods",
                        help="the periods whose digests must be equal (default: every period run)")
    parser.add_argument("--probe-cap", type=int,
                        help="fails unless this cap is at least ten times the most tries of any probe search")
    parser.add_argument("--out", required=True, type=Path, help="TSV of the runs")
    args = parser.parse_args()

    sources = args.sources.resolve()
    build = args.build.resolve()
    script = sources / "tb" / "run_bench.sh"
    if not script.is_file():
        sys.exit(f"bench_sweep: {script} does not exist")
    runs = args.runs
    if not runs:
        runs_file = sources / "tb" / "runs.txt"
        if not runs_file.is_file():
            sys.exit(f"bench_sweep: {runs_file} does not exist")
        runs = [line.strip() for line in runs_file.read_text().splitlines() if line.strip()]
    periods = [p.strip() for p in args.periods.split(",") if p.strip()]
    seeds = [s.strip() for s in args.seeds.split(",") if s.strip()]
    if not runs or not periods or not seeds:
        sys.exit("bench_sweep: no runs, periods or seeds")

    # Build once, with the folder's own script and the first run
    build.mkdir(parents=True, exist_ok=True)
    # The C++ compiler's optimisation is off unless asked for (Verilator's
    # OPT_* make variables): the bench then builds in two minutes instead of
    # a quarter of an hour, runs several times slower, and simulates the same
    env = dict(os.environ, BENCH_BUILD=str(build), PERIOD_NS=periods[0],
               SKIP_BUILD="1" if args.skip_build else "0",
               MAKEFLAGS="" if args.optimized else "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
    # From the caller's folder, as make calls it: an ECO's design.json names
    # its files from the project's root
    result = subprocess.run([str(script), runs[0]], env=env, capture_output=True, text=True)
    binary = build / "Vhib_tb"
    if not binary.is_file():
        sys.exit(f"bench_sweep: the bench did not build\n{result.stdout}{result.stderr}")

    searches = []
    jobs = [(run, period, seed) for run in runs for seed in seeds for period in periods]
    logs = build / "sweep"
    logs.mkdir(exist_ok=True)

    def one(job):
        run, period, seed = job
        plusargs = run.split() + ([] if seed == "own" else [f"+seed={seed}"])
        name = re.sub(r"[^A-Za-z0-9_=,.-]", "_", ",".join(a.lstrip("+") for a in plusargs))
        log = logs / f"{name},period_ns={period}.log"
        start = time.monotonic()
        with open(log, "w") as handle:
            subprocess.run([str(binary), *plusargs, f"+period_ns={period}"], cwd=sources,
                           stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start
        text = log.read_text(errors="replace")
        verdicts = VERDICT.findall(text)
        verdict = verdicts[-1] if verdicts else "none"
        digest = DIGEST.findall(text)
        probes = PROBE.findall(text)
        worst = max((int(p[2]) for p in probes), default=0)
        searches.extend((int(p[0]), int(p[1]), int(p[2])) for p in probes)
        first_error = next((line for line in text.splitlines() if line.startswith("ERROR")), "")
        return {"run": run, "seed": seed, "period_ns": period, "verdict": verdict,
                "digest": digest[-1][0] if digest else "none",
                "draws": digest[-1][1] if digest else "none",
                "probe_searches": len(probes), "probe_worst_first_try": worst,
                "seconds": f"{seconds:.1f}", "log": str(log), "first_error": first_error[:200]}

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(one, jobs))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)

    failures = []
    for row in rows:
        print(f"{row['run']:<60} seed {row['seed']:<5} {row['period_ns']:>6} ns  "
              f"{row['verdict']:<5} digest {row['digest']} ({row['draws']} draws)  {row['seconds']} s")
    if "pass" in args.require:
        for row in rows:
            if row["verdict"] != "PASS":
                failures.append(f"{row['run']} seed {row['seed']} at {row['period_ns']} ns: "
                                f"BENCH {row['verdict']} {row['first_error']}")
    digest_periods = periods
    if args.digest_periods:
        digest_periods = [p.strip() for p in args.digest_periods.split(",") if p.strip()]
        if not set(digest_periods) <= set(periods) or len(digest_periods) < 2:
            sys.exit("bench_sweep: --digest-periods must name two or more of --periods")
    if "digest" in args.require:
        for run in runs:
            for seed in seeds:
                group = [r for r in rows if r["run"] == run and r["seed"] == seed
                         and r["period_ns"] in digest_periods]
                digests = {r["period_ns"]: r["digest"] for r in group}
                if "none" in digests.values():
                    failures.append(f"{run} seed {seed}: no stimulus digest at "
                                    + ", ".join(p for p, d in digests.items() if d == "none"))
                elif len(set(digests.values())) != 1:
                    failures.append(f"{run} seed {seed}: stimulus digests differ: "
                                    + ", ".join(f"{d} at {p} ns" for p, d in digests.items()))
    if args.probe_cap is not None:
        if not searches:
            failures.append("no run printed a probe search")
        else:
            table = {}
            for low, high, first in searches:
                table.setdefault((low, high), []).append(first)
            with open(args.out.with_suffix(".probes.tsv"), "w") as handle:
                handle.write("s_low\ts_high\tsearches\tmean_first_try\tworst_first_try\n")
                for (low, high), tries in sorted(table.items()):
                    handle.write(f"{low}\t{high}\t{len(tries)}\t{sum(tries) / len(tries):.1f}\t{max(tries)}\n")
            (low, high), tries = max(table.items(), key=lambda item: max(item[1]))
            worst = max(tries)
            print(f"probe searches: {len(searches)} over {len(table)} ranges; most tries for a first probe "
                  f"{worst}, S in [{low}, {high}); cap {args.probe_cap} is {args.probe_cap / worst:.1f} times that")
            if args.probe_cap < 10 * worst:
                failures.append(f"probe search cap {args.probe_cap} is less than ten times {worst}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(rows)} runs, {len(failures)} failures; table in {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Draws each case of the wide-line space check's case file as a GDS and
holds the check's verdict and marker counts to the case's."""

import argparse
import os
import re
import shlex
import subprocess
import sys

import klayout.db as db

EXIT = {"pass": 0, "fail": 1, "error": 2}
NUMBERS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
           "TopMetal1": (126, 0), "TopMetal2": (134, 0)}


def read_cases(path):
    cases = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "case" and len(words) in (4, 5) and words[2] in EXIT:
            counts, says = {}, None
            if len(words) == 5 and words[2] == "error":
                says = words[4].replace("_", " ")
            elif len(words) == 5:
                counts = dict(item.split("=") for item in words[4].split(","))
            cases.append({"name": words[1], "verdict": words[2], "rules": words[3], "counts": counts, "says": says, "boxes": []})
        elif words[0] == "box" and len(words) == 6 and cases and words[1] in NUMBERS:
            cases[-1]["boxes"].append((words[1], [float(value) for value in words[2:]]))
        else:
            raise SystemExit(f"{path}:{number}: cannot read: {line.strip()}")
    if not cases:
        raise SystemExit(f"{path}: no cases")
    return cases


def draw(case, path):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(case["name"])
    for layer, (x0, y0, x1, y1) in case["boxes"]:
        cell.shapes(layout.layer(*NUMBERS[layer])).insert(db.DBox(x0, y0, x1, y1))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--check", required=True, help="the check's command line, without --gds, --cell and --rules")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    wrong = 0
    cases = read_cases(args.cases)
    for case in cases:
        gds = os.path.join(args.work, case["name"] + ".gds")
        draw(case, gds)
        run = subprocess.run(shlex.split(args.check) + ["--gds", gds, "--cell", case["name"], "--rules", case["rules"]],
                             capture_output=True, text=True)
        found = {match.group(1): match.group(2) for match in re.finditer(r"^(\S+) \(.*\): (\d+) markers", run.stdout, re.M)}
        problems = []
        if run.returncode != EXIT[case["verdict"]]:
            problems.append(f"exit {run.returncode}, not {EXIT[case['verdict']]}")
        for rule, count in case["counts"].items():
            if found.get(rule) != count:
                problems.append(f"{rule}: {found.get(rule, 'no')} markers, not {count}")
        if case["says"] and case["says"] not in run.stdout:
            problems.append(f"the output does not say '{case['says']}'")
        verdict = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else run.stderr.strip()[-200:]
        print(f"{'ok' if not problems else 'WRONG'} {case['name']} ({case['verdict']}): {verdict}" +
              (f"; {'; '.join(problems)}" if problems else ""))
        wrong += bool(problems)
    print(f"WIDE-SPACE-CASES {'FAIL' if wrong else 'PASS'}: {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())

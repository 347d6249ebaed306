"""Hand-off views against the sign-off runs of both levels."""

import argparse
import csv
import hashlib
import json
import os
import sys

LEVELS = ("hib_lane", "hib")
MODES = ("func", "shift", "mbist")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def views(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    return [f"{level}/{name}" for name in names]


# Hand-off files that sign-off read itself, by the path that its report
# gives them. Each level's files lie in the build folder of the released
# level: hib for release 1.0's top, hib_saturation for the ECO of release
# 1.1, and hib_lane_130 and hib_130 for the 130 MHz grade.
def signed_files(lane_build, top_build):
    signed = {
        "hib_lane/hib_lane.gds": f"{lane_build}/final.gds",
        "hib/hib.gds": f"{top_build}/final.gds",
        "hib_lane/hib_lane.lef": f"{lane_build}/views/hib_lane.lef",
    }
    signed.update({f"hib_lane/hib_lane_{corner}.lib": f"{lane_build}/views/hib_lane_{corner}.lib" for corner in CORNERS})
    return signed


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_tsv(path):
    with open(path) as stream:
        return dict(line.rstrip("\n").split("\t", 1) for line in stream if "\t" in line)


class Record:
    def __init__(self):
        self.lines = []
        self.failures = []

    def say(self, text=""):
        self.lines.append(text)
        print(text)

    def fail(self, text):
        self.failures.append(text)
        self.say(f"FAIL {text}")


def check_files(record, handoff, reports, lane_build, top_build):
    record.say("Files")
    sums = os.path.join(handoff, "SHA256SUMS")
    listed = {}
    for line in open(sums):
        value, name = line.split(None, 1)
        listed[os.path.normpath(name.strip())] = value
    for name, value in sorted(listed.items()):
        path = os.path.join(handoff, name)
        if not os.path.isfile(path):
            record.fail(f"{name} is listed in SHA256SUMS but missing")
        elif digest(path) != value:
            record.fail(f"{name} differs from its SHA256SUMS entry")
    for level in LEVELS:
        for name in views(level):
            if name not in listed:
                record.fail(f"{name} is missing from the hand-off")

    # Sign-off lists the files it read with their hashes. The GDS of both
    # levels and the lane's abstract and timing views must be those files.
    for name, signed in signed_files(lane_build, top_build).items():
        found = False
        for level, report in reports.items():
            for path, value in report["inputs"].items():
                if path.endswith("/" + signed):
                    found = True
                    same = listed.get(name) == value
                    record.say(f"  {name:38} {'same as' if same else 'DIFFERS from'} {path} in the {level} sign-off")
                    if not same:
                        record.fail(f"{name} is not the file that the {level} sign-off checked")
        if not found:
            record.fail(f"no sign-off run lists {signed}")


def check_timing(record, results, reports, margin, extraction_margin):
    record.say()
    record.say("Worst slack from the hand-off views in ps, each variant against sign-off's figure")
    record.say(f"  aligned: hand-off netlist and SDC, sign-off's SPEF and reference registers (margin {margin:.0f} ps)")
    record.say("  own SDC: the same with the SDC's own reference registers (reported)")
    record.say(f"  hand-off: hand-off SDC and SPEF, within {extraction_margin:.0f} ps of own SDC at the typical corner, or at every")
    record.say("  corner where the hand-off holds a SPEF for each")
    record.say(f"{'level':9} {'mode':5} {'corner':16} {'sign-off setup':>14} {'hold':>7} | {'aligned':>8} {'hold':>6} | "
               f"{'own SDC':>8} {'hold':>6} | {'hand-off':>8} {'hold':>6}")
    for level in LEVELS:
        figures = reports[level]["figures"]
        for mode in MODES:
            for corner in CORNERS:
                signed = [figures.get(f"{kind}_slack_{mode}_{corner}_ns") for kind in ("setup", "hold")]
                if None in signed:
                    record.fail(f"{level} sign-off has no slack for {mode} at {corner}")
                    continue
                rows = {}
                for variant in ("aligned", "signoff", "handoff"):
                    result = read_tsv(os.path.join(results, "timing", level, mode, corner, variant, "slack.tsv"))
                    if variant == "handoff":
                        per_corner = result["spef"].endswith(f".{corner}.spef")
                    rows[variant] = [1000 * (float(result[f"{kind}_ns"]) - value) for kind, value in zip(("setup", "hold"), signed)]
                    count = int(result["unannotated"].split("\t")[0])
                    if count:
                        record.fail(f"{level} {mode} {corner} ({variant}): {count} loaded nets without parasitics in {result['spef']}")
                record.say(f"{level:9} {mode:5} {corner:16} {1000 * signed[0]:14.1f} {1000 * signed[1]:7.1f} | "
                           + " | ".join(f"{rows[variant][0]:+8.1f} {rows[variant][1]:+6.1f}" for variant in ("aligned", "signoff", "handoff")))
                for side, name in ((0, "setup"), (1, "hold")):
                    if abs(rows["aligned"][side]) > margin:
                        record.fail(f"{level} {mode} {corner}: {name} slack with sign-off's SPEF and registers is {rows['aligned'][side]:+.1f} ps off sign-off")
                    between = rows["handoff"][side] - rows["signoff"][side]
                    if (per_corner or corner.startswith("typ")) and abs(between) > extraction_margin:
                        record.fail(f"{level} {mode} {corner}: {name} slack with the hand-off SPEF is {between:+.1f} ps off that with sign-off's")


def read_ports(path):
    with open(path) as stream:
        return {(row["port"], row["clock"]): row for row in csv.DictReader(stream, delimiter="\t")}


def check_ports(record, results, margin):
    record.say()
    record.say(f"Liberty port arcs against the routed level, model minus layout in ps (margin {margin:.0f} ps)")
    record.say(f"{'level':9} {'corner':16} {'arcs':>5} {'input setup':>18} {'input hold':>18} {'output max':>18} {'output min':>18}")
    for level in LEVELS:
        for corner in CORNERS:
            layout = read_ports(os.path.join(results, "ports", level, corner, "layout.tsv"))
            model = read_ports(os.path.join(results, "ports", level, corner, "model.tsv"))
            if not layout:
                record.fail(f"{level} {corner}: no port is timed")
            for key in sorted(set(layout) ^ set(model)):
                side = "layout" if key in layout else "model"
                record.fail(f"{level} {corner}: {key[0]} against {key[1]} is timed in the {side} only")
            spans = {}
            arcs = 0
            bounded = []
            for key in sorted(set(layout) & set(model)):
                for column, kind in (("setup_ns", "max"), ("hold_ns", "min")):
                    ours, theirs = layout[key][column], model[key][column]
                    if (ours == "none") != (theirs == "none"):
                        record.fail(f"{level} {corner}: {key[0]} has a {kind} check in one view only")
                        continue
                    if ours == "none":
                        continue
                    arcs += 1
                    difference = 1000 * (float(theirs) - float(ours))
                    if layout[key]["bounded"] == "1":
                        bounded.append(f"{key[0]} {kind} {difference:+.0f}")
                        continue
                    group = ("input " if layout[key]["direction"] == "input" else "output ") + \
                        ({"max": "setup", "min": "hold"}[kind] if layout[key]["direction"] == "input" else kind)
                    low, high = spans.get(group, (difference, difference))
                    spans[group] = (min(low, difference), max(high, difference))
                    if abs(difference) > margin:
                        record.fail(f"{level} {corner}: {key[0]} ({kind}) differs by {difference:+.1f} ps")
            cells = []
            for group in ("input setup", "input hold", "output max", "output min"):
                low, high = spans.get(group, (0.0, 0.0))
                cells.append(f"{low:+7.1f} to {high:+6.1f}")
            record.say(f"{level:9} {corner:16} {arcs:5} " + " ".join(f"{cell:>18}" for cell in cells))
            if bounded:
                record.say(f"  not judged, under set_max_delay: {', '.join(bounded)}")


def check_layouts(record, results):
    record.say()
    record.say("Abstracts against the GDS")
    for level in LEVELS:
        path = os.path.join(results, "layout", f"{level}.txt")
        verdict = [line for line in open(path) if line.startswith("HANDOFF-LAYOUT")]
        if len(verdict) != 1 or not verdict[0].startswith(f"HANDOFF-LAYOUT PASS {level}:"):
            record.fail(f"{level}: abstract check did not pass ({path})")
        else:
            record.say(f"  {verdict[0].strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True, action="append",
                        help="LEVEL=FOLDER, the sign-off run of each level")
    parser.add_argument("--results", required=True, help="folder of the timing, port and abstract results")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--top-build", required=True,
                        help="name of the released top's build folder, whose final.gds the top's sign-off read")
    parser.add_argument("--lane-build", default="hib_lane",
                        help="name of the released lane's build folder")
    parser.add_argument("--margin-ps", type=float, default=5.0)
    parser.add_argument("--extraction-margin-ps", type=float, default=10.0)
    parser.add_argument("--ports-margin-ps", type=float, default=10.0)
    args = parser.parse_args()

    record = Record()
    reports = {}
    try:
        runs = dict(entry.split("=", 1) for entry in args.signoff)
        for level in LEVELS:
            reports[level] = json.load(open(os.path.join(runs[level], "report.json")))
            record.say(f"{level} sign-off: {reports[level]['verdict']}")
        check_files(record, args.handoff, reports, args.lane_build, args.top_build)
        check_timing(record, args.results, reports, args.margin_ps, args.extraction_margin_ps)
        check_ports(record, args.results, args.ports_margin_ps)
        check_layouts(record, args.results)
    except (OSError, KeyError, ValueError) as error:
        record.fail(f"cannot compare: {error}")
    record.say()
    record.say(f"HANDOFF-CHECK {'FAIL' if record.failures else 'PASS'}: {len(record.failures)} faults")
    with open(args.summary, "w") as stream:
        stream.write("\n".join(record.lines) + "\n")
    sys.exit(1 if record.failures else 0)


if __name__ == "__main__":
    main()

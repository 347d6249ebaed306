#!/usr/bin/env python3
"""Worst slack of each class of paths in a sign-off run, for the run records."""

import argparse
import re
import sys
from pathlib import Path

# Classes by endpoint and startpoint, first match wins
CLASSES = {
    "hib": [
        ("bank read", r"u_bank\.read_data", r"u_sram\.u_macro/"),
        ("read-modify-write", r"u_bank\.", r"u_bank\.read_data"),
        ("event links in", r"", r"^evt\d_"),
        ("event links out", r"^evt\d_", r""),
        ("into the lanes", r"^u_lane\d/", r""),
        ("from the lanes", r"", r"^u_lane\d/"),
        ("readout in", r"", r"^ro_"),
        ("readout out", r"^ro_", r""),
        ("SRAM inputs", r"u_macro/", r""),
    ],
    "hib_lane": [
        ("table read", r"", r"u_table_\w\.u_sram\.u_macro/"),
        ("event link in", r"", r"^evt_"),
        ("request clock gate", r"u_regs\.u_request_gate", r""),
        ("TOF stage", r"^u_tof\.", r""),
        ("inner ports in", r"", r"^(inc_|csr_|mbist_)"),
        ("inner ports out", r"^(inc_|csr_|mbist_)", r""),
        ("table inputs", r"u_macro/", r""),
    ],
}


def classify(level, endpoint, startpoint):
    for name, end, start in CLASSES[level]:
        if (not end or re.search(end, endpoint)) and (not start or re.search(start, startpoint)):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CLASSES))
    parser.add_argument("run", type=Path, help="a sign-off run folder with timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    found = sorted((args.run / "timing" / args.mode).glob("*/sta.tsv"))
    if not found:
        sys.exit(f"{args.run}: no timing results of mode {args.mode}")
    for table in found:
        corner = table.parent.name
        worst = {}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"{table}: unread line: {line[:80]}")
            _, kind, check, _, value, endpoint, startpoint = fields
            if check not in ("setup", "hold"):
                continue
            key = (check, classify(args.level, endpoint, startpoint))
            slack = float(value)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, endpoint, startpoint)
        if not worst:
            sys.exit(f"{table}: no setup or hold slack")
        for (check, name), (slack, endpoint, startpoint) in sorted(worst.items()):
            print(f"{args.mode}\t{corner}\t{check}\t{name}\t{slack:.3f}\t{startpoint} -> {endpoint}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copies the sources, applies an ECO's patches and writes its design.json."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "model", "design.json")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("patches", nargs="+", type=Path)
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, args.out / name)
        else:
            shutil.copy2(source, args.out / name)

    # The model's tests read the committed vectors beside it
    shutil.copytree("tests/cases", args.out / "tests" / "cases")

    # A patch that does not apply exactly stops the build
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F", "0",
                                 "-d", str(args.out), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        if result.returncode:
            sys.exit(f"{patch}: does not apply\n{result.stdout}{result.stderr}")
        print(f"{patch}: applied")

    # Paths in the copy's design.json lead to the patched files, from the
    # project's root as sign-off reads them
    design_file = args.out / "design.json"
    design = json.loads(design_file.read_text())

    def moved(path):
        return str(args.out / path) if path.split("/")[0] in COPIED else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    design_file.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()

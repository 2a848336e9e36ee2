#!/usr/bin/env python3
"""Writes the design file of a patched copy of the sources.

usage: eco_design.py DESIGN.json COPY_DIR [--plusarg ARGS]...

The RTL, bench and model files that the design file names are taken from
COPY_DIR (the copy to which make applied the ECO's patches); every other entry
stays as it is. Each --plusarg adds one bench run. A file that the copy lacks
stops the script, so the copy can't silently fall back to the released file.
"""
import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("copy")
    parser.add_argument("--plusarg", action="append", default=[])
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if not path.startswith(COPIED):
            return path
        target = os.path.join(args.copy, path)
        if not os.path.isfile(target):
            sys.exit(f"eco_design: {target} is missing from the copy")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    bench = design.get("bench") or {}
    if "files" in bench:
        bench["files"] = [moved(path) for path in bench["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    for plusarg in args.plusarg:
        if plusarg in bench.get("plusargs", []):
            sys.exit(f"eco_design: bench run {plusarg!r} is already in {args.design}")
        bench.setdefault("plusargs", []).append(plusarg)
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()

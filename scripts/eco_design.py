#!/usr/bin/env python3
import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/")


# Design file of the patched copy: the RTL, bench and model files come from the
# copy, and a file that the copy lacks stops the script rather than falling
# back to the released one.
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

#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

CORNERS = "ss tt ff"


def fail(text):
    print(f"manifest: {text}")
    sys.exit(1)


def git(*words):
    try:
        return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(words)} failed: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The corners a view serves. There is one RC set in the kit, so one
# extraction serves every corner.
def corners(name):
    match = re.search(r"_(ss|tt|ff)\.lib$", name)
    if match:
        return match.group(1)
    if name.endswith(".spef"):
        return CORNERS
    return "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--run", default="unrecorded")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else f"modified ({len(changed)} paths)"

    files = []
    for root, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.join(root, name)
            files.append(os.path.relpath(path, args.folder))
    files = sorted(file for file in files if file != "manifest.txt")
    if not files:
        fail(f"no views in {args.folder}")

    bumps = os.path.join(args.folder, "rop_top", "rop_top.bumps.csv")
    try:
        with open(bumps, newline="") as handle:
            pads = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read the bump map: {error}")
    nets = {}
    for pad in pads:
        nets[pad["net"]] = nets.get(pad["net"], 0) + 1
    sizes = sorted({pad["pad_um"] for pad in pads})
    layers = sorted({pad["layer"] for pad in pads})

    with open(os.path.join(args.folder, "manifest.txt"), "w") as out:
        out.write("design    Marettimo-ROP, rop_slice and rop_top\n")
        out.write(f"commit    {commit}\n")
        out.write(f"tree      {tree}\n")
        out.write(f"run       {args.run}\n")
        out.write(f"corners   {CORNERS}, one Liberty file a corner, and one SPEF a level for all three, "
                  f"since the kit has one RC set\n")
        out.write(f"bumps     rop_top/rop_top.bumps.csv: {len(pads)} pads of {', '.join(sizes)} um on "
                  f"{', '.join(layers)} ({', '.join(f'{count} {net}' for net, count in nets.items())}), "
                  f"centres in um from the top's lower left corner\n")
        out.write("\n")
        out.write("file\tbytes\tsha256\tcorners\n")
        for file in files:
            path = os.path.join(args.folder, file)
            out.write(f"{file}\t{os.path.getsize(path)}\t{sha256(path)}\t{corners(file)}\n")
    print(f"manifest: {len(files)} views at {commit[:12]}, tree {tree}, run {args.run}")


if __name__ == "__main__":
    main()

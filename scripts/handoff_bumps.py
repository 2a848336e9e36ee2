#!/usr/bin/env python3
import argparse
import csv
import os
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_grid


def fail(text):
    print(f"bump map: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("sources")
    parser.add_argument("out")
    args = parser.parse_args()

    die_um, straps = bump_grid.read_def(args.def_file)
    try:
        with open(args.sources, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the sources in {args.sources}: {error}")

    # Pads against the sign-off sources
    rows = []
    for net in bump_grid.VOLTS:
        listed = {(layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, [])}
        fed = set()
        for x, y in bump_grid.bumps(die_um, straps, net):
            points = bump_grid.feed_points(straps, net, (x, y))
            fed.update((bump_grid.LAYER, px, py) for px, py in points)
            rows.append([net, f"{x:.3f}", f"{y:.3f}", f"{bump_grid.PAD_UM:g}", bump_grid.LAYER, len(points)])
        if listed != fed:
            fail(f"{args.sources} does not feed {net} at the pads of {args.def_file}: "
                 f"{len(listed - fed)} points off the pads, {len(fed - listed)} pad points missing")

    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["net", "x_um", "y_um", "pad_um", "layer", "feed_points"])
        writer.writerows(rows)
    counts = ", ".join(f"{sum(1 for row in rows if row[0] == net)} {net}" for net in bump_grid.VOLTS)
    print(f"bump map: {len(rows)} pads of {bump_grid.PAD_UM:g} um on {bump_grid.LAYER} ({counts})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Clock tree cell power in the worst square window of the layout, from a sign-off power run."""

import argparse
import csv
import re
import sys

from check_floorplan import read_def

CLOCK_CELL = re.compile(r"^(clkbuf_|clkload|clock_delay|cfg_clk_delay)")


def read_places(path):
    """Instance origins in microns, from a DEF."""
    places = {}
    for name, component in read_def(path)["components"].items():
        if component["place"] is not None:
            places[name.replace("\\", "")] = component["place"][:2]
    if not places:
        sys.exit(f"clock power window: no placed components in {path}")
    return places


def read_clock_power(path):
    cells = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if CLOCK_CELL.match(row["instance"]):
                cells[row["instance"].replace("\\", "")] = float(row["total_w"])
    if not cells:
        sys.exit(f"clock power window: no clock tree cells in {path}")
    return cells


def worst_window(points, size):
    """Largest sum of power in a size x size square. Some best square has its left edge on a point's
    x and its bottom edge on a point's y, so those are the only squares tried."""
    points = sorted(points)
    best = (0.0, 0.0, 0.0, 0)
    for left_index, (left, _, _) in enumerate(points):
        strip = []
        for x, y, power in points[left_index:]:
            if x > left + size:
                break
            strip.append((y, power))
        strip.sort()
        total = 0.0
        low = 0
        for high, (y, power) in enumerate(strip):
            total += power
            while strip[low][0] < y - size:
                total -= strip[low][1]
                low += 1
            if total > best[0]:
                best = (total, left, strip[low][0], high - low + 1)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--window", type=float, default=15.0, help="side of the square, um")
    args = parser.parse_args()

    places = read_places(args.layout)
    power = read_clock_power(args.instances)
    missing = sorted(name for name in power if name not in places)
    if missing:
        sys.exit(f"clock power window: {len(missing)} clock cells are not in the DEF, such as {missing[0]}")
    points = [(*places[name], watts) for name, watts in power.items()]
    total, left, bottom, count = worst_window(points, args.window)
    print(f"clock tree cells: {len(points)}, {sum(p for _, _, p in points) * 1e3:.2f} mW")
    print(f"worst {args.window:g} um window: {total * 1e3:.3f} mW in {count} clock tree cells, "
          f"x {left:.1f} to {left + args.window:.1f} um, y {bottom:.1f} to {bottom + args.window:.1f} um")


if __name__ == "__main__":
    main()

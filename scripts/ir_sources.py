#!/usr/bin/env python3
"""Feed points for the static IR-drop check, from the M9 straps of a DEF.

The chip feeds the block from a bump array over it. We take the array as square, at the pitch
given, with VDD and VSS bumps alternating like a checkerboard. A bump's pad joins every M9 strap of
its own net that lies under it, so each bump gives feed points on those straps, spaced along each
strap inside the pad's square. The result is printed as the [power] sources of signoff/smu.toml.
"""

import argparse
import re


def m9_straps(def_path):
    """{net: [(x, half width) of each vertical M9 strap, um]} and the die's top edge in um."""
    straps = {}
    net = None
    units = 1000.0
    die_top = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die_top = numbers[3] / units
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                stripe = re.search(
                    r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
                if stripe and net:
                    width, x0, _, x1, _ = stripe.groups()
                    if x1 in ("*", x0):
                        strap = (float(x0) / units, float(width) / units / 2)
                        straps.setdefault(net, set()).add(strap)
    if die_top is None or not straps:
        raise SystemExit(f"{def_path}: no die area or no vertical M9 straps")
    return {net: sorted(found) for net, found in straps.items()}, die_top


def pad_points(straps, x, y, pad, step):
    """Points on the straps that lie wholly under the pad centred at (x, y)."""
    points = []
    count = max(1, int(pad // step))
    for centre, half in straps:
        if abs(centre - x) + half <= pad / 2:
            for index in range(count):
                offset = (index - (count - 1) / 2) * step
                points.append((round(centre, 3), round(y + offset, 3)))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=16.0, help="width of a bump's pad in um")
    parser.add_argument("--step", type=float, default=3.2, help="spacing of points along a strap")
    args = parser.parse_args()

    straps, die_top = m9_straps(args.def_path)
    die_right = max(x for found in straps.values() for x, _ in found) + args.pitch / 2
    points = {"VDD": [], "VSS": []}
    rows = int(die_top // args.pitch)
    columns = int(die_right // args.pitch) + 1
    for row in range(rows):
        y = round(args.pitch / 2 + row * args.pitch, 3)
        for column in range(columns):
            x = args.pitch / 2 + column * args.pitch
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            found = pad_points(straps[net], x, y, args.pad, args.step)
            if not found:
                raise SystemExit(f"no {net} strap lies under the bump at ({x}, {y})")
            points[net].extend(found)

    for net in ("VDD", "VSS"):
        unique = sorted(set(points[net]))
        text = ", ".join(f'["M9", {x}, {y}]' for x, y in unique)
        print(f"sources.{net} = [{text}]")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Feed points for the static IR-drop check, from the M9 straps of a DEF.

The chip feeds the block from a bump array over it. We take the array as square, at the pitch
given, with VDD and VSS bumps alternating like a checkerboard, and put each bump's feed point on
the nearest M9 strap of its own net. The result is printed as the [power] sources of
signoff/smu.toml.
"""

import argparse
import re


def m9_straps(def_path):
    """{net: [x of each vertical M9 strap, um]} and the die's top edge in um."""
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
                stripe = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if stripe and net:
                    x0, y0, x1, y1 = (float(value) for value in stripe.groups())
                    if x0 == x1:
                        straps.setdefault(net, []).append(x0 / units)
    if die_top is None or not straps:
        raise SystemExit(f"{def_path}: no die area or no vertical M9 straps")
    return straps, die_top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch in um")
    args = parser.parse_args()

    straps, die_top = m9_straps(args.def_path)
    die_right = max(x for xs in straps.values() for x in xs) + args.pitch / 2
    points = {"VDD": [], "VSS": []}
    rows = int(die_top // args.pitch)
    columns = int(die_right // args.pitch) + 1
    for row in range(rows):
        y = round(args.pitch / 2 + row * args.pitch, 3)
        for column in range(columns):
            x = args.pitch / 2 + column * args.pitch
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            nearest = min(straps[net], key=lambda strap: abs(strap - x))
            points[net].append((round(nearest, 3), y))

    for net in ("VDD", "VSS"):
        unique = sorted(set(points[net]))
        text = ", ".join(f'["M9", {x}, {y}]' for x, y in unique)
        print(f"sources.{net} = [{text}]")


if __name__ == "__main__":
    main()

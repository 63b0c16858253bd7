#!/usr/bin/env python3
"""Hold the routed smu block to the layout targets that sign-off does not measure."""

import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import Problems, read_def, read_lefs, read_settings

# Targets of the specification (Budgets)
SLVT_SHARE_MAX = 28.0
LANE_DENSITY_MAX = 75.0
LANE_OVERFLOW_MAX = 0
DENSITY_BIN_UM = 5.4

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def logic_cells(design, macros):
    """Placed standard cells without fillers and taps: (name, master, centre x, centre y, area)."""
    cells = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise SystemExit(f"{component['master']} of {name} is in no LEF given")
        if master["class"].startswith("BLOCK") or PHYSICAL_ONLY.match(component["master"]):
            continue
        if component["place"] is None:
            raise SystemExit(f"{name} is not placed")
        x, y, orient, _ = component["place"]
        width, height = master["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        cells.append((name, component["master"], x + width / 2, y + height / 2, width * height))
    return cells


def check_slvt(problems, cells):
    slvt = sum(1 for _, master, _, _, _ in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    print(f"SLVT share {share:.1f}% of {len(cells)} cells (at most {SLVT_SHARE_MAX:.0f}%)")
    if share > SLVT_SHARE_MAX:
        problems.add("slvt", f"{share:.1f}% of the cells are SLVT")


def check_lane_density(problems, cells, pattern, region):
    """Peak cell density over the bins inside the region that hold a lane network cell, on four offset
    grids. Bins across the region's edge also hold the logic packed against the fence outside."""
    step = DENSITY_BIN_UM
    x0, y0, x1, y1 = region
    peak = (0.0, None)
    for shift_x, shift_y in ((0, 0), (step / 2, 0), (0, step / 2), (step / 2, step / 2)):
        filled = defaultdict(float)
        lanes = set()
        for name, _, x, y, area in cells:
            key = (int((x - x0 - shift_x) // step), int((y - y0 - shift_y) // step))
            filled[key] += area
            if pattern.match(name):
                lanes.add(key)
        for key in lanes:
            left, bottom = x0 + shift_x + key[0] * step, y0 + shift_y + key[1] * step
            if left < x0 or bottom < y0 or left + step > x1 or bottom + step > y1:
                continue
            density = 100.0 * filled[key] / (step * step)
            if density > peak[0]:
                peak = (density, (round(left, 2), round(bottom, 2)))
    if peak[1] is None:
        problems.add("lane density", "no lane network cell in a bin inside the region")
        return
    print(f"lane network peak density {peak[0]:.1f}% in {step} um bins at {peak[1]} "
          f"(at most {LANE_DENSITY_MAX:.0f}%)")
    if peak[0] > LANE_DENSITY_MAX:
        problems.add("lane density", f"{peak[0]:.1f}% in the bin at {peak[1]}")


def lane_box(cells, pattern):
    points = [(x, y) for name, _, x, y, _ in cells if pattern.match(name)]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def check_lane_overflow(problems, cells, pattern, report):
    """Global-route congestion markers that touch the lane network's bounding box."""
    try:
        text = open(report).read()
    except OSError as error:
        raise SystemExit(f"congestion report: {error}")
    entries = text.count("violation type:")
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if len(boxes) != entries:
        raise SystemExit(f"{report}: {entries} markers but {len(boxes)} boxes read")
    x0, y0, x1, y1 = lane_box(cells, pattern)
    inside = [tuple(float(value) for value in found) for found in boxes]
    inside = [box for box in inside if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0]
    print(f"global-route overflow: {len(inside)} of {entries} gcell markers in the lane network "
          f"({x0:.1f}, {y0:.1f}) - ({x1:.1f}, {y1:.1f}) (at most {LANE_OVERFLOW_MAX})")
    if len(inside) > LANE_OVERFLOW_MAX:
        first = inside[0]
        problems.add("lane overflow", f"{len(inside)} gcells over capacity, the first at ({first[0]}, {first[1]})")


def check_clock_slew(problems, sdc_paths):
    """Clock-pin slew is checked only where a constraint limits it; none of ours does."""
    for path in sdc_paths:
        if re.search(r"set_max_transition\b.*-clock_path", open(path).read()):
            problems.add("clock slew", f"{path} limits clock-path slew, which this script does not check yet")
    print("clock-path slew: no limit in " + ", ".join(sdc_paths))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--congestion", required=True,
                        help="global router's congestion report after repair (empty for none)")
    parser.add_argument("--sdc", action="append", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    pattern = re.compile(settings["lane_pattern"].replace(".", r"\.").replace("*", ".*"))
    design = read_def(args.routed)
    cells = logic_cells(design, read_lefs(args.lef))
    if settings["lane_region"] not in design["regions"]:
        raise SystemExit(f"{args.routed} has no region {settings['lane_region']}")
    problems = Problems()

    check_slvt(problems, cells)
    check_lane_density(problems, cells, pattern, design["regions"][settings["lane_region"]])
    check_lane_overflow(problems, cells, pattern, args.congestion)
    check_clock_slew(problems, args.sdc)

    failed = problems.report()
    print(f"targets check: {'FAIL' if failed else 'pass'} ({failed} problems)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

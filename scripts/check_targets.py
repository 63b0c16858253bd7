#!/usr/bin/env python3
"""Hold the routed smu block to the layout targets that sign-off does not measure."""

import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import (CORE_CLOCK, Netlist, Problems, read_def, read_lefs, read_settings, spare_clocks,
                             spare_parts)

# Targets of the specification (Budgets)
SLVT_SHARE_MAX = 28.0
LANE_DENSITY_MAX = 75.0
LANE_OVERFLOW_MAX = 0
DENSITY_BIN_UM = 5.4
SPARE_REACH_UM = 25.0

# Target of release 2.2
HOLD_BUFFERS_MAX = 3000

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF)")
SPARE_CLUSTER = re.compile(r"[a-z]\d+|fill\d+")
SHOWN = 3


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


def check_hold_buffers(problems, path):
    """Hold buffers of the ECO stage, from the total line of the hold buffer report."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"hold buffer report: {error}")
    totals = [line for line in lines if re.match(r"hold buffers:\s+total\b", line)]
    if len(totals) != 1:
        raise SystemExit(f"{path}: {len(totals)} lines 'hold buffers: total N', expected one")
    found = re.fullmatch(r"hold buffers:\s+total\s+(\d+)\s*", totals[0])
    if not found:
        raise SystemExit(f"{path}: no count in the line: {totals[0].strip()}")
    total = int(found.group(1))
    print(f"hold buffers: {total} in the ECO stage (at most {HOLD_BUFFERS_MAX})")
    if total > HOLD_BUFFERS_MAX:
        problems.add("hold buffers", f"{total} hold buffers, {total - HOLD_BUFFERS_MAX} over")


# Spare cells

def add_several(problems, rule, texts):
    for text in texts[:SHOWN]:
        problems.add(rule, text)
    if len(texts) > SHOWN:
        problems.add(rule, f"and {len(texts) - SHOWN} more of this kind")


def spare_mix(settings):
    """{type: (master, count)} of one cluster, from the flop row and the gate row."""
    words = (settings["spare_flop_row"] + " " + settings["spare_gate_row"]).split()
    if not words or len(words) % 3:
        raise SystemExit("the settings give no spare rows of type, master and count")
    return {kind: (master, int(count)) for kind, master, count in zip(words[0::3], words[1::3], words[2::3])}


def spare_clusters(problems, design, mix, units):
    """{cluster: {instance: (type, index)}} of every spare in the layout, by its name."""
    clusters = defaultdict(dict)
    strange = []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        parts = spare_parts(name)
        if parts is None or parts[1] not in mix:
            strange.append(f"{name} names no type of the mix")
            continue
        cluster, kind, index = parts
        if not SPARE_CLUSTER.fullmatch(cluster) and cluster not in units:
            strange.append(f"{name} is in {cluster}, which is no grid, unit or fill cluster")
        clusters[cluster][name] = (kind, index)
    add_several(problems, "spare names", strange)
    return clusters


def check_spare_cells(problems, design, clusters, mix):
    """Every cluster holds the mix, each spare on its type's master and FIXED."""
    short, masters, loose = [], [], []
    for cluster, members in sorted(clusters.items()):
        for kind, (master, count) in mix.items():
            indices = sorted(index for member_kind, index in members.values() if member_kind == kind)
            if indices != list(range(count)):
                held = " ".join(f"{kind}{index}" for index in indices) or f"no {kind}"
                wanted = " ".join(f"{kind}{index}" for index in range(count))
                short.append(f"cluster {cluster} holds {held}, the mix {wanted}")
        for name, (kind, _) in sorted(members.items()):
            component = design["components"][name]
            if component["master"] != mix[kind][0]:
                masters.append(f"{name} is a {component['master']}, not a {mix[kind][0]}")
            status = component["place"][3] if component["place"] else "unplaced"
            if status != "FIXED":
                loose.append(f"{name} is {status}")
    add_several(problems, "spare mix", short)
    add_several(problems, "spare master", masters)
    add_several(problems, "spare fixed", loose)


def read_used_spares(path):
    """{instance: {pin: net}} of the spares that a metal-only change uses, as its list gives them."""
    used = defaultdict(dict)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise SystemExit(f"{path}:{number}: expected instance, pin and net, got: {line.strip()}")
            used[words[0]][words[1]] = None if words[2] == "-" else words[2]
    return used


def check_used_spare(found, name, pins, nets, listed):
    """A used spare has exactly the connections that the change's list gives it (supplies aside)."""
    signals = {pin for pin, shape in pins.items() if shape["direction"] != "INOUT"}
    for pin in sorted(signals | set(listed)):
        if pin not in signals:
            found["used spare"].append(f"{name}: the list names pin {pin}, which its master lacks")
        elif pin not in listed:
            found["used spare"].append(f"{name}: pin {pin} is not in the list")
        elif nets[pin] != listed[pin]:
            found["used spare"].append(f"{name}: {pin} is on {nets[pin]}, the list gives {listed[pin]}")


def check_spare_wiring(problems, netlist, clusters, settings, used):
    """Tie cells on their cluster's nets, gates tied and open, flops on the chain, the clock gate closed.
    A spare that a metal-only change uses is held to that change's list instead."""
    tied_high = settings["spare_tied_high"].split()
    unit_clocks = spare_clocks(settings)
    found = defaultdict(list)
    names = {name for members in clusters.values() for name in members}
    for name in sorted(set(used) - names):
        found["used spare"].append(f"{name} is listed as used but is not a spare of the layout")
    for cluster, members in sorted(clusters.items()):
        high, low, gated = (f"spare_{cluster}_{suffix}" for suffix in ("high", "low", "clock"))
        for name, (kind, _) in sorted(members.items()):
            pins = netlist.master(name)["pins"]
            nets = {pin: netlist.pin_net.get((name, pin)) for pin in pins}
            if name in used:
                check_used_spare(found, name, pins, nets, used[name])
            elif kind == "tiehi" and nets.get("H") != high:
                found["spare tie"].append(f"{name} drives {nets.get('H')}, not {high}")
            elif kind == "tielo" and nets.get("L") != low:
                found["spare tie"].append(f"{name} drives {nets.get('L')}, not {low}")
            elif kind == "gate":
                clock = unit_clocks.get(cluster, CORE_CLOCK)
                source = netlist.clock_port(name)
                if source != clock:
                    found["spare clock gate"].append(f"{name}: CLK comes from {source}, not {clock}")
                if nets.get("ENA") != low:
                    found["spare clock gate"].append(f"{name}: ENA is on {nets.get('ENA')}, not {low}")
                if netlist.clock_port(name, "SE") != "scan_en":
                    found["spare clock gate"].append(f"{name}: SE does not come from scan_en")
                # The tree builder may buffer the gated clock, so the flops are looked for through repeaters
                flops = {(member, "CLK") for member, (member_kind, _) in members.items() if member_kind == "flop"}
                ends = netlist.fanout(nets["GCLK"]) if nets.get("GCLK") else []
                if nets.get("GCLK") != gated or sorted(ends) != sorted(flops):
                    reached = ", ".join(f"{inst}/{pin}" for inst, pin in sorted(ends)[:3]) or "nothing"
                    found["spare clock gate"].append(f"{name}: GCLK on {nets.get('GCLK')} reaches {reached}, "
                                                     f"not just the flops of cluster {cluster}")
            elif kind == "flop":
                if nets.get("D") != low:
                    found["spare flop"].append(f"{name}: D is on {nets.get('D')}, not {low}")
                # Only the next scan input, and that of another spare flop or a scan output: sign-off's
                # equivalence check cannot decide a spare flop that feeds a functional flop's scan input
                ends = netlist.fanout(nets["QN"]) if nets.get("QN") else []
                scan = [(inst, pin) for inst, pin in ends
                        if pin == "SI" and spare_parts(inst) or inst == "PIN" and pin.startswith("scan_out[")]
                if len(ends) != 1 or len(scan) != 1:
                    reached = ", ".join(f"{inst}/{pin}" for inst, pin in ends[:3]) or "nothing"
                    found["spare flop"].append(f"{name}: QN reaches {reached}, not just the next spare flop "
                                               "or a scan output")
            elif kind not in ("tiehi", "tielo"):
                tie = high if kind in tied_high else low
                for pin, shape in pins.items():
                    if shape["direction"] == "INPUT" and nets[pin] != tie:
                        found["spare gate"].append(f"{name}: {pin} is on {nets[pin]}, not {tie}")
                    if shape["direction"] == "OUTPUT" and len(netlist.net_pins.get(nets[pin], [])) > 1:
                        found["spare gate"].append(f"{name}: output {pin} is on {nets[pin]}")

        # The tie nets reach no other cell
        for own in (high, low):
            strangers = [f"{inst}/{pin}" for inst, pin in netlist.net_pins.get(own, []) if inst not in members]
            if strangers:
                found["spare nets"].append(f"{own} reaches {', '.join(strangers[:3])} outside cluster {cluster}")
    for rule, texts in found.items():
        add_several(problems, rule, texts)


def check_spare_reach(problems, cells, clusters):
    """Largest distance from a functional register to the nearest cluster centre."""
    places = {name: (x, y) for name, _, x, y, _ in cells}
    centres = {}
    for cluster, members in clusters.items():
        xs = [places[name][0] for name in members if name in places]
        ys = [places[name][1] for name in members if name in places]
        centres[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    worst = None
    for name, master, x, y, _ in cells:
        if not REGISTER.match(master) or spare_parts(name):
            continue
        distance, cluster = min((((x - cx) ** 2 + (y - cy) ** 2) ** 0.5, cluster)
                                for cluster, (cx, cy) in centres.items())
        if worst is None or distance > worst[0]:
            worst = (distance, name, cluster)
    if worst is None:
        problems.add("spare reach", "no functional register in the layout")
        return
    print(f"spare reach: {worst[0]:.1f} um from {worst[1]} to the centre of cluster {worst[2]} "
          f"(at most {SPARE_REACH_UM:.0f} um)")
    if worst[0] > SPARE_REACH_UM:
        problems.add("spare reach", f"{worst[1]} is {worst[0]:.1f} um from the nearest cluster centre ({worst[2]})")


def check_spares(problems, design, macros, cells, settings, used):
    mix = spare_mix(settings)
    units = spare_clocks(settings)
    clusters = spare_clusters(problems, design, mix, units)
    if not clusters:
        problems.add("spares", "the layout holds no spare cells")
        return

    # Count and area by type
    areas = {name: area for name, _, _, _, area in cells}
    total = sum(areas.values())
    counts, type_areas = defaultdict(int), defaultdict(float)
    for members in clusters.values():
        for name, (kind, _) in members.items():
            counts[kind] += 1
            type_areas[kind] += areas.get(name, 0.0)
    spare_area = sum(type_areas.values())
    groups = defaultdict(list)
    for cluster in sorted(clusters, key=lambda name: [int(part) if part.isdigit() else part
                                                      for part in re.split(r"(\d+)", name)]):
        groups["unit" if cluster in units else "fill" if cluster.startswith("fill") else "grid"].append(cluster)
    print(f"spares: {sum(counts.values())} cells in {len(clusters)} clusters, {spare_area:.1f} um^2 or "
          f"{100 * spare_area / total:.2f}% of the standard-cell area")
    for kind in mix:
        print(f"  {kind:6} {counts[kind]:5} cells {type_areas[kind]:8.2f} um^2")
    for group, names in groups.items():
        print(f"  {group} clusters ({len(names)}): {' '.join(names)}")

    check_spare_cells(problems, design, clusters, mix)
    check_spare_wiring(problems, Netlist(design, macros), clusters, settings, used)
    if used:
        print(f"spares: {len(used)} used by the metal-only change, each held to its list")
    check_spare_reach(problems, cells, clusters)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--congestion", required=True,
                        help="congestion report of the ECO stage's global route (empty for none)")
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--hold-buffers", required=True, help="hold buffer report of the ECO stage (hold_buffers.txt)")
    parser.add_argument("--used-spares", help="list of the spares that a metal-only change uses: instance, pin, net")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    pattern = re.compile(settings["lane_pattern"].replace(".", r"\.").replace("*", ".*"))
    design = read_def(args.routed)
    macros = read_lefs(args.lef)
    cells = logic_cells(design, macros)
    if settings["lane_region"] not in design["regions"]:
        raise SystemExit(f"{args.routed} has no region {settings['lane_region']}")
    problems = Problems()

    check_slvt(problems, cells)
    check_lane_density(problems, cells, pattern, design["regions"][settings["lane_region"]])
    check_lane_overflow(problems, cells, pattern, args.congestion)
    check_clock_slew(problems, args.sdc)
    check_hold_buffers(problems, args.hold_buffers)
    used = read_used_spares(args.used_spares) if args.used_spares else {}
    check_spares(problems, design, macros, cells, settings, used)

    failed = problems.report()
    print(f"targets check: {'FAIL' if failed else 'pass'} ({failed} problems)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

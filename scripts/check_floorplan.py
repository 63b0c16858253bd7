#!/usr/bin/env python3
"""Hold the placed smu block and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

ORIENT_MIRRORS_X = {"N": False, "FN": True, "S": True, "FS": False}
CLOCK_GATE_INPUT = "CLK"
PERM_REGION = "perm"
STACKS = ("u_stack0.u_macro", "u_stack1.u_macro")
TOLERANCE = 0.005
CORE_CLOCK = "core_clk"
SPARE_NAME = re.compile(r"spare_(\w+)_([a-z]+)(\d+)")


class Problems:
    def __init__(self):
        self.items = []

    def add(self, rule, text):
        self.items.append((rule, text))

    def report(self):
        for rule, text in self.items:
            print(f"FAIL {rule}: {text}")
        return len(self.items)


def read_settings(path):
    settings = {}
    lines = open(path)
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            # A braced list may run over several lines
            while value.startswith("{") and value.count("{") > value.count("}"):
                following = next(lines, None)
                if following is None:
                    raise SystemExit(f"{path}: the value of {match.group(1)} is never closed")
                value += " " + following.strip()
            if value.startswith("{") and value.endswith("}"):
                value = " ".join(value[1:-1].split())
            settings[match.group(1)] = value
    return settings


def spare_parts(name):
    """Cluster, type and index of a spare cell's name (spare_d5_flop3), or None."""
    match = SPARE_NAME.fullmatch(name)
    return (match.group(1), match.group(2), int(match.group(3))) if match else None


def spare_clocks(settings):
    """Clock port of each unit cluster's gate. The grid and fill clusters are on core_clk."""
    words = settings["spare_units"].split()
    return {name: clock for name, clock in zip(words[0::3], words[2::3])}


def read_lefs(paths):
    """Macros: size, class and pins (direction, layers and rectangles of the first port)."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = {"direction": "", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] in macros:
                    macro = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "regions": {}, "groups": {},
              "units": 1000}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = tuple(number / design["units"] for number in numbers[:4])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        parse_statement(design, section, statement)
        statement = []
    return design


def parse_statement(design, section, words):
    units = design["units"]
    if section == "COMPONENTS":
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5], word)
        design["components"][name] = {"master": master, "place": place}
    elif section == "PINS":
        pin = {"net": None, "layer": None, "rect": None, "place": None, "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
                pin["rect"] = tuple(int(words[index + offset]) / units for offset in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        design["pins"][unescape(words[1])] = pin
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][unescape(words[1])] = connections
    elif section == "REGIONS":
        numbers = [int(word) for word in words[2:] if re.fullmatch(r"-?\d+", word)]
        design["regions"][words[1]] = tuple(number / units for number in numbers[:4])
    elif section == "GROUPS":
        end = words.index("+") if "+" in words else len(words) - 1
        region = words[words.index("REGION") + 1] if "REGION" in words else None
        design["groups"][words[1]] = {"members": {unescape(word) for word in words[2:end]}, "region": region}
    elif section == "BLOCKAGES":
        if "PLACEMENT" in words:
            soft = "+ SOFT" in " ".join(words) or "SOFT" in words
            for index, word in enumerate(words):
                if word == "RECT":
                    box = tuple(int(words[index + offset]) / units for offset in (2, 3, 6, 7))
                    design["blockages"].append((box, soft))


def placed_box(component, macros):
    x, y, orient, _ = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(component, macros):
    """East or west: the vertical edge that holds every signal pin of a macro."""
    master = macros[component["master"]]
    width = master["size"][0]
    edges = set()
    for pin in master["pins"].values():
        if pin["direction"] == "INOUT":
            continue
        for left, _, right, _ in pin["rects"][:1]:
            edges.add("west" if left < width / 2 and right < width / 2 else "east")
    if len(edges) != 1:
        return None
    side = edges.pop()
    if ORIENT_MIRRORS_X.get(component["place"][2], False):
        side = "east" if side == "west" else "west"
    return side


def overlaps(first, second, margin=0.0):
    return (first[0] < second[2] + margin - 1e-6 and second[0] < first[2] + margin - 1e-6
            and first[1] < second[3] + margin - 1e-6 and second[1] < first[3] + margin - 1e-6)


def check_outline(problems, settings, design, floorplan, macros, netlist_area):
    margin = float(settings["core_margin"])
    die = floorplan["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    target = float(settings["core_utilization"])
    aspect = float(settings["core_aspect"])
    if netlist_area is not None:
        utilization = netlist_area / (width * height)
        if abs(utilization - target) > TOLERANCE:
            problems.add("utilization", f"{100 * utilization:.1f}% at the start, target {100 * target:.0f}%")
        print(f"start utilization {100 * utilization:.1f}% (target {100 * target:.0f}%)")
    frozen = [float(value) for value in settings["frozen_core"].strip("{}").split()]
    if abs(width - frozen[0]) > 1e-3 or abs(height - frozen[1]) > 1e-3:
        problems.add("outline", f"core {width:.2f} x {height:.2f} um, frozen at {frozen[0]} x {frozen[1]} um")
    if abs(height / width - aspect) > 0.02 or height < width:
        problems.add("outline", f"core {width:.2f} x {height:.2f} um, want height/width {aspect} with the long edge east")
    print(f"core {width:.2f} x {height:.2f} um, height/width {height / width:.3f}")
    return core


def check_macros(problems, settings, design, macros, core):
    halo = float(settings["macro_halo"])
    room = float(settings["pin_side_room"])
    blocks = {name: component for name, component in design["components"].items()
              if macros.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    if len(blocks) != 8:
        problems.add("macros", f"{len(blocks)} macros, expected 8")
    boxes = {}
    for name, component in sorted(blocks.items()):
        if component["place"] is None or component["place"][3] not in ("FIXED", "FIRM"):
            problems.add("macros", f"{name} is not fixed in place")
            continue
        box = placed_box(component, macros)
        boxes[name] = box
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.add("macros", f"{name} lies outside the core")
        if box[2] > core[0] + 0.6 * (core[2] - core[0]):
            problems.add("west strip", f"{name} reaches {box[2]:.2f} um, past the west 60% of the core")
    for first in boxes:
        for second in boxes:
            if first < second and overlaps(boxes[first], boxes[second]):
                problems.add("macros", f"{first} and {second} overlap")

    # Rows of macros, each with one member flush with the west edge of the core
    rows = defaultdict(list)
    for name, box in boxes.items():
        rows[round(box[1], 2)].append(name)
    for bottom, names in sorted(rows.items()):
        if min(boxes[name][0] for name in names) > core[0] + 1e-3:
            problems.add("west strip", f"no macro of the row at y {bottom} is flush with the west edge")
    tops = [name for name, box in boxes.items() if abs(box[3] - core[3]) < 0.05]
    bottoms = [name for name, box in boxes.items() if abs(box[1] - core[1]) < 0.05]
    if not tops or not bottoms:
        problems.add("west strip", "the banks are not flush with the north and south edges of the core")

    # Pin edges face the logic or a macro whose pins face back across a channel
    for name, box in sorted(boxes.items()):
        side = pin_side(blocks[name], macros)
        if side is None:
            problems.add("orientation", f"{name}: signal pins are not on one vertical edge")
            continue
        facing = []
        for other, other_box in boxes.items():
            if other == name or other_box[1] >= box[3] - 1e-6 or box[1] >= other_box[3] - 1e-6:
                continue
            if side == "east" and other_box[0] >= box[2] - 1e-6:
                facing.append((other_box[0] - box[2], other))
            if side == "west" and other_box[2] <= box[0] + 1e-6:
                facing.append((box[0] - other_box[2], other))
        if not facing:
            if side == "west":
                problems.add("orientation", f"{name} turns its pins to the west edge of the core")
            continue
        gap, other = min(facing)
        other_side = pin_side(blocks[other], macros)
        if other_side == side:
            problems.add("orientation", f"{name} faces the back of {other}")
        elif gap < max(room, 2 * halo):
            problems.add("halo", f"{name} and {other} leave a channel of {gap:.2f} um")
    check_stacks(problems, blocks, macros, boxes, halo)
    return boxes


def check_stacks(problems, blocks, macros, boxes, halo):
    """The path stacks stand one above the other between the banks, their pins east."""
    if any(name not in boxes for name in STACKS):
        problems.add("stacks", f"missing path stack macro, want {' and '.join(STACKS)}")
        return
    for name in STACKS:
        if pin_side(blocks[name], macros) != "east":
            problems.add("stacks", f"{name} does not turn its pins east toward the logic")
    upper, lower = sorted((boxes[name] for name in STACKS), key=lambda box: -box[1])
    if abs(upper[0] - lower[0]) > 1e-3 or abs(upper[2] - lower[2]) > 1e-3:
        problems.add("stacks", "the path stacks do not stand one above the other")
    elif upper[1] < lower[3] + 2 * halo - 1e-6:
        problems.add("stacks", f"the path stacks leave {upper[1] - lower[3]:.2f} um between them, "
                     f"want {2 * halo:.2f}")
    banks = [box for name, box in boxes.items() if name not in STACKS]
    below = [box[3] for box in banks if box[3] <= lower[1] + 1e-6]
    above = [box[1] for box in banks if box[1] >= upper[3] - 1e-6]
    if len(below) != 3 or len(above) != 3:
        problems.add("stacks", "the path stacks do not stand between the two banks")
    elif lower[1] - max(below) < 2 * halo - 1e-6 or min(above) - upper[3] < 2 * halo - 1e-6:
        problems.add("stacks", "the path stacks leave less than two halos to the banks")


def check_keepouts(problems, settings, design, floorplan, macros, boxes):
    halo = float(settings["macro_halo"])
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or component["place"] is None or not master["class"].startswith("CORE"):
            continue
        if "WELLTAP" in master["class"]:
            continue
        box = placed_box(component, macros)
        for macro, macro_box in boxes.items():
            grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlaps(box, grown):
                problems.add("halo", f"{name} stands inside the keep-out of {macro}")
                break
    # The soft blockages only steer placement, and the fill stage removes them
    soft = [box for box, is_soft in floorplan["blockages"] if is_soft]
    if len(soft) < 5:
        problems.add("halo", f"{len(soft)} soft placement blockages, expected one for each channel and pin side")


def check_region(problems, settings, design, macros, core):
    """The permutation core's cells, all in the group of its region and placed inside the box."""
    box = design["regions"].get(PERM_REGION)
    group = design["groups"].get(PERM_REGION)
    if box is None or group is None or group["region"] != PERM_REGION:
        problems.add("region", f"no region {PERM_REGION} with a group of the same name")
        return
    if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
        problems.add("region", f"{PERM_REGION} lies outside the core")
    pattern = settings["perm_pattern"].replace(".", r"\.").replace("*", ".*")
    area = 0.0
    outside = []
    for name, component in design["components"].items():
        if not re.fullmatch(pattern, name):
            continue
        if name not in group["members"]:
            problems.add("region", f"{name} is not in the group {PERM_REGION}")
            continue
        cell = placed_box(component, macros)
        area += (cell[2] - cell[0]) * (cell[3] - cell[1])
        if cell[0] < box[0] - 1e-6 or cell[1] < box[1] - 1e-6 or cell[2] > box[2] + 1e-6 or cell[3] > box[3] + 1e-6:
            outside.append(name)
    if outside:
        problems.add("region", f"{len(outside)} cells of the group lie outside {PERM_REGION}, such as {outside[0]}")
    size = (box[2] - box[0]) * (box[3] - box[1])
    print(f"region {PERM_REGION}: {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um, "
          f"{len(group['members'])} cells, {100 * area / size:.1f}% of it filled by the core's own cells")


def check_pins(problems, settings, design, pin_list):
    die = design["die"]
    wanted = [line.strip() for line in open(pin_list) if line.strip() and not line.startswith("#")]
    east_layers = set(settings["east_pin_layers"].split())
    placed = []
    for name in wanted:
        pin = design["pins"].get(name)
        if pin is None or pin["place"] is None:
            problems.add("east pins", f"{name} is not placed")
            continue
        if pin["layer"] not in east_layers:
            problems.add("east pins", f"{name} is on {pin['layer']}")
        if abs(pin["place"][0] + pin["rect"][2] - die[2]) > 1e-3:
            problems.add("east pins", f"{name} is not on the east edge")
        placed.append((-pin["place"][1], name))
    order = [name for _, name in sorted(placed)]
    if order != [name for name in wanted if name in order]:
        first = next(index for index, (got, want) in enumerate(zip(order, wanted)) if got != want)
        problems.add("east pins", f"order differs from the list at position {first}: {order[first]} for {wanted[first]}")
    layers = defaultdict(int)
    for name in wanted:
        if name in design["pins"]:
            layers[design["pins"][name]["layer"]] += 1
    print(f"east pins: {len(wanted)} listed, {len(placed)} placed, by layer {dict(layers)}")

    north_layer = settings["north_pin_layer"]
    north = [name for name in design["pins"]
             if re.match(r"(s_axi_|scan_|irq$|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$)", name)]
    for name in north:
        pin = design["pins"][name]
        if pin["layer"] != north_layer or pin["place"] is None or abs(pin["place"][1] + pin["rect"][3] - die[3]) > 1e-3:
            problems.add("north pins", f"{name} is not on {north_layer} at the north edge")
    centre = (die[0] + die[2]) / 2
    for name in ("core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n"):
        if name in design["pins"] and design["pins"][name]["place"] is not None:
            if abs(design["pins"][name]["place"][0] - centre) > 0.05 * (die[2] - die[0]):
                problems.add("north pins", f"{name} is not at the centre of the north edge")
    known = set(wanted) | set(north)
    for name in design["pins"]:
        if name not in known and name not in ("VDD", "VSS"):
            problems.add("pins", f"{name} is on neither the east list nor the north edge")


def check_layers(problems, settings):
    signal = settings.get("signal_layers", "")
    if signal != "M2-M7":
        problems.add("layers", f"signals route on {signal}, not M2-M7")
    low, high = (int(layer[1:]) for layer in settings.get("clock_layers", "M0-M99").split("-"))
    if low < 2 or high > 7:
        problems.add("layers", f"clocks route on {settings.get('clock_layers')}, outside M2-M7")


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.net_pins = design["nets"]
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.macros.get(self.design["components"][inst]["master"], {"pins": {}})

    def direction(self, inst, pin):
        if inst == "PIN":
            return "INPUT" if self.design["pins"][pin]["direction"] == "OUTPUT" else "OUTPUT"
        return self.master(inst)["pins"].get(pin, {}).get("direction", "")

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.net_pins.get(net, []) if self.direction(inst, pin) == "INPUT"]

    def is_repeater(self, inst):
        """Buffers and inverters of any kind: one input A and one output Y."""
        pins = self.master(inst)["pins"]
        signals = {name for name, pin in pins.items() if pin["direction"] != "INOUT"}
        return signals == {"A", "Y"}

    def clock_port(self, inst, pin="CLK"):
        """The port behind a pin, through repeaters and clock gates."""
        for _ in range(64):
            net = self.pin_net.get((inst, pin))
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            inst, out = driver
            if inst == "PIN":
                return out
            if self.is_repeater(inst):
                pin = "A"
            elif CLOCK_GATE_INPUT in self.master(inst)["pins"]:
                pin = CLOCK_GATE_INPUT
            else:
                return None
        return None

    def fanout(self, net):
        """Loads that a net reaches directly or through repeaters, the repeaters left out."""
        ends, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if inst != "PIN" and pin == "A" and self.is_repeater(inst):
                    out = self.pin_net.get((inst, "Y"))
                    if out is not None:
                        pending.append(out)
                else:
                    ends.append((inst, pin))
        return ends

    def next_scan_inputs(self, net):
        """Scan inputs and output ports that a net reaches directly or through repeaters."""
        ends = self.fanout(net)
        found = [inst for inst, pin in ends if inst != "PIN" and pin == "SI"]
        ports = [pin for inst, pin in ends if inst == "PIN"]
        return found, ports


def check_chains(problems, settings, design, macros):
    netlist = Netlist(design, macros)
    count = int(settings["scan_chain_count"])
    cfg_chain = int(settings["scan_cfg_chain"])
    cfg_clock = settings["scan_cfg_clock"]
    excluded = [pattern.replace(".", r"\.").replace("*", ".*") for pattern in settings["scan_excluded"].split()]
    scan_flops = {name for name, component in design["components"].items()
                  if "SI" in macros.get(component["master"], {}).get("pins", {})}
    on_chain = {}
    flop_clocks = {}
    lengths = {}
    for chain in range(count):
        start = netlist.pin_net.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            problems.add("chains", f"scan_in[{chain}] drives nothing")
            continue
        net, flops, end = start, [], None
        while True:
            following, ports = netlist.next_scan_inputs(net)
            if f"scan_out[{chain}]" in ports:
                end = f"scan_out[{chain}]"
            if len(following) != 1:
                if following:
                    problems.add("chains", f"chain {chain} forks after {len(flops)} flops")
                break
            flop = following[0]
            if flop in on_chain or flop in flops:
                problems.add("chains", f"{flop} sits on chain {chain} and chain {on_chain.get(flop, chain)}")
                break
            flops.append(flop)
            net = netlist.pin_net.get((flop, "QN"))
            if net is None:
                break
        if end is None:
            problems.add("chains", f"chain {chain} does not end at scan_out[{chain}]")
        clocks = defaultdict(int)
        for flop in flops:
            on_chain[flop] = chain
            flop_clocks[flop] = netlist.clock_port(flop)
            clocks[flop_clocks[flop]] += 1
        if len(clocks) > 1:
            problems.add("chains", f"chain {chain} mixes clock domains {dict(clocks)}")
        if chain == cfg_chain and set(clocks) - {cfg_clock}:
            problems.add("chains", f"chain {chain} holds flops of {sorted(set(clocks) - {cfg_clock})}")
        if chain != cfg_chain and cfg_clock in clocks:
            problems.add("chains", f"chain {chain} holds {cfg_clock} flops")
        lengths[chain] = len(flops)
    missing = sorted(scan_flops - set(on_chain))
    if missing:
        problems.add("chains", f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    for name in design["components"]:
        if any(re.fullmatch(pattern, name) for pattern in excluded):
            if name in on_chain:
                problems.add("chains", f"synchronizer flop {name} is on chain {on_chain[name]}")
            if name in scan_flops:
                problems.add("chains", f"synchronizer flop {name} is a scan flop")
    enable = netlist.pin_net.get(("PIN", "scan_en"))
    reached = {inst for inst, pin in netlist.fanout(enable) if pin == "SE"} if enable else set()
    unreached = sorted(scan_flops - reached)
    if unreached:
        problems.add("chains", f"{len(unreached)} scan flops have SE off scan_en, such as {unreached[0]}")
    print(f"chains: {len(lengths)} of {count}, lengths {list(lengths.values())}, {len(scan_flops)} scan flops")

    # Spare flops
    cfg_clusters = {name for name, clock in spare_clocks(settings).items() if clock == cfg_clock}
    spares = 0
    for name in design["components"]:
        parts = spare_parts(name)
        if parts is None or parts[1] != "flop":
            continue
        spares += 1
        chain = on_chain.get(name)
        if chain is None:
            problems.add("spare chains", f"{name} is on no chain")
        elif parts[0] in cfg_clusters and chain != cfg_chain:
            problems.add("spare chains", f"{name} is on chain {chain}, not on the {cfg_clock} chain {cfg_chain}")
        elif parts[0] not in cfg_clusters and (chain == cfg_chain or flop_clocks[name] != CORE_CLOCK):
            problems.add("spare chains", f"{name} is on chain {chain} and clocked by {flop_clocks[name]}, "
                         f"not on a {CORE_CLOCK} chain")
    on_cfg = sum(1 for name, chain in on_chain.items() if chain == cfg_chain and spare_parts(name))
    print(f"spare flops: {spares}, {on_cfg} of them on the {cfg_clock} chain {cfg_chain}")

    # Chain balance
    # At placement the core flops are cut west to east into strips of ceil(N / C) flops, so only the
    # last chain differs, and it can be up to C - 1 flops shorter. After the clock stage the cuts fall
    # at round(k N / C) in tree order, which keeps the lengths within one flop. A cut moves on past a
    # flop that samples the other clock, and the 1.1 layout has no such flop. So C - 1 holds at both
    # stages, and it still catches a strip or a tree branch that lands whole on one chain.
    core_lengths = [length for chain, length in lengths.items() if chain != cfg_chain]
    core_chains = count - 1
    limit = core_chains - 1
    if core_lengths:
        shortest, longest = min(core_lengths), max(core_lengths)
        if longest - shortest > limit:
            problems.add("chain balance", f"core chains hold {shortest} to {longest} flops, more than {limit} apart")
        print(f"chain balance: core chains of {shortest} to {longest} flops (at most {limit} apart)")


def netlist_area(path, macros):
    area = 0.0
    for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", open(path).read(), flags=re.M):
        master = macros.get(match.group(1))
        if master is not None:
            area += master["size"][0] * master["size"][1]
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--pins", required=True, help="east pin order list")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lefs(args.lef)
    design = read_def(args.placed)
    floorplan = read_def(args.floorplan_def)
    problems = Problems()

    area = netlist_area(args.netlist, macros) if args.netlist else None
    core = check_outline(problems, settings, design, floorplan, macros, area)
    boxes = check_macros(problems, settings, design, macros, core)
    check_keepouts(problems, settings, design, floorplan, macros, boxes)
    check_region(problems, settings, design, macros, core)
    check_pins(problems, settings, design, args.pins)
    check_layers(problems, settings)
    check_chains(problems, settings, design, macros)

    failed = problems.report()
    print(f"floorplan check: {'FAIL' if failed else 'pass'} ({failed} problems)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

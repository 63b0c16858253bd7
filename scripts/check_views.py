#!/usr/bin/env python3
"""Check the smu hand-off views against the layout they came from and the scan shift simulation."""

import argparse
import os
import re
import subprocess
import sys

from check_floorplan import Netlist, read_def, read_lefs, spare_parts
from spare_inventory import spare_rows

# Model slack minus block slack, per port arc. An optimistic model can hide a violation at the chip,
# so it gets a quarter of the 8 ps hold uncertainty. A pessimistic one only costs the chip margin,
# and we accept up to 15 ps: less than one BUFx2 hold buffer at SS (about 25 ps in this layout) and
# under 2% of the core_clk period.
SLACK_OPTIMISM_PS = 2.0
SLACK_PESSIMISM_PS = 15.0
CAPACITANCE_FF = 0.005

POSITION_UM = 0.001
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
CORNERS = ("ss", "ff")
PARTS = ("pins", "timing", "scan", "spares")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class ViewError(Exception):
    pass


class Report:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def line(self, name, problems, text):
        self.checks += 1
        if problems:
            self.failures += 1
            shown = "; ".join(problems[:4]) + (f"; and {len(problems) - 4} more" if len(problems) > 4 else "")
            print(f"FAIL {name}: {text}: {shown}")
        else:
            print(f"pass {name}: {text}")

    def error(self, name, error):
        self.checks += 1
        self.failures += 1
        print(f"FAIL {name}: {error}")


def lines_of(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def unreadable(path, number, line):
    return ViewError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")


# Pins

def read_lef(path):
    """Block outline and pins: {name: {direction, use, shapes: [(layer, rect)]}}."""
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(lines_of(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        try:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                if words[1] in pins:
                    raise ViewError(f"{path}:{number}: pin {words[1]} is defined twice")
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and pins.get(words[1]) is pin:
                pin = None
        except (IndexError, ValueError):
            raise unreadable(path, number, line)
    if size is None or not pins:
        raise ViewError(f"{path} has no block outline or no pins")
    return size, pins


# Pin shape offsets turned by the pin's orientation (OpenDB's R0, R90, R180, R270, MY, MYR90, MX, MXR90)
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FE": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x),
}


def read_def_pins(path):
    """Die box and pins of a DEF, in um: {name: {direction, use, shapes: [(layer, rect)]}}."""
    units = None
    die = None
    pins = {}
    section = False
    statement = []
    start = 0
    for number, line in enumerate(lines_of(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if not section:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(value / units for value in numbers[:4])
                elif words[0] == "PINS":
                    section = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if not statement:
                start = number
            statement.extend(words)
            if words[-1] == ";":
                name, pin = def_pin(statement, units)
                if name in pins:
                    raise ViewError(f"{path}:{start}: pin {name} is placed twice")
                pins[name] = pin
                statement = []
        except (IndexError, ValueError, TypeError, KeyError):
            raise unreadable(path, start or number, line)
    if die is None or not pins:
        raise ViewError(f"{path} has no die area or no pins")
    return die, pins


def def_pin(words, units):
    pin = {"direction": None, "use": None, "shapes": []}
    ports = [[[], None]]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif word == "LAYER":
            numbers = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
            ports[-1][0].append((words[index + 1], numbers))
            index += 9
            continue
        elif word in ("FIXED", "PLACED", "COVER"):
            ports[-1][1] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 6
            continue
        index += 1
    for shapes, place in ports:
        if shapes and place is None:
            raise ValueError("pin shape without a location")
        for layer, (x1, y1, x2, y2) in shapes:
            x, y, orientation = place
            turn = ORIENTATIONS[orientation]
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = [x + dx for dx, _ in corners]
            ys = [y + dy for _, dy in corners]
            pin["shapes"].append((layer, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)))
    return words[1], pin


def edge_of(rect, die):
    for edge, side in (("east", 2), ("north", 3), ("west", 0), ("south", 1)):
        if abs(rect[side] - die[side]) < POSITION_UM / 2:
            return edge
    return "inside"


def along_edge(pins, edge):
    """Pin names on one edge, east and west from north to south, north and south from west to east."""
    keyed = []
    for name, (layer, rect, side) in pins.items():
        if side == edge:
            x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            keyed.append((-y if edge in ("east", "west") else x, name))
    return [name for _, name in sorted(keyed)]


def first_difference(left, right):
    for index, (one, other) in enumerate(zip(left, right)):
        if one != other:
            return f"place {index + 1} holds {one} where {other} is expected"
    return f"{len(left)} pins where {len(right)} are expected"


def signal_pins(pins, die, where):
    """{name: (layer, rect, edge)} of the signal pins; a signal pin must have exactly one shape."""
    found = {}
    problems = []
    for name, pin in pins.items():
        if name in SUPPLIES:
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"{name} has {len(pin['shapes'])} shapes in {where}")
            continue
        layer, rect = pin["shapes"][0]
        found[name] = (layer, rect, edge_of(rect, die))
    return found, problems


def read_pin_list(path):
    names = [line.strip() for line in lines_of(path)]
    return [name for name in names if name and not name.startswith("#")]


def read_pins_txt(path):
    """Rows of pins.txt: {name: (edge, order, layer, direction, x, y)}."""
    rows = {}
    for number, line in enumerate(lines_of(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            edge, order, layer, direction, x, y, name = words
            rows[name] = (edge, int(order), layer, direction, float(x), float(y))
        except ValueError:
            raise unreadable(path, number, line)
    return rows


def check_pins(report, views, def_path, east_path):
    size, lef = read_lef(os.path.join(views, "smu.lef"))
    die, layout = read_def_pins(def_path)
    east_list = read_pin_list(east_path)

    die_size = (die[2] - die[0], die[3] - die[1])
    problems = [] if max(abs(a - b) for a, b in zip(size, die_size)) < POSITION_UM else \
        [f"LEF SIZE {size[0]} x {size[1]} um, DEF die {die_size[0]} x {die_size[1]} um"]
    report.line("outline", problems, f"smu.lef {size[0]:g} x {size[1]:g} um against the DEF die area")

    lef_die = (0.0, 0.0) + size
    abstract, problems = signal_pins(lef, lef_die, "the LEF")
    placed, more = signal_pins(layout, die, "the DEF")
    problems += more
    problems += [f"{name} is in the DEF only" for name in sorted(set(placed) - set(abstract))]
    problems += [f"{name} is in the LEF only" for name in sorted(set(abstract) - set(placed))]
    offset = 0.0
    for name in sorted(set(abstract) & set(placed)):
        layer, rect, edge = abstract[name]
        def_layer, def_rect, def_edge = placed[name]
        if layer != def_layer:
            problems.append(f"{name} is on {layer} in the LEF and on {def_layer} in the DEF")
        if edge != def_edge:
            problems.append(f"{name} is on the {edge} edge in the LEF and on the {def_edge} edge in the DEF")
        shift = max(abs(a - (b - origin)) for a, b, origin in zip(rect, def_rect, die[:2] * 2))
        offset = max(offset, shift)
        if shift >= POSITION_UM:
            problems.append(f"{name} lies {shift:.3f} um from its DEF shape")
        if lef[name]["direction"] != layout[name]["direction"]:
            problems.append(f"{name} is {lef[name]['direction']} in the LEF and {layout[name]['direction']} in the DEF")
    report.line("pins", problems, f"{len(abstract)} signal pins in smu.lef against {len(placed)} in the DEF "
                f"(layer, edge, direction; largest offset {offset:.3f} um)")

    edges = sorted({edge for _, _, edge in placed.values()} | {edge for _, _, edge in abstract.values()})
    for edge in edges:
        lef_order = along_edge(abstract, edge)
        def_order = along_edge(placed, edge)
        direction = "north to south" if edge in ("east", "west") else "west to east"
        problems = [] if lef_order == def_order else [first_difference(lef_order, def_order)]
        if edge == "inside" and lef_order:
            problems.append(f"{len(lef_order)} pins touch no edge, the first {lef_order[0]}")
        report.line(f"pin order {edge}", problems, f"{len(lef_order)} pins of smu.lef in DEF order from {direction}")
    east = along_edge(abstract, "east")
    problems = [] if east == east_list else [first_difference(east, east_list)]
    report.line("east pin list", problems, f"{len(east)} east pins of smu.lef from north to south against "
                f"{len(east_list)} in {os.path.relpath(east_path, ROOT)}")

    problems = []
    counts = []
    for name, use in SUPPLIES.items():
        for where, pins in (("LEF", lef), ("DEF", layout)):
            pin = pins.get(name)
            if pin is None or not pin["shapes"]:
                problems.append(f"no {name} pin shape in the {where}")
                continue
            if pin["use"] != use:
                problems.append(f"{name} has USE {pin['use']} in the {where}")
            layers = sorted({layer for layer, _ in pin["shapes"]} - {SUPPLY_LAYER})
            if layers:
                problems.append(f"{name} has shapes on {', '.join(layers)} in the {where}")
        counts.append(f"{name} {len(lef.get(name, {'shapes': []})['shapes'])}")
    report.line("supply pins", problems, f"{' and '.join(counts)} LEF pin shapes, all on {SUPPLY_LAYER} in LEF and DEF")

    rows = read_pins_txt(os.path.join(views, "pins.txt"))
    problems = [f"{name} is missing from pins.txt" for name in sorted(set(placed) - set(rows))]
    problems += [f"{name} is in pins.txt only" for name in sorted(set(rows) - set(placed))]
    orders = {edge: along_edge(placed, edge) for edge in edges}
    for name, (edge, order, layer, direction, x, y) in sorted(rows.items()):
        if name not in placed:
            continue
        def_layer, rect, def_edge = placed[name]
        expected = (def_edge, orders[def_edge].index(name) + 1, def_layer, layout[name]["direction"].lower())
        if (edge, order, layer, direction) != expected:
            problems.append(f"{name} reads {edge} {order} {layer} {direction}, "
                            f"the DEF gives {' '.join(map(str, expected))}")
        if max(abs(x - (rect[0] + rect[2]) / 2), abs(y - (rect[1] + rect[3]) / 2)) > POSITION_UM:
            problems.append(f"{name} at ({x}, {y}) is off its DEF shape")
    report.line("pins.txt", problems, f"{len(rows)} rows against the DEF (edge, order, layer, direction, centre)")


# Timing

def module_ports(path, top):
    """(direction, range, name) of the module's port declarations, read up to the first cell."""
    ports = []
    inside = False
    for line in lines_of(path):
        words = line.split()
        if not inside:
            inside = words[:2] == ["module", top] or (words and words[0] == "module" and
                                                        words[1].startswith(top + "("))
            continue
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w\\$\[\]]+)\s*;", line)
        if match:
            ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif words and words[0] not in ("wire", "//") and ports:
            break
    if not ports:
        raise ViewError(f"no ports of module {top} in {path}")
    return ports


def write_wrapper(path, ports):
    names = [name for _, _, name in ports]
    with open(path, "w") as out:
        out.write(f"module smu_model ({', '.join(names)});\n")
        for direction, bits, name in ports:
            out.write(f"  {direction} {bits + ' ' if bits else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        out.write(f"  smu u_model (\n    {connections});\nendmodule\n")


def write_constraints(source, copy):
    """The functional constraints as the models were written: without set_driving_cell. Returns the
    ports under set_max_delay -ignore_clock_latency."""
    lines = lines_of(source)
    plain = []
    for line in lines:
        if re.match(r"\s*set_max_delay\s.*-ignore_clock_latency", line):
            match = re.search(r"-from\s+\[get_ports\s+\{([^}]*)\}\]", line)
            if not match:
                raise ViewError(f"{source}: cannot read the ports of '{line.strip()}'")
            plain += match.group(1).split()
    with open(copy, "w") as out:
        out.write("\n".join(line for line in lines if not re.match(r"\s*set_driving_cell\s", line)) + "\n")
    return plain


def run_sessions(views, work, constraints, wrapper, plain, platform):
    sessions = []
    for mode in ("block", "model"):
        for corner in CORNERS:
            table = os.path.join(work, f"{mode}_{corner}.txt")
            log = os.path.join(work, f"{mode}_{corner}.log")
            if os.path.exists(table):
                os.remove(table)
            environment = dict(os.environ, VIEWS_DIR=os.path.abspath(views), VIEWS_TIMING_MODE=mode,
                               VIEWS_TIMING_CORNER=corner, VIEWS_TIMING_SDC=constraints,
                               VIEWS_TIMING_WRAPPER=wrapper, VIEWS_TIMING_OUT=table,
                               VIEWS_TIMING_PLAIN_PORTS=" ".join(plain), PLATFORM_DIR=platform)
            with open(log, "w") as output:
                process = subprocess.Popen(["sta", "-threads", "2", "-no_splash", "-exit",
                                            os.path.join(ROOT, "scripts", "views_timing.tcl")],
                                           cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT)
            sessions.append((mode, corner, table, log, process))
    status = [process.wait() for _, _, _, _, process in sessions]
    tables = {}
    for (mode, corner, table, log, _), code in zip(sessions, status):
        if code != 0 or not os.path.exists(table):
            errors = [line for line in lines_of(log) if line.startswith("Error")]
            raise ViewError(f"the {mode} session at {corner} failed ({errors[0] if errors else 'see ' + log})")
        tables[mode, corner] = read_table(table)
    return tables


def read_table(path):
    """{(port, plain): (direction, status, [cap_min, cap_max], [max_rise, max_fall, min_rise, min_fall])}"""
    rows = {}
    for number, line in enumerate(lines_of(path), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        try:
            name, direction, status = words[:3]
            capacitance = [float(value) for value in words[3:5]]
            slacks = [None if value == "INF" else float(value) for value in words[5:9]]
            if len(words) != 9:
                raise ValueError
        except ValueError:
            raise unreadable(path, number, line)
        rows[name, status == "plain"] = (direction, status, capacitance, slacks)
    return rows


def compare_slacks(block, model, ports, columns):
    """Model slack minus block slack over the given ports and columns: (differences, problems)."""
    differences = []
    problems = []
    for port in ports:
        for column, label in columns:
            ours, theirs = block[port][3][column], model[port][3][column]
            if ours is None or theirs is None:
                if ours != theirs:
                    side = "the model" if ours is None else "the block"
                    problems.append(f"{port[0]} {label} is timed in {side} only")
                continue
            difference = theirs - ours
            differences.append((difference, port[0], label))
            if difference > SLACK_OPTIMISM_PS or difference < -SLACK_PESSIMISM_PS:
                problems.append(f"{port[0]} {label}: model {theirs:.2f}, block {ours:.2f} ps")
    return differences, problems


def spread(differences):
    if not differences:
        return "no arcs"
    low, high = min(differences), max(differences)
    return (f"model minus block slack {low[0]:+.2f} ps ({low[1]} {low[2]}) to {high[0]:+.2f} ps "
            f"({high[1]} {high[2]})")


def spare_driven_outputs(def_path, lef_paths):
    """Output ports that a spare flop drives, directly or through repeaters."""
    if not lef_paths:
        raise ViewError("the timing part needs the LEFs (--lef) to find the ports that spare flops drive")
    try:
        design = read_def(def_path)
        netlist = Netlist(design, read_lefs(lef_paths))
    except (OSError, ValueError) as error:
        raise ViewError(f"{def_path}: {error}")
    ports = set()
    for name in design["components"]:
        parts = spare_parts(name)
        if parts and parts[1] == "flop":
            net = netlist.pin_net.get((name, "QN"))
            ports.update(pin for inst, pin in (netlist.fanout(net) if net else []) if inst == "PIN")
    return ports


def check_timing(report, views, constraints_path, work, platform, spare_outputs):
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    for corner in CORNERS:
        for name in (f"smu_{corner}.lib", "smu.v", "smu.spef"):
            if not os.path.isfile(os.path.join(views, name)):
                raise ViewError(f"{os.path.join(views, name)} is missing")
    constraints = os.path.join(work, "func_without_drive.sdc")
    plain = write_constraints(constraints_path, constraints)
    wrapper = os.path.join(work, "smu_model.v")
    write_wrapper(wrapper, module_ports(os.path.join(views, "smu.v"), "smu"))
    tables = run_sessions(views, work, constraints, wrapper, plain, platform)

    limits = f"limits -{SLACK_PESSIMISM_PS:g}/+{SLACK_OPTIMISM_PS:g} ps"
    setup = [(0, "setup rise"), (1, "setup fall")]
    hold = [(2, "hold rise"), (3, "hold fall")]
    late = [(0, "late rise"), (1, "late fall")]
    early = [(2, "early rise"), (3, "early fall")]
    for corner in CORNERS:
        block, model = tables["block", corner], tables["model", corner]
        name = f"timing {corner}"
        problems = [f"{port} is in the block only" for port, _ in sorted(set(block) - set(model))]
        problems += [f"{port} is in the model only" for port, _ in sorted(set(model) - set(block))]
        ports = sorted(port for port in set(block) & set(model) if not port[1])

        worst = (0.0, "-")
        for port in ports:
            for index in (0, 1):
                difference = model[port][2][index] - block[port][2][index]
                if abs(difference) > abs(worst[0]):
                    worst = (difference, port[0])
                if abs(difference) > CAPACITANCE_FF:
                    problems.append(f"{port[0]} model {model[port][2][index]:.4f}, "
                                    f"block {block[port][2][index]:.4f} fF")
        report.line(f"{name} pin capacitance", problems, f"{len(ports)} ports, largest difference "
                    f"{worst[0]:+.4f} fF at {worst[1]} (limit {CAPACITANCE_FF} fF)")

        # Clock ports carry the slack of every path their tree launches, inside the block too, so only
        # their capacitance compares. Constant and unloaded ports have no arcs to compare.
        timed = [port for port in ports if block[port][1] == "timed"]
        skipped = {}
        problems = []
        for port in ports:
            status = block[port][1]
            if status in ("constant", "unloaded"):
                if model[port][1] != "constant" and any(slack is not None for slack in model[port][3]):
                    problems.append(f"{port[0]} is {status} in the block, but the model times it")
            if status != "timed":
                skipped.setdefault(status, []).append(port[0])
        report.line(f"{name} untimed ports", problems, ", ".join(
            f"{len(names)} {status} ({names[0]}{', ...' if len(names) > 1 else ''})"
            for status, names in sorted(skipped.items())) or "none")

        # A spare flop's clock gate has its enable tied low and held at 1 by case analysis, so every
        # input of the gate is constant. The stand-alone timer then takes the gate's conditional arcs,
        # and the kit's Liberty gives the enabled one for the falling clock edge only, so no path
        # starts at a spare flop in the block. The model, written with the gate timed as open, times
        # these ports. They are held to having no path in the block and arcs in the model, and their
        # slacks are not compared.
        spare = sorted(port for port in timed if port[0] in spare_outputs)
        problems = [f"{port[0]} has a path in the block" for port in spare
                    if any(slack is not None for slack in block[port][3])]
        problems += [f"{port[0]} has no arc in the model" for port in spare
                     if all(slack is None for slack in model[port][3])]
        problems += [f"{name} is driven by a spare flop but is no timed output" for name in sorted(spare_outputs)
                     if name not in {port[0] for port in spare}]
        report.line(f"{name} scan outputs of spare flops", problems,
                    f"{len(spare)} ports ({', '.join(port[0] for port in spare) or 'none'}), slacks not compared")
        timed = [port for port in timed if port not in spare]

        inputs = [port for port in timed if block[port][0] == "input"]
        outputs = [port for port in timed if block[port][0] == "output"]
        excepted = [port for port in inputs if port[0] in plain]
        for label, selected, columns in (("setup", [port for port in inputs if port not in excepted], setup),
                                         ("hold", inputs, hold),
                                         ("clock-to-output late", outputs, late),
                                         ("clock-to-output early", outputs, early)):
            differences, problems = compare_slacks(block, model, selected, columns)
            report.line(f"{name} {label}", problems, f"{len(selected)} ports, {spread(differences)}, {limits}")

        plain_ports = [(port[0], True) for port in excepted]
        problems = [f"{port_name} is under the exception but is no timed input" for port_name in plain
                    if port_name not in {port[0] for port in excepted}]
        problems += [f"{port[0]} was not timed again" for port in plain_ports if port not in block or port not in model]
        if problems:
            report.line(f"{name} setup without -ignore_clock_latency", problems, f"{len(plain)} ports")
            continue
        differences, problems = compare_slacks(block, model, plain_ports, setup)
        gaps, _ = compare_slacks(block, model, excepted, setup)
        gap = max(gaps) if gaps else (0.0, "-", "")
        report.line(f"{name} setup without -ignore_clock_latency", problems,
                    f"{len(plain_ports)} ports, {spread(differences)}, {limits}. Liberty cannot carry the "
                    f"exception, and under it the model reads up to {gap[0]:.1f} ps more slack ({gap[1]} {gap[2]})")


# Scan chains

CHAIN_FIELDS = {"scan_in", "scan_out", "clock", "edge", "length", "tail", "inverts"}
FLOP_LABELS = ["link", "flop", "from_in", "to_out"]


def read_description(path):
    """{chain: (fields, [(position, link, from_in, to_out, cell, instance)])} of scan_chains.txt."""
    chains = {}
    current = None
    for number, line in enumerate(lines_of(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "chain" and len(words) == 16:
                fields = dict(zip(words[2::2], words[3::2]))
                current = int(words[1])
                for key in ("length", "tail", "inverts"):
                    fields[key] = int(fields[key])
                if current in chains or set(fields) != CHAIN_FIELDS:
                    raise ValueError
                chains[current] = (fields, [])
            elif words[0] == "flop" and len(words) == 13 and words[3:10:2] == FLOP_LABELS and words[6] == "1":
                if int(words[1]) != current:
                    raise ValueError
                chains[current][1].append((int(words[2]), int(words[4]), int(words[8]), int(words[10]),
                                           words[11], words[12]))
            else:
                raise ValueError
        except (ValueError, KeyError, IndexError):
            raise unreadable(path, number, line)
    if not chains:
        raise ViewError(f"{path} describes no chain")
    return chains


def read_order(path):
    """{chain: [(instance, cell, clock)]} of the order file written for the shift testbench."""
    chains = {}
    for number, line in enumerate(lines_of(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        try:
            chain, position, instance, cell, clock = line.split()
            flops = chains.setdefault(int(chain), [])
            if int(position) != len(flops):
                raise ValueError
            flops.append((instance, cell, clock))
        except ValueError:
            raise unreadable(path, number, line)
    return chains


def read_shift_log(path):
    """{chain: (length, inverts)} of the shift simulation, which must have passed."""
    chains = {}
    passed = False
    for line in lines_of(path):
        match = re.match(r"chain\s+(\d+):\s+(\d+) flops, inverts ([01]),", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        passed = passed or line.startswith("SCAN PASS")
    if not passed:
        raise ViewError(f"{path} has no SCAN PASS line")
    return chains


def check_scan(report, views, order_path, log_path):
    description = read_description(os.path.join(views, "scan_chains.txt"))
    order = read_order(order_path)
    simulated = read_shift_log(log_path)

    # Description on its own: positions, parities and lengths must add up
    problems = []
    for chain, (fields, flops) in sorted(description.items()):
        if fields["scan_in"] != f"scan_in[{chain}]" or fields["scan_out"] != f"scan_out[{chain}]":
            problems.append(f"chain {chain} names {fields['scan_in']} and {fields['scan_out']}")
        if fields["edge"] != "rise":
            problems.append(f"chain {chain} shifts on edge {fields['edge']}, the testbench on the rising edge")
        if fields["length"] != len(flops):
            problems.append(f"chain {chain} has length {fields['length']} and {len(flops)} flops")
        total = fields["tail"] + sum(1 + flop[1] for flop in flops)
        if fields["inverts"] != total % 2:
            problems.append(f"chain {chain} inverts {fields['inverts']}, its links and flops give {total % 2}")
        held = 0
        for index, (position, link, from_in, to_out, _, instance) in enumerate(flops, start=1):
            held += link
            if position != index or from_in != held % 2 or to_out != (total - held) % 2:
                problems.append(f"chain {chain} position {position} ({instance}) does not add up")
                break
            held += 1
    report.line("scan description", problems, f"{len(description)} chains, "
                f"{sum(len(flops) for _, flops in description.values())} flops, positions and inversions consistent")

    # Against the chains that the shift simulation ran
    problems = []
    chains = sorted(set(description) | set(order) | set(simulated))
    for chain in chains:
        if chain not in description or chain not in order or chain not in simulated:
            problems.append(f"chain {chain} is missing from the description, the order file or the log")
            continue
        fields, flops = description[chain]
        expected = order[chain]
        if simulated[chain] != (fields["length"], fields["inverts"]):
            problems.append(f"chain {chain}: length {fields['length']} inverts {fields['inverts']}, the simulation "
                            f"shifted {simulated[chain][0]} inverting {simulated[chain][1]}")
        clocks = {clock for _, _, clock in expected}
        if clocks != set(fields["clock"].split("/")):
            problems.append(f"chain {chain}: clock {fields['clock']}, the order file gives {'/'.join(sorted(clocks))}")
        described = [(instance, cell) for _, _, _, _, cell, instance in flops]
        ordered = [(instance, cell) for instance, cell, _ in expected]
        if described != ordered:
            index = next((index for index, (one, other) in enumerate(zip(described, ordered)) if one != other),
                         min(len(described), len(ordered)))
            problems.append(f"chain {chain} differs at position {index + 1}: "
                            f"{described[index][0] if index < len(described) else 'end'} against "
                            f"{ordered[index][0] if index < len(ordered) else 'end'}")
    report.line("scan against shift simulation", problems, f"{len(chains)} chains against "
                f"{os.path.basename(order_path)} (order, cells, clocks) and the simulation log (lengths, inversion)")


# Spare cells

SPARE_HEADER = "# Generated by scripts/spare_inventory.py"


def read_inventory(path):
    """{instance: [(type, cluster, x, y, orientation, clock, use), ...]} of spare_cells.txt, one entry for
    each line that lists the instance."""
    lines = lines_of(path)
    if not lines or not lines[0].startswith(SPARE_HEADER):
        raise ViewError(f"{path} does not begin with the line '{SPARE_HEADER} ...'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        try:
            name, kind, cluster, x, y, orientation, clock, use = line.split()
            rows.setdefault(name, []).append((kind, cluster, float(x), float(y), orientation, clock, use))
        except ValueError:
            raise unreadable(path, number, line)
    return rows


def check_spares(report, views, def_path, lef_paths):
    if not lef_paths:
        raise ViewError("the spare inventory needs the LEFs (--lef) to trace the clocks")
    listed = read_inventory(os.path.join(views, "spare_cells.txt"))
    try:
        design = read_def(def_path)
        expected = {row[0]: row[1:] for row in spare_rows(design, Netlist(design, read_lefs(lef_paths)))}
    except (OSError, ValueError) as error:
        raise ViewError(f"spares of {def_path}: {error}")

    problems = [f"{name} is listed {len(rows)} times" for name, rows in sorted(listed.items()) if len(rows) > 1]
    problems += [f"{name} is missing" for name in sorted(set(expected) - set(listed))]
    problems += [f"{name} is no spare of the DEF" for name in sorted(set(listed) - set(expected))]
    for name in sorted(set(listed) & set(expected)):
        row, layout = listed[name][0], expected[name]
        words = [row[index] for index in (0, 1, 4, 5, 6)]
        truth = [layout[index] for index in (0, 1, 4, 5, 6)]
        if words != truth:
            problems.append(f"{name} reads {' '.join(words)}, the DEF gives {' '.join(truth)}")
        if max(abs(row[2] - layout[2]), abs(row[3] - layout[3])) > POSITION_UM:
            problems.append(f"{name} at ({row[2]}, {row[3]}) is placed at ({layout[2]}, {layout[3]})")
    report.line("spare inventory", problems, f"{sum(len(rows) for rows in listed.values())} lines of spare_cells.txt "
                f"against {len(expected)} spares in the DEF (type, cluster, place, orientation, clock, use)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF the views came from")
    parser.add_argument("--east-pins", required=True, help="committed east pin order, north to south")
    parser.add_argument("--sdc", required=True, help="functional constraints the models were written from")
    parser.add_argument("--scan-order", required=True, help="chain order written for the shift testbench")
    parser.add_argument("--scan-log", required=True, help="log of the scan shift simulation")
    parser.add_argument("--work", required=True, help="folder for the timer's files")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--lef", action="append", default=[], help="LEFs of the layout's cells and macros")
    parser.add_argument("--only", help="comma-separated parts to run: " + ", ".join(PARTS))
    arguments = parser.parse_args()
    parts = arguments.only.split(",") if arguments.only else list(PARTS)
    if set(parts) - set(PARTS):
        parser.error(f"--only takes {', '.join(PARTS)}")

    report = Report()
    steps = {
        "pins": lambda: check_pins(report, arguments.views, arguments.layout, arguments.east_pins),
        "timing": lambda: check_timing(report, arguments.views, arguments.sdc, arguments.work, arguments.platform,
                                       spare_driven_outputs(arguments.layout, arguments.lef)),
        "scan": lambda: check_scan(report, arguments.views, arguments.scan_order, arguments.scan_log),
        "spares": lambda: check_spares(report, arguments.views, arguments.layout, arguments.lef),
    }
    for part in parts:
        try:
            steps[part]()
        except ViewError as error:
            report.error(part, error)

    scope = "" if len(parts) == len(PARTS) else f", {' and '.join(parts)} only"
    if report.failures:
        print(f"check-views: FAIL ({report.failures} of {report.checks} checks failed{scope})")
        return 1
    print(f"check-views: PASS ({report.checks} checks{scope})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

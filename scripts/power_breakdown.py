#!/usr/bin/env python3
"""Where the power goes at the workload, from the per-instance power and activity of a sign-off run."""

import argparse
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_PORTS = ("core_clk", "cfg_clk")

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|TIEHI|TIELO)")
LOGIC = re.compile(r"^(A2O1A1|AND|AO|AOI|BUF|CKINV|FA|HA|HB\d|INV|MAJ|NAND|NOR|O2A1O1|OA|OAI|OR|XNOR|XOR)")

SRAM_UNITS = ("u_dig_lo0", "u_dig_hi0", "u_dig_lo1", "u_dig_hi1", "u_str0", "u_str1", "u_stack0", "u_stack1")
UNITS = ("u_nodeport", "u_hazard", "u_walker", "u_intake", "u_seq0", "u_seq1", "u_result", "u_batch",
         "u_regs", "u_bridge") + SRAM_UNITS + ("u_core_rst_sync", "u_cfg_rst_sync")

# Cells that the layout flow adds, by name
FLOW_ROWS = (
    (re.compile(r"^(clkbuf_|cfg_clk_delay\d+$)"), "clock tree, not attributed"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^rebuffer\d+$"), "repair buffers"),
    (re.compile(r"^remap\d+$"), "repair gates"),
    (re.compile(r"^load_slew\d+$"), "slew buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^_\d+__\d+$"), "tie cells"),
    (re.compile(r"^(FILLER|TAP|PHY_EDGE_ROW)_"), "fillers and taps"),
    (re.compile(r"^spare_"), "spare cells"),
)

GROUPS = ("SRAM macros", "registers", "clock tree", "clock gates", "hold buffers", "other logic",
          "fillers, taps and ties")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_instances(path):
    """{instance: (cell, internal, switching, leakage, total)} in mW."""
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                instances[fields[0]] = (fields[1],) + tuple(float(value) * 1e3 for value in fields[2:6])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
    return instances


def read_activity(path):
    """{pin or port: (transitions per second, duty)}, with the Tcl escapes taken out."""
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")

            # The loop that applies the array closes the file
            if depth or line.startswith("foreach "):
                depth += line.count("{") - line.count("}")
                continue
            if not line.strip():
                continue

            match = entry.match(line)
            if not match:
                fail(f"{path}:{number}: cannot read {line!r}")
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: cannot read {line!r}")
    if depth:
        fail(f"{path}: unbalanced braces at the end")
    return activity


def read_netlist(path):
    """Cell and pin-to-net map of each instance, and the instance pins on each net."""
    statement = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.DOTALL)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    cells = {}
    pins = {}
    loads = defaultdict(list)
    for text in Path(path).read_text().split(";"):
        text = text.strip()
        keyword = text.split(None, 1)[0] if text else ""
        if keyword in ("", "module", "endmodule", "input", "output", "inout", "wire"):
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not handled ({text[:60]!r})")
        match = statement.match(text)
        if not match:
            fail(f"{path}: cannot read {text[:80]!r}")

        instance = match.group(2).lstrip("\\")
        cells[instance] = match.group(1)
        pins[instance] = {}
        for pin, nets in connection.findall(match.group(3)):
            for net in nets.strip("{} \n").split(","):
                net = net.strip().lstrip("\\")
                if net and "'" not in net:
                    pins[instance][pin] = net
                    loads[net].append((instance, pin))
    return cells, pins, loads


def trace_clocks(cells, pins, loads):
    """Walk both clock trees through buffers, inverters and clock gates.

    Returns {instance: (kind, root port, nearest gate above, driving instance)} for the tree cells,
    gates, registers and macros on the trees, and the other pins that a clock net reaches.
    """
    found = {}
    strays = []
    stack = [(port, port, None, None) for port in CLOCK_PORTS]
    while stack:
        net, root, gate, driver = stack.pop()
        for instance, pin in loads[net]:
            if instance == driver:
                continue
            cell = cells[instance]
            if BUFFER.match(cell) and pin == "A":
                found[instance] = ("tree", root, gate, driver)
                stack.append((pins[instance]["Y"], root, gate, instance))
            elif GATE.match(cell) and pin == "CLK":
                found[instance] = ("gate", root, gate, driver)
                stack.append((pins[instance]["GCLK"], root, instance, instance))
            elif REGISTER.match(cell) and pin == "CLK":
                found[instance] = ("register", root, gate, driver)
            elif MACRO.match(cell) and pin == "clk":
                found[instance] = ("macro", root, gate, driver)
            else:
                strays.append(f"{instance}.{pin}")
    return found, strays


def unit_of(name):
    """Row of the unit table that an instance belongs to by its name, or None."""
    match = re.match(r"u_perm\.(g_context\[\d+\]\.u_context|g_issue\[\d+\]\.u_sbox|u_lanes)\.", name)
    if match:
        return "u_perm." + match.group(1)
    if name.startswith("u_perm."):
        return "u_perm, rest"
    first = name.split(".", 1)[0]
    if "." in name and first in UNITS:
        return first
    if re.match(r"^_\d+_$", name):
        return "top level"
    for pattern, row in FLOW_ROWS:
        if pattern.match(name):
            return row
    return None


def group_of(name, cell, kind):
    if MACRO.match(cell):
        return "SRAM macros"
    if REGISTER.match(cell):
        return "registers"
    if GATE.match(cell):
        return "clock gates"
    if PHYSICAL.match(cell):
        return "fillers, taps and ties"
    if kind == "tree":
        return "clock tree"
    if re.match(r"^hold\d+$", name) and BUFFER.match(cell):
        return "hold buffers"
    if LOGIC.match(cell):
        return "other logic"
    return None


def pin_activity(activity, pin):
    if pin not in activity:
        fail(f"no activity for {pin}")
    return activity[pin]


def mean(values):
    return sum(values) / len(values) if values else None


def load_rate(register, root, activity):
    """Share of the root clock's cycles in which the register's output changes."""
    for pin in ("Q", "QN"):
        if f"{register}.{pin}" in activity:
            return activity[f"{register}.{pin}"][0] / (activity[root][0] / 2)
    return None


OUTPUT_PINS = ("Y", "Q", "QN", "CON", "SN", "GCLK")
FEEDBACK_DEPTH = 8
QUIET_LOAD = 0.05
LOAD_CLASSES = ("rare condition", "every cycle by design", "often", "no activity")


def has_hold_path(register, pins, cells, drivers):
    """True where the register's own output reaches its D input through logic within a few levels,
    which is how a hold multiplexer or a feedback such as a counter shows in the netlist."""
    own = {pins[register][pin] for pin in ("Q", "QN") if pin in pins[register]}
    if "D" not in pins[register]:
        fail(f"register {register} has no D pin")
    frontier = {pins[register]["D"]}
    seen = set(frontier)
    for _ in range(FEEDBACK_DEPTH):
        if frontier & own:
            return True
        following = set()
        for net in frontier:
            driver = drivers.get(net)
            if driver is None:
                continue
            instance = driver[0]
            if REGISTER.match(cells[instance]) or MACRO.match(cells[instance]):
                continue
            for pin, source in pins[instance].items():
                if pin not in OUTPUT_PINS and source not in seen:
                    seen.add(source)
                    following.add(source)
        frontier = following
    return bool(frontier & own)


def load_class(rate, hold):
    if rate is None:
        return "no activity"
    if rate >= QUIET_LOAD:
        return "often"
    return "rare condition" if hold else "every cycle by design"


def register_group(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_\w+_$", "", name))


def mw(value):
    return f"{value:.1f}"


def pct(value):
    if value is None:
        return ""
    text = f"{100 * value:.1f}"
    return f"{100 * value:.2f} %" if value and float(text) == 0 else f"{text} %"


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), 100, break_on_hyphens=False) + [""]


def literal(name):
    return f"``{name}``"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join([str(row[0]).ljust(widths[0])] + cells).rstrip()

    return [title, "-" * len(title), "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the sign-off run")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    args = parser.parse_args()
    for path in (args.instances, args.activity, args.netlist, args.report):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    instances = read_instances(args.instances)
    activity = read_activity(args.activity)
    cells, pins, loads = read_netlist(args.netlist)
    report = json.loads(Path(args.report).read_text())
    figures = report["figures"]
    notes = report["checks"]["power"]["notes"]
    for port in CLOCK_PORTS:
        pin_activity(activity, port)
    found, strays = trace_clocks(cells, pins, loads)
    total = sum(values[4] for values in instances.values())
    out = []

    # Reconcile with the headline figure
    sram_total = sum(values[4] for values in instances.values() if MACRO.match(values[0]))
    sram_count = sum(1 for values in instances.values() if MACRO.match(values[0]))
    added = figures["power_mw"] - total
    parts = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    if abs(parts - total) > 0.1:
        fail(f"the instances sum to {total:.2f} mW, but the report's internal, switching and leakage "
             f"to {parts:.2f} mW")
    title = "Power breakdown at the workload"
    out += [title, "=" * len(title), ""]
    if abs(figures["macro_power_mw"] - sram_total - added) <= 0.1:
        macros = (f"The report's macro_power_mw of {mw(figures['macro_power_mw'])} mW holds the same "
                  f"{mw(added)} mW on top of the {mw(sram_total)} mW that the SRAM instances draw.")
    else:
        macros = (f"The report's macro_power_mw of {mw(figures['macro_power_mw'])} mW does not match the "
                  f"{mw(sram_total)} mW of the SRAM instances plus {mw(added)} mW.")
    out += paragraph(f"Sign-off gives {mw(figures['power_mw'])} mW (power_mw). The instances draw {mw(total)} mW,",
                     f"and the other {mw(added)} mW is what sign-off adds for the {sram_count} SRAMs from the",
                     "power.macro_mw figures of the limits file, each SRAM taken as active.", macros,
                     f"The tables share out the {mw(total)} mW of the instances, and percentages are of that sum.")
    out += ["Notes of the power check:", ""] + [f"* {note}" for note in notes] + [""]

    # Groups
    groups = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    unmapped = []
    for name, (cell, internal, switching, leakage, power) in instances.items():
        group = group_of(name, cell, found.get(name, ("",))[0])
        if group is None:
            unmapped.append(f"{name} ({cell})")
            continue
        for index, value in enumerate((1, internal, switching, leakage, power)):
            groups[group][index] += value
    if unmapped:
        fail(f"{len(unmapped)} instances fit no group, such as " + ", ".join(unmapped[:10]))
    rows = [[group, count, mw(internal), mw(switching), mw(leakage), mw(power), pct(power / total)]
            for group, (count, internal, switching, leakage, power) in groups.items()]
    sums = [sum(values[index] for values in groups.values()) for index in range(5)]
    rows.append(["**Total**", sums[0], mw(sums[1]), mw(sums[2]), mw(sums[3]), mw(sums[4]), pct(sums[4] / total)])
    if abs(sums[4] - total) > 0.1:
        fail(f"the groups sum to {sums[4]:.2f} mW, not {total:.2f} mW")
    out += table("1. Power by kind of cell",
                 ["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"], rows)
    out += paragraph(f"Leakage is {mw(sums[3])} mW of the total ({pct(sums[3] / total)}). The clock tree holds the",
                     "buffers and inverters on the clock nets from both ports, and its switching power includes",
                     "the clock wires.")
    if strays:
        out += paragraph(f"The clock nets also reach {len(strays)} other pins, such as {', '.join(strays[:5])}.")

    # Clock tree cells go to the unit with most of their sinks
    sinks = defaultdict(Counter)
    for name, (kind, root, gate, driver) in found.items():
        if kind == "tree":
            continue
        unit = unit_of(name)
        while driver is not None and found[driver][0] == "tree":
            sinks[driver][unit] += 1
            driver = found[driver][3]
    units = {}
    for name, (cell, internal, switching, leakage, power) in instances.items():
        kind = found.get(name, ("",))[0]
        if kind == "tree" and sinks[name]:
            units[name] = sinks[name].most_common(1)[0][0]
        else:
            units[name] = unit_of(name)
    shared = [name for name in sinks if len(sinks[name]) > 1]
    shared_power = sum(instances[name][4] for name in shared if name in instances)

    # Units
    order = sorted({unit for unit in units.values() if unit and unit.startswith("u_perm.")})
    order += ["u_perm, rest"] + list(UNITS) + ["top level"] + list(dict.fromkeys(row for _, row in FLOW_ROWS))
    columns = {unit: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0] for unit in order}
    left = []
    for name, (cell, internal, switching, leakage, power) in instances.items():
        unit = units[name]
        if unit is None:
            left.append(name)
            continue
        kind = found.get(name, ("",))[0]
        row = columns[unit]
        if REGISTER.match(cell):
            row[0] += 1
            row[1] += power
        elif kind == "tree":
            row[2] += power
        elif GATE.match(cell):
            row[3] += power
        elif MACRO.match(cell):
            row[4] += power
        else:
            row[5] += power
        row[6] += power
    rows = [[literal(unit) if unit.startswith("u_") else unit, count, mw(registers), mw(tree), mw(gates),
             mw(sram), mw(logic), mw(power), pct(power / total)]
            for unit, (count, registers, tree, gates, sram, logic, power) in columns.items()]
    sums = [sum(values[index] for values in columns.values()) for index in range(7)]
    rows.append(["**Total**", sums[0]] + [mw(value) for value in sums[1:]] + [pct(sums[6] / total)])
    if abs(sums[6] + sum(instances[name][4] for name in left) - total) > 0.1:
        fail(f"the units sum to {sums[6]:.2f} mW, not {total:.2f} mW")
    out += table("2. Power by unit",
                 ["Unit", "Registers", "Register mW", "Clock tree mW", "Clock gate mW", "SRAM mW", "Logic mW",
                  "Total mW", "Share"], rows)
    out += paragraph("Each clock tree buffer is counted with the unit that holds most of the registers, clock",
                     f"gates and SRAMs below it. {len(shared)} of them ({mw(shared_power)} mW) drive sinks in more",
                     "than one unit, and the root buffers go to the unit with the most sinks of all.",
                     f"Instances left unmapped: {len(left)}.")
    if left:
        out += [f"* {literal(name)}" for name in left[:50]] + [""]

    # SRAM duty
    rows = []
    for name in sorted(name for name, values in instances.items() if MACRO.match(values[0])):
        ce = pin_activity(activity, f"{name}.ce_in")[1]
        we = pin_activity(activity, f"{name}.we_in")[1]
        root = found[name][1] if name in found else "core_clk"
        clock = pin_activity(activity, f"{name}.clk")[0] / activity[root][0]
        rows.append([literal(name), instances[name][0], pct(ce), pct(ce - we), pct(we), pct(clock),
                     mw(instances[name][4])])
    out += table("3. SRAM duty at the workload",
                 ["Macro", "Cell", "Enabled", "Read", "Write", "Clock runs", "mW"], rows)
    out += paragraph("Enabled is the duty of ce_in, write the duty of we_in and read their difference, because",
                     "the node port and the stack select drive we only in a cycle that also drives ce. Clock runs",
                     "is the share of cycles in which the clock pin of the macro toggles. The power is what the",
                     "instance draws, without the allowance that sign-off adds.")

    # Clock gates
    registers = [name for name, values in found.items() if values[0] == "register"]
    rate = {name: load_rate(name, found[name][1], activity) for name in registers}
    no_rate = [name for name in registers if rate[name] is None]
    rows = []
    spare_gates = [name for name, values in found.items() if values[0] == "gate" and name.startswith("spare_")]
    for gate in (name for name, values in found.items() if values[0] == "gate" and name not in spare_gates):
        driven = [name for name in registers if found[name][2] == gate]
        rates = [rate[name] for name in driven if rate[name] is not None]
        open_share = pin_activity(activity, f"{gate}.GCLK")[0] / pin_activity(activity, f"{gate}.CLK")[0]
        largest = max(rates) if rates else None
        tree = [name for name, values in found.items() if values[0] == "tree" and values[2] == gate]
        rows.append([largest / open_share if largest is not None and open_share else None, literal(gate),
                     len(driven), pct(open_share), pct(mean(rates)), pct(largest),
                     sum(instances[name][4] for name in driven),
                     instances[gate][4] + sum(instances[name][4] for name in tree)])
    rows.sort(key=lambda row: (row[0] is None, row[0]))
    rows = [row[1:6] + [pct(row[0]), mw(row[6]), mw(row[7])] for row in rows]
    out += table("4. Clock gates, least efficient first",
                 ["Gate", "Registers", "Open", "Mean load", "Largest load", "Efficiency", "Register mW",
                  "Gate and tree mW"], rows)
    out += paragraph("Open is the share of cycles in which the gate passes the clock, and a register loads in a",
                     "cycle when its output changes. Efficiency is the largest load rate divided by the open share.",
                     "Per-pin activity cannot show how the loads of the registers behind one gate overlap, so the",
                     "largest rate is only a lower bound on the share of cycles in which any of them loads.",
                     "Note that a register which takes the value it already holds shows no change, so with random",
                     "data the load rate comes out near half of the cycles in which it is enabled.")
    out += paragraph(f"The {len(spare_gates)} clock gates of the spare clusters, whose enables are tied low, are left",
                     "out of the table.")
    if no_rate:
        out += paragraph(f"{len(no_rate)} registers have no activity on Q or QN, such as {', '.join(no_rate[:5])}.")

    # Registers without a clock gate, by load condition
    drivers = {}
    for instance, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
    bundles = defaultdict(list)
    for name in registers:
        if found[name][2] is None:
            bundles[register_group(name)].append(name)
    ungated = [name for names in bundles.values() for name in names]
    kind = {name: load_class(rate[name], has_hold_path(name, pins, cells, drivers)) for name in ungated}
    rows = []
    for group, names in sorted(bundles.items(), key=lambda item: -sum(instances[name][4] for name in item[1])):
        rates = [rate[name] for name in names if rate[name] is not None]
        power = sum(instances[name][4] for name in names)
        classes = Counter(kind[name] for name in names)
        rows.append([literal(group), len(names), mw(power), pct(power / total), pct(mean(rates)),
                     ", ".join(f"{label} {count}" if len(classes) > 1 else label
                               for label, count in classes.most_common())])
    power = sum(instances[name][4] for name in ungated)
    rates = [rate[name] for name in ungated if rate[name] is not None]
    rows = rows[:40] + [[f"**All {len(bundles)} groups**", len(ungated), mw(power), pct(power / total),
                         pct(mean(rates)), ""]]
    out += table("5. Registers without a clock gate, top 40 groups",
                 ["Register", "Count", "mW", "Share", "Mean load", "Load condition"], rows)
    rows = []
    for label in LOAD_CLASSES:
        names = [name for name in ungated if kind[name] == label]
        groups = Counter()
        for name in names:
            groups[register_group(name)] += instances[name][4]
        rates = [rate[name] for name in names if rate[name] is not None]
        rows.append([label, len(names), mw(sum(instances[name][4] for name in names)), pct(mean(rates)),
                     ", ".join(literal(group) for group, _ in groups.most_common(4))])
    out += table("6. Registers without a clock gate by load condition",
                 ["Load condition", "Count", "mW", "Mean load", "Largest groups"], rows)
    out += paragraph(f"A register loads often where its output changes in {pct(QUIET_LOAD)} of cycles or more.",
                     "Of the others, a register loads on a rare condition where its own output reaches its D",
                     f"input within {FEEDBACK_DEPTH} levels of logic (a hold multiplexer), and in every cycle by",
                     "design where it does not, so that its value changes only when its source does.")
    quiet = [name for name in ungated if rate[name] is not None and rate[name] < 0.05]
    out += paragraph(f"{len(ungated)} of the {len(registers)} registers take their clock from a port through",
                     f"buffers and inverters only. {len(quiet)} of them load in fewer than 5 % of cycles and draw",
                     f"{mw(sum(instances[name][4] for name in quiet))} mW.")
    untraced = [name for name, values in instances.items() if REGISTER.match(values[0]) and name not in found]
    if untraced:
        out += paragraph(f"{len(untraced)} registers are on neither clock tree, such as {', '.join(untraced[:5])}.")

    print("\n".join(out).rstrip())


if __name__ == "__main__":
    main()

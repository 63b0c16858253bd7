#!/usr/bin/env python3
"""Scan chains of a stitched smu netlist or DEF, for the scan shift testbench and the test program."""

import argparse
import os
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"SDF([HL])x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUFx\w+|HB\d\w*)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS = ("core_clk", "cfg_clk")


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.ports = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first != second:
            self.alias[second] = first

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net

    def finish(self):
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.ports = {port: self.net(port) for port in self.ports}
        self.scan_outputs = {net: port for port, net in self.ports.items() if port.startswith("scan_out[")}


# Verilog as synthesis and the router write it, one flat module with named connections
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_verilog(path, top):
    tokens = verilog_tokens(open(path).read())
    netlist = Netlist()
    position = 0
    inside = False

    def statement():
        nonlocal position
        start = position
        depth = 0
        while tokens[position] != ";" or depth:
            if tokens[position] in "([{":
                depth += 1
            elif tokens[position] in ")]}":
                depth -= 1
            position += 1
        position += 1
        return tokens[start:position - 1]

    def signal(words):
        if len(words) == 1 and not words[0][0].isdigit():
            return words[0].lstrip("\\")
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{words[0].lstrip(chr(92))}[{words[2]}]"
        return None

    while position < len(tokens):
        word = tokens[position]
        if not inside:
            position += 1
            if word == "module" and tokens[position].lstrip("\\") == top:
                inside = True
                statement()
            continue
        if word == "endmodule":
            break
        words = statement()
        if words[0] in ("input", "output"):
            width = 1
            names = words[1:]
            if names[0] == "[":
                high, low = int(names[1]), int(names[3])
                names = names[5:]
                width = None
            for name in [name for name in names if name != ","]:
                name = name.lstrip("\\")
                if width:
                    netlist.ports[name] = name
                else:
                    for index in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f"{name}[{index}]"] = f"{name}[{index}]"
        elif words[0] == "assign":
            equals = words.index("=")
            left = signal(words[1:equals])
            right = signal(words[equals + 1:])
            if left and right:
                netlist.join(left, right)
        elif len(words) > 2 and words[2] == "(" and words[0] not in ("wire", "reg", "supply0", "supply1"):
            instance = words[1].lstrip("\\")
            netlist.masters[instance] = words[0]
            index = 3
            while index < len(words) - 1:
                if words[index] == ".":
                    pin = words[index + 1]
                    depth = 0
                    end = index + 2
                    while True:
                        if words[end] == "(":
                            depth += 1
                        elif words[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    net = signal(words[index + 3:end])
                    if net:
                        netlist.connect(instance, pin, net)
                    index = end + 1
                else:
                    index += 1
    if not inside:
        sys.exit(f"scan_chains: no module {top} in {path}")
    netlist.finish()
    return netlist


def read_def(path):
    netlist = Netlist()
    section = None
    pending = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "PINS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section is None:
            continue
        pending.append(line)
        if not line.rstrip().endswith(";"):
            continue
        statement = " ".join(pending).replace("\\", "").split()
        pending = []
        if statement[0] != "-":
            continue
        if section == "COMPONENTS":
            netlist.masters[statement[1]] = statement[2]
        elif section == "PINS":
            netlist.ports[statement[1]] = statement[1]
        else:
            net = statement[1]
            index = 2
            while index < len(statement) and statement[index] == "(":
                owner, pin = statement[index + 1], statement[index + 2]
                if owner == "PIN":
                    netlist.join(net, pin)
                else:
                    netlist.connect(owner, pin, net)
                index += 4
    netlist.finish()
    return netlist


def follow(netlist, net):
    """Scan inputs and output ports that a net reaches through buffers and inverters, with their inversions."""
    reached = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.scan_outputs:
            reached.append((netlist.scan_outputs[net], None, inversions))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.masters.get(instance, "")
            if SCAN_FLOP.match(master) and pin == "SI":
                reached.append((instance, master, inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.pins[instance].get("Y")
                if output:
                    stack.append((output, inversions + bool(INVERTER.match(master))))
    return reached


def clock_of(netlist, instance):
    """Clock port and inversion count behind a flop's clock pin, through buffers, inverters and clock gates."""
    net = netlist.pins[instance].get("CLK")
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, 0
        for port in CLOCK_PORTS:
            if netlist.ports.get(port) == net:
                return port, inversions
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, 0
        master = netlist.masters.get(driver[0], "")
        if BUFFER.match(master) or INVERTER.match(master):
            inversions += bool(INVERTER.match(master))
            net = netlist.pins[driver[0]].get("A")
        elif CLOCK_GATE.match(master):
            net = netlist.pins[driver[0]].get("CLK")
        else:
            return None, 0
    return None, 0


def trace(netlist, chain):
    """Flops from scan_in to scan_out as (instance, cell, clock, inverters on the link into SI), and the
    inverters between the last flop and scan_out."""
    port = f"scan_in[{chain}]"
    if port not in netlist.ports:
        raise ValueError(f"chain {chain}: no port {port}")
    flops = []
    net = netlist.ports[port]
    visited = set()
    while True:
        reached = follow(netlist, net)
        if len(reached) != 1:
            where = flops[-1][0] if flops else port
            names = ", ".join(name for name, _, _ in reached) or "nothing"
            raise ValueError(f"chain {chain}: after {where} the chain reaches {names}")
        name, master, link_inversions = reached[0]
        if master is None:
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain}: ends at {name}")
            return flops, link_inversions
        if name in visited:
            raise ValueError(f"chain {chain}: loops back to {name}")
        visited.add(name)
        edge = SCAN_FLOP.match(master).group(1)
        clock, clock_inversions = clock_of(netlist, name)
        if clock is None:
            raise ValueError(f"chain {chain}: {name} is clocked by no clock port")
        if edge == "L" or clock_inversions % 2:
            raise ValueError(f"chain {chain}: {name} shifts on the falling edge of {clock}")
        flops.append((name, master, clock, link_inversions))
        net = netlist.pins[name].get("QN")


def inversions(flops, tail):
    """Inversions from scan_in to scan_out: every flop (QN) and every inverter on the links."""
    return len(flops) + sum(link for _, _, _, link in flops) + tail


def write_description(path, design, chains):
    """Chain description for the test program, one line a chain and one a flop."""
    with open(path, "w") as out:
        out.write(f"# smu scan chains from {os.path.basename(design)}, written by scripts/scan_chains.py\n"
                  "# Shift with scan_en high, on the rising edge of the chain's clock. Each chain line is followed\n"
                  "# by its flops in shift order, position 1 next to scan-in.\n"
                  "# Format: chain <chain> scan_in <pin> scan_out <pin> clock <port> edge rise length <flops> "
                  "tail <inverters> inverts <0|1>\n"
                  "# Format: flop <chain> <position> link <inverters> flop 1 from_in <0|1> to_out <0|1> "
                  "<cell> <instance>\n"
                  "# link: inverters from the previous flop's QN, or from the scan-in pin, to SI. flop: the flop's\n"
                  "# own inversion (its output is QN). from_in: inversion from the scan-in pin to the value the flop\n"
                  "# holds. to_out: from that value to the scan-out pin. tail: inverters from the last flop to the\n"
                  "# scan-out pin. inverts: from the scan-in pin to the scan-out pin.\n")
        for chain, (flops, tail) in enumerate(chains):
            total = inversions(flops, tail)
            clocks = sorted({clock for _, _, clock, _ in flops})
            out.write(f"\nchain {chain} scan_in scan_in[{chain}] scan_out scan_out[{chain}] "
                      f"clock {'/'.join(clocks)} edge rise length {len(flops)} tail {tail} inverts {total % 2}\n")
            held = 0
            for position, (name, master, _, link) in enumerate(flops, start=1):
                held += link
                out.write(f"flop {chain} {position} link {link} flop 1 from_in {held % 2} "
                          f"to_out {(total - held) % 2} {master} {name}\n")
                held += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="stitched netlist (.v) or DEF (.def)")
    parser.add_argument("--top", default="smu")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--include", help="SystemVerilog include to write")
    parser.add_argument("--order", help="text file for the flop order of every chain")
    parser.add_argument("--description", help="chain description for the test program")
    arguments = parser.parse_args()
    if not (arguments.include or arguments.order or arguments.description):
        parser.error("name at least one of --include, --order and --description")

    if arguments.design.endswith(".def"):
        netlist = read_def(arguments.design)
    else:
        netlist = read_verilog(arguments.design, arguments.top)

    chains = []
    failed = False
    for chain in range(arguments.chains):
        try:
            chains.append(trace(netlist, chain))
        except ValueError as error:
            print(f"scan_chains: {error}")
            chains.append(([], 0))
            failed = True

    flop_count = sum(1 for master in netlist.masters.values() if SCAN_FLOP.match(master))
    stitched = sum(len(flops) for flops, _ in chains)
    if not failed and stitched != flop_count:
        print(f"scan_chains: {flop_count} scan flops, but only {stitched} on the chains")
        failed = True

    print("chain  length  clock     inverts")
    for chain, (flops, tail) in enumerate(chains):
        clocks = "/".join(sorted({clock for _, _, clock, _ in flops})) or "-"
        print(f"{chain:5}  {len(flops):6}  {clocks:8}  {inversions(flops, tail) % 2}")
    print(f"{stitched} of {flop_count} scan flops on {arguments.chains} chains")
    if failed:
        return 1

    if arguments.include:
        lengths = ", ".join(str(len(flops)) for flops, _ in chains)
        parities = ", ".join(f"1'b{inversions(flops, tail) % 2}" for flops, tail in chains)
        with open(arguments.include, "w") as include:
            include.write(f"// Generated by scripts/scan_chains.py from {arguments.design}\n")
            include.write(f"localparam int SCAN_CHAINS = {arguments.chains};\n")
            include.write(f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
            include.write(f"localparam bit CHAIN_INVERTS [SCAN_CHAINS] = '{{{parities}}};\n")
    if arguments.order:
        with open(arguments.order, "w") as order:
            order.write(f"# Generated by scripts/scan_chains.py from {arguments.design}\n")
            order.write("# chain position instance cell clock\n")
            for chain, (flops, _) in enumerate(chains):
                for position, (name, master, clock, _) in enumerate(flops):
                    order.write(f"{chain} {position} {name} {master} {clock}\n")
    if arguments.description:
        write_description(arguments.description, arguments.design, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Two abstract LEFs of one block are the same, line for line, once their PIN blocks are in name order.
A database read from a DEF writes the supply pins first, and one built stage by stage writes them last."""

import re
import sys


def blocks(path):
    """(lines outside the PIN blocks, {pin: lines}) of a LEF."""
    rest, pins = [], {}
    current = None
    with open(path) as lines:
        for line in lines:
            start = re.match(r"\s*PIN\s+(\S+)", line)
            if start and current is None:
                current = start.group(1)
                if current in pins:
                    raise SystemExit(f"{path}: pin {current} appears twice")
                pins[current] = []
            if current is None:
                rest.append(line)
            else:
                pins[current].append(line)
                if re.match(rf"\s*END\s+{re.escape(current)}\s*$", line):
                    current = None
    if current is not None:
        raise SystemExit(f"{path}: pin {current} has no END line")
    return rest, pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: same_lef.py FIRST.lef SECOND.lef")
    first, second = (blocks(path) for path in sys.argv[1:])
    problems = []
    if first[0] != second[0]:
        problems.append("the lines outside the pins differ")
    for name in sorted(set(first[1]) | set(second[1])):
        if first[1].get(name) != second[1].get(name):
            problems.append(f"pin {name} differs or is missing")
    for problem in problems[:10]:
        print(f"same_lef: {problem}")
    print(f"same_lef: {'FAIL' if problems else 'pass'}, {len(first[1])} and {len(second[1])} pins")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

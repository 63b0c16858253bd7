#!/usr/bin/env python3
"""Splice the router's wiring of the changed nets of a metal-only ECO into the patched DEF."""

import argparse
import hashlib
import re
import sys

PIN = re.compile(rb"\(\s*(\S+)\s+(\S+)\s*\)")
OPTION = re.compile(rb"\s\+\s")
WIRING = re.compile(rb"\+\s*(ROUTED|FIXED|COVER)\s")


def read_parts(path, names):
    """Digest of the COMPONENTS section and the NETS entries of the given nets, as raw lines."""
    components = hashlib.sha256()
    entries = {}
    section = None
    entry = None
    with open(path, "rb") as layout:
        for line in layout:
            if section is None:
                if line.startswith((b"COMPONENTS ", b"NETS ")):
                    section = line.split()[0]
                continue
            if line.startswith(b"END "):
                section = None
            elif section == b"COMPONENTS":
                components.update(line)
            else:
                if entry is None and line.lstrip().startswith(b"- "):
                    name = line.split()[1]
                    entry = [] if name in names else None
                if entry is not None:
                    entry.append(line)
                if line.rstrip().endswith(b";") and entry is not None:
                    entries[name] = entry
                    entry = None
    return components.hexdigest(), entries


def pins(entry):
    head = OPTION.split(b"".join(entry), maxsplit=1)[0]
    return sorted(PIN.findall(head))


def check(patched, routed, names):
    if patched[0] != routed[0]:
        raise ValueError("the router's DEF has other components than the patched DEF")
    for name in sorted(names):
        if name not in patched[1]:
            raise ValueError(f"net {name.decode()} is not in NETS of the patched DEF")
        if name not in routed[1]:
            raise ValueError(f"net {name.decode()} is not in NETS of the router's DEF")
        entry = routed[1][name]
        if len(pins(entry)) > 1 and not WIRING.search(b"".join(entry)):
            raise ValueError(f"net {name.decode()} has no wiring in the router's DEF")
        if pins(entry) != pins(patched[1][name]):
            raise ValueError(f"net {name.decode()} connects other pins in the router's DEF")


def splice(path, out_path, entries):
    """Copies the DEF line for line, with the given NETS entries put in place of the old ones."""
    in_nets = False
    skipping = False
    with open(path, "rb") as layout, open(out_path, "wb") as out:
        for line in layout:
            if line.startswith(b"NETS "):
                in_nets = True
            elif line.startswith(b"END NETS"):
                in_nets = False
            elif in_nets and not skipping and line.lstrip().startswith(b"- "):
                name = line.split()[1]
                if name in entries:
                    out.writelines(entries[name])
                    skipping = True
            if not skipping:
                out.write(line)
            elif line.rstrip().endswith(b";"):
                skipping = False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF with the changed nets unwired")
    parser.add_argument("routed", help="the router's DEF of the same design")
    parser.add_argument("nets", help="changed nets, one a line, named as in the DEF")
    parser.add_argument("out", help="DEF to write")
    arguments = parser.parse_args()

    try:
        with open(arguments.nets, "rb") as listing:
            names = {line.strip() for line in listing if line.strip()}
        patched = read_parts(arguments.patched, names)
        routed = read_parts(arguments.routed, names)
        check(patched, routed, names)
    except (OSError, ValueError) as error:
        print(f"splice_def: {error}", file=sys.stderr)
        return 1

    splice(arguments.patched, arguments.out, routed[1])
    print(f"splice_def: {len(names)} nets of {arguments.routed} spliced into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

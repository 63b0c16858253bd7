#!/usr/bin/env python3
"""Copy a netlist of the router for eqcheck: scan outputs off the port list, tap cells out."""

import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

for port in ports:
    text = re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + port + r"\s*;", r"\1wire\2 " + port + ";", text, flags=re.M)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, flags=re.S)
    names = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

text = re.sub(r"^\s*TAPCELL_ASAP7_75t_\w+\s+\S+\s*\([^;]*\);\n", "", text, flags=re.M)
open(target, "w").write(text)

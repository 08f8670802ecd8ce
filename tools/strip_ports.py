#!/usr/bin/env python3
"""Turn output ports of a flat netlist into plain wires: strip_ports.py IN OUT PORT..."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    name = re.escape(port)
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [n.strip() for n in header.group(1).split(",")]
    kept = ",\n    ".join(n for n in names if n != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % name, r"\1wire\2", text, count=1, flags=re.M)
open(target, "w").write(text)

#!/usr/bin/env python3
"""Turn the named output ports of a flat netlist into internal wires."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port.lstrip("\\").split()[0] not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]

for name in names:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + name + ";", text)
    if count != 1:
        sys.exit(f"drop_outputs: no single output declaration of {name}")

sys.stdout.write(text)

#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys


def unit(pin):
    name = pin.split("/")[0]
    if "/" not in pin:
        return "port"
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    if parts[0] == "u_lb" and re.match(r"g_macro", parts[1]):
        return "u_lb.sram"
    return parts[0] if len(parts) < 3 else parts[0] + "." + re.sub(r"\\?\[\d+\\?\]", "", parts[1])


def stage_name(pin):
    name = re.sub(r"\$_\w+_$", "", pin.split("/")[0])
    name = re.sub(r"\\?\[\d+\\?\]", "[]", name)
    return name


def split_path(points):
    logic = 0.0
    wire = 0.0
    depth = 0
    previous = None
    for index, point in enumerate(points):
        if previous is not None:
            step = point["arrival"] - previous["arrival"]
            if point.get("instance") and point["instance"] == previous.get("instance"):
                logic += step
                depth += 1
            else:
                wire += step
        previous = point
    return depth, logic * 1e9, wire * 1e9


parser = argparse.ArgumentParser()
parser.add_argument("json")
parser.add_argument("--top", type=int, default=40)
args = parser.parse_args()
text = open(args.json).read()
text = text[text.index("{"):]
checks = json.loads(text)["checks"]
if not checks:
    print("no failing setup endpoint")
    sys.exit(0)

groups = collections.defaultdict(list)
for check in checks:
    if check.get("path_group") in ("asynchronous",):
        continue
    points = check["source_path"]
    depth, logic, wire = split_path(points)
    start = check["startpoint"]
    end = check["endpoint"]
    key = (unit(start), unit(end), stage_name(start), stage_name(end))
    groups[key].append((check["slack"] * 1e9, depth, logic, wire))

by_units = collections.defaultdict(list)
for (start_unit, end_unit, start, end), rows in groups.items():
    by_units[(start_unit, end_unit)].extend(rows)

print(f"failing endpoints {sum(len(r) for r in groups.values())}")
print()
print(f"{'start unit':<14} {'end unit':<14} {'ends':>5} {'worst':>7} {'tns':>8} {'depth':>5} {'logic':>6} {'wire':>6}")
for (start_unit, end_unit), rows in sorted(by_units.items(), key=lambda item: min(r[0] for r in item[1])):
    worst = min(rows)
    print(f"{start_unit:<14} {end_unit:<14} {len(rows):>5} {worst[0]:>7.3f} {sum(r[0] for r in rows):>8.2f} "
          f"{worst[1]:>5} {worst[2]:>6.2f} {worst[3]:>6.2f}")
print()
print(f"{'start stage':<42} {'end stage':<42} {'ends':>5} {'worst':>7} {'depth':>5} {'logic':>6} {'wire':>6}")
for key, rows in sorted(groups.items(), key=lambda item: min(r[0] for r in item[1]))[:args.top]:
    worst = min(rows)
    print(f"{key[2][:42]:<42} {key[3][:42]:<42} {len(rows):>5} {worst[0]:>7.3f} {worst[1]:>5} {worst[2]:>6.2f} {worst[3]:>6.2f}")

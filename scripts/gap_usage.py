#!/usr/bin/env python3
"""Count the global routes that pass through the gaps between the macros, from the router's guides."""
import argparse
import collections
import re

VERTICAL = {"Metal2", "Metal4"}
HORIZONTAL = {"Metal3", "Metal5"}


def macros(def_path, master):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.findall(rf"-\s+\S+\s+{master}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    return units, [(int(x), int(y)) for x, y, _ in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--adjustments", required=True, help="'Metal2 0.3 Metal3 0.4 ...', as the route stage sets them")
    parser.add_argument("--pitch", type=float, default=0.48, help="track pitch of the vertical layers, um")
    parser.add_argument("--row-pitch", type=float, default=0.42, help="track pitch of the horizontal layers, um")
    parser.add_argument("--master", default="RM_IHPSG13_1P_512x32_c2_bm_bist")
    parser.add_argument("--width", type=float, default=416.64)
    parser.add_argument("--height", type=float, default=191.34)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, origins = macros(args.def_path, args.master)
    if len(origins) != 12:
        raise SystemExit(f"{args.def_path}: {len(origins)} macros, not 12")
    width, height = round(args.width * units), round(args.height * units)
    words = args.adjustments.split()
    adjustment = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}

    # Gaps where two macros face each other: columns between side neighbours, the row gap between pairs.
    gaps = collections.defaultdict(list)
    for x, y in origins:
        for other_x, other_y in origins:
            if other_y == y and 0 < other_x - (x + width) < 50 * units:
                gaps[f"column {(x + width) / units:.0f}"].append(("vertical", x + width, y, other_x, y + height))
            if other_x == x and 0 < other_y - (y + height) < 50 * units:
                gaps[f"row {(y + height) / units:.0f}"].append(("horizontal", x, y + height, x + width, other_y))

    # Guides: a net's box on a layer that runs through a gcell uses one track of it.
    use = collections.Counter()
    nets = collections.defaultdict(set)
    cell = None
    name = None
    with open(args.guides) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                name = fields[0]
                continue
            if len(fields) != 5:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            layer = fields[4]
            cell = cell or (x1 - x0)
            for gap, boxes in gaps.items():
                for direction, gx0, gy0, gx1, gy1 in boxes:
                    across = VERTICAL if direction == "vertical" else HORIZONTAL
                    if layer not in across or x0 >= gx1 or x1 <= gx0 or y0 >= gy1 or y1 <= gy0:
                        continue
                    # a wire that runs through: the box spans two gcells or more along the gap
                    span = (y1 - y0) if direction == "vertical" else (x1 - x0)
                    if span < 2 * cell:
                        continue
                    nets[gap].add(name)
                    # one use per gcell of the box that lies wholly inside the gap
                    for gx in range(x0, x1, cell):
                        for gy in range(y0, y1, cell):
                            if gx >= gx0 and gx + cell <= gx1 and gy >= gy0 and gy + cell <= gy1:
                                use[(gap, gx, gy)] += 1
    if cell is None:
        raise SystemExit(f"{args.guides}: no guides")
    gcell_um = cell / units
    lines = [f"adjustments {args.adjustments}, gcell {gcell_um:.1f} um"]
    lines.append(f"{'gap':12s} {'nets':>5s} {'peak use':>9s} {'capacity':>9s} {'peak %':>7s}")
    for gap in sorted(gaps):
        direction = gaps[gap][0][0]
        layers = VERTICAL if direction == "vertical" else HORIZONTAL
        pitch = args.pitch if direction == "vertical" else args.row_pitch
        capacity = sum(int(gcell_um / pitch) * (1 - adjustment.get(layer, 0.0)) for layer in layers)
        peak = max([count for (name, _, _), count in use.items() if name == gap], default=0)
        lines.append(f"{gap:12s} {len(nets[gap]):5d} {peak:9d} {capacity:9.1f} {100 * peak / capacity:6.0f}%")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cell density and global-route usage by region: east of the bank, each channel interior, each mouth."""
import argparse
import csv
import re
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VERTICAL = {"Metal2", "Metal4"}
HORIZONTAL = {"Metal3", "Metal5"}


# VIEWS
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    cells = []
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if not place:
            raise SystemExit(f"{path}: component {match.group(1)} is not placed")
        cells.append((match.group(1), match.group(2), int(place.group(1)) / units, int(place.group(2)) / units,
                      place.group(3)))
    return die, cells


# REGIONS
def regions(cells, sizes, master, halo_pin, halo_other, mouth_depth):
    macros = []
    for name, kind, x, y, orient in cells:
        if kind == master:
            width, height = sizes[kind]
            macros.append((x, y, x + width, y + height))
    if len(macros) != 12:
        raise SystemExit(f"{len(macros)} macros, not 12")
    core_x0 = min(box[0] for box in macros)
    bank_east = max(box[2] for box in macros) + halo_other
    rows = sorted({box[1] for box in macros})
    # pair rows: channel 0 is the northern pair, channel 1 the southern
    tops = sorted({box[3] for box in macros})
    bottoms = sorted({box[1] for box in macros})
    found = {}
    for index, (lower_top, upper_bottom) in enumerate([(tops[2], bottoms[3]), (tops[0], bottoms[1])]):
        found[f"channel {index} interior"] = (core_x0, lower_top + halo_pin, bank_east, upper_bottom - halo_pin)
        found[f"channel {index} mouth"] = (bank_east, lower_top, bank_east + mouth_depth, upper_bottom)
    return bank_east, found, rows


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(0.0, width) * max(0.0, height)


def units_of(path):
    with open(path) as source:
        for line in source:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                return int(found.group(1))
    raise SystemExit(f"{path}: no units")


# GUIDES
# Each guide box of a net that runs two gcells or more along its layer uses one track of that layer in every
# gcell that it covers. A gcell's capacity on a
# layer is its tracks across the gcell less the route stage's adjustment.
def guide_usage(args, ordered, units):
    words = args.adjustments.split()
    adjustment = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    use = {}
    cell = None
    with open(args.guides) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            layer = fields[4]
            cell = cell or min(x1 - x0, y1 - y0)
            # a wire runs along its layer's direction over two gcells or more; shorter boxes are pin access
            along = (x1 - x0) if layer in HORIZONTAL else (y1 - y0)
            if layer not in HORIZONTAL | VERTICAL or along < 2 * cell:
                continue
            counts = use.setdefault(layer, {})
            for gx in range(x0, x1, cell):
                for gy in range(y0, y1, cell):
                    counts[(gx, gy)] = counts.get((gx, gy), 0) + 1
    if cell is None:
        raise SystemExit(f"{args.guides}: no guides")
    gcell = cell / units
    capacity = {layer: int(gcell / (args.row_pitch if layer in HORIZONTAL else args.pitch)) * (1 - adjustment.get(layer, 0.0))
                for layer in HORIZONTAL | VERTICAL}
    print()
    print(f"guide usage of {args.guides}, gcell {gcell:.1f} um, adjustments {args.adjustments}")
    print(f"{'region':<22}" + "".join(f"{layer + ' max':>12}" for layer in LAYERS) + f"{'all mean':>10}{'all max':>9}")
    for region, box in ordered:
        inside = lambda gx, gy: gx / units >= box[0] - 1e-6 and (gx + cell) / units <= box[2] + 1e-6 and \
            gy / units >= box[1] - 1e-6 and (gy + cell) / units <= box[3] + 1e-6
        peaks = []
        for layer in LAYERS:
            values = [count for (gx, gy), count in use.get(layer, {}).items() if inside(gx, gy)]
            peaks.append(100.0 * max(values, default=0) / capacity[layer])
        totals = {}
        for layer in LAYERS:
            for key, count in use.get(layer, {}).items():
                if inside(*key):
                    totals[key] = totals.get(key, 0) + count
        whole = sum(capacity.values())
        mean = 100.0 * sum(totals.values()) / max(1, len(totals)) / whole
        peak = 100.0 * max(totals.values(), default=0) / whole
        print(f"{region:<22}" + "".join(f"{value:11.0f}%" for value in peaks) + f"{mean:9.0f}%{peak:8.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--master", default="RM_IHPSG13_1P_512x32_c2_bm_bist")
    parser.add_argument("--halo-pin", type=float, default=40.0)
    parser.add_argument("--halo-other", type=float, default=10.0)
    parser.add_argument("--mouth", type=float, default=150.0, help="um east of the bank counted as a mouth")
    parser.add_argument("--core-margin-y", type=float, default=22.68)
    parser.add_argument("--congestion", help="gcell usage in percent, as the congestion map writes it")
    parser.add_argument("--top", type=int, default=8, help="busiest gcells to list")
    parser.add_argument("--guides", help="the route stage's guides")
    parser.add_argument("--adjustments", default="", help="'Metal2 0.3 Metal3 0.4 ...', as the route stage sets them")
    parser.add_argument("--pitch", type=float, default=0.48, help="track pitch of the vertical layers, um")
    parser.add_argument("--row-pitch", type=float, default=0.42, help="track pitch of the horizontal layers, um")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = read_def(args.def_path)
    bank_east, boxes, _ = regions(cells, sizes, args.master, args.halo_pin, args.halo_other, args.mouth)
    core_y0, core_y1 = die[1] + args.core_margin_y, die[3] - args.core_margin_y
    core_x1 = die[2] - (min(b[0] for b in boxes.values()) - die[0])
    east = (bank_east, core_y0, core_x1, core_y1)
    ordered = [("east of the bank", east)] + sorted(boxes.items())

    # DENSITY
    area = {name: 0.0 for name, _ in ordered}
    for name, kind, x, y, orient in cells:
        if kind == args.master or re.match(r"sg13g2_(fill|decap)", kind):
            continue
        width, height = sizes[kind]
        cell = (x, y, x + width, y + height)
        for region, box in ordered:
            area[region] += overlap(cell, box)
    print(f"cells of {args.def_path}")
    print(f"{'region':<22}{'x0':>8}{'y0':>8}{'x1':>8}{'y1':>8}{'area um2':>11}{'cells um2':>11}{'density':>9}")
    for region, box in ordered:
        size = (box[2] - box[0]) * (box[3] - box[1])
        print(f"{region:<22}{box[0]:8.1f}{box[1]:8.1f}{box[2]:8.1f}{box[3]:8.1f}{size:11.0f}{area[region]:11.0f}"
              f"{area[region] / size:9.3f}")

    if args.guides:
        guide_usage(args, ordered, units_of(args.def_path))

    # GLOBAL-ROUTE USAGE
    if not args.congestion:
        return 0
    with open(args.congestion) as source:
        gcells = [tuple(float(field) for field in row) for row in list(csv.reader(source))[1:]]
    if not gcells:
        raise SystemExit(f"{args.congestion}: no gcells")
    print()
    print(f"gcell usage of {args.congestion}")
    print(f"{'region':<22}{'gcells':>8}{'mean %':>8}{'max %':>8}{'>= 90%':>8}{'>= 100%':>9}")
    for region, box in ordered:
        values = [v for x0, y0, x1, y1, v in gcells if x0 >= box[0] and x1 <= box[2] and y0 >= box[1] and y1 <= box[3]]
        if not values:
            print(f"{region:<22}{0:8d}")
            continue
        print(f"{region:<22}{len(values):8d}{sum(values) / len(values):8.1f}{max(values):8.1f}"
              f"{sum(1 for v in values if v >= 90):8d}{sum(1 for v in values if v >= 100):9d}")
    print()
    print("busiest gcells of these regions (the macros' own gcells left out)")
    inner = [g for g in gcells if any(g[0] >= b[0] and g[2] <= b[2] and g[1] >= b[1] and g[3] <= b[3] for _, b in ordered)]
    for x0, y0, x1, y1, value in sorted(inner, key=lambda g: -g[4])[:args.top]:
        inside = [region for region, box in ordered if x0 >= box[0] and x1 <= box[2] and y0 >= box[1] and y1 <= box[3]]
        print(f"  ({x0:7.1f}, {y0:7.1f}) to ({x1:7.1f}, {y1:7.1f})  {value:6.1f} %  {', '.join(inside) or '-'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

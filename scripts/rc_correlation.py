#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

SIDES = {
    "setup": ("max", {"setup", "output setup"}),
    "hold": ("min", {"hold", "output hold"}),
}


class TableError(Exception):
    pass


def read_signoff(folder, corner):
    """Worst slack of each endpoint over the modes at one corner, from sign-off's timing folders."""
    timing = Path(folder) / "timing"
    if not timing.is_dir():
        raise TableError(f"{timing}: no timing folder")
    worst = {side: {} for side in SIDES}
    modes = 0
    for table in sorted(timing.glob(f"*/{corner}_*/sta.tsv")):
        mode = table.parent.parent.name
        modes += 1
        with open(table) as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise TableError(f"{table}:{number}: {len(fields)} fields in a slack line")
                _, min_max, role, _, slack, endpoint, _ = fields
                for side, (wanted, roles) in SIDES.items():
                    if min_max == wanted and role in roles:
                        value = float(slack)
                        if endpoint not in worst[side] or value < worst[side][endpoint][0]:
                            worst[side][endpoint] = (value, mode)
    if modes == 0:
        raise TableError(f"{timing}: no sign-off table at corner {corner}")
    return worst


def read_stage(path):
    """Worst slack of each (scene, side, endpoint) in a stage's endpoint table."""
    slacks = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["scene", "side", "check", "endpoint", "slack_ns"]:
            raise TableError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 5:
                raise TableError(f"{path}:{number}: {len(row)} fields")
            scene, min_max, role, endpoint, slack = row
            key = (scene, min_max, endpoint)
            value = float(slack)
            if key not in slacks or value < slacks[key]:
                slacks[key] = value
    if not slacks:
        raise TableError(f"{path}: no rows")
    return slacks


def compare(stage, signoff, side, corner, count):
    min_max = SIDES[side][0]
    ranked = sorted(signoff[side].items(), key=lambda item: item[1][0])[:count]
    if len(ranked) < count:
        raise TableError(f"sign-off has only {len(ranked)} {side} endpoints")
    rows = []
    for endpoint, (reference, mode) in ranked:
        key = (f"{mode}_{corner}", min_max, endpoint)
        if key not in stage:
            raise TableError(f"{side} endpoint {endpoint} ({mode}) is missing from the stage table")
        rows.append((endpoint, mode, stage[key], reference, stage[key] - reference))
    return rows


def main():
    parser = argparse.ArgumentParser(description="stage slack against sign-off's on the worst endpoints")
    parser.add_argument("--stage", required=True, help="endpoint table of the stage")
    parser.add_argument("--signoff", required=True, help="sign-off's run folder")
    parser.add_argument("--label", default="")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--setup-corner", default="slow")
    parser.add_argument("--hold-corner", default="fast")
    parser.add_argument("--detail", help="file for the compared endpoints")
    args = parser.parse_args()

    try:
        stage = read_stage(args.stage)
        corners = {"setup": args.setup_corner, "hold": args.hold_corner}
        results = {}
        for side, corner in corners.items():
            signoff = read_signoff(args.signoff, corner)
            results[side] = compare(stage, signoff, side, corner, args.count)
    except (TableError, OSError, ValueError) as error:
        print(f"FAIL {args.label}: {error}", file=sys.stderr)
        return 1

    for side, rows in results.items():
        differences = [row[4] for row in rows]
        optimistic = max(rows, key=lambda row: row[4])
        print(f"{args.label:<12} {side:<5} {len(rows):>4} ends  worst signoff {rows[0][3]:+.3f}  "
              f"stage {min(row[2] for row in rows):+.3f}  difference mean {sum(differences) / len(rows):+.3f}  "
              f"most optimistic {optimistic[4]:+.3f} ({optimistic[0]})  most pessimistic {min(differences):+.3f}")
    if args.detail:
        with open(args.detail, "w") as handle:
            handle.write("side\tendpoint\tmode\tstage_ns\tsignoff_ns\tdifference_ns\n")
            for side, rows in results.items():
                for endpoint, mode, value, reference, difference in rows:
                    handle.write(f"{side}\t{endpoint}\t{mode}\t{value:.4f}\t{reference:.4f}\t{difference:+.4f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

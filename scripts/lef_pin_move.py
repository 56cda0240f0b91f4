#!/usr/bin/env python3
"""Copy a LEF with one pin's shapes moved to another place, as a bad input for the bare-top read."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--to", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    block = re.search(rf"  PIN {re.escape(args.pin)}\n.*?  END {re.escape(args.pin)}\n", text, re.S)
    if not block:
        sys.exit(f"pin {args.pin} is not in {args.lef}")

    def moved(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        x, y = args.to
        return f"RECT  {x:.3f} {y:.3f} {x + x1 - x0:.3f} {y + y1 - y0:.3f} ;"

    pin_text, count = re.subn(r"RECT\s+([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+) ;", moved, block.group(0))
    if count == 0:
        sys.exit(f"pin {args.pin} has no rectangle")
    with open(args.out, "w") as handle:
        handle.write(text[:block.start()] + pin_text + text[block.end():])


if __name__ == "__main__":
    main()

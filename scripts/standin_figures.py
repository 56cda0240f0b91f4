#!/usr/bin/env python3
"""Power and drop figures of a sign-off run on the stand-in workload, which must fail only on the pending rows."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the stand-in run")
    parser.add_argument("--window", required=True)
    args = parser.parse_args()

    with open(args.report) as source:
        report = json.load(source)
    faults = []
    for name in ("power", "ir"):
        check = report.get("checks", {}).get(name)
        if check is None:
            faults.append(f"{name}: not in the report")
            continue
        for item in check.get("items", []):
            # The pending rows of the locked workload have nothing under them on the stand-in case.
            if item.get("status") != "pass" and not item.get("name", "").startswith("pending/"):
                faults.append(f"{name} {item.get('name')}: {item.get('status')} {item.get('text', '')}")
    figures = report.get("figures", {})
    for figure in ("power_mw", "ir_drop_pct"):
        if figure not in figures:
            faults.append(f"no figure {figure}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1
    print(f"stand-in {args.window} window: power {figures['power_mw']:.2f} mW, static drop {figures['ir_drop_pct']:.3f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compare the port slacks of a block with those of its timing model, and fail beyond a tolerance."""
import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            direction, port, min_max, slack = line.rstrip("\n").split("\t")
            slacks[(direction, port, min_max)] = None if slack == "none" else float(slack)
    if not slacks:
        raise SystemExit(f"{path}: no ports")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--optimistic-tolerance", type=float, required=True,
                        help="ns by which the model's slack may exceed the block's")
    parser.add_argument("--pessimistic-tolerance", type=float, required=True,
                        help="ns by which the model's slack may fall short of the block's")
    parser.add_argument("--report", required=True)
    parser.add_argument("--setup-only-bound", action="append", default=[], metavar="PORT",
                        help="a port whose setup is a bound that ignores clock latency, compared for hold only")
    args = parser.parse_args()

    block = read(args.block)
    model = read(args.model)
    faults = []
    lines = []
    worst = {"max": 0.0, "min": 0.0}
    missing = [port for port in args.setup_only_bound if ("input", port, "max") not in block]
    if missing:
        raise SystemExit(f"no such input in the block's timing: {' '.join(missing)}")
    for key in sorted(set(block) | set(model)):
        direction, port, min_max = key
        ours, theirs = block.get(key), model.get(key)
        if ours is None and theirs is None:
            continue
        if ours is None or theirs is None:
            faults.append(f"{direction} {port} {min_max}: block {ours}, model {theirs}")
            continue
        if min_max == "max" and port in args.setup_only_bound:
            lines.append(f"{direction:6s} {port:24s} {min_max} block {ours:8.4f} model {theirs:8.4f} "
                         f"not compared, a bound that ignores clock latency")
            continue
        difference = theirs - ours
        tolerance = args.optimistic_tolerance if difference > 0 else args.pessimistic_tolerance
        worst[min_max] = max(worst[min_max], abs(difference))
        lines.append(f"{direction:6s} {port:24s} {min_max} block {ours:8.4f} model {theirs:8.4f} "
                     f"difference {difference:+.4f}")
        if abs(difference) > tolerance:
            faults.append(f"{direction} {port} {min_max}: block {ours:.4f}, model {theirs:.4f}, "
                          f"difference {difference:+.4f} beyond {tolerance}")
    with open(args.report, "w") as out:
        out.write(f"ports compared {len(lines)}, largest setup difference {worst['max']:.4f} ns, "
                  f"largest hold difference {worst['min']:.4f} ns\n")
        out.write("".join(f"FAULT {fault}\n" for fault in faults))
        out.write("\n".join(lines) + "\n")
    print(f"ports compared {len(lines)}, largest setup difference {worst['max']:.4f} ns, "
          f"largest hold difference {worst['min']:.4f} ns, {len(faults)} faults")
    for fault in faults[:20]:
        print("FAULT", fault)
    sys.exit(1 if faults or not lines else 0)


if __name__ == "__main__":
    main()

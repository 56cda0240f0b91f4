#!/usr/bin/env python3

import argparse
import json
import pathlib
import subprocess
import sys
import time

BENCH = "tests/xcheck/xcheck_tb.sv"


# BAD INPUT
def remove_line(root, out, source, name, text):
    if source != root / name:
        return source
    lines = source.read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if text in line]
    if not matches:
        sys.exit(f"no line of {name} holds '{text}'")
    print(f"removed from {name}: {lines[matches[0]].strip()}")
    del lines[matches[0]]
    copy = out / "rtl" / source.name
    copy.parent.mkdir(exist_ok=True)
    copy.write_text("".join(lines))
    return copy.resolve()


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the RTL top or of a netlist")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--out", required=True, help="run folder; the file list is written there as files.f")
    parser.add_argument("--x-reset", choices=["rst_n", "presetn"], help="leave this reset input at X")
    parser.add_argument("--remove", metavar="FILE:TEXT", help="simulate a copy of the RTL without the line of FILE that holds TEXT")
    parser.add_argument("--netlist", help="simulate this gate-level netlist in place of the RTL")
    parser.add_argument("--design", default="design.json", help="design file, for the RTL's files and defines")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- and the simulator's command")
    args = parser.parse_args()

    simulator = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator
    if not simulator:
        sys.exit("no simulator command after --")

    root = pathlib.Path(__file__).resolve().parent.parent
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # FILE LIST
    # The kit's clock gate model is used in place of the unit benches' own, because it carries X through
    # its latch.
    design = json.loads((root / args.design).read_text())
    kit = pathlib.Path(args.kit)
    cells = kit / "sg13g2_stdcell" / "verilog"
    srams = kit / "sg13g2_sram" / "verilog"
    sources = [
        cells / "sg13g2_udp.v",
        cells / "sg13g2_stdcell.v",
        srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        srams / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    ]
    if args.netlist:
        if args.remove:
            sys.exit("--remove edits the RTL, not a netlist")
        sources.append(pathlib.Path(args.netlist).resolve())
    else:
        sources += [root / name for name in design["files"]]
    if args.remove:
        sources = [remove_line(root, out, source, *args.remove.split(":", 1)) for source in sources]
    sources.append(root / BENCH)
    defines = "".join(f"+define+{name}={value}\n" for name, value in design.get("defines", {}).items())
    (out / "files.f").write_text("+define+FUNCTIONAL\n" + defines + "".join(f"{path}\n" for path in sources))

    # RUN
    plusargs = [f"+x_reset={args.x_reset}"] if args.x_reset else []
    log = out / "run.log"
    started = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(simulator + plusargs, stdout=stream, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - started

    lines = log.read_text().splitlines()
    headers = [index for index, line in enumerate(lines) if line.split()[:2] == ["output", "kind"]]
    for line in lines[headers[-1]:headers[-1] + 10] if headers else []:
        print(line)
    verdict = [line for line in lines if line.startswith("XCHECK ")]
    passed = status == 0 and verdict[-1:] == ["XCHECK PASS"]
    held = f", {args.x_reset} held at X" if args.x_reset else ""
    held += f", a line removed from {args.remove.split(':')[0]}" if args.remove else ""
    outcome = "PASS" if passed else "FAIL"
    if args.expect == "fail" and not passed:
        outcome += " as it must"
    print(f"{outcome}: {design['top']}{held}, {seconds:.1f} s (log {log})")

    if passed != (args.expect == "pass"):
        if passed:
            print("this run must fail and did not")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

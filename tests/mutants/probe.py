#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
REFERENCE = "rtl"


def mutant_order(name):
    number, _, reading = name.partition("-")
    return (int(number), reading)


# COPIES
def prepare(out, name, design, kit, internal):
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    for source in design["files"]:
        copy = folder / source
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / source, copy)

    if name != REFERENCE:
        diff = HERE / f"{name}.diff"
        status = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(folder), "-i", str(diff)],
                                capture_output=True, text=True)
        if status.returncode != 0:
            sys.exit(f"{diff.name} does not apply to rtl/: {status.stdout}{status.stderr}")

    # The monitor goes first because its time scale also serves the SRAM models, which set none.
    sources = [HERE / "port_monitor.sv"]
    if internal:
        sources.append(HERE / "internal_monitor.sv")
    sources += [
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        ROOT / "tb" / "cells" / "sg13g2_slgcp_1.sv",
        ROOT / "tb" / "cells" / "sg13g2_and2_1.sv",
        ROOT / "tb" / "cells" / "sg13g2_or2_1.sv",
    ]
    sources += [folder / source for source in design["files"]]
    sources += [ROOT / source for source in design["bench"]["files"]]
    (folder / "files.f").write_text("+define+FUNCTIONAL\n+define+UNIT_DELAY=\n"
                                    + "".join(f"{path}\n" for path in sources))
    (folder / "runs").mkdir()
    return folder


# RUNS
def simulate(simulator, folder, run, plusargs, seconds):
    base = folder / "runs" / run
    command = [word.replace("@FILES@", str(folder / "files.f")) for word in simulator]
    command += plusargs + [f"+port_trace={base}.trace", f"+internal_out={base}.internal"]
    started = time.monotonic()
    with open(f"{base}.log", "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    text = pathlib.Path(f"{base}.log").read_text(errors="replace")
    if status == "timeout":
        verdict = f"timed out after {seconds} s"
    elif "BENCH PASS" in text and status == 0:
        verdict = "pass"
    elif "BENCH FAIL" in text:
        verdict = "fail"
    else:
        verdict = f"no verdict, exit {status}"
    # the bench's own messages come before the simulator's, which may repeat an assertion in every cycle
    lines = text.splitlines()
    errors = [line.strip() for line in lines if re.match(r"(\d+\.\d+ ns: )?ERROR ", line)]
    errors += [line.strip() for line in lines if "ERROR" in line]
    return verdict, errors[0] if errors else "", time.monotonic() - started


# COMPARISON
def read_trace(path):
    if not path.exists():
        return None
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("end "):
        return None
    return lines


def describe(clock, reference, mutant):
    index = next((i for i, (left, right) in enumerate(zip(reference, mutant)) if left != right),
                 min(len(reference), len(mutant)))
    if index == len(reference) or index == len(mutant):
        return f"{clock} changes end early: {len(reference)} in the unchanged RTL, {len(mutant)} here", 0.0
    left, right = reference[index].split(), mutant[index].split()
    left_ports = dict(word.split("=") for word in left[3:])
    right_ports = dict(word.split("=") for word in right[3:])
    if len(reference) == len(mutant):
        moved = sum(a != b for a, b in zip(reference, mutant))
        count = f" ({moved} of {len(reference)} changes differ)"
    else:
        count = f" ({len(reference)} changes, {len(mutant)} here)"
    if left_ports == right_ports:
        text = f"{clock} edge {left[1]}: the change to {' '.join(left[3:])} comes at edge {right[1]}"
    elif left[1] == right[1]:
        changed = [f"{port} {value} -> {right_ports[port]}" for port, value in left_ports.items()
                   if right_ports[port] != value]
        text = f"{clock} edge {left[1]}: " + ", ".join(changed)
    else:
        text = f"{clock} edge {left[1]}: {' '.join(left[3:])}; here edge {right[1]}: {' '.join(right[3:])}"
    return text + count, min(float(left[2]), float(right[2]))


def first_difference(reference, mutant):
    found = []
    for clock in ("clk", "pclk"):
        left = [line for line in reference if line.startswith(clock + " ")]
        right = [line for line in mutant if line.startswith(clock + " ")]
        if left != right:
            found.append(describe(clock, left, right))
    if not found:
        return f"ends differ: {reference[-1]} / {mutant[-1]}"
    return "; ".join(text for text, _ in sorted(found, key=lambda item: item[1]))


def internal_figures(folder, runs):
    figures = {}
    for run in runs:
        path = folder / "runs" / f"{run}.internal"
        if not path.exists():
            return None
        for line in path.read_text().splitlines():
            words = line.split()
            figures[(run, words[0])] = [int(word) for word in words[1:]]
    return figures


def program_range(figures, runs, kind):
    counted = [figures[(run, kind)] for run in runs if figures[(run, kind)][0] > 0]
    if not counted:
        return "none"
    return f"{min(f[1] for f in counted)} to {max(f[2] for f in counted)}"


def main():
    parser = argparse.ArgumentParser(description="runs the bench on hand-made copies of surviving mutants and "
                                     "compares each run's port trace with the unchanged RTL's")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--mutants", help="comma-separated names of diffs in tests/mutants (default: all)")
    parser.add_argument("--sanity", required=True, help="a mutant that must fail and differ in some run")
    parser.add_argument("--extra-run", action="append", default=[], help="a case run after the design's own")
    parser.add_argument("--internal", action="store_true", help="bind the counters of internal_monitor.sv too")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("simulator", nargs=argparse.REMAINDER,
                        help="-- and the simulator's command, with @FILES@ for the file list")
    args = parser.parse_args()

    simulator = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator
    if not simulator or not any("@FILES@" in word for word in simulator):
        sys.exit("no simulator command with @FILES@ after --")

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    runs = [arg.split("=", 1)[1] for arg in bench["plusargs"] if arg.startswith("+test=")] + args.extra_run
    if len(runs) != len(bench["plusargs"]) + len(args.extra_run):
        sys.exit("design.json's bench has a plusarg other than +test=")

    available = sorted((path.stem for path in HERE.glob("*.diff")), key=mutant_order)
    mutants = args.mutants.split(",") if args.mutants else available
    missing = [name for name in mutants if name not in available]
    if missing or args.sanity not in mutants:
        sys.exit(f"no diff for {', '.join(missing or [args.sanity])}")

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    kit = pathlib.Path(args.kit)
    variants = [REFERENCE] + mutants
    folders = {name: prepare(out, name, design, kit, args.internal) for name in variants}

    # SIMULATION
    jobs = {}
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name in variants:
            for run in runs:
                plusargs = [f"+test={run}", f"+period_ns={period}"]
                jobs[(name, run)] = pool.submit(simulate, simulator, folders[name], run, plusargs, bench["seconds"])
    results = {key: job.result() for key, job in jobs.items()}
    elapsed = time.monotonic() - started

    problems = []
    for run in runs:
        verdict, error, _ = results[(REFERENCE, run)]
        if verdict != "pass":
            problems.append(f"the unchanged RTL does not pass {run}: {verdict} {error}")
    traces = {key: read_trace(folders[key[0]] / "runs" / f"{key[1]}.trace") for key in results}
    for run in runs:
        if traces[(REFERENCE, run)] is None:
            problems.append(f"no complete port trace of the unchanged RTL in {run}")
    if problems:
        print("\n".join(problems))
        return 1

    # TABLES
    report = []
    width = max(len(run) for run in runs)
    for name in mutants:
        report.append(f"mutant {name}")
        for run in runs:
            verdict, error, _ = results[(name, run)]
            reference, mutant = traces[(REFERENCE, run)], traces[(name, run)]
            if mutant is None:
                outcome = "differs: no complete port trace"
            elif reference == mutant:
                outcome = f"identical ({len(reference) - 1} changes)"
            else:
                outcome = "differs at " + first_difference(reference, mutant)
            line = f"  {run:<{width}}  {verdict:<5} {outcome}"
            if verdict != "pass" and error:
                line += f"\n  {'':<{width}}        {error}"
            report.append(line)

    report.append("")
    column = max(11, width)
    report.append(f"{'mutant':<10} " + " ".join(f"{run:>{column}}" for run in runs))
    for name in mutants:
        cells = []
        for run in runs:
            verdict = results[(name, run)][0]
            same = traces[(REFERENCE, run)] == traces[(name, run)]
            cells.append(("pass" if verdict == "pass" else "FAIL") + (" same" if same else " diff"))
        report.append(f"{name:<10} " + " ".join(f"{cell:>{column}}" for cell in cells))

    if args.internal:
        report.append("")
        report.append(f"{'copy':<10} {'pk_ready low':>12} {'programs':>9} {'frame cycles':>13} {'update cycles':>14} "
                      f"{'end waits':>10} {'stage 1 busy':>13} {'stage 1 only':>13} {'stage 4 only':>13}")
        for name in variants:
            figures = internal_figures(folders[name], runs)
            if figures is None:
                report.append(f"{name:<10} no counters")
                continue
            low = figures[("workload", "pk_ready_low")][0] if "workload" in runs else 0
            programs = sum(figures[(run, kind)][0] for run in runs for kind in ("frame_programs", "update_programs"))
            waits = [sum(figures[(run, "end_wait")][index] for run in runs) for index in range(4)]
            report.append(f"{name:<10} {low:>12,} {programs:>9,} {program_range(figures, runs, 'frame_programs'):>13} "
                          f"{program_range(figures, runs, 'update_programs'):>14} "
                          + " ".join(f"{wait:>{size},}" for wait, size in zip(waits, (10, 13, 13, 13))))
        report.append("pk_ready low counts the workload's cycles, the other figures all runs together")
        report.append("")
        report.append(f"{'copy':<10} {'pk_ready wrong':>15} {'update over 96':>15} {'end not drained':>16} "
                      f"{'valid in reset':>15}")
        for name in variants:
            figures = internal_figures(folders[name], runs)
            if figures is None:
                continue
            breaks = [sum(figures[(run, "rules")][index] for run in runs) for index in range(4)]
            report.append(f"{name:<10} " + " ".join(f"{count:>{size},}" for count, size in zip(breaks, (15, 15, 16, 15))))
        report.append("cycles or programs that break a rule, all runs together")

    sanity = [run for run in runs if results[(args.sanity, run)][0] != "pass"
              and traces[(REFERENCE, run)] != traces[(args.sanity, run)]]
    report.append("")
    report.append(f"{len(variants)} copies x {len(runs)} runs in {elapsed:.0f} s")
    report.append(f"sanity mutant {args.sanity} fails and differs in {len(sanity)} of {len(runs)} runs")
    print("\n".join(report))
    (out / "table.txt").write_text("\n".join(report) + "\n")

    if not sanity:
        print(f"mutant {args.sanity} must fail and differ in at least one run, and did not")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

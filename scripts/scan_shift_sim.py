#!/usr/bin/env python3

import argparse
import pathlib
import re
import subprocess
import sys
import time

BENCH = "tests/scan/scan_shift_tb.sv"


def read_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 5:
            continue
        chain, length, clock, first, last = fields[:5]
        chains[int(chain)] = {
            "length": int(length),
            "clock": clock,
            "first": first.replace("\\", ""),
            "last": last.replace("\\", ""),
        }
    if not chains:
        sys.exit(f"no chains in {path}")
    return chains


# BAD INPUT
# The last register of a chain gets a constant on its scan input, so that chain must fail.
def cut_chain(netlist, chain, out):
    name = "\\" + chain["last"] + " "
    text = pathlib.Path(netlist).read_text()
    start = text.find(" " + name)
    if start < 0:
        sys.exit(f"register {chain['last']} is not in {netlist}")
    end = text.index(");", start)
    instance = text[start:end]
    cut, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", instance)
    if count != 1:
        sys.exit(f"register {chain['last']} has no scan input")
    out.write_text(text[:start] + cut + text[end:])
    print(f"cut the scan input of {chain['last']}")


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--out", required=True, help="run folder; the file list is written there as files.f")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="cut the scan input of the chain's last register")
    parser.add_argument("--short", type=int, metavar="CHAIN", help="expect the chain one register shorter than reported")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- and the simulator's command")
    args = parser.parse_args()

    simulator = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator
    if not simulator:
        sys.exit("no simulator command after --")

    root = pathlib.Path(__file__).resolve().parent.parent
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)

    netlist = pathlib.Path(args.netlist).resolve()
    if args.cut is not None:
        cut = out / "netlist_cut.v"
        cut_chain(netlist, chains[args.cut], cut)
        netlist = cut.resolve()

    lengths = {index: chain["length"] for index, chain in chains.items()}
    if args.short is not None:
        lengths[args.short] -= 1
        print(f"expecting chain {args.short} to be {lengths[args.short]} long")

    # FILE LIST
    kit = pathlib.Path(args.kit)
    cells = kit / "sg13g2_stdcell" / "verilog"
    srams = kit / "sg13g2_sram" / "verilog"
    sources = [
        cells / "sg13g2_udp.v",
        cells / "sg13g2_stdcell.v",
        srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        srams / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        netlist,
        root / BENCH,
    ]
    (out / "files.f").write_text("+define+FUNCTIONAL\n" + "".join(f"{path}\n" for path in sources))

    # RUN
    plusargs = [f"+length{index}={length}" for index, length in sorted(lengths.items())]
    plusargs.append(f"+seed={args.seed}")
    log = out / "run.log"
    started = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(simulator + plusargs, stdout=stream, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - started

    # Every register of the netlist must lie on a chain, which the shift alone cannot show. Spare registers
    # that no change has taken keep their scan enable on their module's tie net and are counted apart.
    text = netlist.read_text()
    registers = len(re.findall(r"^\s*sg13g2_s?df\w*\s", text, re.MULTILINE))
    idle = len(re.findall(r"^\s*sg13g2_s?df\w*\s+spare_(?:ch)?\d+_\d+_\w+\s*\([^;]*\.SCE\(spare_(?:ch)?\d+_\d+_tie_\d+\)",
                          text, re.MULTILINE))
    registers -= idle
    chained = sum(lengths.values())
    print(f"registers {registers}, on chains {chained}, idle spare registers {idle}")

    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("shifting", "chain ")):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN ")]
    passed = status == 0 and verdict[-1:] == ["SCAN PASS"] and registers == chained
    outcome = "PASS" if passed else "FAIL"
    if args.expect == "fail" and not passed:
        outcome += " as it must"
    print(f"{outcome}: {netlist.name}, {len(chains)} chains, {seconds:.1f} s (log {log})")

    if passed != (args.expect == "pass"):
        if passed:
            print("this run must fail and did not")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

root = pathlib.Path(sys.argv[1])
build = pathlib.Path(sys.argv[2])
bench = root / "tests/unit/apb/apb_regs_tb.sv"
tests = ["regs", "strobes", "pslverr", "transfer", "hold", "core_reset", "apb_reset", "debug", "status"]

# CHECK NAMES OF THE BENCH
names = set()
for line in bench.read_text().splitlines():
    if "check(" in line or "expect_read(" in line or line.strip().startswith('"'):
        names.update(re.findall(r'"([a-z][a-z0-9_]+)"', line))


def run_fault(fields):
    name, source, substitution, expected = fields
    folder = build / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    for path in (root / "rtl").glob("*.sv"):
        shutil.copy(path, folder / "rtl")
    plusargs = []
    if source == "-":
        plusargs = substitution.split()
    else:
        target = folder / "rtl" / source
        before = target.read_text()
        subprocess.run(["perl", "-0pi", "-e", substitution, str(target)], check=True)
        if target.read_text() == before:
            return name, expected, set(), "fault not applied"

    # build and run every test with seed 1
    made = subprocess.run(["make", "-s", "-C", str(root / "tests/unit/apb"), f"BUILD={folder}",
                           f"RTL={folder / 'rtl'}", f"{folder}/bench/Vapb_regs_tb"],
                          capture_output=True, text=True)
    if made.returncode != 0:
        return name, expected, set(), "build failed"
    failed = set()
    for test in tests:
        try:
            result = subprocess.run([str(folder / "bench/Vapb_regs_tb"), f"+test={test}", "+seed=1", *plusargs],
                                    capture_output=True, text=True, timeout=120)
            output = result.stdout
        except subprocess.TimeoutExpired:
            output = "BENCH FAIL timeout: no end"
        failed.update(re.findall(r"^BENCH FAIL ([a-z0-9_]+):", output, re.M))
    return name, expected, failed, "caught" if expected in failed else "MISSED"


faults = []
for line in (root / "tests/unit/apb/faults.txt").read_text().splitlines():
    if line.strip() and not line.startswith("#"):
        fields = [field.strip() for field in line.split(" | ")]
        if len(sys.argv) < 4 or fields[0] in sys.argv[3:]:
            faults.append(fields)

seen = set()
missed = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
    for name, expected, failed, verdict in pool.map(run_fault, faults):
        seen.update(failed)
        missed += verdict != "caught"
        print(f"{name:15s} {expected:22s} {verdict:8s} {' '.join(sorted(failed))}")

print(f"{len(faults) - missed} of {len(faults)} faults caught by their check")
print("checks never seen failing: " + (" ".join(sorted(names - seen)) or "none"))
sys.exit(1 if missed else 0)

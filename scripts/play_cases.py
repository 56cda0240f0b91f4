#!/usr/bin/env python3
"""Plays case files through a built bench, one run each, and judges every run.

A run passes when its last line is BENCH PASS. The bench bounds band work by the RTL's default width, so a
run named with --known may instead fail that bound alone: its only error is the band-work line with the
default width's bounds, its band_cycles lie within the same rule at the width built (4 ceil(512/P) to 80
more), and it ends in BENCH FAIL. Such a run is printed as a known miss with its figure. Anything else fails.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

DEFAULT_WIDTH = 10          # the bench's P_DEFAULT
BAND_SLACK = 80             # cycles above the floor that the bench allows
TIMEOUT_S = 300

BAND_LINE = re.compile(r'^[0-9.]+ ns: ERROR band work took ([0-9]+) cycles, outside ([0-9]+) to ([0-9]+)$')


def band_bounds(width):
    floor = 4 * -(-512 // width)
    return floor, floor + BAND_SLACK


def play(bench, root, case, period, out):
    """The run's lines without the simulator's closing lines, and its exit code."""
    log = os.path.join(out, '%s-%s.log' % (case, period))
    with open(log, 'w') as handle:
        try:
            code = subprocess.run([bench, '+verilator+seed+1', '+test=' + case, '+period_ns=' + period],
                                  cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            handle.write('ERROR no end after %d s\n' % TIMEOUT_S)
            code = -1
    with open(log) as handle:
        return [line.rstrip('\n') for line in handle if not line.startswith('- ')], code


def figures(lines):
    found = {}
    for line in lines:
        if line.startswith('FIGURE '):
            _, name, value = line.split()
            found[name] = int(value)
    return found


def judge(run, known, width):
    """(verdict, text) of one run's log."""
    lines, code = run
    found = figures(lines)
    counts = next((line for line in lines if line.startswith('records ')), 'records none,')
    matched = [line.split()[1] for line in lines if line.startswith('outcome ') and line.endswith(' matched')
               and 'not matched' not in line]
    detail = '%s records' % counts.split(',')[0].split()[1]
    if matched:
        detail += ', outcome %s matched' % ' and '.join(matched)
    if 'debug_wait_max' in found:
        detail += ', debug_wait_max %d' % found['debug_wait_max']
    ended = [line for line in lines if line in ('BENCH PASS', 'BENCH FAIL')]
    errors = [line for line in lines if 'error' in line.lower() or 'assert' in line.lower()]
    if ended == ['BENCH PASS'] and lines[-1] == 'BENCH PASS' and not errors and code == 0:
        return 'PASS', detail
    first = errors[0] if errors else (lines[-1] if lines else 'no output')
    if not known:
        return 'FAIL', first
    default_low, default_high = band_bounds(DEFAULT_WIDTH)
    low, high = band_bounds(width)
    match = BAND_LINE.match(errors[0]) if len(errors) == 1 else None
    if match is None or ended != ['BENCH FAIL'] or lines[-1] != 'BENCH FAIL' or \
            (int(match.group(2)), int(match.group(3))) != (default_low, default_high):
        return 'FAIL', '%d error lines, first: %s' % (len(errors), first)
    cycles = int(match.group(1))
    if found.get('band_cycles') != cycles or not low <= cycles <= high:
        return 'FAIL', 'band work took %d cycles, outside %d to %d at P = %d' % (cycles, low, high, width)
    return 'KNOWN MISS', ('band work took %d cycles, outside the bench\'s %d to %d at P = %d and inside %d to %d '
                          'at P = %d; %s' % (cycles, default_low, default_high, DEFAULT_WIDTH, low, high, width,
                                             detail))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--bench', required=True, help='the built bench')
    parser.add_argument('--root', default='.', help='folder that holds tests/cases/, where the runs start')
    parser.add_argument('--cases', nargs='*', help='case names; default: every case file under the root')
    parser.add_argument('--period', required=True, help='core period in ns')
    parser.add_argument('--width', type=int, required=True, help='correlator width P of the build')
    parser.add_argument('--known', nargs='*', default=[], help='runs whose band-work bound is a listed miss')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--out', required=True, help='folder for the logs')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    bench = os.path.abspath(args.bench)
    folder = os.path.join(args.root, 'tests', 'cases')
    cases = args.cases or sorted(name[:-4] for name in os.listdir(folder) if name.endswith('.hex'))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        logs = dict(zip(cases, pool.map(lambda case: play(bench, args.root, case, args.period, args.out), cases)))
    verdicts = []
    for case in cases:
        verdict, text = judge(logs[case], case in args.known, args.width)
        verdicts.append(verdict)
        if verdict == 'FAIL':
            print('FAIL %s at %s ns: %s' % (case, args.period, text))
        else:
            print('%s at %s ns: %s, %s' % (case, args.period, verdict, text))
    missing = sorted(set(args.known) - set(cases))
    if missing and not args.cases:
        print('FAIL listed misses without a case file: %s' % ' '.join(missing))
        verdicts.append('FAIL')
    print('%d passed, %d listed misses, %d failed' % (verdicts.count('PASS'), verdicts.count('KNOWN MISS'),
                                                      verdicts.count('FAIL')))
    return 1 if 'FAIL' in verdicts else 0


if __name__ == '__main__':
    sys.exit(main())

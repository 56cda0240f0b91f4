import argparse
import re
import sys
from collections import Counter

# The grid is the special wiring of the supply nets. Signal wires share Metal1 to Metal5 with it, and the
# ECO's rerouted nets change them, so only the supply nets' shapes are compared here.
KNOWN_OPTIONS = {'SHAPE', 'MASK', 'USE', 'ROUTED', 'FIXED', 'COVER', 'SOURCE', 'WEIGHT'}


def supply_shapes(path):
    text = open(path).read()
    section = re.search(r'^SPECIALNETS \d+ ;$(.*?)^END SPECIALNETS$', text, re.M | re.S)
    if section is None:
        raise SystemExit(f'{path}: no SPECIALNETS section')
    shapes = {}
    for statement in section.group(1).split(' ;')[:-1]:
        statement = ' '.join(statement.split())
        head = re.match(r'- (\S+) ', statement)
        if head is None:
            raise SystemExit(f'{path}: cannot read "{statement[:80]}"')
        use = re.search(r'\+ USE (\S+)', statement)
        if use is None or use.group(1) not in ('POWER', 'GROUND'):
            continue
        for option in re.findall(r'\+ (\w+)', statement):
            if option not in KNOWN_OPTIONS:
                raise SystemExit(f'{path}: {head.group(1)} has an option "+ {option}" that this check cannot read')
        wiring = re.split(r' \+ (?:ROUTED|FIXED|COVER) ', statement)[1:]
        segments = [segment for part in wiring for segment in re.split(r' NEW ', part)]
        shapes[head.group(1)] = Counter(re.sub(r' \+ USE \S+$', '', segment) for segment in segments)
    if not shapes:
        raise SystemExit(f'{path}: no supply net has special wiring')
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='DEF of the base revision')
    parser.add_argument('--final', required=True, help='DEF of the ECO revision')
    parser.add_argument('--layer', action='append', required=True, help='a grid layer that must hold shapes')
    args = parser.parse_args()

    was, now = supply_shapes(args.start), supply_shapes(args.final)
    if set(was) != set(now):
        print(f'FAIL: supply nets were {sorted(was)}, are {sorted(now)}')
        return 1

    faults = 0
    for net in sorted(was):
        counts = Counter()
        for side, shapes in (('gone', was[net] - now[net]), ('new', now[net] - was[net]), ('kept', was[net] & now[net])):
            for segment, number in shapes.items():
                counts[segment.split()[0], side] += number
                if side != 'kept' and faults < 10:
                    print(f'  {net} {side}: {segment}')
                faults += number * (side != 'kept')
        for layer in sorted({layer for layer, _ in counts}):
            print(f'{net} {layer:10} {counts[layer, "kept"]:6} kept {counts[layer, "gone"]:4} gone '
                  f'{counts[layer, "new"]:4} new')
        for layer in args.layer:
            if counts[layer, 'kept'] + counts[layer, 'gone'] == 0:
                print(f'FAIL: {net} has no shape on {layer} in {args.start}')
                faults += 1
    print(f'{"FAIL" if faults else "PASS"}: {faults} grid shapes differ')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())

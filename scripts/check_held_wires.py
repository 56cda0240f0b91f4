import argparse
import re
import sys
from collections import Counter, defaultdict

ORIENTATIONS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}
WIRING = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}


class DefError(Exception):
    pass


def sections(path):
    text = open(path).read()
    found = {}
    rest = text
    for name in ('VIAS', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
        match = re.search(rf'^\s*{name} \d+ ;\s*$(.*?)^\s*END {name}\s*$', rest, re.M | re.S)
        if match is None:
            if name in ('COMPONENTS', 'NETS', 'SPECIALNETS'):
                raise DefError(f'{path}: no {name} section')
            found[name] = ''
            continue
        found[name] = match.group(1)
        rest = rest[:match.start()] + f'<{name}>\n' + rest[match.end():]
    found['rest'] = [' '.join(line.split()) for line in rest.splitlines() if line.strip()]
    return found


def statements(text):
    for statement in text.split(';'):
        tokens = statement.split()
        if tokens:
            if tokens[0] != '-' or len(tokens) < 2:
                raise DefError(f'cannot read "{" ".join(tokens[:8])}"')
            yield tokens[1], tokens[2:]


# VIA LAYERS
# A wire that goes on after a via lies on the via's other metal layer, so the layers of every via are
# taken from the LEF files and from the DEF's own via section.
def lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == 'VIA' and len(words) >= 2:
                name = words[1]
                vias[name] = []
            elif keyword == 'END' and name is not None and len(words) >= 2 and words[1] == name:
                name = None
            elif keyword == 'LAYER' and name is not None:
                vias[name].append(words[1].rstrip(';'))
    return vias


def def_vias(text):
    vias = {}
    for name, tokens in statements(text):
        layers = []
        for index, token in enumerate(tokens):
            if token == 'LAYERS':
                layers.extend(tokens[index + 1:index + 4])
            elif token in ('RECT', 'POLYGON') and index + 1 < len(tokens) and tokens[index - 1] == '+':
                layers.append(tokens[index + 1])
        vias[name] = list(dict.fromkeys(layers))
    return vias


def via_metals(layers):
    return [layer for layer in layers if not re.match(r'(Top)?Via\d|Cont', layer)]


# ROUTING
# Each path is kept as text with the repeated coordinates written out, so that two writes of the same
# wiring compare equal whatever the order of their paths. The layers and lengths are worked out too.
def read_point(tokens, index, last):
    end = tokens.index(')', index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f'cannot read point {" ".join(tokens[index:end + 1])}')
    x = last[0] if values[0] == '*' else int(values[0])
    y = last[1] if values[1] == '*' else int(values[1])
    return (x, y), values[2:], end + 1


def read_wiring(tokens, index, vias):
    paths = []
    lengths = Counter()
    via_counts = Counter()
    status = tokens[index]
    index += 1
    while index < len(tokens):
        layer = tokens[index]
        words = [status, layer]
        index += 1
        point = None
        while index < len(tokens) and tokens[index] not in ('NEW', '+'):
            token = tokens[index]
            if token == '(':
                new_point, extension, index = read_point(tokens, index, point)
                if point is not None:
                    lengths[layer] += abs(new_point[0] - point[0]) + abs(new_point[1] - point[1])
                point = new_point
                words.append(f'({point[0]} {point[1]}{" " + extension[0] if extension else ""})')
            elif token in ('RECT', 'VIRTUAL', 'MASK', 'TAPERRULE', 'STYLE'):
                if token == 'RECT':
                    end = tokens.index(')', index)
                    words.append(' '.join(tokens[index:end + 1]))
                    index = end + 1
                elif token == 'VIRTUAL':
                    point, _, index = read_point(tokens, index + 1, point)
                    words.append(f'VIRTUAL ({point[0]} {point[1]})')
                else:
                    words.append(f'{token} {tokens[index + 1]}')
                    index += 2
            elif token == 'TAPER':
                words.append(token)
                index += 1
            else:
                if token not in vias:
                    raise DefError(f'via {token} is defined in no LEF or DEF given')
                via_counts[token] += 1
                words.append(token)
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    words.append(tokens[index])
                    index += 1
                metals = via_metals(vias[token])
                if layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
        paths.append(' '.join(words))
        if index < len(tokens) and tokens[index] == 'NEW':
            index += 1
            continue
        break
    return paths, lengths, via_counts, index


def read_net(tokens, vias, special):
    pins = []
    index = 0
    while index < len(tokens) and tokens[index] == '(':
        end = tokens.index(')', index)
        pins.append(' '.join(tokens[index + 1:end]))
        index = end + 1
    net = {'pins': sorted(pins), 'paths': Counter(), 'lengths': Counter(), 'vias': Counter(), 'options': []}
    while index < len(tokens):
        if tokens[index] != '+':
            raise DefError(f'cannot read "{" ".join(tokens[index:index + 6])}"')
        keyword = tokens[index + 1]
        if keyword in WIRING and not special:
            paths, lengths, via_counts, index = read_wiring(tokens, index + 1, vias)
            net['paths'].update(paths)
            net['lengths'].update(lengths)
            net['vias'].update(via_counts)
        else:
            end = index + 1
            while end < len(tokens) and tokens[end] != '+':
                end += 1
            net['options'].append(' '.join(tokens[index + 1:end]))
            index = end
    return net


def read_def(path, lef_paths):
    found = sections(path)
    vias = lef_vias(lef_paths)
    vias.update(def_vias(found['VIAS']))
    design = {'rest': found['rest'], 'vias': {}, 'components': {}, 'pins': {}, 'nets': {}, 'special': {}}
    for name, tokens in statements(found['VIAS']):
        design['vias'][name] = ' '.join(tokens)
    for name, tokens in statements(found['COMPONENTS']):
        design['components'][name] = ' '.join(tokens)
    for name, tokens in statements(found['PINS']):
        design['pins'][name] = ' '.join(tokens)
    for name, tokens in statements(found['NETS']):
        design['nets'][name] = read_net(tokens, vias, special=False)
    # Special wiring has widths and shapes of its own, so each special net is compared as written.
    for name, tokens in statements(found['SPECIALNETS']):
        design['special'][name] = ' '.join(tokens)
    return design


def compare_named(kind, base, revised, faults, limit=5):
    added = sorted(set(revised) - set(base))
    removed = sorted(set(base) - set(revised))
    changed = sorted(name for name in set(base) & set(revised) if base[name] != revised[name])
    for label, names in (('added', added), ('removed', removed), ('changed', changed)):
        if names:
            faults.append(f'{len(names)} {kind} {label}, such as ' + ', '.join(names[:limit]))
            for name in names[:limit]:
                if label == 'changed':
                    faults.append(f'  {name}: {base[name][:120]}  ->  {revised[name][:120]}')
    return len(added) + len(removed) + len(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help="the base revision's final DEF")
    parser.add_argument('--revised', required=True, help="the metal revision's DEF")
    parser.add_argument('--changed', required=True, help='the changed nets, one name a line')
    parser.add_argument('--lef', action='append', default=[], help='LEF files that define the vias')
    parser.add_argument('--report')
    args = parser.parse_args()

    try:
        base = read_def(args.base, args.lef)
        revised = read_def(args.revised, args.lef)
    except (DefError, ValueError) as error:
        sys.exit(f'FAIL: {error}')
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    faults = []
    lines = []
    if not changed:
        faults.append(f'{args.changed} names no net')

    # CELLS, PINS, SUPPLIES AND THE REST
    compare_named('components', base['components'], revised['components'], faults)
    compare_named('pins', base['pins'], revised['pins'], faults)
    compare_named('special nets', base['special'], revised['special'], faults)
    removed_vias = {name: text for name, text in base['vias'].items()}
    kept_vias = {name: revised['vias'][name] for name in base['vias'] if name in revised['vias']}
    compare_named('via definitions', removed_vias, kept_vias, faults)
    new_vias = sorted(set(revised['vias']) - set(base['vias']))
    if base['rest'] != revised['rest']:
        differing = [pair for pair in zip(base['rest'], revised['rest']) if pair[0] != pair[1]]
        faults.append(f'the DEF statements outside the compared sections differ, such as {differing[:1]}')

    # HELD NETS
    changed_set = set(changed)
    unknown = sorted(name for name in changed if name not in base['nets'] and name not in revised['nets'])
    if unknown:
        faults.append(f'{len(unknown)} listed nets are in neither DEF, such as {", ".join(unknown[:5])}')
    held = sorted((set(base['nets']) | set(revised['nets'])) - changed_set)
    moved_wires = []
    moved_pins = []
    appeared = []
    for name in held:
        if name not in base['nets'] or name not in revised['nets']:
            appeared.append(name)
            continue
        before = base['nets'][name]
        after = revised['nets'][name]
        if before['pins'] != after['pins'] or before['options'] != after['options']:
            moved_pins.append(name)
        if before['paths'] != after['paths']:
            moved_wires.append(name)
    for label, names in (('held nets added or removed', appeared), ('held nets whose pins changed', moved_pins),
                         ('held nets whose wiring changed', moved_wires)):
        if names:
            faults.append(f'{len(names)} {label}, such as {", ".join(names[:5])}')
    for name in moved_wires[:3]:
        lost = base['nets'][name]['paths'] - revised['nets'][name]['paths']
        gained = revised['nets'][name]['paths'] - base['nets'][name]['paths']
        faults.append(f'  {name}: lost {list(lost)[:2]}, gained {list(gained)[:2]}')
    held_paths = sum(sum(base['nets'][name]['paths'].values()) for name in held if name in base['nets'])
    if held_paths == 0:
        faults.append('the held nets have no wiring in the base, so the compare proves nothing')

    # CHANGED NETS
    lines.append(f'components       {len(base["components"])} base, {len(revised["components"])} revised')
    lines.append(f'special nets     {len(base["special"])} compared')
    lines.append(f'held nets        {len(held)}, with {held_paths} paths, of which {len(moved_wires)} changed wiring')
    lines.append(f'changed nets     {len(changed)}')
    lines.append(f'new via defs     {len(new_vias)}' + (f' ({", ".join(new_vias[:5])})' if new_vias else ''))
    lines.append('')
    lines.append(f'{"changed net":<40} {"pins":>9} {"paths":>5}  wire um by layer, vias')
    unrouted = []
    totals = defaultdict(float)
    for name in changed:
        net = revised['nets'].get(name)
        if net is None:
            lines.append(f'{name:<40} removed')
            continue
        pins_before = len(base['nets'][name]['pins']) if name in base['nets'] else 0
        layers = ' '.join(f'{layer} {length / 1000:.1f}' for layer, length in sorted(net['lengths'].items()))
        vias = ' '.join(f'{via} {count}' for via, count in sorted(net['vias'].items()))
        for layer, length in net['lengths'].items():
            totals[layer] += length / 1000
        lines.append(f'{name:<40} {pins_before:>4}>{len(net["pins"]):<4} {sum(net["paths"].values()):>5}  '
                     f'{layers}{"; " + vias if vias else ""}')
        if len(net['pins']) > 1 and not net['paths']:
            unrouted.append(name)
    lines.append(f'{"all changed nets":<40} {"":>9} {"":>5}  '
                 + ' '.join(f'{layer} {length:.1f}' for layer, length in sorted(totals.items())))
    if unrouted:
        faults.append(f'{len(unrouted)} changed nets have no wiring, such as {", ".join(unrouted[:5])}')

    lines.append('')
    lines.extend(f'FAULT {fault}' for fault in faults)
    lines.append(f'{"FAIL" if faults else "PASS"} {args.revised} holds every other wire of {args.base}')
    text = '\n'.join(lines) + '\n'
    if args.report:
        with open(args.report, 'w') as report:
            report.write(text)
    print(text, end='')
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()

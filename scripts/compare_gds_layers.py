import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The metal revision may change these layers, and of them only the purposes named below. Every other
# layer of either file, named in the kit's layer properties or not, must be the same in both.
METAL_STACK = {f'Metal{n}' for n in range(1, 6)} | {f'Via{n}' for n in range(1, 5)} \
    | {'TopMetal1', 'TopMetal2', 'TopVia1', 'TopVia2'}
METAL_PURPOSES = {'drawing', 'pin', 'text', 'label', 'filler'}


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter('properties'):
        name = entry.findtext('name')
        source = entry.findtext('source')
        if not name or not source:
            continue
        match = re.match(r'\s*(\d+)/(\d+)', source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    return names


def read_top(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f'{path}: no cell {top_name}')
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            sys.exit(f'{path}: {len(tops)} top cells, name one with --top')
        top = layout.cell(tops[0])
    return layout, top


# Flat shape counts from the hierarchy, each cell's shapes times its placements under the top.
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    counts = {}
    for info in layout.layer_infos():
        layer = layout.find_layer(info)
        counts[(info.layer, info.datatype)] = sum(layout.cell(index).shapes(layer).size() * count
                                                  for index, count in placements.items())
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reference', required=True, help='GDS of the base revision')
    parser.add_argument('--revised', required=True, help='GDS of the metal revision')
    parser.add_argument('--layers', default=os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'),
                        'ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp'), help="the kit's layer properties")
    parser.add_argument('--top')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--tile', type=float, default=200.0, help='tile edge in um')
    parser.add_argument('--must-hold', action='append', default=['Cont', 'Activ', 'GatPoly', 'NWell', 'pSD'],
                        help='a layer that the reference must contain')
    parser.add_argument('--report')
    args = parser.parse_args()

    # LAYER MAP
    names = layer_names(args.layers)
    by_name = {name: key for key, name in names.items()}
    for metal in METAL_STACK:
        if f'{metal}.drawing' not in by_name:
            sys.exit(f'{args.layers}: no {metal}.drawing')
    metal_numbers = {by_name[f'{metal}.drawing'][0] for metal in METAL_STACK}

    def describe(key):
        name = names.get(key, '(not in the layer properties)')
        base, _, purpose = name.partition('.')
        may_change = key[0] in metal_numbers and purpose in METAL_PURPOSES
        return name, may_change

    # FLAT XOR
    start = time.time()
    reference, reference_top = read_top(args.reference, args.top)
    revised, revised_top = read_top(args.revised, args.top)
    if reference.dbu != revised.dbu:
        sys.exit(f'database units differ: {reference.dbu} and {revised.dbu}')
    keys = sorted({(info.layer, info.datatype) for layout in (reference, revised)
                   for info in layout.layer_infos()})

    counts = {}
    for tag, layout, top in (('a', reference, reference_top), ('b', revised, revised_top)):
        for key, count in flat_counts(layout, top).items():
            counts[(tag, key)] = count
    processor = db.TilingProcessor()
    processor.dbu = reference.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    outputs = {}
    for index, key in enumerate(keys):
        for tag, layout, top in (('a', reference, reference_top), ('b', revised, revised_top)):
            layer = layout.find_layer(db.LayerInfo(*key))
            if layer is None:
                layer = layout.layer(db.LayerInfo(*key))
            processor.input(f'{tag}{index}', layout, top.cell_index(), layer)
        outputs[key] = db.Region()
        processor.output(f'x{index}', outputs[key])
        processor.queue(f'_output(x{index}, a{index} ^ b{index})')
    processor.execute('layer compare')

    # VERDICT
    rows = []
    faults = []
    for key in keys:
        name, may_change = describe(key)
        difference = outputs[key].merged()
        area = difference.area() * reference.dbu ** 2
        changed = not difference.is_empty()
        rows.append((key, name, 'metal' if may_change else 'held', counts.get(('a', key), 0), counts.get(('b', key), 0),
                     difference.count(), area, changed))
        if changed and not may_change:
            faults.append(f'{name} {key[0]}/{key[1]} differs over {area:.3f} um2')
    held_present = {describe(key)[0].partition('.')[0] for key in keys
                    if not describe(key)[1] and counts.get(('a', key), 0) > 0}
    for name in args.must_hold:
        if name not in held_present:
            faults.append(f'the reference has no shapes on {name}, so the compare proves nothing')

    lines = [f'{"layer":<22} {"gds":>7} {"class":<6} {"reference":>10} {"revised":>10} {"xor":>7} {"xor_um2":>12}']
    for key, name, kind, count_a, count_b, count_x, area, changed in rows:
        lines.append(f'{name:<22} {key[0]:>3}/{key[1]:<3} {kind:<6} {count_a:>10} {count_b:>10} {count_x:>7} '
                     f'{area:>12.3f}{"  differs" if changed else ""}')
    changed_metal = [name for _, name, kind, *_, changed in rows if changed and kind == 'metal']
    changed_held = [name for _, name, kind, *_, changed in rows if changed and kind == 'held']
    lines.append(f'layers compared {len(rows)}, held {sum(1 for row in rows if row[2] == "held")}, '
                 f'metal {sum(1 for row in rows if row[2] == "metal")}')
    lines.append(f'metal layers that differ: {", ".join(changed_metal) or "none"}')
    lines.append(f'held layers that differ: {", ".join(changed_held) or "none"}')
    lines.extend(f'FAULT {fault}' for fault in faults)
    lines.append(f'{"FAIL" if faults else "PASS"} {args.revised} against {args.reference} '
                 f'({time.time() - start:.0f} s)')
    text = '\n'.join(lines) + '\n'
    if args.report:
        with open(args.report, 'w') as report:
            report.write(text)
    print(text, end='')
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()

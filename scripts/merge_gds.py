import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # DEF WITH LEF ABSTRACTS
    # Paths in the technology file count from its own folder, so the map is named in full and the LEF
    # files are given here, whatever folder the DEF lies in.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # CELL LAYOUTS
    # Each cell that the GDS files hold replaces the abstract made from its LEF.
    drawn = set()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path, gds_options)

    missing = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name not in drawn and not name.startswith("VIA"):
            missing.add(name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

    # OUTPUT
    # Only the design's own tree is written, without the unused cells of the libraries.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"{args.output}: {len(list(top.each_child_cell()))} cells under {args.top}")


if __name__ == "__main__":
    main()

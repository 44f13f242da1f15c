"""Stream a level's final DEF to GDS with the kit's cell layouts, keeping cells as instances."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="cell layouts of the kit")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (memories without layout)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # Cells from the LEF abstracts are emptied and take their layout from GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    kit_names = set()
    for path in args.gds:
        kit = db.Layout()
        kit.read(path)
        kit_names.update(cell.name for cell in kit.each_cell())

    # A block's own layout goes in with its kit cells emptied, since the kit's layouts follow,
    # and with its other cells (vias of its routing) renamed apart from the level's own
    empty = re.compile(args.allow_empty) if args.allow_empty else None
    for entry in args.block:
        name, path = entry.split("=", 1)
        block = db.Layout()
        block.read(path)
        if block.cell(name) is None:
            sys.exit(f"gds: {path} has no cell {name}")
        for cell in block.each_cell():
            if cell.name == name:
                continue
            if cell.name in kit_names or (empty and empty.match(cell.name)):
                cell.clear()
            else:
                cell.name = f"{name}_{cell.name}"
        staged = f"{args.out}.{name}.gds"
        block.write(staged)
        layout.read(staged)

    for path in args.gds:
        layout.read(path)

    # Only what the top cell reaches is streamed
    stream = db.Layout()
    stream.dbu = layout.dbu
    stream_top = stream.create_cell(args.top)
    stream_top.copy_tree(top)

    errors = 0
    for cell in stream.each_cell():
        if cell.cell_index() == stream_top.cell_index():
            continue
        if cell.is_empty():
            if empty and empty.match(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
    stream.write(args.out)
    print(f"gds: {args.out}, {stream.cells()} cells, {errors} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()

# ----------------------------------------------------------------------------
# stream_gds.py : routed DEF and cell layouts into one GDS
# ----------------------------------------------------------------------------
"""Usage: python stream_gds.py TOP DEF OUT.gds --lef F.. --gds F.. [--allow-empty REGEX]"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    # DEF through the platform's layer map, with every LEF by absolute path
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # LEF views of the cells give way to their layouts; vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Only the tree below the top goes out.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"stream: {cell.name} has no layout and stays empty (allowed)")
            else:
                print(f"stream: ERROR {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"stream: ERROR orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors, {args.out} not written")

    # no timestamps, so that the same layout always streams to the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"stream: wrote {args.out}, {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()

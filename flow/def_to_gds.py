"""GDS of a routed block from its DEF and the kit's cell layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", default="", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEFs relative to the DEF's folder, so they
    # are given here in full, or the DEF's vias would be lost.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # The cells read from LEF hold only abstracts. They are emptied and then
    # filled from the kit's layouts, which go into cells of the same name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only the block's own tree is written, so the unused library cells drop out.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    black_box = re.compile(args.black_box) if args.black_box else None
    errors = []
    for cell in result.each_cell():
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                print(f"{cell.name}: no layout, left as a black box")
            else:
                errors.append(f"{cell.name} has no layout")
        if cell.name != args.top and cell.parent_cells() == 0:
            errors.append(f"{cell.name} is placed nowhere")
    if errors:
        sys.exit("\n".join(errors))

    result.write(args.out)
    instances = sum(1 for _ in result.cell(args.top).each_inst())
    print(f"{args.out}: {result.cells()} cells, {instances} instances in {args.top}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a placed and routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells, pads and macros")
    parser.add_argument("--map", required=True, help="layer map of the DEF's layers")
    parser.add_argument("--allow-empty", default="^$", help="pattern of cells that are empty in their own layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # CELL LAYOUTS
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # DEF WITH THE CELLS' LAYOUTS
    # Resolution mode 2 takes every macro from the given layouts, so no LEF abstract ends up in the GDS.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    config.produce_lef_pins = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top} in {args.def_file}")

    # MISSING CELLS
    # A cell that no layout holds comes out empty, and would pass unseen into the checks. The SRAM layout has a few
    # empty cells of its own.
    empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()
             and not cell.name.startswith("VIA") and not re.match(args.allow_empty, cell.name)]
    if empty:
        sys.exit(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    print(f"wrote {args.out}: {layout.cells()} cells, top {top.name}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import RESERVED_SIDE, read_settings  # noqa: E402

# Metal1 to Metal5 and the vias between them, every datatype (drawing, pin, fill, obstruction, label).
LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
          67: "Metal5"}
SAMPLES = 5


def read_layout(arguments):
    layout = db.Layout()
    if arguments.gds:
        layout.read(arguments.gds)
        return layout, arguments.gds

    # Every cell is drawn from its LEF abstract, so the pins and obstructions of any cell in the square count too.
    # Without resolution mode 1 the cells come in empty.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_blockages = False
    layout.read(arguments.def_file, options)
    return layout, arguments.def_file


def main():
    parser = argparse.ArgumentParser(description="Count the shapes on Metal1 to Metal5 inside the reserved square.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="routed DEF, read with --lef and --map")
    source.add_argument("--gds", help="final GDS with seal ring and fill")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cell LEFs")
    parser.add_argument("--map", help="layer map of the DEF's layers")
    parser.add_argument("--top", default="pyr_chip")
    parser.add_argument("--flow", default="flow")
    arguments = parser.parse_args()
    if arguments.def_file and (not arguments.lef or not arguments.map):
        sys.exit("FAIL: a DEF needs --lef and --map")

    _, core, _, _ = read_settings(arguments.flow)
    square = (core[2] - RESERVED_SIDE, core[3] - RESERVED_SIDE, core[2], core[3])

    layout, path = read_layout(arguments)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"FAIL: no top cell {arguments.top} in {path}")
    box = db.DBox(*square).to_itype(layout.dbu)
    inside = db.Region(box)

    counts = collections.Counter()
    samples = []
    read_layers = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = LAYERS.get(info.layer)
        if name is None:
            continue
        read_layers.add(name)
        found = db.RecursiveShapeIterator(layout, top, index, box, True)
        while not found.at_end():
            shape = found.shape()
            shape_box = shape.bbox().transformed(found.trans())
            if shape.is_text():
                hit = inside.interacting(db.Region(shape_box.enlarged(1, 1))).count() > 0
            else:
                polygon = db.Region(shape.polygon.transformed(found.trans())) if shape.polygon else db.Region()
                hit = not (polygon & inside).is_empty()
            if hit:
                counts[f"{name} {info.layer}/{info.datatype}"] += 1
                if len(samples) < SAMPLES:
                    cell = layout.cell(found.cell_index()).name
                    samples.append(f"{name} {info.layer}/{info.datatype} in {cell} at "
                                   f"{shape_box.to_dtype(layout.dbu)}")
            found.next()

    if not read_layers:
        sys.exit(f"FAIL: {path} holds none of Metal1 to Metal5")
    total = sum(counts.values())
    print(f"reserved square ({square[0]:.2f}, {square[1]:.2f}) to ({square[2]:.2f}, {square[3]:.2f}) um in {path}")
    print(f"layers read: {', '.join(name for name in LAYERS.values() if name in read_layers)}")
    for key, count in sorted(counts.items()):
        print(f"  {key}: {count} shapes")
    for line in samples:
        print(f"  such as {line}")
    if total:
        print(f"FAIL: {total} shapes on Metal1 to Metal5 inside the reserved square")
        sys.exit(1)
    print("PASS: no shape on Metal1 to Metal5 inside the reserved square")


if __name__ == "__main__":
    main()

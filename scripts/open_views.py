#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


class ViewError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise ViewError(f"{path} is missing or unreadable")
    if os.path.getsize(path) == 0:
        raise ViewError(f"{path} is empty")


def need_count(what, count):
    if count == 0:
        raise ViewError(f"no {what}")


def read(layout, path, options=None):
    try:
        if options is None:
            layout.read(path)
        else:
            layout.read(path, options)
    except RuntimeError as error:
        raise ViewError(f"{path} can't be read: {str(error).splitlines()[0]}")


def open_gds(path, top):
    need_file(path)
    layout = db.Layout()
    read(layout, path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise ViewError(f"{path} has top cells {tops or 'none'}, expected {top} alone")
    cell = layout.cell(top)
    box = cell.dbbox()
    need_count(f"area in {top} of {path}", box.width() * box.height())
    need_count(f"cell in {path}", layout.cells())

    # Seal ring and fill are added after streaming, so a GDS without them is the wrong file.
    called = {layout.cell(index).name for index in cell.each_child_cell()}
    need_count(f"seal ring under {top} in {path}", len(called & {"sealring"}))
    fills = sorted(name for name in called if name.startswith("fill_"))
    need_count(f"fill cell under {top} in {path}", len(fills))
    print(f"open views: gds {os.path.basename(path)} top {top} box ({box.left:g}, {box.bottom:g}) to "
          f"({box.right:g}, {box.top:g}) um, {box.width():g} x {box.height():g} um, cells {layout.cells()}, "
          f"fill cells {len(fills)}, seal ring present")


def open_lef(path, tech_lef, top):
    need_file(path)
    need_file(tech_lef)
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [tech_lef]
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_lef_pins = True
    config.produce_lef_labels = True
    options.lefdef_config = config
    read(layout, path, options)
    if not layout.has_cell(top):
        names = [cell.name for cell in layout.each_cell()]
        raise ViewError(f"{path} holds no macro {top} (macros: {names or 'none'})")
    cell = layout.cell(top)

    # The macro's SIZE comes back as its outline.
    outline = db.Box()
    pins = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if info.name == "OUTLINE":
                outline += shape.bbox()
            elif shape.is_text() and info.name.endswith(".LABEL"):
                pins.add(shape.text_string)
    need_count(f"SIZE of macro {top} in {path}", outline.width() * outline.height())
    need_count(f"pin of macro {top} in {path}", len(pins))
    size = outline.to_dtype(layout.dbu)
    print(f"open views: lef {os.path.basename(path)} macro {top} SIZE {size.width():g} BY {size.height():g} um, "
          f"pins {len(pins)}")


def main():
    parser = argparse.ArgumentParser(description="Open the layout and the abstract of the hand-off views.")
    parser.add_argument("--gds", required=True, help="GDS with seal ring and fill")
    parser.add_argument("--lef", required=True, help="abstract LEF")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, read before the abstract")
    parser.add_argument("--top", default="pyr_chip")
    arguments = parser.parse_args()

    failed = False
    for check in (lambda: open_gds(arguments.gds, arguments.top),
                  lambda: open_lef(arguments.lef, arguments.tech_lef, arguments.top)):
        try:
            check()
        except ViewError as error:
            print(f"open views: FAIL {error}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

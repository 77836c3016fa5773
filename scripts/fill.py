#!/usr/bin/env python3
import argparse

import klayout.db as db

# FILL SHAPES
# layer, datatype of the shape, width and height, space to other fill, space to drawn shapes (um)
METAL_FILL = [
    ("Metal1", 8, 2.0, 5.0, 1.2, 1.0),
    ("Metal2", 10, 5.0, 2.0, 1.2, 1.0),
    ("Metal3", 30, 2.0, 5.0, 1.2, 1.0),
    ("Metal4", 50, 5.0, 2.0, 1.2, 1.0),
    ("Metal5", 67, 2.0, 5.0, 1.2, 1.0),
    ("TopMetal1", 126, 10.0, 5.0, 3.0, 4.9),
    ("TopMetal2", 134, 5.0, 10.0, 3.0, 4.9),
]
FILL_DATATYPE = 22
ACTIV = 1
GATPOLY = 5
NO_FILL_DATATYPE = 23
TILE = 400.0


def parse_box(text):
    values = [float(value) for value in text.split(",")]
    return db.DBox(*values)


def fill_cell(layout, name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(db.DBox(0, 0, width, height).to_itype(layout.dbu))
    return cell


def drawn(layout, top, layer, datatypes, box, skipped):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, box)
        shapes.unselect_cells(skipped)
        region.insert(shapes)
    return region.merged()


def main():
    parser = argparse.ArgumentParser(description="Add metal, Activ and GatPoly fill to the top cell.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--area", required=True, help="x1,y1,x2,y2 in um: where fill may go")
    parser.add_argument("--keep-out", action="append", default=[], help="x1,y1,x2,y2 in um: no fill on any layer")
    parser.add_argument("--macro", action="append", default=[], help="cells whose outline gets no fill")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    dbu = layout.dbu
    area = parse_box(args.area).to_itype(dbu)

    # KEEP-OUTS
    # Macros are black boxes here, so their outlines stay empty on every layer and their shapes are not read. The
    # seal ring, whose outline holds the whole die, is no cell outline for the Activ fill.
    keep_out = db.Region()
    for text in args.keep_out:
        keep_out.insert(parse_box(text).to_itype(dbu))
    macros = [layout.cell(name).cell_index() for name in args.macro]
    outlines = db.Region()
    for instance in top.each_inst():
        box = instance.bbox()
        if box.contains(area.p1) and box.contains(area.p2):
            continue
        if instance.cell_index in macros:
            keep_out.insert(box.enlarged(int(1.0 / dbu), int(1.0 / dbu)))
        outlines.insert(box)
    keep_out.merge()
    outlines.merge()

    # METAL FILL
    fillable = (db.Region(area) - keep_out).merged()
    for name, layer, width, height, fill_space, drawn_space in METAL_FILL:
        cell = fill_cell(layout, f"fill_{name}", layer, width, height)
        footprint = db.DBox(-fill_space / 2, -fill_space / 2, width + fill_space / 2, height + fill_space / 2)
        for x in range(int(area.left), int(area.right), int(TILE / dbu)):
            for y in range(int(area.bottom), int(area.top), int(TILE / dbu)):
                tile = db.Box(x, y, min(x + int(TILE / dbu), area.right), min(y + int(TILE / dbu), area.top))
                reach = int(drawn_space / dbu) + 1
                shapes = drawn(layout, top, layer, (0, 2, NO_FILL_DATATYPE), tile.enlarged(reach, reach), macros)
                free = (fillable & db.Region(tile)) - shapes.sized(int(drawn_space / dbu))
                top.fill_region(free, cell.cell_index(), footprint.to_itype(dbu), db.Point(0, 0))
        print(f"{name} filled")

    # ACTIV AND GATPOLY FILL
    # Only outside every instance outline, so no rule inside a cell or a pad can be touched.
    activ_free = (fillable - outlines.sized(int(1.5 / dbu))).merged()
    activ = fill_cell(layout, "fill_Activ", ACTIV, 3.4, 3.4)
    top.fill_region(activ_free, activ.cell_index(), db.DBox(-0.8, -0.8, 4.2, 4.2).to_itype(dbu), db.Point(0, 0))
    gatpoly_free = activ_free - db.Region(top.begin_shapes_rec(layout.layer(ACTIV, FILL_DATATYPE))).sized(int(1.1 / dbu))
    gatpoly = fill_cell(layout, "fill_GatPoly", GATPOLY, 5.0, 1.4)
    top.fill_region(gatpoly_free.merged(), gatpoly.cell_index(), db.DBox(-2.5, -0.55, 7.5, 1.95).to_itype(dbu),
                    db.Point(0, 0))
    print(f"Activ and GatPoly filled over {activ_free.area() * dbu * dbu / 1e6:.2f} mm2")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()

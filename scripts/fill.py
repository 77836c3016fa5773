#!/usr/bin/env python3
import argparse

import klayout.db as db

# FILL PATTERNS
# Each layer is filled in passes, large shapes first, each pass on its own grid in what the earlier ones left. All
# sizes are in um and on the 5 nm grid. Metal fill keeps 0.5 um from drawn metal (rule 0.42) and at least 0.5 um
# from other fill (rule 0.42), and no fill shape is wider than 5 um.
DRAWN_DATATYPES = (0, 2)
FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23
METAL_SPACE = 0.5

# Metal1 carries the cell rails at every row boundary, so its fill is a strip in the middle of each row, 1.6 um
# high, which fits between the rails of a filler cell. Metal2 to Metal5 get squares. The 800 um windows over the
# banks and the reserved square hold the least Metal2, so its fill is the densest, down to squares of the least
# fill width (the window from (2400, 2400) held 24.73% of the first respin layout without them). Metal5 also
# crosses the banks with its large squares. Its small squares stay off the banks, which would otherwise pass the
# global maximum of 60%, and bring the logic's 800 um windows over the minimum of 25% where the wires leave little
# room for the large ones (24.87% at one window of the first 2.0 layout).
METAL_FILL = [
    ("Metal1", 8, [(5.0, 1.6), (1.4, 1.6)], "rows", 0.6),
    ("Metal2", 10, [(4.0, 4.0), (1.6, 1.6), (1.0, 1.0)], "grid", 0.5),
    ("Metal3", 30, [(4.0, 4.0), (1.6, 1.6)], "grid", 0.6),
    ("Metal4", 50, [(4.0, 4.0), (1.6, 1.6)], "grid", 0.6),
    ("Metal5", 67, [(4.0, 4.0), (1.6, 1.6)], "grid", 1.0),
]
# The top metals keep the wider spacing of their own fill rules.
TOP_METAL_FILL = [
    ("TopMetal1", 126, 10.0, 5.0, 3.0, 4.9),
    ("TopMetal2", 134, 5.0, 10.0, 3.0, 4.9),
]
# The banks draw no Metal5, so Metal5 fill may cross them. The I/O fillers and corners of the pad ring draw no
# Metal2, and the 800 um window at the north-east corner, which also holds the reserved square, misses the Metal2
# minimum of 25% without fill over them.
OVER_MACROS = {"Metal5"}
OVER_RING = {"Metal2"}
RING_FILLERS = ("sg13g2_Filler", "sg13g2_Corner")

ACTIV = 1
GATPOLY = 5
ACTIV_TILE = (4.6, 4.8)
ACTIV_SPACE = 0.6
ACTIV_CELL_SPACE = 1.5
GATPOLY_TILE = (5.0, 1.4)
GATPOLY_ACTIV_SPACE = 1.1
GATPOLY_SPACE = 0.8
PAD_RING_SPACE = 2.0
TILE = 400.0


def parse_box(text):
    values = [float(value) for value in text.split(",")]
    return db.DBox(*values)


def um(value, dbu):
    return int(round(value / dbu))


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


def fill_passes(top, free, passes, spacing, origin, row_pitch, dbu):
    # Each fill box is the shape with half the fill spacing round it, so what a pass leaves outside its boxes can
    # go to the next one.
    margin = spacing / 2
    for cell, width, height in passes:
        box = db.DBox(-margin, -margin, width + margin, height + margin).to_itype(dbu)
        row_step = db.Vector(um(width + spacing, dbu), 0)
        column_step = db.Vector(0, um(row_pitch if row_pitch else height + spacing, dbu))
        remaining = db.Region()
        top.fill_region(free, cell.cell_index(), box, row_step, column_step, origin, remaining, db.Vector(0, 0), None)
        free = remaining
    return free


def main():
    parser = argparse.ArgumentParser(description="Add metal, Activ and GatPoly fill to the top cell.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--area", required=True, help="x1,y1,x2,y2 in um: where fill may go")
    parser.add_argument("--core", required=True, help="x1,y1,x2,y2 in um: cells outside it belong to the pad ring")
    parser.add_argument("--rows", required=True, help="x,y in um: the lower left corner of the first cell row")
    parser.add_argument("--row-height", type=float, default=3.78)
    parser.add_argument("--keep-out", action="append", default=[], help="x1,y1,x2,y2 in um: no fill on any layer")
    parser.add_argument("--macro", action="append", default=[], help="cells whose outline gets no fill")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    dbu = layout.dbu
    area = parse_box(args.area).to_itype(dbu)
    core = parse_box(args.core).to_itype(dbu)
    row_x, row_y = (float(value) for value in args.rows.split(","))

    # KEEP-OUTS
    # Macros are black boxes here, so their outlines stay empty on the layers that they draw and their shapes are
    # not read. Pad cells and bond pads get no fill on any layer, and the I/O fillers and corners only Metal2 fill,
    # so that no rule inside a pad is touched. The seal ring, whose outline holds the whole die, is no cell outline.
    keep_out = db.Region()
    for text in args.keep_out:
        keep_out.insert(parse_box(text).to_itype(dbu))
    ring_fillers = db.Region()
    macros = [layout.cell(name).cell_index() for name in args.macro]
    macro_outlines = db.Region()
    outlines = db.Region()
    for instance in top.each_inst():
        box = instance.bbox()
        if box.contains(area.p1) and box.contains(area.p2):
            continue
        if instance.cell_index in macros:
            macro_outlines.insert(box.enlarged(um(1.0, dbu), um(1.0, dbu)))
        elif not core.contains(box.center()):
            margin = um(PAD_RING_SPACE, dbu)
            if layout.cell(instance.cell_index).name.startswith(RING_FILLERS):
                ring_fillers.insert(box.enlarged(margin, margin))
            else:
                keep_out.insert(box.enlarged(margin, margin))
        outlines.insert(box)
    keep_out.merge()
    ring_fillers = ring_fillers.merged() - keep_out
    macro_outlines.merge()
    outlines.merge()

    # METAL FILL
    for name, layer, patterns, style, spacing in METAL_FILL:
        fillable = db.Region(area) - keep_out
        if name not in OVER_RING:
            fillable -= ring_fillers
        if name not in OVER_MACROS:
            fillable -= macro_outlines
        passes = [(fill_cell(layout, f"fill_{name}_{number}", layer, width, height), width, height)
                  for number, (width, height) in enumerate(patterns)]
        if style == "rows":
            height = patterns[0][1]
            origin = db.DPoint(row_x, row_y + (args.row_height - height) / 2 - spacing / 2).to_itype(dbu)
            row_pitch = args.row_height
        else:
            origin = db.DPoint(row_x, row_y).to_itype(dbu)
            row_pitch = None
        for x in range(area.left, area.right, um(TILE, dbu)):
            for y in range(area.bottom, area.top, um(TILE, dbu)):
                tile = db.Box(x, y, min(x + um(TILE, dbu), area.right), min(y + um(TILE, dbu), area.top))
                reach = um(METAL_SPACE, dbu)
                shapes = drawn(layout, top, layer, DRAWN_DATATYPES + (NO_FILL_DATATYPE,), tile.enlarged(reach, reach),
                               macros)
                free = (fillable & db.Region(tile)) - shapes.sized(um(METAL_SPACE - spacing / 2, dbu))
                if name in OVER_MACROS:
                    free = fill_passes(top, free, passes[:1], spacing, origin, row_pitch, dbu) - macro_outlines
                    fill_passes(top, free, passes[1:], spacing, origin, row_pitch, dbu)
                else:
                    fill_passes(top, free, passes, spacing, origin, row_pitch, dbu)
        print(f"{name} filled")

    for name, layer, width, height, fill_space, drawn_space in TOP_METAL_FILL:
        fillable = db.Region(area) - keep_out - ring_fillers - macro_outlines
        cell = fill_cell(layout, f"fill_{name}", layer, width, height)
        footprint = db.DBox(-fill_space / 2, -fill_space / 2, width + fill_space / 2, height + fill_space / 2)
        for x in range(area.left, area.right, um(TILE, dbu)):
            for y in range(area.bottom, area.top, um(TILE, dbu)):
                tile = db.Box(x, y, min(x + um(TILE, dbu), area.right), min(y + um(TILE, dbu), area.top))
                reach = um(drawn_space, dbu) + 1
                shapes = drawn(layout, top, layer, DRAWN_DATATYPES + (NO_FILL_DATATYPE,), tile.enlarged(reach, reach),
                               macros)
                free = (fillable & db.Region(tile)) - shapes.sized(um(drawn_space, dbu))
                top.fill_region(free, cell.cell_index(), footprint.to_itype(dbu), db.Point(0, 0))
        print(f"{name} filled")

    # ACTIV AND GATPOLY FILL
    # Only outside every instance outline, so no rule inside a cell or a pad can be touched, and 1.5 um from it,
    # which covers the cells' N-well overhang and the 1.0 um rule to it.
    fillable = db.Region(area) - keep_out - ring_fillers - macro_outlines
    activ_free = (fillable - outlines.sized(um(ACTIV_CELL_SPACE, dbu))).merged()
    width, height = ACTIV_TILE
    activ = fill_cell(layout, "fill_Activ", ACTIV, width, height)
    footprint = db.DBox(-ACTIV_SPACE / 2, -ACTIV_SPACE / 2, width + ACTIV_SPACE / 2, height + ACTIV_SPACE / 2)
    top.fill_region(activ_free, activ.cell_index(), footprint.to_itype(dbu), area.p1, None, db.Vector(0, 0), None)
    activ_fill = db.Region(top.begin_shapes_rec(layout.layer(ACTIV, FILL_DATATYPE)))
    gatpoly_free = (activ_free - activ_fill.sized(um(GATPOLY_ACTIV_SPACE, dbu))).merged()
    width, height = GATPOLY_TILE
    gatpoly = fill_cell(layout, "fill_GatPoly", GATPOLY, width, height)
    footprint = db.DBox(-GATPOLY_SPACE / 2, -GATPOLY_SPACE / 2, width + GATPOLY_SPACE / 2, height + GATPOLY_SPACE / 2)
    top.fill_region(gatpoly_free, gatpoly.cell_index(), footprint.to_itype(dbu), area.p1, None, db.Vector(0, 0), None)
    print(f"Activ and GatPoly filled over {activ_free.area() * dbu * dbu / 1e6:.2f} mm2")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()

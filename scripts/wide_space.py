#!/usr/bin/env python3
"""Spacing beside wide TopMetal2 lines in the final GDS: the kit's recommended rule TM2.bR.

Two TopMetal2 edges that face each other closer than the rule's space, over a projected run longer than the rule's
run, break the rule when at least one of them lies on a part of a line wider than the rule's width. The values are
read from the kit's rule table, so they follow the kit. Every marker is printed with its centre; any marker, a
missing layer or a missing value fails the check.
"""
import argparse
import json
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
RULE = "TM2.bR"


def rule_values(path):
    try:
        with open(path) as handle:
            table = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"wide-space: FAIL the kit's rule table can't be read: {error}")
    values = {}

    def find(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr") and isinstance(value, (int, float)):
                    values.setdefault(key, float(value))
                find(value)

    find(table)
    missing = {"TM2_bR", "TM2_bR_w", "TM2_bR_cr"} - set(values)
    if missing:
        sys.exit(f"wide-space: FAIL the kit's rule table lacks {', '.join(sorted(missing))}")
    return values["TM2_bR"], values["TM2_bR_w"], values["TM2_bR_cr"]


def markers(layout, top, space, width, run):
    """The edge pairs that break the rule, as DBoxes around each pair."""
    dbu = layout.dbu
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        sys.exit("wide-space: FAIL the GDS has no TopMetal2 drawing layer")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        sys.exit("wide-space: FAIL the GDS has no TopMetal2 shape")
    # Opening by half the width keeps the parts of lines wider than the width; a line of exactly the width vanishes.
    half = round(width / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    wide_edges = wide.edges()
    pairs = metal.space_check(round(space / dbu), False, db.Region.Projection, None, round(run / dbu) + 1, None)
    print(f"wide-space: TopMetal2 polygons {metal.count()}, wide parts {wide.count()}, "
          f"close pairs over {run:g} um {pairs.count()}")
    found = []
    for pair in pairs.each():
        if any((db.Edges([edge]) & wide_edges).length() > 0 for edge in (pair.first, pair.second)):
            found.append(pair.bbox().to_dtype(dbu))
    return metal, found


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines (kit rule TM2.bR).")
    parser.add_argument("--gds", required=True, help="final GDS with seal ring and fill")
    parser.add_argument("--rules", required=True, help="the kit's KLayout rule table (JSON)")
    parser.add_argument("--top", default="pyr_chip")
    arguments = parser.parse_args()

    space, width, run = rule_values(arguments.rules)
    print(f"wide-space: rule {RULE}: space {space:g} um beside lines wider than {width:g} um over runs of more than "
          f"{run:g} um")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        sys.exit(f"wide-space: FAIL {arguments.gds} can't be read: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"wide-space: FAIL no top cell {arguments.top} in {arguments.gds}")
    _, found = markers(layout, top, space, width, run)
    for box in found:
        print(f"wide-space: {RULE} marker at ({box.center().x:.2f}, {box.center().y:.2f}), "
              f"space {min(box.width(), box.height()):.2f} um, run {max(box.width(), box.height()):.2f} um")
    if found:
        print(f"wide-space: FAIL {len(found)} markers of {RULE}")
        return 1
    print(f"wide-space: PASS 0 markers of {RULE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

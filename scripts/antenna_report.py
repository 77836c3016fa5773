#!/usr/bin/env python3
"""Read the report of the strict antenna deck and judge each marker.

A metal marker (Ant.b) stands while its cumulative ratio is at most --stands, against the deck's limit of 200.
Every other marker fails: vias (Ant.d, limit 20), poly and contact (Ant.a, Ant.c) and the diode rules. A marker
whose ratio can't be read fails too. Each marker is placed in the cell of the DEF whose outline holds its gate.
"""
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
LEF_FILES = ["sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef", "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"]
METAL_STEPS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_STEPS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")
LIMIT = re.compile(r"(?:=|:)\s*(\d+(?:\.\d+)?)\.?\s*$")
GRID = 50.0  # um, bucket size for the cell lookup


class Failure(Exception):
    pass


def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"no report {path}")
    root = ElementTree.parse(path).getroot()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        match = LIMIT.search(description)
        if name and match:
            limits[name] = float(match.group(1))
    items = root.find("items")
    if items is None:
        raise Failure(f"{path}: no items section")
    markers = []
    for number, item in enumerate(items.findall("item")):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                points = [tuple(float(word) for word in point.split(",")) for point in match.group(1).split(";")]
                polygon = points
                continue
            raise Failure(f"{path}: item {number}: unparsed value '{text}'")
        if polygon is None:
            raise Failure(f"{path}: item {number} ({category}) has no polygon")
        markers.append((category, values, polygon))
    return limits, markers


def read_sizes():
    sizes = {}
    for name in LEF_FILES:
        path = os.path.join(PLATFORM, name)
        if not os.path.isfile(path):
            raise Failure(f"no LEF {path}")
        with open(path) as handle:
            for macro, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", handle.read(),
                                                   re.S | re.M):
                sizes[macro] = (float(width), float(height))
    return sizes


def read_cells(path, sizes):
    if not os.path.isfile(path):
        raise Failure(f"no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    grid = collections.defaultdict(list)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             body):
        name, master, x, y, orientation = match.groups()
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        for column in range(int(box[0] // GRID), int(box[2] // GRID) + 1):
            for row in range(int(box[1] // GRID), int(box[3] // GRID) + 1):
                grid[column, row].append((box, name.replace("\\", ""), master))
    return grid


def cell_at(grid, x, y):
    for box, name, master in grid.get((int(x // GRID), int(y // GRID)), []):
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return f"{name} ({master})"
    return "no cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="lyrdb of the strict antenna deck")
    parser.add_argument("--def", dest="def_file", help="routed DEF, to name the cell under each marker")
    parser.add_argument("--stands", type=float, default=220.0, help="largest metal ratio that stands")
    parser.add_argument("--list", type=int, default=20, help="markers to list")
    arguments = parser.parse_args()

    try:
        limits, markers = read_report(arguments.report)
        grid = read_cells(arguments.def_file, read_sizes()) if arguments.def_file else {}
        rows = []
        for category, values, polygon in markers:
            kind, _, layer = category.partition("_")
            if kind in ("Ant.b", "Ant.e") and layer in METAL_STEPS:
                key = METAL_STEPS[layer]
            elif kind in ("Ant.d", "Ant.f") and layer in VIA_STEPS:
                key = VIA_STEPS[layer]
            else:
                key = None
            ratio = values.get(key) if key else None
            if key and ratio is None:
                raise Failure(f"{category} marker without the value {key}")
            if category not in limits:
                raise Failure(f"{category}: no limit in the category's description")
            stands = kind == "Ant.b" and ratio is not None and ratio <= arguments.stands
            x = sum(point[0] for point in polygon) / len(polygon)
            y = sum(point[1] for point in polygon) / len(polygon)
            where = cell_at(grid, x, y) if grid else ""
            rows.append((category, limits[category], ratio, stands, x, y, where))
    except (Failure, ElementTree.ParseError) as error:
        print(f"antenna report: FAIL {error}")
        return 1

    by_category = collections.defaultdict(list)
    for row in rows:
        by_category[row[0]].append(row)
    print(f"antenna report: {len(rows)} markers in {arguments.report}")
    for category, found in sorted(by_category.items()):
        ratios = [row[2] for row in found if row[2] is not None]
        worst = f", largest ratio {max(ratios):.1f}" if ratios else ""
        standing = sum(1 for row in found if row[3])
        print(f"  {category:16} limit {found[0][1]:g}: {len(found)} markers, {standing} stand{worst}")
    failing = sorted((row for row in rows if not row[3]), key=lambda row: -(row[2] or float("inf")))
    standing = sorted((row for row in rows if row[3]), key=lambda row: -row[2])
    for title, group in (("failing", failing), ("standing", standing)):
        for category, limit, ratio, _, x, y, where in group[:arguments.list]:
            shown = f"{ratio:.1f}" if ratio is not None else "unknown"
            print(f"  {title} {category} ratio {shown} (limit {limit:g}) gate at ({x:.2f}, {y:.2f}) {where}")
    # A gate over the limit on one metal is over it on every metal above, so gates are counted too.
    gates = lambda group: len({(round(row[4], 3), round(row[5], 3)) for row in group})
    if failing:
        print(f"antenna report: FAIL {len(failing)} markers ({gates(failing)} gates) over {arguments.stands:g} "
              f"or of a rule that allows none")
        return 1
    print(f"antenna report: PASS, {len(standing)} markers ({gates(standing)} gates) at most {arguments.stands:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

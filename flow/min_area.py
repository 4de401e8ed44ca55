#!/usr/bin/env python3
# ----------------------------------------------------------------------
# min_area.py    Minimum metal area over a merged top GDS
# ----------------------------------------------------------------------
# The top's sign-off leaves out the rule deck that holds the minimum-area
# rules, whose checked layout kept only pieces of each quarter's edges.
# Exit status 2 means that the check could not run.
# ----------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

MARKERS_SHOWN = 20


def fail_to_run(message):
    print(f"MIN AREA CHECK ERROR: {message}")
    sys.exit(2)


def parse_layer(text):
    try:
        layer, datatype = text.split("/")
        return int(layer), int(datatype)
    except ValueError:
        fail_to_run(f"layer '{text}' is not LAYER/DATATYPE")


def parse_rule(text):
    parts = text.split(":")
    if len(parts) != 3:
        fail_to_run(f"rule '{text}' is not NAME:LAYER/DATATYPE:AREA")
    name, layer, area = parts
    try:
        area = float(area)
    except ValueError:
        fail_to_run(f"rule '{text}' has no area in um2")
    if area <= 0:
        fail_to_run(f"rule '{text}' has no positive area")
    return name, parse_layer(layer), area


def parse_numbers(text, count, what):
    try:
        values = [float(v) for v in text.split(",")]
    except ValueError:
        fail_to_run(f"{what} '{text}' is not {count} numbers")
    if len(values) != count:
        fail_to_run(f"{what} '{text}' is not {count} numbers")
    return values


def read_layout(path):
    if not os.path.isfile(path):
        fail_to_run(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


def place_macros(layout, macros):
    """Replace each named cell's content by the top cell of its own GDS."""
    for name, path in macros:
        cell = layout.cell(name)
        if cell is None:
            fail_to_run(f"the top's GDS has no cell {name}")
        if cell.parent_cells() == 0:
            fail_to_run(f"cell {name} is not placed in the top's GDS")
        block = read_layout(path)
        tops = block.top_cells()
        if len(tops) != 1 or tops[0].name != name:
            fail_to_run(f"{path} has top cells {[c.name for c in tops]}, not {name} alone")
        if block.dbu != layout.dbu:
            fail_to_run(f"{path} has a database unit of {block.dbu}, the top {layout.dbu}")
        cell.clear()
        cell.copy_tree(tops[0])
        print(f"MIN AREA macro {name}: {path}, {cell.child_instances()} instances inside")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="NAME=GDS")
    parser.add_argument("--rule", action="append", default=[], help="NAME:LAYER/DATATYPE:AREA_UM2")
    parser.add_argument("--probe", action="append", default=[], help="RULE:X,Y in um")
    parser.add_argument("--inject", action="append", default=[], help="LAYER/DATATYPE:X1,Y1,X2,Y2 in um")
    args = parser.parse_args()

    if not args.rule:
        fail_to_run("no rule given")
    rules = [parse_rule(r) for r in args.rule]
    macros = []
    for m in args.macro:
        if "=" not in m:
            fail_to_run(f"macro '{m}' is not NAME=GDS")
        macros.append(tuple(m.split("=", 1)))

    layout = read_layout(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail_to_run(f"{args.gds} has no cell {args.top}")
    place_macros(layout, macros)
    dbu = layout.dbu

    for text in args.inject:
        if ":" not in text:
            fail_to_run(f"inject '{text}' is not LAYER/DATATYPE:X1,Y1,X2,Y2")
        layer, box = text.split(":", 1)
        x1, y1, x2, y2 = parse_numbers(box, 4, "inject")
        top.shapes(layout.layer(*parse_layer(layer))).insert(db.DBox(x1, y1, x2, y2))
        print(f"MIN AREA FAULT inserted {layer} rectangle ({x1},{y1};{x2},{y2}) in {args.top}")

    probes = {}
    for text in args.probe:
        if ":" not in text:
            fail_to_run(f"probe '{text}' is not RULE:X,Y")
        rule, point = text.split(":", 1)
        if rule not in [r[0] for r in rules]:
            fail_to_run(f"probe '{text}' names no given rule")
        probes.setdefault(rule, []).append(parse_numbers(point, 2, "probe"))

    failed = []
    for name, (layer, datatype), area in rules:
        index = layout.find_layer(layer, datatype)
        if index is None:
            fail_to_run(f"{args.gds} has no layer {layer}/{datatype} for {name}")
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        count = region.count()
        if count == 0:
            fail_to_run(f"no polygon on {layer}/{datatype} for {name}")
        limit = int(round(area / (dbu * dbu)))
        small = region.with_area(0, limit, False)
        below = small.count()
        verdict = "PASS" if below == 0 else "FAIL"
        print(f"MIN AREA {name} layer {layer}/{datatype}: {count} merged polygons, "
              f"{below} under {area} um2 {verdict}")
        for polygon in list(small.each())[:MARKERS_SHOWN]:
            box = polygon.bbox().to_dtype(dbu)
            print(f"MIN AREA   {name} {polygon.area() * dbu * dbu:.4f} um2 at "
                  f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})")
        for x, y in probes.get(name, []):
            point = db.Point(int(round(x / dbu)), int(round(y / dbu)))
            hits = region.interacting(db.Region(db.Box(point, point).enlarged(1, 1)))
            if hits.count() == 0:
                fail_to_run(f"probe {name} at ({x},{y}) finds no polygon on {layer}/{datatype}")
            areas = ", ".join(f"{p.area() * dbu * dbu:.4f}" for p in hits.each())
            print(f"MIN AREA PROBE {name} ({x},{y}): polygon area {areas} um2")
        if below:
            failed.append(name)

    if failed:
        print(f"MIN AREA CHECK FAIL: {' '.join(failed)}")
        sys.exit(1)
    print("MIN AREA CHECK PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ======================================================================
# cell_map.py : DEF with an ECO's cells and the macros alone
# ======================================================================
"""Copy a DEF with only the components whose names match the patterns and
the blocks, and without nets, so that a picture shows where an ECO put its
cells."""

import argparse
import fnmatch
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--keep", action="append", required=True, help="component name pattern")
    parser.add_argument("--block", action="append", default=[], help="master name of a macro to keep")
    parser.add_argument("--output", required=True)
    parser.add_argument("--area", help="file for the box round the kept cells, in um, macros aside")
    arguments = parser.parse_args()

    kept = 0
    places = []
    units = 1000
    section = None
    component = []
    with open(arguments.def_path) as source, open(arguments.output, "w") as out:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["COMPONENTS"]:
                section = "components"
                components = []
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                out.write(f"COMPONENTS {len(components)} ;\n")
                out.writelines(components)
                out.write(line)
                section = None
                continue
            if words[:1] in (["NETS"], ["SPECIALNETS"]):
                section = "skip"
                continue
            if words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
                section = None
                continue
            if section == "skip":
                continue
            if section == "components":
                if words[:1] == ["-"]:
                    component = [line]
                else:
                    component.append(line)
                if line.rstrip().endswith(";"):
                    name, master = component[0].split()[1:3]
                    name = name.replace("\\", "")
                    if master in arguments.block or any(fnmatch.fnmatchcase(name, p) for p in arguments.keep):
                        components.extend(component)
                        kept += 1
                        text = " ".join(component).split()
                        if master not in arguments.block and "(" in text:
                            at = text.index("(")
                            places.append((int(text[at + 1]) / units, int(text[at + 2]) / units))
                continue
            out.write(line)
    if kept == 0:
        sys.exit("CELL MAP FAIL: no component matches")
    print(f"CELL MAP {kept} components kept")
    if arguments.area and places:
        margin = 60
        x0 = min(x for x, _ in places) - margin
        y0 = min(y for _, y in places) - margin
        x1 = max(x for x, _ in places) + margin
        y1 = max(y for _, y in places) + margin
        with open(arguments.area, "w") as area:
            area.write(f"{max(x0, 0):.1f} {max(y0, 0):.1f} {x1:.1f} {y1:.1f}\n")


if __name__ == "__main__":
    main()

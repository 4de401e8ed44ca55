# ======================================================================
# wire_length.py : lengths of the new wires that a planned metal fix makes
# ======================================================================
"""Prints, for a metal fix planned on a layout, the Manhattan distance from
the centre of one cell (the spare that drives the new nets) to the centre of
each cell whose name starts with one of the given prefixes, and the longest
of them. Used for the mapping of a fix onto the spares (integration notes,
section 13.4); it reads the layout and changes nothing.

    python3 flow/spare/wire_length.py --def LAYOUT.def --lef CELLS.lef \
        --from spare_g11_mux2_0 --to u_config.u_port.busy ...

Exits 1 if the driving cell or any prefix names no cell of the layout."""

import argparse
import sys

from layout import Layout, read_lef_sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--from", dest="source", required=True)
    parser.add_argument("--to", action="append", default=[], required=True)
    args = parser.parse_args()

    layout = Layout(args.def_path, read_lef_sizes(args.lef))
    cells = {component.name: component for component in layout.components}
    if args.source not in cells:
        print(f"WIRE LENGTH FAIL: no cell {args.source} in {args.def_path}")
        return 1
    sx, sy = cells[args.source].centre
    longest = (0.0, None)
    for prefix in args.to:
        matches = sorted(name for name in cells if name.startswith(prefix))
        if not matches:
            print(f"WIRE LENGTH FAIL: no cell starts with {prefix}")
            return 1
        for name in matches:
            x, y = cells[name].centre
            length = abs(x - sx) + abs(y - sy)
            print(f"{name:72s} {length:8.1f} um")
            longest = max(longest, (length, name))
    print(f"WIRE LENGTH longest from {args.source}: {longest[0]:.1f} um to {longest[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

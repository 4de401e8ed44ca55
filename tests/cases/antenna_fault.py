#!/usr/bin/env python3
# ----------------------------------------------------------------------
# antenna_fault.py    Gate with a diode joined only through Metal4
# ----------------------------------------------------------------------
# Writes the GDS that antenna-strict-fault checks. One 0.5 um2 gate drives
# 60 um2 each of Metal1, Metal2 and Metal3, and its only diode (1 um2) joins
# the net through a Metal4 bridge.
# ----------------------------------------------------------------------

import sys

import klayout.db as db

ACTIV        = (1, 0)
GATPOLY      = (5, 0)
CONT         = (6, 0)
METAL1       = (8, 0)
METAL2       = (10, 0)
VIA1         = (19, 0)
VIA2         = (29, 0)
METAL3       = (30, 0)
VIA3         = (49, 0)
METAL4       = (50, 0)
RECOG_DIODE  = (99, 31)

VIA_SIDE     = 0.19
CONT_SIDE    = 0.16
WIRE_WIDTH   = 0.5
WIRE_LENGTH  = 120.0

if len(sys.argv) != 2:
    print("usage: antenna_fault.py OUT.gds")
    sys.exit(2)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_fault")
gate_cell = layout.create_cell("gate_cell")


def box(layer, x1, y1, x2, y2, cell=top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def square(layer, x, y, side, cell=top):
    box(layer, x - side / 2, y - side / 2, x + side / 2, y + side / 2, cell)


# Transistor, gate 0.5 x 1.0 um
# It sits in a cell placed twice, and only the first placement is wired, so
# that the deck must tell the placements of one gate apart, as it must for
# the four quarters.
box(ACTIV, 0.0, 0.0, 2.0, 1.0, gate_cell)
box(GATPOLY, 0.75, -0.5, 1.25, 3.0, gate_cell)
square(CONT, 1.0, 2.5, CONT_SIDE, gate_cell)
square(METAL1, 1.0, 2.5, WIRE_WIDTH, gate_cell)
for y in (0.0, -20.0):
    top.insert(db.DCellInstArray(gate_cell.cell_index(), db.DTrans(0.0, y)))

# Gate net on Metal1 to Metal3
end = 0.75 + WIRE_LENGTH
box(METAL1, 0.75, 2.25, end, 2.75)
square(VIA1, end - 0.25, 2.5, VIA_SIDE)
box(METAL2, end - WIRE_WIDTH, 2.25, end, 2.25 + WIRE_LENGTH)
square(VIA2, end - 0.25, 2.0 + WIRE_LENGTH, VIA_SIDE)
box(METAL3, 0.75, 1.75 + WIRE_LENGTH, end, 2.25 + WIRE_LENGTH)
square(VIA3, 1.0, 2.0 + WIRE_LENGTH, VIA_SIDE)

# Diode with its own stack up to Metal3
diode_x = -10.5
diode_y = 129.5
box(ACTIV, diode_x - 0.5, diode_y - 0.5, diode_x + 0.5, diode_y + 0.5)
box(RECOG_DIODE, diode_x - 0.5, diode_y - 0.5, diode_x + 0.5, diode_y + 0.5)
square(CONT, diode_x, diode_y, CONT_SIDE)
for metal, via in ((METAL1, VIA1), (METAL2, VIA2), (METAL3, VIA3)):
    square(metal, diode_x, diode_y, WIRE_WIDTH)
    square(via, diode_x, diode_y, VIA_SIDE)

# Metal4 bridge, the only join between diode and gate
box(METAL4, diode_x - 0.25, diode_y - 0.25, 1.25, diode_y + 0.25)
box(METAL4, 0.75, 1.75 + WIRE_LENGTH, 1.25, diode_y + 0.25)

layout.write(sys.argv[1])

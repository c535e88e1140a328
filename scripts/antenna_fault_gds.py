#!/usr/bin/env python3
# ---------------------------------------------------------------
# antenna_fault_gds.py : a small layout that breaks the antenna rule
# ---------------------------------------------------------------
# Writes the bad input of `make fault-antenna-gds`: the kit's SRAM with
# a Metal2 wire of 300 um on its pin B_ADDR[8], inside the macro's own
# gates; an inverter with a Metal1 wire of 200 um on its input A; and a
# second inverter with the same wire and an antenna diode joined to the
# wire on Metal1, which must not be reported. The checks that must fail
# on it and pass beside it are scripts/antenna_gds.py's.
#
# Usage: antenna_fault_gds.py OUT.gds
# Run with the Python that has the klayout module ($PYTHON_EXE).

import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_gds = os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_2P_512x32_c2_bm_bist.gds")
cell_gds = os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")

METAL1 = (8, 0)
METAL2 = (10, 0)

layout = db.Layout()
layout.dbu = 0.001
layout.read(sram_gds)
layout.read(cell_gds)
top = layout.create_cell("antenna_fault")


def place(name, x, y):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"no cell {name} in the kit's layouts")
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))


def wire(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


# SRAM at the origin; B_ADDR[8] is the Metal2 pin 312.115..312.375 on its
# south edge (its LEF): 0.26 x 300 um of Metal2 is about 390 times the
# gate area that the LEF gives the pin
place("RM_IHPSG13_2P_512x32_c2_bm_bist", 0, 0)
wire(METAL2, 312.115, -300.0, 312.375, 0.26)

# Inverters east of the SRAM; A is the Metal1 pin 0.31..0.625 x 1.52..1.85
# (its LEF): 0.33 x 200 um of Metal1 is about 270 times its gate area
for row, with_diode in ((0, False), (1, True)):
    x, y = 1200.0, 100.0 + 20.0 * row
    place("sg13g2_inv_1", x, y)
    wire(METAL1, x - 200.0, y + 1.52, x + 0.625, y + 1.85)
    if with_diode:
        # The diode's pin A holds the Metal1 rectangle 0.38..0.63 x
        # 1.13..2.68 (its LEF), which the wire crosses
        place("sg13g2_antennanp", x - 100.0, y)

layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}: SRAM with a wire on B_ADDR[8], an inverter with a wire on A, "
      f"and one with the same wire and a diode")

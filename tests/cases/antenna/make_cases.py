#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Three small layouts for the GDS antenna check (scripts/antenna_gds.sh)
# ============================================================================
#
# Each case is an inverter of the kit's cell library whose input carries a
# Metal3 wire of 200 um x 0.5 um (100 um2, a ratio of about 414 over the
# inverter's 0.2418 um2 of gate against the limit of 200):
#   no_diode  the wire alone                                       must fail
#   diode_m2  a diode beside the inverter, joined through Metal2   must pass
#   diode_m4  the same diode, joined only through Metal4           must fail
# The third case is the one that the kit's own deck passes, since it counts
# a diode anywhere on the net. The layouts are written at run time from the
# kit's cell GDS, into the folder given, and none is kept in the project.
#
# Usage: python3 make_cases.py CELL_GDS OUT_DIR

import sys

import klayout.db as db

# IHP SG13G2 drawing layers (layer, datatype)
METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)

# Pin shapes from the kit's cell LEF, in um from each cell's origin
INVERTER_A = (0.31, 1.52, 0.625, 1.85)
DIODE_A = (0.405, 0.57, 1.05, 1.16)

INVERTER_X = 20.0
DIODE_X = 10.0


def box(layout, cell, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def via_stack(layout, cell, x, y, layers):
    """A 0.19 um cut and 0.4 um landing on each of the given layers at (x, y)."""
    for layer in layers:
        size = 0.095 if layer in (VIA1, VIA2, VIA3) else 0.2
        box(layout, cell, layer, x - size, y - size, x + size, y + size)


def make_case(cell_gds, name, diode):
    layout = db.Layout()
    layout.read(cell_gds)
    top = layout.create_cell(name)
    inverter = layout.cell("sg13g2_inv_1")
    antenna = layout.cell("sg13g2_antennanp")
    if inverter is None or antenna is None:
        raise SystemExit("make_cases: sg13g2_inv_1 or sg13g2_antennanp not in " + cell_gds)
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(INVERTER_X, 0.0)))

    # The inverter's input: Via1 and Via2 on its pin, and the long Metal3 wire
    ax = INVERTER_X + (INVERTER_A[0] + INVERTER_A[2]) / 2
    ay = (INVERTER_A[1] + INVERTER_A[3]) / 2
    via_stack(layout, top, ax, ay, [VIA1, METAL2, VIA2, METAL3])
    box(layout, top, METAL3, ax - 0.25, ay, ax + 0.25, ay + 200.0)

    if diode is None:
        return layout, top

    top.insert(db.DCellInstArray(antenna.cell_index(), db.DTrans(DIODE_X, 0.0)))
    dx = DIODE_X + (DIODE_A[0] + DIODE_A[2]) / 2
    dy = (DIODE_A[1] + DIODE_A[3]) / 2
    if diode == "m2":
        # Via1 on the diode's pin and a Metal2 strap to the inverter's Via1
        via_stack(layout, top, dx, dy, [VIA1, METAL2])
        box(layout, top, METAL2, dx - 0.2, dy - 0.2, dx + 0.2, ay + 0.2)
        box(layout, top, METAL2, dx - 0.2, ay - 0.2, ax + 0.2, ay + 0.2)
    else:
        # Stacks to Metal4 on both pins and a Metal4 strap between them,
        # which joins the diode only once Metal4 is made
        via_stack(layout, top, dx, dy, [VIA1, METAL2, VIA2, METAL3, VIA3, METAL4])
        box(layout, top, METAL4, dx - 0.2, dy - 0.2, dx + 0.2, ay + 0.2)
        box(layout, top, METAL4, dx - 0.2, ay - 0.2, ax + 0.2, ay + 0.2)
        via_stack(layout, top, ax, ay, [VIA3, METAL4])
    return layout, top


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: make_cases.py CELL_GDS OUT_DIR")
    cell_gds, out_dir = sys.argv[1], sys.argv[2]
    for name, diode in (("no_diode", None), ("diode_m2", "m2"), ("diode_m4", "m4")):
        layout, top = make_case(cell_gds, name, diode)
        options = db.SaveLayoutOptions()
        options.select_all_cells = False
        options.add_cell(top.cell_index())
        layout.write(f"{out_dir}/{name}.gds", options)
        print(f"make_cases: {out_dir}/{name}.gds")


if __name__ == "__main__":
    main()

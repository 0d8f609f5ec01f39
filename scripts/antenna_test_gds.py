"""Small layouts on which check-antenna must fail or pass.

Usage: antenna_test_gds.py OUT_DIR

Each layout is one transistor gate (0.13 x 0.50 um) whose poly is joined
through Cont, Metal1, Via1, Metal2 and Via2 to a Metal3 plate of 20 um2,
about 300 times the gate area, against the rule's 200. They differ in the
diode (n+ diffusion of 1 um2):

- bare.gds: no diode. The check must fail on Metal3.
- late.gds: a diode joined to the gate's net only through a Metal4 bridge,
  above the plate. The kit's deck counts it for the whole net; the check
  must fail on Metal3 all the same, since the plate is made before Metal4.
- joined.gds: a diode joined on Metal1. The check must pass.

Written with KLayout's Python module; the layer numbers are those that the
kit's antenna deck reads.
"""

import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Via1": (19, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
    "Via3": (49, 0),
    "Metal4": (50, 0),
}


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def via_stack(cell, layout, x, y, top):
    """Cont to Metal1 and vias up to the metal named top, at (x, y)."""
    box(cell, layout, "Cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(cell, layout, "Metal1", x - 0.25, y - 0.25, x + 0.25, y + 0.25)
    for via, metal in (("Via1", "Metal2"), ("Via2", "Metal3"), ("Via3", "Metal4")):
        if top == "Metal1":
            break
        box(cell, layout, via, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(cell, layout, metal, x - 0.25, y - 0.25, x + 0.25, y + 0.25)
        if metal == top:
            break


def layout_for(kind):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_test")
    # Transistor: Activ with a poly gate across it, the poly's pad on field
    box(cell, layout, "Activ", 0.0, 0.0, 1.0, 0.5)
    box(cell, layout, "GatPoly", 0.435, -0.2, 0.565, 1.2)
    box(cell, layout, "GatPoly", 0.25, 1.2, 0.75, 1.7)
    via_stack(cell, layout, 0.5, 1.45, "Metal2")
    # The plate on Metal3 over the pad, 1 x 20 um
    box(cell, layout, "Via2", 0.405, 1.355, 0.595, 1.545)
    box(cell, layout, "Metal3", 0.0, 1.2, 1.0, 21.2)
    if kind == "joined":
        # Diode 4 um to the east, joined on Metal1
        box(cell, layout, "Activ", 4.0, 1.0, 5.0, 2.0)
        via_stack(cell, layout, 4.5, 1.5, "Metal1")
        box(cell, layout, "Metal1", 0.25, 1.3, 4.75, 1.6)
    elif kind == "late":
        # Diode 4 um to the east, its own stack up to Metal4, and a Metal4
        # bridge down to the plate through a Via3 on it
        box(cell, layout, "Activ", 4.0, 1.0, 5.0, 2.0)
        via_stack(cell, layout, 4.5, 1.5, "Metal4")
        box(cell, layout, "Via3", 0.405, 10.405, 0.595, 10.595)
        box(cell, layout, "Metal4", 0.25, 10.25, 0.75, 10.75)
        box(cell, layout, "Metal4", 0.25, 1.25, 4.75, 10.75)
    return layout


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for kind in ("bare", "late", "joined"):
        layout_for(kind).write(os.path.join(out, f"{kind}.gds"))
        print(f"antenna test layout: {os.path.join(out, kind + '.gds')}")


if __name__ == "__main__":
    main()

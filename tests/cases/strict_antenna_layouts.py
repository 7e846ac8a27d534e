# Antenna test layouts for the strict antenna check
#
# Generated input, written by this script: klayout -zz -r tests/cases/strict_antenna_layouts.py -rd out=FOLDER
# writes FOLDER/antenna_bad.gds and FOLDER/antenna_good.gds. Each holds
# minimal NMOS gates (GatPoly over Activ, 0.13 x 0.6 um) whose poly joins,
# through a contact, Metal1 and Via1, a Metal2 plate of 28 um2: a ratio of
# about 360 on Metal2 against the kit's 200.
#   bad, gate 1: no diode at all.
#   bad, gate 2: a diode (n+ Activ, 1 x 1 um) joined only through Metal3,
#     which the kit's deck counts for every layer and the strict check
#     counts from Metal3 up.
#   good: the same gate with the diode joined on Metal1.
import pya

out = globals().get("out") or "."
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0),
          "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0)}


def layout_of(name):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    return layout, top


def box(layout, cell, layer, x0, y0, x1, y1, dx=0.0):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(pya.DBox(x0 + dx, y0, x1 + dx, y1))


def gate_with_plate(layout, cell, dx):
    box(layout, cell, "Activ", 0.0, 0.0, 1.0, 0.6, dx)
    box(layout, cell, "GatPoly", 0.435, -0.2, 0.565, 1.2, dx)
    box(layout, cell, "GatPoly", 0.3, 1.1, 0.7, 1.6, dx)
    box(layout, cell, "Cont", 0.42, 1.27, 0.58, 1.43, dx)
    box(layout, cell, "Metal1", 0.3, 1.2, 0.7, 1.5, dx)
    box(layout, cell, "Via1", 0.405, 1.255, 0.595, 1.445, dx)
    box(layout, cell, "Metal2", 0.3, 1.2, 10.3, 4.0, dx)


def diode(layout, cell, x, dx):
    box(layout, cell, "Activ", x, 6.0, x + 1.0, 7.0, dx)
    box(layout, cell, "Cont", x + 0.42, 6.42, x + 0.58, 6.58, dx)
    box(layout, cell, "Metal1", x + 0.3, 6.3, x + 0.7, 6.7, dx)


# Bad: an unprotected gate, and a gate whose diode joins it only on Metal3
layout, top = layout_of("antenna_bad")
gate_with_plate(layout, top, 0.0)
gate_with_plate(layout, top, 30.0)
diode(layout, top, 5.0, 30.0)
box(layout, top, "Via1", 5.405, 6.405, 5.595, 6.595, 30.0)
box(layout, top, "Metal2", 5.3, 6.3, 5.7, 6.7, 30.0)
box(layout, top, "Via2", 5.405, 6.405, 5.595, 6.595, 30.0)
box(layout, top, "Metal3", 5.3, 3.0, 5.7, 6.7, 30.0)
box(layout, top, "Via2", 5.405, 3.305, 5.595, 3.495, 30.0)
layout.write(f"{out}/antenna_bad.gds")

# Good: the diode joined on Metal1
layout, top = layout_of("antenna_good")
gate_with_plate(layout, top, 0.0)
diode(layout, top, 0.3, 0.0)
box(layout, top, "Metal1", 0.3, 1.2, 0.7, 6.7)
layout.write(f"{out}/antenna_good.gds")
print(f"wrote {out}/antenna_bad.gds and {out}/antenna_good.gds")

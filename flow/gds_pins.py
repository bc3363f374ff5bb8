#!/usr/bin/env python3
# ============================================================================
# gds_pins.py  Block pins copied to the drawing datatype
# ============================================================================

import sys

import klayout.db as db

# The flow streams the block's pins on datatype 16 alone. The DRC deck and a
# parent's router read metal on datatype 20, so each pin shape of the top
# cell is copied there.
PIN_LAYERS = {
    "li1": 67,
    "met1": 68,
    "met2": 69,
    "met3": 70,
    "met4": 71,
    "met5": 72,
}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: gds_pins.py IN_GDS OUT_GDS TOP")
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.cell(sys.argv[3])
    if top is None:
        raise SystemExit(f"gds_pins: no cell {sys.argv[3]}")

    copied = 0
    for name, number in PIN_LAYERS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    if copied == 0:
        raise SystemExit("gds_pins: no pin shapes found in the top cell")

    layout.write(sys.argv[2])
    print(f"gds_pins: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# fill_layers.py  KLayout technology copy with metal fill layers
# ============================================================================

import re
import sys

# The platform's DEF layer map has no entry for the router's fill shapes, so
# KLayout streams them beside the drawing layers. The kit's fill layers are
# the mask layers at datatype 28.
FILL_LAYERS = {
    "met1.FILL": "36/28",
    "met2.FILL": "41/28",
    "met3.FILL": "34/28",
    "met4.FILL": "51/28",
    "met5.FILL": "59/28",
}


def add_fill_layers(text):
    entries = ";".join(f"'{name} : {layer}'" for name, layer in FILL_LAYERS.items())
    pattern = re.compile(r"(<lefdef>.*?<layer-map>layer_map\()(.*?)(\)</layer-map>)", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit("fill_layers: no DEF layer map found")
    if "FILL" in match.group(2):
        raise SystemExit("fill_layers: the layer map already names fill layers")
    return text[:match.end(2)] + ";" + entries + text[match.end(2):]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: fill_layers.py PLATFORM_LYT OUT_LYT")
    with open(sys.argv[1]) as source:
        text = add_fill_layers(source.read())
    with open(sys.argv[2], "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()

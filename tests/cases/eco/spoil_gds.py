#!/usr/bin/env python3
# =============================================================================
# spoil_gds.py  Routed GDS with one base-layer shape added
# =============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one shape added")
    parser.add_argument("--layer", default="11/0", help="GDS layer/datatype of the added shape")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    layer, datatype = (int(value) for value in arguments.layer.split("/"))
    index = layout.layer(layer, datatype)

    # A 0.1 um square in the middle of the notch, where no cell stands
    box = top.bbox()
    size = int(round(0.1 / layout.dbu))
    x = box.left + box.width() * 3 // 4
    y = box.bottom + box.height() * 3 // 4
    top.shapes(index).insert(db.Box(x, y, x + size, y + size))

    layout.write(arguments.output)
    print(f"spoil_gds: added a {size} x {size} box on {arguments.layer} at ({x}, {y}) in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

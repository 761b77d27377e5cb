#!/usr/bin/env python3
# =============================================================================
# eco_picture.py  Picture of the patch with the used spares marked
# =============================================================================
"""Draws the cells of the patched region as outlines, the used spare cells
filled, and the patch nets' routes, from the patched DEF. Runs in a Python
with the klayout module."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

PATH = re.compile(r"^\s*(?:\+\s*ROUTED|NEW)\s+(M\d)\s+(.*)$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=6.0)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    spares = set(open(args.spares).read().split())
    nets = set(open(args.nets).read().split())

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", components):
        name, master, x, y, _ = match.groups()
        if master in sizes:
            cells.append((name.replace("\\", ""), master, int(x), int(y)))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("patch")
    outline = layout.layer(1, 0)
    used = layout.layer(2, 0)
    macro = layout.layer(4, 0)
    wires = {f"M{index}": layout.layer(10 + index, 0) for index in range(1, 10)}

    # Patch routes and the region around them
    region = db.Box()
    nets_text = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for entry in re.split(r"\n\s*-\s+", nets_text)[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in nets:
            continue
        for line in entry.splitlines():
            match = PATH.match(line)
            if not match:
                continue
            layer, rest = match.groups()
            points = []
            for x, y in POINT.findall(rest.split("RECT")[0]):
                x = points[-1].x if x == "*" else int(x)
                y = points[-1].y if y == "*" else int(y)
                points.append(db.Point(x, y))
            if len(points) == 2:
                path = db.Path(points, int(0.16 * units))
                top.shapes(wires[layer]).insert(path)
                region += path.bbox()

    for name, master, x, y in cells:
        width, height = sizes[master]
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        if name in spares:
            # Marked well beyond the cell, which is under a micron wide
            top.shapes(used).insert(box.enlarged(int(0.8 * units), int(0.8 * units)))
            region += box
        elif width * height > 100:
            top.shapes(macro).insert(box)
    margin = int(args.margin * units)
    region = region.enlarged(margin, margin)
    for name, master, x, y in cells:
        width, height = sizes[master]
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        if name not in spares and width * height <= 100 and box.overlaps(region):
            top.shapes(outline).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    cellview = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), cellview)
    view.max_hier()
    view.clear_layers()
    colours = {outline: (0xc8c8c8, 0, 1), macro: (0x909090, 0, 1), used: (0xd01010, 1, 2)}
    for index, layer in enumerate(sorted(wires)):
        colours[wires[layer]] = ([0x1f4fd0, 0x1f4fd0, 0x2080ff, 0x10a0a0, 0x20a040, 0x8040c0, 0xc08000, 0, 0][index], 1, 1)
    for layer_index, (colour, fill, width) in colours.items():
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(region.left * layout.dbu, region.bottom * layout.dbu,
                          region.right * layout.dbu, region.top * layout.dbu))
    view.save_image(args.out, 2400, int(2400 * region.height() / region.width()))
    print(f"eco_picture: {len(spares)} used spares, {len(nets)} patch nets, "
          f"region {region.width() / units:.1f} x {region.height() / units:.1f} um, wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# spoil_gds.py  Routed GDS with one shape added, moved or removed
# =============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# -----------------------------------------------------------------------------
# Layer map and DEF
# -----------------------------------------------------------------------------
def drawing_layers(lyp_path):
    layers = {}
    for entry in ElementTree.parse(lyp_path).getroot().iter("properties"):
        name = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing\s*", entry.findtext("name") or "")
        if name:
            layers[name.group(3)] = (int(name.group(1)), int(name.group(2)))
    return layers


def read_def(path, net):
    units = None
    tracks = {}
    route = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["TRACKS"] and len(words) >= 9:
                tracks.setdefault((words[8], words[1]), set()).add((int(words[2]), int(words[6])))
            elif words[:1] in (["NETS"], ["END"]):
                section = words[0]
            elif section == "NETS" and route is None and words[:2] == ["-", net]:
                route = line
            elif route is not None and not route.rstrip().endswith(";"):
                route += line
            elif route is not None:
                break
    if units is None or route is None or not route.rstrip().endswith(";"):
        sys.exit(f"spoil_gds: no UNITS or no complete route of {net} in {path}")
    return units, tracks, route


# Wires as (layer, start, end) and vias as (layer, point, via), in DEF order.
# A '*' repeats the coordinate of the point before.
def route_parts(route):
    wires, vias = [], []
    body = route.split("+ ROUTED", 1)[-1] if "+ ROUTED" in route else ""
    for piece in re.split(r"\bNEW\b", body):
        words = piece.split()
        if not words or "RECT" in words:
            continue
        points = []
        for x, y in POINT.findall(piece):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        tail = POINT.split(piece)[-1].split()
        if len(points) == 1 and tail and tail[0] not in (";", "+"):
            vias.append((words[0], points[0], tail[0]))
        for start, end in zip(points, points[1:]):
            wires.append((words[0], start, end))
    return wires, vias


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
# A 0.1 um square in the middle of the notch, where no cell stands
def add_shape(layout, top, arguments):
    layer, datatype = (int(value) for value in arguments.layer.split("/"))
    index = layout.layer(layer, datatype)
    box = top.bbox()
    size = int(round(0.1 / layout.dbu))
    x = box.left + box.width() * 3 // 4
    y = box.bottom + box.height() * 3 // 4
    top.shapes(index).insert(db.Box(x, y, x + size, y + size))
    return f"added a {size} x {size} box on {arguments.layer} at ({x}, {y}) in {top.name}"


# The longest wire of the net on the named layers moves by one track of its
# layer, across its own direction.
def move_wire(layout, top, arguments, units, tracks, route, layers):
    wires, _ = route_parts(route)
    wires = [wire for wire in wires if wire[0] in arguments.wire_layers.split() and wire[1] != wire[2]]
    if not wires:
        sys.exit(f"spoil_gds: {arguments.net} has no wire on {arguments.wire_layers}")
    name, start, end = max(wires, key=lambda wire: abs(wire[2][0] - wire[1][0]) + abs(wire[2][1] - wire[1][1]))
    across = "Y" if start[1] == end[1] else "X"
    patterns = tracks.get((name, across), set())
    if len(patterns) != 1 or name not in layers:
        sys.exit(f"spoil_gds: {len(patterns)} patterns of {across} tracks on {name}, or no drawing layer")
    first, step = next(iter(patterns))
    place = start[1] if across == "Y" else start[0]
    if (place - first) % step:
        sys.exit(f"spoil_gds: the {name} wire from {start} to {end} is off its tracks")

    scale = 1 / (units * layout.dbu)
    if abs(scale - round(scale)) > 1e-9:
        sys.exit(f"spoil_gds: DEF units {units} are no whole multiple of the GDS unit {layout.dbu}")
    scale = int(round(scale))
    ends = {db.Point(start[0] * scale, start[1] * scale), db.Point(end[0] * scale, end[1] * scale)}
    index = layout.find_layer(*layers[name])
    found = [shape for shape in top.shapes(index).each_overlapping(db.Box(*ends))
             if shape.is_path() and shape.path.num_points() == 2 and set(shape.path.each_point()) == ends]
    if len(found) != 1:
        sys.exit(f"spoil_gds: {len(found)} paths on {name} run from {start} to {end}, not 1")

    shift = db.Vector(0, step * scale) if across == "Y" else db.Vector(step * scale, 0)
    found[0].path = found[0].path.moved(shift)
    return (f"moved the {name} wire of {arguments.net} from {start} to {end} by one track, "
            f"{step} DEF units in {across.lower()}")


# The via instance goes, and its metal shapes stay in the top cell, so that
# the cut layer alone changes.
def remove_via(layout, top, arguments, units, route, layers):
    _, vias = route_parts(route)
    vias = [via for via in vias if via[2] == arguments.via]
    if not vias:
        sys.exit(f"spoil_gds: {arguments.net} has no {arguments.via}")
    name, point, via = vias[0]
    scale = int(round(1 / (units * layout.dbu)))
    place = db.Point(point[0] * scale, point[1] * scale)
    found = [instance for instance in top.each_overlapping_inst(db.Box(place, place).enlarged(1, 1))
             if instance.cell.name == f"VIA_{via}" and instance.trans.disp == db.Vector(place)]
    if len(found) != 1:
        sys.exit(f"spoil_gds: {len(found)} instances of VIA_{via} at {point}, not 1")

    cuts = {layers[name] for name in layers if re.fullmatch(r"V\d", name)}
    instance = found[0]
    cut = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = instance.cell.shapes(index)
        if shapes.is_empty():
            continue
        if (info.layer, info.datatype) in cuts:
            cut = info
            continue
        for shape in shapes.each():
            top.shapes(index).insert(shape, instance.cplx_trans)
    if cut is None:
        sys.exit(f"spoil_gds: VIA_{via} holds no cut layer")
    instance.delete()
    return f"removed the {via} of {arguments.net} at {point}, its cut on {cut.layer}/{cut.datatype}"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one fault")
    parser.add_argument("--case", choices=("add", "move-wire", "remove-via"), default="add")
    parser.add_argument("--layer", default="11/0", help="GDS layer/datatype of the added shape")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the wire and via cases")
    parser.add_argument("--lyp", help="layer map, for the wire and via cases")
    parser.add_argument("--net", help="net whose wire or via is spoiled")
    parser.add_argument("--wire-layers", default="M3 M4", help="layers of the moved wire")
    parser.add_argument("--via", default="VIA34", help="DEF via of the removed via")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    if arguments.case == "add":
        done = add_shape(layout, top, arguments)
    else:
        if not (arguments.def_file and arguments.lyp and arguments.net):
            sys.exit(f"spoil_gds: the {arguments.case} case needs --def, --lyp and --net")
        units, tracks, route = read_def(arguments.def_file, arguments.net)
        layers = drawing_layers(arguments.lyp)
        if arguments.case == "move-wire":
            done = move_wire(layout, top, arguments, units, tracks, route, layers)
        else:
            done = remove_via(layout, top, arguments, units, route, layers)

    layout.write(arguments.output)
    print(f"spoil_gds: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

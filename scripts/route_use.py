#!/usr/bin/env python3
# =============================================================================
# route_use.py  Global route use of the west arm's bands and channels
# =============================================================================
"""Counts the nets that the global route takes through each band and channel
of the west arm, against the tracks there.

A band is a placement blockage beside a trace macro row. Its nets are those
with a guide on a horizontal layer across a vertical cut line, taken at the
middle of each macro column, and the busiest cut is given. A channel is the
gap beside a macro of a row: the port strip with the channel of T0 (T4), the
channel between T1 and T2 (T5 and T6), and the channel east of T3 (T7). Its
nets are those with a guide on a vertical layer across horizontal cut lines
at a quarter, half and three quarters of the row. Tracks are the layers'
tracks over the cut, less the router's adjustment. M6 over each trace macro
counts every net with an M6 guide inside the macro, against its tracks.
Exits 1 when an input is missing or unread.
"""

import argparse
import json
import re
import sys

TRACE = "fakeram_256x128"


class UseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_lef(paths):
    sizes, layers = {}, {}
    for path in paths:
        macro = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "DIRECTION" and layer and macro is None:
                    layers.setdefault(layer, {})["direction"] = words[1]
                elif words[0] == "PITCH" and layer and macro is None:
                    layers.setdefault(layer, {})["pitch"] = float(words[1])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = None
                    elif words[1] == layer:
                        layer = None
    return sizes, layers


def read_def(path, sizes):
    units = None
    die = None
    macros = {}
    blockages = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith("fakeram"):
                match = re.search(r"\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if not match:
                    raise UseError(f"{path}: macro {words[1]} is not placed")
                width, height = sizes[words[2]]
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                macros[words[1]] = (words[2], x, y, x + width, y + height)
            elif section == "BLOCKAGES" and "PLACEMENT" in line:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                blockages.append([value / units for value in numbers[-4:]])
    if units is None or die is None:
        raise UseError(f"{path}: no UNITS or DIEAREA")
    width = max(x for x, _ in die) / units
    height = max(y for _, y in die) / units
    return units, width, height, macros, blockages


def read_guides(path, units):
    guides = []
    with open(path) as handle:
        net = None
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5:
                x0, y0, x1, y1 = (int(value) / units for value in words[:4])
                guides.append((net, words[4], x0, y0, x1, y1))
    if not guides:
        raise UseError(f"{path}: no guides")
    return guides


def read_adjustments(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set\s+layer_adjustment\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise UseError(f"{path}: no layer_adjustment")
    words = match.group(1).split()
    return {layer: float(value) for layer, value in zip(words[0::2], words[1::2])}


# -----------------------------------------------------------------------------
# Counting
# -----------------------------------------------------------------------------
def tracks(layers, adjustments, direction, low, high):
    total = 0.0
    for name, adjustment in adjustments.items():
        layer = layers.get(name)
        if layer and layer["direction"] == direction:
            total += (high - low) / layer["pitch"] * (1.0 - adjustment)
    return total


def nets_across(guides, layer_names, axis, at, low, high):
    """Nets with a guide on the given layers that spans the cut line at 'at'
    (x for axis 'x', y for axis 'y') and overlaps low..high on the other axis."""
    nets = set()
    for net, layer, x0, y0, x1, y1 in guides:
        if layer not in layer_names:
            continue
        if axis == "x" and x0 < at < x1 and y0 < high and low < y1:
            nets.add(net)
        elif axis == "y" and y0 < at < y1 and x0 < high and low < x1:
            nets.add(net)
    return len(nets)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the global route stage")
    parser.add_argument("--guide", required=True)
    parser.add_argument("--kit", required=True, help="kit.json of the run-time kit")
    parser.add_argument("--config", required=True, help="layout settings with the router's layer_adjustment")
    parser.add_argument("--margin", type=float, default=2.16, help="core margin in um")
    arguments = parser.parse_args()
    try:
        with open(arguments.kit) as handle:
            kit = json.load(handle)
        sizes, layers = read_lef([kit["tech_lef"]] + kit["macro_lefs"])
        units, width, height, macros, bands = read_def(arguments.def_file, sizes)
        guides = read_guides(arguments.guide, units)
        adjustments = read_adjustments(arguments.config)
    except (UseError, OSError, KeyError, ValueError) as error:
        print(f"route_use: FAIL, {error}")
        return 1

    horizontal = {name for name in adjustments if layers.get(name, {}).get("direction") == "HORIZONTAL"}
    vertical = {name for name in adjustments if layers.get(name, {}).get("direction") == "VERTICAL"}
    trace = {}
    for name, (master, x0, y0, x1, y1) in macros.items():
        match = re.search(r"slice(?:_|\\?\[)(\d+)", name)
        if master == TRACE and match:
            trace[f"T{match.group(1)}"] = (x0, y0, x1, y1)
    if len(trace) != 8 or len(bands) != 3:
        print(f"route_use: FAIL, {len(trace)} trace macros and {len(bands)} bands found, 8 and 3 expected")
        return 1

    print(f"die {width:.3f} x {height:.3f} um")
    print()

    # M6 over each trace macro
    m6_pitch = layers["M6"]["pitch"]
    print(f"{'macro':<6} {'m6_nets':>8} {'m6_tracks':>10} {'use':>6}")
    for role in sorted(trace):
        x0, y0, x1, y1 = trace[role]
        nets = {net for net, layer, gx0, gy0, gx1, gy1 in guides
                if layer == "M6" and gx0 < x1 - 1.0 and x0 + 1.0 < gx1 and gy0 < y1 - 1.0 and y0 + 1.0 < gy1}
        capacity = (y1 - y0) / m6_pitch * (1.0 - adjustments.get("M6", 0.0))
        print(f"{role:<6} {len(nets):>8d} {capacity:>10.0f} {100.0 * len(nets) / capacity:>5.0f}%")
    print()

    # Bands, busiest cut at the middle of each column
    columns = [((trace[f"T{index}"][0] + trace[f"T{index}"][2]) / 2.0) for index in range(4)]
    print(f"{'band':<8} {'y from':>8} {'to':>8} {'height':>7} {'nets':>6} {'tracks':>7} {'use':>6}  nets at T0..T3 columns")
    for name, (bx0, by0, bx1, by1) in zip(("south", "center", "north"), sorted(bands, key=lambda box: box[1])):
        counts = [nets_across(guides, horizontal, "x", x, by0, by1) for x in columns if bx0 < x < bx1]
        capacity = tracks(layers, adjustments, "HORIZONTAL", by0, by1)
        busiest = max(counts) if counts else 0
        print(f"{name:<8} {by0:>8.2f} {by1:>8.2f} {by1 - by0:>7.2f} {busiest:>6d} {capacity:>7.0f} "
              f"{100.0 * busiest / capacity:>5.0f}%  {' '.join(str(count) for count in counts)}")
    print()

    # Channels of each row, busiest of three cuts
    core_left = arguments.margin
    notch_left = width / 2.0 - arguments.margin
    core_right = width - arguments.margin
    print(f"{'channel':<14} {'x from':>8} {'to':>8} {'width':>7} {'nets':>6} {'tracks':>7} {'use':>6}")
    for row, first in (("north", 0), ("south", 4)):
        boxes = [trace[f"T{index}"] for index in range(first, first + 4)]
        y0 = min(box[1] for box in boxes)
        y1 = max(box[3] for box in boxes)
        east_end = notch_left if row == "north" else core_right
        east_of_row = boxes[3][2]
        for _, (master, mx0, my0, mx1, my1) in macros.items():
            if mx0 >= east_of_row - 1e-6 and my0 < y1 and y0 < my1:
                east_end = min(east_end, mx0)
        gaps = [(f"T{first} west", core_left, boxes[0][0]),
                (f"T{first + 1}-T{first + 2}", boxes[1][2], boxes[2][0]),
                (f"T{first + 3} east", boxes[3][2], east_end)]
        for name, gx0, gx1 in gaps:
            cuts = [y0 + share * (y1 - y0) for share in (0.25, 0.5, 0.75)]
            busiest = max(nets_across(guides, vertical, "y", y, gx0, gx1) for y in cuts)
            capacity = tracks(layers, adjustments, "VERTICAL", gx0, gx1)
            print(f"{name:<14} {gx0:>8.2f} {gx1:>8.2f} {gx1 - gx0:>7.2f} {busiest:>6d} {capacity:>7.0f} "
                  f"{100.0 * busiest / capacity:>5.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

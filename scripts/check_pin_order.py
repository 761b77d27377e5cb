#!/usr/bin/env python3
# =============================================================================
# check_pin_order.py  Pin order file against the abstract
# =============================================================================
"""Holds every signal pin of the pin order file to the abstract: the same
pins, each on the same edge and layer, in the same order along its edge.
Prints PASS or FAIL and exits 1 on any fault, also on an input that it
cannot read."""

import argparse
import sys

from check_abstract import GRID_NM, NM_PER_UM, SUPPLY_USES, InputError, read_lef

EDGES = ("west", "north", "east", "south")


def read_pin_order(path):
    pins = {}
    edges = {edge: [] for edge in EDGES}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 7 or words[0] not in EDGES or not words[1].isdigit():
                raise InputError(f"{path}:{number}: line not understood")
            edge, position, name, direction, layer = words[:5]
            if name in pins:
                raise InputError(f"{path}:{number}: {name} listed twice")
            pins[name] = {"edge": edge, "direction": direction, "layer": layer}
            edges[edge].append((int(position), name))
    if not pins:
        raise InputError(f"{path}: no pins")
    order = {}
    for edge, entries in edges.items():
        if [position for position, _ in entries] != list(range(len(entries))):
            raise InputError(f"{path}: positions on the {edge} edge do not run from 0 in file order")
        order[edge] = [name for _, name in entries]
    return pins, order


def abstract_order(abstract):
    """Edge, layer and order of the signal pins from their LEF shapes, west
    and east from south to north, north and south from west to east."""
    width, height = abstract["size"]
    pins = {}
    edges = {edge: [] for edge in EDGES}
    for name, pin in abstract["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            raise InputError(f"signal pin {name} has {len(pin['shapes'])} shapes in the abstract")
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        touching = [edge for edge, touches in (("west", x0 <= GRID_NM), ("east", x1 >= width - GRID_NM),
                                               ("south", y0 <= GRID_NM), ("north", y1 >= height - GRID_NM))
                    if touches]
        if len(touching) != 1:
            raise InputError(f"signal pin {name} touches {len(touching)} edges of the abstract's bounding box")
        edge = touching[0]
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        pins[name] = {"edge": edge, "direction": pin["direction"], "layer": layer}
        edges[edge].append((along, name))
    return pins, {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", default="handoff/pti.lef")
    parser.add_argument("--pins", default="handoff/pti_pins.txt")
    options = parser.parse_args()

    print(f"check-pin-order: {options.pins} against {options.lef}")
    try:
        listed, listed_order = read_pin_order(options.pins)
        abstract = read_lef(options.lef)
        placed, placed_order = abstract_order(abstract)
    except Exception as error:
        print(f"check-pin-order: FAIL, {error}")
        return 1

    faults = []
    for name in sorted(set(placed) - set(listed)):
        faults.append(f"{name} is in the abstract only")
    for name in sorted(set(listed) - set(placed)):
        faults.append(f"{name} is in the pin order only")
    for name in sorted(set(listed) & set(placed)):
        for key in ("edge", "layer", "direction"):
            if listed[name][key] != placed[name][key]:
                faults.append(f"{name}: {key} {listed[name][key]} in the pin order, "
                              f"{placed[name][key]} in the abstract")

    print(f"  {'edge':<6} {'pin order':>10} {'abstract':>10}  result")
    for edge in EDGES:
        first = listed_order[edge]
        second = placed_order[edge]
        common = set(first) & set(second)
        first_common = [name for name in first if name in common]
        second_common = [name for name in second if name in common]
        mismatch = next((index for index, (a, b) in enumerate(zip(first_common, second_common)) if a != b), None)
        if mismatch is not None:
            faults.append(f"{edge} edge out of order at {first_common[mismatch]}: listed after "
                          f"{first_common[mismatch - 1] if mismatch else 'the corner'}, "
                          f"where the abstract has {second_common[mismatch]}")
        good = mismatch is None and len(first) == len(second) == len(common)
        print(f"  {edge:<6} {len(first):>10} {len(second):>10}  {'pass' if good else 'FAIL'}")

    for fault in faults[:10]:
        print(f"      {fault}")
    if len(faults) > 10:
        print(f"      and {len(faults) - 10} more")
    print(f"check-pin-order: {'FAIL' if faults else 'PASS'}, "
          f"{len(placed)} signal pins, grid {GRID_NM / NM_PER_UM:.3f} um")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# check_abstract.py  Abstract pins and outline against the routed block
# =============================================================================
"""Compares the pins of a LEF abstract with the routed DEF and GDS, and
holds its size, OVERLAP shape and obstructions to the DEF's L outline.
Prints PASS or FAIL and exits 1 on any fault, also on an input that it
cannot read."""

import argparse
import re
import sys

import klayout.db as db

SUPPLY_USES = ("POWER", "GROUND")
# Coordinates in nm, the manufacturing grid of ASAP7
NM_PER_UM = 1000
GRID_NM = 1


class InputError(Exception):
    pass


def to_nm(value):
    return int(round(float(value) * NM_PER_UM))


def box_region(box):
    return db.Region(db.Box(*box))


def shape_text(layer, box):
    corners = " ".join(f"{value / NM_PER_UM:.3f}" for value in box)
    return f"{layer} ({corners})"


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.words = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise InputError(f"{self.path}: ends inside a statement")
        word = self.words[self.index]
        self.index += 1
        return word

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, word):
        found = self.next()
        if found != word:
            raise InputError(f"{self.path}: '{word}' expected, found '{found}'")


def read_geometry(tokens, owner):
    """Shapes of a PORT or OBS section as (layer, box in nm)."""
    shapes = []
    polygons = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes, polygons
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise InputError(f"{tokens.path}: {owner} has a {word} before any LAYER")
            if words and words[0] == "MASK":
                words = words[2:]
            values = [to_nm(value) for value in words]
            if word == "RECT":
                if len(values) != 4:
                    raise InputError(f"{tokens.path}: {owner} has a RECT of {len(values)} numbers")
                x0, y0, x1, y1 = values
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            else:
                if len(values) < 6 or len(values) % 2:
                    raise InputError(f"{tokens.path}: {owner} has a POLYGON of {len(values)} numbers")
                points = [db.Point(x, y) for x, y in zip(values[0::2], values[1::2])]
                polygons.append((layer, db.Polygon(points)))
        elif word == "CLASS":
            continue
        else:
            raise InputError(f"{tokens.path}: {owner} holds '{word}', which this check does not read")


def read_lef(path):
    try:
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    tokens = Tokens(path, text)
    abstract = {"macro": None, "size": None, "origin": (0, 0),
                "pins": {}, "obstructions": [], "obstruction_polygons": [], "ended": False}
    while tokens.peek() is not None:
        word = tokens.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        elif word == "UNITS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.expect("END")
            tokens.expect("UNITS")
        elif word == "MACRO":
            if abstract["macro"] is not None:
                raise InputError(f"{path}: more than one MACRO")
            abstract["macro"] = tokens.next()
            read_macro(tokens, abstract)
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.next()
            abstract["ended"] = True
            break
        else:
            raise InputError(f"{path}: '{word}' at the top level is not read by this check")
    if abstract["macro"] is None or abstract["size"] is None:
        raise InputError(f"{path}: no MACRO with a SIZE")
    if not abstract["ended"]:
        raise InputError(f"{path}: no END LIBRARY")
    return abstract


def read_macro(tokens, abstract):
    name = abstract["macro"]
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise InputError(f"{tokens.path}: MACRO {name} closed under another name")
            return
        if word == "PIN":
            read_pin(tokens, abstract)
        elif word == "OBS":
            shapes, polygons = read_geometry(tokens, "OBS")
            abstract["obstructions"] += shapes
            abstract["obstruction_polygons"] += polygons
        else:
            words = tokens.statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise InputError(f"{tokens.path}: SIZE not understood")
                abstract["size"] = (to_nm(words[0]), to_nm(words[2]))
            elif word == "ORIGIN":
                abstract["origin"] = (to_nm(words[0]), to_nm(words[1]))
            elif word not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
                raise InputError(f"{tokens.path}: '{word}' in MACRO {name} is not read by this check")


def read_pin(tokens, abstract):
    name = tokens.next()
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise InputError(f"{tokens.path}: PIN {name} closed under another name")
            break
        if word == "PORT":
            shapes, polygons = read_geometry(tokens, f"PIN {name}")
            if polygons:
                raise InputError(f"{tokens.path}: PIN {name} has a POLYGON, which this check does not compare")
            pin["shapes"] += shapes
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = words[0]
        elif word == "USE":
            pin["use"] = words[0]
    if name in abstract["pins"]:
        raise InputError(f"{tokens.path}: PIN {name} appears twice")
    abstract["pins"][name] = pin


def read_routing_layers(path):
    layers = []
    current = None
    try:
        with open(path) as handle:
            for line in handle:
                words = re.sub(r"#.*", "", line).split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    current = words[1]
                elif words[:2] == ["TYPE", "ROUTING"] and current is not None and current not in layers:
                    layers.append(current)
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == current:
                    current = None
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not layers:
        raise InputError(f"{path}: no routing layers")
    return layers


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
# Orientations as KLayout transformations of a shape about the pin's origin
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0}


def def_pin(path, units, words):
    """One PINS entry: name, direction, use and its shapes in nm."""
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = [{"shapes": [], "at": None, "orient": None}]
    index = 2
    scale = NM_PER_UM / units

    def point(at):
        if words[at] != "(" or words[at + 3] != ")":
            raise InputError(f"{path}: pin {name}: point expected")
        return int(words[at + 1]), int(words[at + 2])

    while index < len(words):
        if words[index] != "+":
            raise InputError(f"{path}: pin {name}: '{words[index]}' not understood")
        key = words[index + 1]
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            if key == "DIRECTION":
                pin["direction"] = words[index]
            elif key == "USE":
                pin["use"] = words[index]
            index += 1
        elif key == "SPECIAL":
            continue
        elif key == "PORT":
            if ports[-1]["shapes"] or ports[-1]["at"] is not None:
                ports.append({"shapes": [], "at": None, "orient": None})
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            (x0, y0), (x1, y1) = point(index), point(index + 4)
            index += 8
            ports[-1]["shapes"].append((layer, db.Box(x0, y0, x1, y1)))
        elif key in ("FIXED", "PLACED", "COVER"):
            ports[-1]["at"] = point(index)
            ports[-1]["orient"] = words[index + 4]
            index += 5
        else:
            raise InputError(f"{path}: pin {name}: '+ {key}' is not read by this check")

    for port in ports:
        if port["at"] is None or port["orient"] not in ORIENTATIONS:
            raise InputError(f"{path}: pin {name} is not placed or has orientation {port['orient']}")
        transform = db.Trans(ORIENTATIONS[port["orient"]], db.Vector(*port["at"]))
        for layer, box in port["shapes"]:
            placed = box.transformed(transform)
            pin["shapes"].append((layer, (round(placed.left * scale), round(placed.bottom * scale),
                                          round(placed.right * scale), round(placed.top * scale))))
    return name, pin


def read_def(path):
    design = {"name": None, "units": None, "die": None, "pins": {}}
    declared = None
    entry = None
    in_pins = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not in_pins:
                if words[:1] == ["DESIGN"]:
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) < 4 or len(numbers) % 2:
                        raise InputError(f"{path}: DIEAREA not understood")
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            for word in re.findall(r"[()]|[^\s()]+", line):
                if entry is None:
                    if word != "-":
                        raise InputError(f"{path}: '{word}' outside a pin entry")
                    entry = [word]
                elif word == ";":
                    name, pin = def_pin(path, design["units"], entry)
                    design["pins"][name] = pin
                    entry = None
                else:
                    entry.append(word)
        else:
            raise InputError(f"{path}: no complete PINS section")
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA before the pins")
    if entry is not None or len(design["pins"]) != declared:
        raise InputError(f"{path}: PINS declares {declared} and lists {len(design['pins'])}")
    scale = NM_PER_UM / design["units"]
    points = [db.Point(round(x * scale), round(y * scale)) for x, y in design["die"]]
    if len(points) == 2:
        design["outline"] = db.Region(db.Box(points[0], points[1]))
    else:
        design["outline"] = db.Region(db.Polygon(points))
    return design


# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
def read_layer_map(lyt):
    """Pin and label layers of each metal from the LEF/DEF layer map of the
    KLayout technology."""
    try:
        with open(lyt) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {lyt}: {error.strerror}")
    section = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not section:
        raise InputError(f"{lyt}: no LEF/DEF layer map")
    pins, labels = {}, {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", section.group(1)):
        (pins if purpose == "PIN" else labels)[name] = (int(layer), int(datatype))
    if not pins or not set(pins) <= set(labels):
        raise InputError(f"{lyt}: a pin layer has no label layer")
    return pins, labels


def read_gds(path, top_name, lyt):
    """Pin shapes of the top cell by pin name. A label names the shape that
    holds it. Shapes without a label (the further straps of a supply pin)
    take the pin name of a labelled shape of the same net, which the net
    property gives."""
    pin_layers, label_layers = read_layer_map(lyt)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    tops = [cell for cell in layout.top_cells() if cell.name == top_name]
    if len(tops) != 1:
        raise InputError(f"{path}: no single top cell {top_name}")
    top = tops[0]
    scale = layout.dbu * NM_PER_UM

    shapes = []
    for metal, (layer, datatype) in pin_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        found = []
        for shape in top.shapes(index).each():
            if not shape.is_box():
                raise InputError(f"{path}: a {metal} pin shape is not a rectangle")
            found.append({"metal": metal, "box": shape.box, "net": shape.property(1), "pin": None})
        label_index = layout.find_layer(*label_layers[metal])
        if label_index is not None:
            for label in top.shapes(label_index).each():
                if not label.is_text():
                    continue
                name = label.text.string
                holders = [item for item in found if item["box"].contains(label.text.trans.disp.to_p())]
                if not holders:
                    raise InputError(f"{path}: label {name} on {metal} lies on no pin shape")
                for item in holders:
                    if item["pin"] not in (None, name):
                        raise InputError(f"{path}: labels {item['pin']} and {name} on one {metal} pin shape")
                    item["pin"] = name
        shapes += found

    pin_of_net = {}
    for item in shapes:
        if item["pin"] is not None and item["net"] is not None:
            if pin_of_net.setdefault(item["net"], item["pin"]) != item["pin"]:
                raise InputError(f"{path}: net {item['net']} carries labels of two pins")
    pins = {}
    for item in shapes:
        name = item["pin"] or pin_of_net.get(item["net"])
        if name is None:
            raise InputError(f"{path}: the {item['metal']} pin shape at {item['box']} has no label")
        box = item["box"]
        pins.setdefault(name, []).append((item["metal"], (round(box.left * scale), round(box.bottom * scale),
                                                          round(box.right * scale), round(box.top * scale))))
    return pins


# -----------------------------------------------------------------------------
# Comparisons
# -----------------------------------------------------------------------------
def same_shapes(first, second):
    """True when the shapes pair up one to one on the same layer, each corner
    within a grid unit."""
    left = sorted(first)
    right = sorted(second)
    if len(left) != len(right):
        return False
    unused = list(right)
    for layer, box in left:
        for candidate in unused:
            if candidate[0] == layer and all(abs(a - b) <= GRID_NM for a, b in zip(box, candidate[1])):
                unused.remove(candidate)
                break
        else:
            return False
    return True


def describe(shapes):
    if not shapes:
        return "none"
    text = ", ".join(shape_text(layer, box) for layer, box in sorted(shapes)[:2])
    return text + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def compare_pins(abstract, design, gds_pins, offset, supply_layer):
    rows = []
    lef_pins = {name: [(layer, (box[0] + offset[0], box[1] + offset[1], box[2] + offset[0], box[3] + offset[1]))
                       for layer, box in pin["shapes"]]
                for name, pin in abstract["pins"].items()}
    names = set(lef_pins) | set(design["pins"]) | set(gds_pins)
    supplies = sorted(name for name, pin in design["pins"].items() if pin["use"] in SUPPLY_USES)
    faults = {"signal": [], "supply": []}
    for name in sorted(names):
        group = "supply" if name in supplies else "signal"
        missing = [view for view, pins in (("LEF", lef_pins), ("DEF", design["pins"]), ("GDS", gds_pins))
                   if name not in pins]
        if missing:
            faults[group].append(f"{name}: missing in {' and '.join(missing)}")
            continue
        def_shapes = design["pins"][name]["shapes"]
        if not same_shapes(lef_pins[name], def_shapes):
            faults[group].append(f"{name}: LEF {describe(lef_pins[name])}, DEF {describe(def_shapes)}")
        if not same_shapes(gds_pins[name], def_shapes):
            faults[group].append(f"{name}: GDS {describe(gds_pins[name])}, DEF {describe(def_shapes)}")
        lef_pin = abstract["pins"][name]
        if lef_pin["direction"] != design["pins"][name]["direction"] or lef_pin["use"] != design["pins"][name]["use"]:
            faults[group].append(f"{name}: LEF {lef_pin['direction']} {lef_pin['use']}, "
                                 f"DEF {design['pins'][name]['direction']} {design['pins'][name]['use']}")
        if group == "supply" and any(layer != supply_layer for layer, _ in lef_pins[name]):
            faults[group].append(f"{name}: LEF shapes off {supply_layer}")

    counts = "/".join(str(sum(1 for name in pins if name not in supplies))
                      for pins in (lef_pins, design["pins"], gds_pins))
    rows.append(("signal pins, LEF/DEF/GDS", counts, faults["signal"]))
    if not supplies:
        faults["supply"].append("the DEF has no supply pins")
    shape_counts = ", ".join(f"{name} {len(lef_pins.get(name, []))}" for name in supplies)
    rows.append((f"supply pins on {supply_layer}", f"{shape_counts or 'none'} shapes", faults["supply"]))
    return rows


def check(options):
    abstract = read_lef(options.lef)
    design = read_def(options.def_file)
    gds_pins = read_gds(options.gds, design["name"], options.lyt)
    routing_layers = read_routing_layers(options.tech_lef)
    if abstract["macro"] != design["name"]:
        raise InputError(f"{options.lef} holds MACRO {abstract['macro']}, the DEF {design['name']}")

    outline = design["outline"]
    die_box = outline.bbox()
    offset = (die_box.left - abstract["origin"][0], die_box.bottom - abstract["origin"][1])

    rows = compare_pins(abstract, design, gds_pins, offset, options.supply_layer)

    # Size against the die's bounding box
    size = abstract["size"]
    size_text = f"{size[0] / NM_PER_UM:.3f} x {size[1] / NM_PER_UM:.3f} um"
    die_text = f"{die_box.width() / NM_PER_UM:.3f} x {die_box.height() / NM_PER_UM:.3f} um"
    size_faults = [] if (abs(size[0] - die_box.width()) <= GRID_NM and abs(size[1] - die_box.height()) <= GRID_NM) \
        else [f"SIZE {size_text}, DEF die box {die_text}"]
    rows.append(("SIZE against the DEF die box", size_text, size_faults))

    # OVERLAP against the L
    def placed(layer_shapes, polygons=()):
        region = db.Region()
        for _, box in layer_shapes:
            region.insert(db.Box(*box))
        for _, polygon in polygons:
            region.insert(polygon)
        return region.moved(offset[0], offset[1]).merged()

    overlap = placed([shape for shape in abstract["obstructions"] if shape[0] == "OVERLAP"],
                     [shape for shape in abstract["obstruction_polygons"] if shape[0] == "OVERLAP"])
    overlap_faults = []
    if overlap.is_empty():
        overlap_faults.append("no OVERLAP shape")
    else:
        difference = overlap ^ outline
        if not difference.is_empty():
            extent = difference.bbox()
            overlap_faults.append(f"OVERLAP differs from the DEF's outline over {difference.area() / 1e6:.3f} um2 "
                                  f"within ({extent.left / NM_PER_UM:.3f} {extent.bottom / NM_PER_UM:.3f} "
                                  f"{extent.right / NM_PER_UM:.3f} {extent.top / NM_PER_UM:.3f})")
    rows.append(("OVERLAP against the DEF's L", f"{overlap.count()} polygon", overlap_faults))

    # Nothing in the notch
    notch = db.Region(die_box) - outline
    notch_faults = []
    if notch.is_empty():
        notch_faults.append("the DEF's die area has no notch")
    shapes = [(f"OBS {layer}", box) for layer, box in abstract["obstructions"]]
    shapes += [(f"PIN {name} {layer}", box) for name, pin in abstract["pins"].items() for layer, box in pin["shapes"]]
    for label, box in shapes:
        if not (box_region(box).moved(offset[0], offset[1]) & notch).is_empty():
            notch_faults.append(f"{shape_text(label, box)} enters the notch")
    for layer, polygon in abstract["obstruction_polygons"]:
        if not (db.Region(polygon).moved(offset[0], offset[1]) & notch).is_empty():
            notch_faults.append(f"OBS {layer} polygon enters the notch")
    notch_box = notch.bbox()
    rows.append(("notch free of shapes", f"{notch_box.width() / NM_PER_UM:.3f} x "
                 f"{notch_box.height() / NM_PER_UM:.3f} um", notch_faults))

    # Routing layers obstructed over the L up to the top pin layer
    pin_layers = {layer for pin in abstract["pins"].values() for layer, _ in pin["shapes"]}
    used = [layer for layer in routing_layers if layer in pin_layers]
    covered_faults = []
    required = routing_layers[:routing_layers.index(used[-1]) + 1] if used else []
    for layer in required:
        region = placed([shape for shape in abstract["obstructions"] if shape[0] == layer],
                        [shape for shape in abstract["obstruction_polygons"] if shape[0] == layer])
        open_area = outline - region
        if not open_area.is_empty():
            covered_faults.append(f"{layer} leaves {open_area.area() / 1e6:.3f} um2 of the L open")
    if not required:
        covered_faults.append("no pin on a routing layer of the technology LEF")
    layer_text = f"{required[0]} to {required[-1]}" if required else "none"
    rows.append(("routing obstructions over the L", layer_text, covered_faults))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", default="handoff/pti.lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--supply-layer", default="M9")
    options = parser.parse_args()

    print(f"check-abstract: {options.lef} against {options.def_file} and {options.gds}")
    try:
        rows = check(options)
    except Exception as error:
        print(f"check-abstract: FAIL, {error}")
        return 1

    print(f"  {'item':<34} {'figure':<24} result")
    failed = False
    for item, figure, faults in rows:
        print(f"  {item:<34} {figure:<24} {'FAIL' if faults else 'pass'}")
        for fault in faults[:8]:
            print(f"      {fault}")
        if len(faults) > 8:
            print(f"      and {len(faults) - 8} more")
        failed = failed or bool(faults)
    print(f"check-abstract: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# spoil_views.py  Faulty copies of the abstract and the pin order
# =============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"spoil_views: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    return f"{value:.3f}"


def lef_size(lines):
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    fail("no SIZE in the abstract")


def move_pin(lines, options):
    width, height = lef_size(lines)
    inside = False
    moved = 0
    result = []
    for line in lines:
        words = line.split()
        if words == ["PIN", options.pin]:
            inside = True
        elif words == ["END", options.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if options.notch:
                # Lower left corner one micron into the notch
                dx, dy = width / 2 + 1.0 - x0, height / 2 + 1.0 - y0
            else:
                dx, dy = options.dx, options.dy
            line = re.sub(r"RECT.*;", f"RECT {number(x0 + dx)} {number(y0 + dy)} {number(x1 + dx)} {number(y1 + dy)} ;",
                          line)
            moved += 1
        result.append(line)
    if moved == 0:
        fail(f"no pin {options.pin} with a RECT")
    return result


# The obstructions of one layer become the whole bounding box, as the
# router's own abstract draws them
def box_layer(lines, options):
    width, height = lef_size(lines)
    in_obs = False
    layer = None
    replaced = 0
    result = []
    for line in lines:
        words = line.split()
        if words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and layer == options.layer and words[:1] == ["RECT"]:
            line = re.sub(r"RECT.*;", f"RECT 0.000 0.000 {number(width)} {number(height)} ;", line)
            replaced += 1
        result.append(line)
    if replaced == 0:
        fail(f"no obstruction on {options.layer}")
    return result


# The pin's label and every top-level box on its layer number under the
# label move together, so that the GDS stays consistent in itself
def move_gds_pin(options):
    import klayout.db as db
    layout = db.Layout()
    layout.read(options.source)
    top = layout.top_cells()[0]
    step = db.Vector(0, round(options.dy / layout.dbu))
    moved = 0
    for index in layout.layer_indexes():
        for label in list(top.shapes(index).each()):
            if not label.is_text() or label.text.string != options.pin:
                continue
            where = label.text.trans.disp.to_p()
            number = layout.get_info(index).layer
            for other in layout.layer_indexes():
                if layout.get_info(other).layer != number:
                    continue
                for shape in list(top.shapes(other).each()):
                    if shape.is_box() and shape.box.contains(where):
                        shape.transform(db.Trans(step))
                        moved += 1
            label.transform(db.Trans(step))
    if moved == 0:
        fail(f"no labelled pin {options.pin} in {options.source}")
    layout.write(options.target)


def pin_lines(lines, edge):
    return [index for index, line in enumerate(lines) if line.split()[:1] == [edge]]


def swap_pins(lines, options):
    indices = pin_lines(lines, options.edge)
    if max(options.first, options.second) >= len(indices):
        fail(f"the {options.edge} edge has {len(indices)} pins")
    first, second = indices[options.first], indices[options.second]
    first_words, second_words = lines[first].split(), lines[second].split()
    lines[first] = lines[first].replace(first_words[2], second_words[2].ljust(len(first_words[2])), 1)
    lines[second] = lines[second].replace(second_words[2], first_words[2].ljust(len(second_words[2])), 1)
    return lines


def drop_pin(lines, options):
    indices = pin_lines(lines, options.edge)
    if options.position >= len(indices):
        fail(f"the {options.edge} edge has {len(indices)} pins")
    dropped = indices[options.position]
    # Later pins of the edge move up one position, so that only the pin is missing
    result = []
    for index, line in enumerate(lines):
        if index == dropped:
            continue
        words = line.split()
        if index in indices and index > dropped:
            line = line.replace(f" {words[1]} ", f" {int(words[1]) - 1} ", 1)
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("move-pin")
    command.add_argument("--pin", required=True)
    command.add_argument("--dx", type=float, default=0.0)
    command.add_argument("--dy", type=float, default=0.0)
    command.add_argument("--notch", action="store_true")

    command = commands.add_parser("move-gds-pin")
    command.add_argument("--pin", required=True)
    command.add_argument("--dy", type=float, required=True)

    command = commands.add_parser("box-layer")
    command.add_argument("--layer", required=True)

    command = commands.add_parser("swap-pins")
    command.add_argument("--edge", required=True)
    command.add_argument("--first", type=int, required=True)
    command.add_argument("--second", type=int, required=True)

    command = commands.add_parser("drop-pin")
    command.add_argument("--edge", required=True)
    command.add_argument("--position", type=int, required=True)

    for command in commands.choices.values():
        command.add_argument("source")
        command.add_argument("target")
    options = parser.parse_args()

    if options.command == "move-gds-pin":
        move_gds_pin(options)
        return 0
    try:
        with open(options.source) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {options.source}: {error.strerror}")
    action = {"move-pin": move_pin, "box-layer": box_layer, "swap-pins": swap_pins, "drop-pin": drop_pin}
    lines = action[options.command](lines, options)
    with open(options.target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

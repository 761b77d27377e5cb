#!/usr/bin/env python3
# =============================================================================
# eco_splice.py  Patch routes spliced into the patched DEF
# =============================================================================
"""Takes the routes of the patch nets from the scratch route's DEF and puts
them in place of those nets in the patched DEF, whose other nets keep their
release 1.0 wiring. Writes a summary of the change against the base DEF."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
VIA_NAME = re.compile(r"\)\s+([A-Za-z]\w*)")


def fail(message):
    print(f"eco_splice: FAIL, {message}")
    sys.exit(1)


def read_nets(path):
    """Returns the DEF's lines and, for each regular net, its name and the
    span of lines of its entry."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS\s+\d+\s*;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no complete NETS section")
    if not any(line.startswith("END DESIGN") for line in lines[end:]):
        fail(f"{path} ends before END DESIGN")
    entries = {}
    name = None
    first = None
    for index in range(start + 1, end):
        text = lines[index].strip()
        if name is None:
            if not text:
                continue
            match = re.match(r"^-\s+(\S+)", text)
            if not match:
                fail(f"{path} line {index + 1} is outside a net entry: {text[:60]}")
            name = match.group(1)
            first = index
        if text.endswith(";"):
            entries[name] = (first, index + 1)
            name = None
    if name is not None:
        fail(f"{path}: the entry of {name} never ends")
    declared = int(re.match(r"^NETS\s+(\d+)", lines[start]).group(1))
    if declared != len(entries):
        fail(f"{path} declares {declared} nets and lists {len(entries)}")
    return lines, start, end, entries


def plain(name):
    return name.replace("\\", "")


def pins(text):
    header = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header))


def wiring(text):
    """Layers with wires, vias, and Manhattan length in DEF units of an
    entry's routes."""
    layers = set()
    vias = set()
    length = 0
    routed = re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b", text, maxsplit=1)
    if len(routed) < 2:
        return layers, vias, 0
    for step in re.split(r"\bNEW\b", routed[1].split(";")[0]):
        tokens = step.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = POINT.findall(step)
        for via in VIA_NAME.findall(step):
            if via not in ("RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "TAPER", "TAPERRULE"):
                vias.add(via)
        if len(points) > 1 or "RECT" in step:
            layers.add(layer)
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                length += abs(x - last[0]) + abs(y - last[1])
            else:
                x, y = int(x), int(y)
            last = (x, y)
    return layers, vias, length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release 1.0 routed DEF")
    parser.add_argument("--patched", required=True, help="patched DEF, release 1.0 wiring")
    parser.add_argument("--routed", required=True, help="scratch DEF with the patch nets routed")
    parser.add_argument("--nets", required=True, help="patch nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    if not touched:
        fail(f"{args.nets} names no net")

    base_lines, _, _, base = read_nets(args.base)
    lines, start, end, patched = read_nets(args.patched)
    routed_lines, _, _, routed = read_nets(args.routed)
    base = {plain(name): span for name, span in base.items()}
    patched_by_plain = {plain(name): name for name in patched}
    routed = {plain(name): span for name, span in routed.items()}

    # Every patch net routed, with the pins that the patch gave it
    replace = {}
    for name in sorted(touched):
        if name not in patched_by_plain:
            fail(f"patch net {name} is not in the patched DEF")
        if name not in routed:
            fail(f"patch net {name} is not in the routed DEF")
        first, last = patched[patched_by_plain[name]]
        old_text = " ".join(lines[first:last])
        new_first, new_last = routed[name]
        new_text = " ".join(routed_lines[new_first:new_last])
        if pins(old_text) != pins(new_text):
            fail(f"patch net {name} has other pins in the routed DEF")
        if len(pins(new_text)) > 1 and "ROUTED" not in new_text:
            fail(f"patch net {name} has no route")
        replace[first] = (last, routed_lines[new_first:new_last])

    # Nets outside the patch keep the release 1.0 wiring exactly
    for name, (first, last) in patched.items():
        key = plain(name)
        if key in touched:
            continue
        if key not in base:
            fail(f"net {key} is new but not a patch net")
        base_first, base_last = base[key]
        if lines[first:last] != base_lines[base_first:base_last]:
            fail(f"net {key} is outside the patch but differs from the base DEF")

    output = lines[:start + 1]
    index = start + 1
    while index < end:
        if index in replace:
            last, new_lines = replace[index]
            output.extend(new_lines)
            index = last
        else:
            output.append(lines[index])
            index += 1
    output.extend(lines[end:])
    with open(args.out, "w") as handle:
        handle.writelines(output)

    # Summary against the base
    removed_layers, added_layers = set(), set()
    removed_length, added_length = 0, 0
    rows = []
    for name in sorted(touched):
        new_first, new_last = routed[name]
        layers, vias, length = wiring(" ".join(routed_lines[new_first:new_last]))
        added_layers |= layers | vias
        added_length += length
        old_length = 0
        if name in base:
            first, last = base[name]
            old_layers, old_vias, old_length = wiring(" ".join(base_lines[first:last]))
            removed_layers |= old_layers | old_vias
            removed_length += old_length
        rows.append(f"  {name:30s} {old_length / 1000:9.2f} {length / 1000:9.2f}  {' '.join(sorted(layers))}")
    with open(args.summary, "w") as handle:
        handle.write(f"nets rerouted             {len(touched)}\n")
        handle.write(f"wire length removed (um)  {removed_length / 1000:.2f}\n")
        handle.write(f"wire length routed (um)   {added_length / 1000:.2f}\n")
        handle.write(f"wire length added (um)    {(added_length - removed_length) / 1000:.2f}\n")
        handle.write(f"layers and vias removed   {' '.join(sorted(removed_layers))}\n")
        handle.write(f"layers and vias routed    {' '.join(sorted(added_layers))}\n")
        handle.write(f"  {'net':30s} {'base um':>9s} {'patch um':>9s}  layers\n")
        handle.write("\n".join(rows) + "\n")
    print(open(args.summary).read().split("  net")[0].rstrip())
    print(f"eco_splice: PASS, {len(touched)} patch nets spliced, every other net as in the base DEF")


if __name__ == "__main__":
    main()

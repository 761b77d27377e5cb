#!/usr/bin/env python3
# =============================================================================
# bump_sources.py  IR analysis feed points from the bump array
# =============================================================================
"""Prints the [power] sources of the sign-off configuration for a bump array.

The block is fed from bumps over it at a fixed pitch, with VDD and VSS
alternating in a checkerboard. Each bump whose pad lies wholly inside the
outline is modelled as points on the M9 straps of its net under the pad.
Reads the die outline and the M9 straps from a DEF. Exits 1 when the DEF has
no outline or straps, or when a pad has no strap of its net under it.
"""

import argparse
import re
import sys

NETS = ("VDD", "VSS")


class SourceError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------
def read_def(path):
    units = None
    outline = None
    straps = {net: [] for net in NETS}
    in_special = False
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                outline = [(int(x), int(y)) for x, y in points]
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net in NETS:
                match = re.search(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+.*?\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match:
                    width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    straps[net].append((int(width), int(x0), int(y0), int(x1), int(y1)))
    if units is None:
        raise SourceError(f"{path}: no UNITS DISTANCE MICRONS")
    if not outline or len(outline) < 2:
        raise SourceError(f"{path}: no DIEAREA")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    scale = 1.0 / units
    outline = [(x * scale, y * scale) for x, y in outline]
    for name in NETS:
        if not straps[name]:
            raise SourceError(f"{path}: net {name} has no M9 straps")
        straps[name] = [(w * scale, x0 * scale, y0 * scale, x1 * scale, y1 * scale)
                        for w, x0, y0, x1, y1 in straps[name]]
    return outline, straps


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def l_outline(die, width, height):
    """An L of the given bounding box with its northeast quarter notched,
    which must lie inside the die, so that its bumps land on the die's grid."""
    x0 = min(x for x, _ in die)
    y0 = min(y for _, y in die)
    shape = [(x0, y0), (x0 + width, y0), (x0 + width, y0 + height / 2), (x0 + width / 2, y0 + height / 2),
             (x0 + width / 2, y0 + height), (x0, y0 + height)]
    for x, y in shape:
        if not inside_or_on(die, x, y):
            raise SourceError(f"the L of {width:.3f} by {height:.3f} um leaves the die at ({x:.3f}, {y:.3f})")
    return shape


def inside_or_on(outline, x, y):
    nudge = 1e-3
    return any(inside(outline, x + dx, y + dy) for dx in (-nudge, nudge) for dy in (-nudge, nudge))


def inside(outline, x, y):
    """Even-odd test of a point against a rectilinear outline."""
    crossings = 0
    count = len(outline)
    for index in range(count):
        x0, y0 = outline[index]
        x1, y1 = outline[(index + 1) % count]
        if (y0 > y) != (y1 > y):
            at = x0 + (y - y0) * (x1 - x0) / (y1 - y0)
            if at > x:
                crossings += 1
    return crossings % 2 == 1


def pad_inside(outline, x, y, half):
    corners = [(x - half, y - half), (x - half, y + half), (x + half, y - half), (x + half, y + half)]
    return all(inside(outline, cx, cy) for cx, cy in corners) and inside(outline, x, y)


def points_under_pad(straps, x, y, half, per_strap):
    """Points along each strap that passes under the pad, evenly spread."""
    points = []
    for width, x0, y0, x1, y1 in straps:
        if x0 == x1:
            low, high = min(y0, y1), max(y0, y1)
            if x - half <= x0 <= x + half and low <= y - half and high >= y + half:
                for step in range(per_strap):
                    offset = (step + 0.5) / per_strap * 2 * half - half
                    points.append((x0, y + offset))
        elif y0 == y1:
            low, high = min(x0, x1), max(x0, x1)
            if y - half <= y0 <= y + half and low <= x - half and high >= x + half:
                for step in range(per_strap):
                    offset = (step + 0.5) / per_strap * 2 * half - half
                    points.append((x + offset, y0))
    return points


def bump_sources(outline, straps, pitch, pad, per_strap):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)
    columns = int(width // pitch)
    rows = int(height // pitch)
    if columns < 1 or rows < 1:
        raise SourceError(f"the outline ({width:.1f} by {height:.1f} um) holds no bump at a {pitch} um pitch")
    left = min(xs) + (width - (columns - 1) * pitch) / 2.0
    bottom = min(ys) + (height - (rows - 1) * pitch) / 2.0
    half = pad / 2.0
    sources = {net: [] for net in NETS}
    bumps = {net: 0 for net in NETS}
    for row in range(rows):
        for column in range(columns):
            x = left + column * pitch
            y = bottom + row * pitch
            if not pad_inside(outline, x, y, half):
                continue
            net = NETS[(row + column) % 2]
            points = points_under_pad(straps[net], x, y, half, per_strap)
            if not points:
                raise SourceError(f"no {net} strap on M9 under the bump at ({x:.2f}, {y:.2f})")
            sources[net].extend(points)
            bumps[net] += 1
    for net in NETS:
        if bumps[net] == 0:
            raise SourceError(f"no {net} bump falls inside the outline")
    return sources, bumps


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the supply straps")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width in um")
    parser.add_argument("--points", type=int, default=3, help="source points on each strap under a pad")
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="bump array of an L of this bounding box at the die's origin, in place of the DEF's")
    arguments = parser.parse_args()
    try:
        outline, straps = read_def(arguments.def_file)
        if arguments.outline:
            outline = l_outline(outline, *arguments.outline)
        sources, bumps = bump_sources(outline, straps, arguments.pitch, arguments.pad, arguments.points)
    except (SourceError, OSError) as error:
        print(f"bump_sources: FAIL, {error}", file=sys.stderr)
        return 1

    rule = "# " + "=" * 77
    print(rule)
    # The path stays out of the header, since release 1.0 and the metal-only
    # release 1.1 share the grid and so the committed file
    print("# Bump feed points, generated by scripts/bump_sources.py from the routed DEF")
    print(rule)
    print(f"# {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps at a {arguments.pitch:g} um pitch, "
          f"{arguments.pad:g} um pads, {arguments.points} points on each M9 strap under a pad")
    print("[power]")
    for net in NETS:
        print(f"sources.{net} = [")
        for x, y in sources[net]:
            print(f'    ["M9", {x:.3f}, {y:.3f}],')
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())

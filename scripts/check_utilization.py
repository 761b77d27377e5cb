#!/usr/bin/env python3
# =============================================================================
# check_utilization.py  Utilization of the L-shaped core from a DEF
# =============================================================================

import argparse
import json
import re
import sys

# Fillers and decaps only take the space that is left
FILL = re.compile(r"^(FILLER|DECAP)")


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise ParseError("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "masters": []}
    declared = None
    in_components = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                if len(words) < 4:
                    raise ParseError(f"{path}:{number}: UNITS not understood")
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise ParseError(f"{path}:{number}: DIEAREA not understood")
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif head == "ROW":
                if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise ParseError(f"{path}:{number}: ROW not understood")
                design["rows"].append(tuple(int(words[index]) for index in (3, 4, 7, 9, 11, 12)))
            elif head == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    raise ParseError(f"{path}:{number}: COMPONENTS without a count")
                declared = int(words[1])
                in_components = True
            elif in_components and words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and head == "-":
                if len(words) < 3:
                    raise ParseError(f"{path}:{number}: component without a master")
                design["masters"].append(words[2])
            elif in_components and not head.startswith("+") and head != ";":
                raise ParseError(f"{path}:{number}: unexpected line in COMPONENTS: {line.strip()[:60]}")
    missing = [name for name in ("units", "die") if design[name] is None]
    if missing or not design["rows"] or declared is None:
        raise ParseError(f"{path}: missing {', '.join(missing + ([] if design['rows'] else ['ROW']) + ([] if declared is not None else ['COMPONENTS']))}")
    if in_components or declared != len(design["masters"]):
        raise ParseError(f"{path}: COMPONENTS declares {declared} and lists {len(design['masters'])}")
    return design


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
def polygon(points):
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def area(points):
    total = 0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        total += x0 * y1 - x1 * y0
    return total / 2.0


# Each edge of a rectilinear outline moves inward by the margin of its axis,
# so each corner moves by the sum of its two edges' inward normals.
def inset(points, margin_x, margin_y):
    if area(points) < 0:
        points = points[::-1]
    count = len(points)
    normals = []
    for index in range(count):
        x0, y0 = points[index]
        x1, y1 = points[(index + 1) % count]
        if x0 != x1 and y0 != y1:
            raise ParseError("the outline is not rectilinear")
        dx = (x1 > x0) - (x1 < x0)
        dy = (y1 > y0) - (y1 < y0)
        normals.append((-dy, dx))
    core = []
    for index in range(count):
        before = normals[index - 1]
        after = normals[index]
        x, y = points[index]
        core.append((x + (before[0] + after[0]) * margin_x, y + (before[1] + after[1]) * margin_y))
    return core


def inside(points, x, y):
    crossings = 0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def row_rectangle(row, site_height):
    x, y, count_x, count_y, step_x, step_y = row
    width = count_x * step_x if count_x > 1 else step_x
    height = count_y * step_y if count_y > 1 else site_height
    return x, y, x + width, y + height


# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Utilization of the L-shaped core, cells and macros over the core")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--kit", help="kit.json, for the cell and macro LEF files")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files with cell sizes")
    parser.add_argument("--site-height", type=float, default=0.270, help="row height in um")
    parser.add_argument("--max", type=float, help="fail above this utilization in percent")
    args = parser.parse_args()

    try:
        lefs = list(args.lef)
        if args.kit:
            with open(args.kit) as handle:
                kit = json.load(handle)
            lefs += kit["cell_lefs"] + kit["macro_lefs"]
        if not lefs:
            raise ParseError("no LEF files given (--kit or --lef)")
        sizes = read_lef_sizes(lefs)
        design = read_def(args.def_file)
    except (ParseError, OSError, KeyError, ValueError) as error:
        print(f"check-utilization: FAIL, {error}")
        return 1

    units = design["units"]
    die = polygon(design["die"])
    site_height = args.site_height * units
    rectangles = [row_rectangle(row, site_height) for row in design["rows"]]

    # Core margins from the rows nearest the die edges
    margin_x = min(rect[0] for rect in rectangles) - min(x for x, _ in die)
    margin_y = min(rect[1] for rect in rectangles) - min(y for _, y in die)
    try:
        core = inset(die, margin_x, margin_y)
    except ParseError as error:
        print(f"check-utilization: FAIL, {error}")
        return 1
    outside = [rect for rect in rectangles
               if not all(inside(core, x + 0.5 * (1 if x == rect[0] else -1), y + 0.5 * (1 if y == rect[1] else -1))
                          for x in (rect[0], rect[2]) for y in (rect[1], rect[3]))]
    if outside:
        print(f"check-utilization: FAIL, {len(outside)} rows lie outside the core derived from the die "
              f"with margins {margin_x / units:g} and {margin_y / units:g} um")
        return 1

    cell_area = 0.0
    macro_area = 0.0
    fill_count = 0
    unknown = sorted({master for master in design["masters"] if master not in sizes})
    if unknown:
        print(f"check-utilization: FAIL, no LEF size for {', '.join(unknown[:5])}")
        return 1
    for master in design["masters"]:
        width, height = sizes[master]
        if FILL.match(master):
            fill_count += 1
        elif "_ASAP7_75t_" in master:
            cell_area += width * height
        else:
            macro_area += width * height

    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box_width = (max(xs) - min(xs)) / units
    box_height = (max(ys) - min(ys)) / units
    core_area = area(core) / units ** 2
    utilization = 100.0 * (cell_area + macro_area) / core_area

    print(f"die {abs(area(die)) / units ** 2:.1f} um2 with {len(die)} corners, "
          f"core margins {margin_x / units:g} and {margin_y / units:g} um")
    print(f"cells and taps {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"{fill_count} fillers and decaps not counted")
    verdict = "PASS" if args.max is None or utilization <= args.max else "FAIL"
    bound = f" (limit {args.max:g}%)" if args.max is not None else ""
    print(f"check-utilization: {verdict}, {utilization:.1f}%{bound} of the L core of {core_area:.1f} um2, "
          f"bounding box {box_width:.3f} x {box_height:.3f} um = {box_width * box_height:.1f} um2, {args.def_file}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

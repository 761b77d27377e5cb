#!/usr/bin/env python3
# =============================================================================
# spoil_def.py  Faulty copies of a placed DEF for the floorplan check
# =============================================================================
"""Writes a copy of a placed DEF with one fault.

widen     the die's bounding box one step wider, the L's shape kept
drop-tap  every tap of one row piece beside the channel of T3 removed
"""

import argparse
import re
import sys


def widen(text, step):
    match = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    if not match:
        sys.exit("spoil_def: no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    width = max(x for x, _ in points)
    moved = []
    for x, y in points:
        if x == width:
            x += step
        elif x == width // 2:
            x += step // 2
        moved.append(f"( {x} {y} )")
    return text[:match.start()] + f"DIEAREA {' '.join(moved)} ;" + text[match.end():]


def drop_tap(text, tap_cell):
    """Removes the taps of one row piece beside the channel of T3, the
    narrowest channel: the first row one micron above the foot of the trace
    macro that lies farthest east in the north row of the west arm."""
    components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M)
    die = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    width = max(int(x) for x, _ in points)
    height = max(int(y) for _, y in points)
    macros = [(int(x), int(y)) for _, master, x, y in components
              if master.startswith("fakeram_256x128") and int(x) < width // 2 and int(y) > height // 4]
    if not macros:
        sys.exit("spoil_def: no trace macro in the north row of the west arm")
    edge_x, foot_y = max(macros)
    taps = [(name, int(x), int(y)) for name, master, x, y in components
            if master == tap_cell and edge_x < int(x) < width // 2 and int(y) >= foot_y + 1000]
    if not taps:
        sys.exit("spoil_def: no tap beside the last trace macro")
    row_y = min(y for _, _, y in taps)
    names = {name for name, _, y in taps if y == row_y}
    lines = [line for line in text.splitlines(keepends=True)
             if not (line.lstrip().startswith("- ") and line.split()[1] in names)]
    text = "".join(lines)
    count = len(names)
    return re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - count} ;", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("fault", choices=("widen", "drop-tap"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--step", type=int, default=864, help="width step in database units")
    parser.add_argument("--tap-cell", default="TAPCELL_ASAP7_75t_L")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()
    if arguments.fault == "widen":
        text = widen(text, arguments.step)
    else:
        text = drop_tap(text, arguments.tap_cell)
    with open(arguments.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

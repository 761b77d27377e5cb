#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  Placed design held to the floorplan and scan targets
# =============================================================================
"""Checks a placed DEF and the layout settings against the floorplan plan.

Exits 0 when every check passes and 1 when one fails or cannot be made.
"""

import argparse
import json
import re
import sys

WEST_PREFIXES = ("ann_", "dbg_", "inj_", "pipe_")
NORTH_PREFIXES = ("ahb_", "scan_", "fab_")
SOUTH_PREFIXES = ("shk_", "shr_")
UPRIGHT = {"N", "FN"}


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_config(path):
    settings = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^set\s+(\w+)\s+(.+?)\s*$", text, re.M):
        value = match.group(2)
        # A braced value may run over several lines
        if value.startswith("{") and value.count("{") != value.count("}"):
            depth = 0
            start = match.start(2)
            for index in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    value = text[start:index + 1]
                    break
        settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "die": None, "units": None}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif head == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9]), float(words[11])))
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and head == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                place = (match.group(1), float(match.group(2)), float(match.group(3)), match.group(4)) if match else None
                design["components"][words[1]] = (words[2], place)
            elif section == "PINS":
                if head == "-":
                    pin = words[1]
                    design["pins"][pin] = {"layer": None, "place": None}
                match = re.search(r"\+ LAYER (\w+)", line)
                if match and pin:
                    design["pins"][pin]["layer"] = match.group(1)
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    design["pins"][pin]["place"] = (float(match.group(2)), float(match.group(3)))
            elif section == "BLOCKAGES" and "PLACEMENT" in line:
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["blockages"].append(numbers[-4:])
    if design["die"] is None or design["units"] is None:
        raise CheckError(f"{path}: no DIEAREA or UNITS")
    return design


def polygon_area(points):
    area = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        area += x0 * y1 - x1 * y0
    return abs(area) / 2.0


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def outline(design):
    units = design["units"]
    points = [(x / units, y / units) for x, y in design["die"]]
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    return points, width, height


def check_outline(checker, design, settings):
    points, width, height = outline(design)
    frozen = [float(value) for value in settings["frozen_outline"].strip("{}").split()]
    expected = {(0, 0), (width, 0), (width, height / 2), (width / 2, height / 2), (width / 2, height), (0, height)}
    found = {(round(x, 3), round(y, 3)) for x, y in points}
    expected = {(round(x, 3), round(y, 3)) for x, y in expected}
    frozen_kept = len(frozen) == 2 and abs(width - frozen[0]) < 5e-4 and abs(height - frozen[1]) < 5e-4
    checker.result("outline", found == expected and len(points) == 6 and frozen_kept,
                   f"die {width:.3f} x {height:.3f} um ({width * height:.0f} um2 bounding box), {len(points)} vertices, "
                   f"notch {width / 2:.3f} x {height / 2:.3f} um, frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")


def check_utilization(checker, floorplan, sizes, target):
    units = floorplan["units"]
    row_y = sorted({y for _, _, y, _, _, _ in floorplan["rows"]})
    row_height = min(upper - lower for lower, upper in zip(row_y, row_y[1:])) / units
    core_area = sum(count * step for _, _, _, count, _, step in floorplan["rows"]) / units * row_height
    used = 0.0
    missing = set()
    for master, _ in floorplan["components"].values():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        used += width * height
    if missing:
        checker.result("utilization", False, f"no LEF size for {sorted(missing)[:3]}")
        return
    utilization = used / core_area
    checker.result("utilization", abs(utilization - target) <= 0.02,
                   f"{utilization:.3f} of the L core ({core_area:.0f} um2) at the floorplan, target {target:.2f}")


def check_keepouts(checker, design, sizes, halo):
    units = design["units"]
    _, width, height = outline(design)
    in_notch = []
    in_band = []
    in_halo = []
    macros = [(name, master, place) for name, (master, place) in design["components"].items()
              if master.startswith("fakeram")]
    boxes = []
    for name, master, place in macros:
        w, h = sizes[master]
        x, y = place[1] / units, place[2] / units
        boxes.append((x - halo, y - halo, x + w + halo, y + h + halo))
    bands = [[value / units for value in box] for box in design["blockages"]]
    for name, (master, place) in design["components"].items():
        if place is None or master.startswith("fakeram"):
            continue
        w, h = sizes.get(master, (0.0, 0.0))
        x0, y0 = place[1] / units, place[2] / units
        x1, y1 = x0 + w, y0 + h
        if x1 > width / 2 + 1e-6 and y1 > height / 2 + 1e-6:
            in_notch.append(name)
        for bx0, by0, bx1, by1 in bands:
            if x0 < bx1 - 1e-6 and bx0 < x1 - 1e-6 and y0 < by1 - 1e-6 and by0 < y1 - 1e-6:
                in_band.append(name)
        for bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 - 1e-6 and bx0 < x1 - 1e-6 and y0 < by1 - 1e-6 and by0 < y1 - 1e-6:
                in_halo.append(name)
    checker.result("notch empty", not in_notch, f"{len(in_notch)} cells in the notch {in_notch[:3]}")
    checker.result("bands free", not in_band and len(bands) > 0,
                   f"{len(bands)} band blockages, {len(in_band)} cells in them {in_band[:3]}")
    checker.result("macro halos", not in_halo, f"{len(in_halo)} cells within {halo} um of a macro {in_halo[:3]}")


# Every row piece left beside a macro must hold a tap, since the tap step
# skips narrow pieces. Made where the settings lower the channel floor.
def check_row_taps(checker, design, sizes, halo, tap_cell):
    units = design["units"]
    row_y = sorted({y for _, _, y, _, _, _ in design["rows"]})
    row_height = min(upper - lower for lower, upper in zip(row_y, row_y[1:]))
    blocks = []
    taps = {}
    for master, place in design["components"].values():
        if place is None:
            continue
        if master.startswith("fakeram"):
            w, h = sizes[master]
            blocks.append((place[1] - halo * units, place[2] - halo * units,
                           place[1] + (w + halo) * units, place[2] + (h + halo) * units))
        elif master == tap_cell:
            taps.setdefault(place[2], []).append(place[1])
    pieces = 0
    bare = []
    narrowest = None
    for _, x, y, count, _, step in design["rows"]:
        start, end = x, x + count * step
        cuts = sorted((max(start, bx0), min(end, bx1)) for bx0, by0, bx1, by1 in blocks
                      if by0 < y + row_height and y < by1 and bx0 < end and start < bx1)
        free = []
        at = start
        for low, high in cuts:
            if low > at:
                free.append((at, low))
            at = max(at, high)
        if end > at:
            free.append((at, end))
        for low, high in free:
            if high - low < step:
                continue
            pieces += 1
            width = (high - low) / units
            narrowest = width if narrowest is None else min(narrowest, width)
            if not any(low <= tap < high for tap in taps.get(y, [])):
                bare.append(f"row at {y / units:.2f} um from {low / units:.2f} to {high / units:.2f} um")
    checker.result("row taps", pieces > 0 and not bare,
                   f"{pieces} row pieces, narrowest {narrowest or 0:.2f} um, {len(bare)} without a tap {bare[:3]}")


def check_pins(checker, design):
    units = design["units"]
    _, width, height = outline(design)
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        x, y = pin["place"][0] / units, pin["place"][1] / units
        if name.startswith(WEST_PREFIXES):
            side_ok = x < 0.5 and pin["layer"] in ("M4", "M6")
            if side_ok and name.startswith(("dbg_data[", "inj_data[")):
                bit = int(re.search(r"\[(\d+)\]", name).group(1))
                side_ok = (y > height / 2) == (bit // 128 < 4)
        elif name.startswith(NORTH_PREFIXES):
            side_ok = y > height - 0.5 and x < width / 2 and pin["layer"] in ("M5", "M7")
        elif name.startswith(SOUTH_PREFIXES):
            side_ok = y < 0.5 and x > width / 2 and pin["layer"] in ("M5", "M7")
        else:
            side_ok = False
        if not side_ok:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f}) on {pin['layer']}")
    checker.result("pin sides", not wrong and not unplaced,
                   f"{len(design['pins'])} pins, {len(wrong)} on a wrong side or layer {wrong[:2]}, {len(unplaced)} unplaced")


def check_macros(checker, design):
    roles = {}
    for name, (master, place) in design["components"].items():
        if not master.startswith("fakeram"):
            continue
        match = re.search(r"slice(?:_|\\?\[)(\d+)", name)
        way = re.search(r"way(\d)", name)
        if master == "fakeram_256x128" and match:
            roles[f"T{match.group(1)}"] = place
        elif master == "fakeram_256x128" and way:
            roles[f"S{way.group(1)}"] = place
        elif master == "fakeram_256x64":
            roles["M"] = place
    expected = [f"T{index}" for index in range(8)] + ["S0", "S1", "M"]
    missing = [role for role in expected if role not in roles or roles[role] is None]
    if missing:
        checker.result("macro orientation", False, f"missing or unplaced {missing}")
        return
    upright = all(roles[role][3] in UPRIGHT for role in expected)
    fixed = all(roles[role][0] in ("FIXED", "FIRM") for role in expected)
    facing = roles["S0"][3] == "FN" and roles["S1"][3] == "N" and roles["S0"][1] < roles["S1"][1]
    orients = " ".join(f"{role}:{roles[role][3]}" for role in expected)
    checker.result("macro orientation", upright and fixed and facing, orients)


def is_spare(name):
    return name.replace("\\", "").startswith("spare_")


def check_chains(checker, design, chains_path, chain_count, chain_spare=None):
    flops = {name for name, (master, _) in design["components"].items()
             if master.startswith("SDF") and not is_spare(name)}
    spares_listed = []
    spare_places = []
    lengths = {}
    listed = []
    with open(chains_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, name = line.split()
            master = design["components"].get(name.replace("\\", ""), design["components"].get(name, (None, None)))[0]
            if master is None:
                raise CheckError(f"{chains_path}: {name} is not in the layout")
            if chain_spare and name.replace("\\", "") == chain_spare and master.startswith("SDF"):
                spare_places.append(f"chain {chain} position {position}")
                lengths[int(chain)] = lengths.get(int(chain), 0) + 1
            elif is_spare(name):
                spares_listed.append(name)
            elif master.startswith("SDF"):
                lengths[int(chain)] = lengths.get(int(chain), 0) + 1
                listed.append(name)
    spread = max(lengths.values()) - min(lengths.values()) if lengths else -1
    unlisted = len(flops) - len(set(listed))
    detail = (f"{len(lengths)} chains of {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} flip-flops, "
              f"{unlisted} scan flip-flops missing, {len(spares_listed)} spare flip-flops in a chain")
    if spares_listed:
        detail += f" {spares_listed[:3]}"
    passed = (len(lengths) == chain_count and 0 <= spread <= 1 and unlisted == 0
              and len(listed) == len(set(listed)) and not spares_listed)

    # The named spare flip-flop must stand in exactly one place when given
    if chain_spare:
        master = design["components"].get(chain_spare, (None, None))[0]
        if not is_spare(chain_spare) or master is None or not master.startswith("SDF"):
            detail += f", {chain_spare} is not a spare flip-flop of the layout"
            passed = False
        elif len(spare_places) != 1:
            detail += f", {chain_spare} found {len(spare_places)} times in the chains"
            passed = False
        else:
            detail += f", {chain_spare} allowed at {spare_places[0]}"
    checker.result("scan chains", passed, detail)


# Spare cells are named spare_GROUP_..., one group for each entry of
# spare_groups, and stay out of the scan chains
def check_spares(checker, design, settings):
    groups = re.findall(r"^\s*(\w+)\s+\{", settings["spare_groups"].strip()[1:-1], re.M)
    mix = settings["spare_mix"].strip("{} \n").split()
    per_group = sum(int(count) for count in mix[1::2])
    per_tie = int(settings["spare_cells_per_tie"])
    expected = per_group + (per_group + per_tie - 1) // per_tie
    counts = {group: 0 for group in groups}
    strays = 0
    for name in design["components"]:
        if not is_spare(name):
            continue
        group = name.replace("\\", "").split("_")[1]
        if group in counts:
            counts[group] += 1
        else:
            strays += 1
    total = sum(counts.values())
    share = 100.0 * total / max(1, len(design["components"]))
    checker.result("spare cells", bool(groups) and all(count == expected for count in counts.values()) and strays == 0,
                   f"{total} in {len(groups)} groups of {expected} ({share:.2f}% of the instances), {strays} outside a group")


def check_layers(checker, design, settings):
    signal = settings.get("signal_layers", "")
    top = settings.get("signal_layer_top", "")
    match = re.fullmatch(r"M(\d)-M(\d)", signal)
    in_range = bool(match) and 1 <= int(match.group(1)) and int(match.group(2)) == 7 and top == "M7"
    high = [name for name, pin in design["pins"].items()
            if name not in ("VDD", "VSS") and pin["layer"] and int(pin["layer"][1:]) > 7]
    checker.result("routing layers", in_range and not high,
                   f"signals on {signal}, top {top}, {len(high)} signal pins above M7")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True, action="append",
                        help="layout settings, given again for each file that a release sources after the first")
    parser.add_argument("--kit", required=True, help="kit.json of the run-time kit")
    parser.add_argument("--chain-spare", action="append", default=[],
                        help="spare flip-flop that a metal change has put on a chain")
    arguments = parser.parse_args()
    if len(arguments.chain_spare) > 1:
        parser.error("--chain-spare may be given once")
    chain_spare = arguments.chain_spare[0] if arguments.chain_spare else None

    checker = Checker()
    try:
        settings = {}
        for path in arguments.config:
            settings.update(read_config(path))
        with open(arguments.kit) as handle:
            kit = json.load(handle)
        sizes = read_lef_sizes(kit["cell_lefs"] + kit["macro_lefs"])
        placed = read_def(arguments.placed)
        floorplan = read_def(arguments.floorplan_def)
        check_outline(checker, placed, settings)
        check_utilization(checker, floorplan, sizes, float(settings["target_utilization"]))
        check_keepouts(checker, placed, sizes, float(settings["macro_halo"]))
        if "least_channel" in settings:
            check_row_taps(checker, placed, sizes, float(settings["macro_halo"]), settings["tap_cell"])
        check_pins(checker, placed)
        check_macros(checker, placed)
        check_chains(checker, placed, arguments.chains, int(settings["scan_chains"]), chain_spare)
        check_spares(checker, placed, settings)
        check_layers(checker, placed, settings)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  cannot check: {error}")
        return 1
    print(f"check_floorplan: {'FAIL' if checker.failures else 'PASS'}, {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())

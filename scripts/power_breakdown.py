#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py  Power by unit and class, macro enable duties
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
GROUP = re.compile(r"^GROUP (clock|sequential) (\S+)$")
MACRO_CELL = re.compile(r"^fakeram_")
# Cells that the layout flow adds at the top carry these prefixes
FLOW_PREFIXES = ("hold", "rebuffer", "clkbuf", "clkload", "scan_enable", "port_", "clk_macro_",
                 "fab_clk_delay", "scan_", "spare", "tie", "split", "wire", "max_length", "load_slew")


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ParseError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ParseError(f"{path}:{number}: {len(fields)} fields")
            try:
                rows.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
            except ValueError:
                raise ParseError(f"{path}:{number}: unparsed power {fields[2:]}")
    if not rows:
        raise ParseError(f"{path}: no instance")
    return rows


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            match = GROUP.match(line.strip())
            if match:
                kind, name = match.groups()
                groups.setdefault(name, kind)
    if not groups:
        raise ParseError(f"{path}: no GROUP line")
    return groups


def read_activity(path, pins):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match and match.group(1).replace("\\", "") in pins:
                found[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(set(pins) - set(found))
    if missing:
        raise ParseError(f"{path}: no activity for {', '.join(missing)}")
    return found


def read_report_figure(path, name):
    import json
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    if name not in figures:
        raise ParseError(f"{path}: no figure {name}")
    return float(figures[name])


# -----------------------------------------------------------------------------
# Breakdown
# -----------------------------------------------------------------------------
def unit_of(instance):
    if "." in instance:
        return instance.split(".")[0]
    for prefix in FLOW_PREFIXES:
        if instance.startswith(prefix):
            return "layout cells"
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder of one configuration")
    parser.add_argument("--macro-estimate", action="append", default=[], metavar="CELL=MW",
                        help="the limits' macro_mw, added by sign-off to each instance")
    args = parser.parse_args()

    folder = args.signoff.rstrip("/")
    try:
        rows = read_instances(f"{folder}/power/instances.tsv")
        groups = read_groups(f"{folder}/power/clocks.log")
        estimates = {}
        for item in args.macro_estimate:
            cell, _, value = item.partition("=")
            estimates[cell] = float(value)
        macros = [row for row in rows if MACRO_CELL.match(row[1])]
        if not macros:
            raise ParseError("no macro instance")
        pins = [f"{row[0]}.{pin}" for row in macros for pin in ("ce_in", "we_in", "clk")]
        activity = read_activity(f"{folder}/activity/activity.tcl", pins)
        total_mw = read_report_figure(f"{folder}/report.json", "power_mw")
    except (OSError, ParseError) as error:
        print(f"power_breakdown: FAIL, {error}", file=sys.stderr)
        return 1

    by_unit = defaultdict(lambda: defaultdict(float))
    by_class = defaultdict(float)
    for instance, cell, internal, switching, leakage, total in rows:
        if MACRO_CELL.match(cell):
            kind = "macro"
        else:
            kind = groups.get(instance, "combinational")
        by_unit[unit_of(instance)][kind] += total * 1e3
        by_class[kind] += total * 1e3
    for instance, cell, *_ in macros:
        if cell not in estimates:
            print(f"power_breakdown: FAIL, no --macro-estimate for {cell}", file=sys.stderr)
            return 1
        by_unit[unit_of(instance)]["macro"] += estimates[cell]
        by_class["macro"] += estimates[cell]

    summed = sum(by_class.values())
    if abs(summed - total_mw) > 0.01:
        print(f"power_breakdown: FAIL, instances and estimates sum to {summed:.3f} mW, "
              f"sign-off reports {total_mw:.3f} mW", file=sys.stderr)
        return 1

    kinds = ("clock", "sequential", "combinational", "macro")
    print(f"{'unit':<16}" + "".join(f"{kind:>15}" for kind in kinds) + f"{'total':>10}")
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        values = by_unit[unit]
        print(f"{unit:<16}" + "".join(f"{values[kind]:>15.3f}" for kind in kinds)
              + f"{sum(values.values()):>10.3f}")
    print(f"{'all':<16}" + "".join(f"{by_class[kind]:>15.3f}" for kind in kinds) + f"{summed:>10.3f}")
    print()

    # A macro's internal power is almost all clock pin energy, and a gate
    # leaves only the share at which its enable is high. The chip enable's
    # duty is the least that an enable can have.
    print(f"{'macro':<28}{'ce duty':>9}{'we duty':>9}{'clock GHz':>10}{'internal mW':>13}{'saved mW':>10}")
    saved_total = 0.0
    for instance, cell, internal, switching, leakage, total in macros:
        _, ce_duty = activity[f"{instance}.ce_in"]
        _, we_duty = activity[f"{instance}.we_in"]
        clock_toggles, _ = activity[f"{instance}.clk"]
        saved = internal * 1e3 * (1.0 - ce_duty)
        saved_total += saved
        print(f"{instance:<28}{ce_duty:>9.4f}{we_duty:>9.4f}{clock_toggles / 2e9:>10.3f}"
              f"{internal * 1e3:>13.3f}{saved:>10.3f}")
    print()
    print(f"power_mw {total_mw:.3f}")
    print(f"clock pin power recovered at the chip enable duties {saved_total:.3f}")
    print(f"expected with every macro gated at its chip enable duty {total_mw - saved_total:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# clock_report.py  Skew and insertion delay of each clock
# =============================================================================
"""Prints skew and insertion delay by clock and corner from arrival tables.

Each table is the tab-separated output of flow/clock_report.tcl for one
corner. Exits 1 when a table is missing, malformed or incomplete.
"""

import argparse
import csv
import math
import sys
from collections import defaultdict

COLUMNS = ("corner", "clock", "kind", "pin", "arrival_ps", "late_ps", "slew_ps")
CLOCKS = ("pipe_clk", "fab_clk")
MACROS = ("T0", "T1", "T2", "T3", "T4", "T5", "T6", "T7", "M", "S0", "S1")


class ReportError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise ReportError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise ReportError(f"{where}: '{text}' is not finite")
    return value


def read_table(path):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or tuple(header) != COLUMNS:
            raise ReportError(f"{path}: header is {header}, expected {list(COLUMNS)}")
        seen = set()
        for line_number, fields in enumerate(reader, start=2):
            where = f"{path}:{line_number}"
            if len(fields) != len(COLUMNS):
                raise ReportError(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            key = (row["corner"], row["kind"], row["pin"])
            if key in seen:
                raise ReportError(f"{where}: pin {row['pin']} is listed twice")
            seen.add(key)
            for column in ("arrival_ps", "late_ps", "slew_ps"):
                row[column] = number(row[column], where)
            rows.append(row)
    if not rows:
        raise ReportError(f"{path}: no rows")
    return rows


def spread(values):
    low = min(values)
    high = max(values)
    return low, high, sum(values) / len(values), high - low


def report(tables, lead_aim):
    registers = defaultdict(list)
    slews = defaultdict(list)
    macros = {}
    feeders = defaultdict(list)
    corners = []
    for path in tables:
        rows = read_table(path)
        names = {row["corner"] for row in rows}
        if len(names) != 1:
            raise ReportError(f"{path}: holds corners {sorted(names)}, expected one")
        corner = names.pop()
        if corner in corners:
            raise ReportError(f"{path}: corner {corner} given twice")
        corners.append(corner)
        for row in rows:
            clock = row["clock"]
            if clock not in CLOCKS:
                raise ReportError(f"{path}: unknown clock {clock}")
            kind = row["kind"]
            if kind == "register":
                registers[(clock, corner)].append(row["arrival_ps"])
                slews[(clock, corner)].append(row["slew_ps"])
            elif kind.startswith("macro:"):
                macros[(kind[6:], corner)] = row["arrival_ps"]
                slews[(clock, corner)].append(row["slew_ps"])
            elif kind.startswith("feeds:"):
                feeders[(kind[6:], corner)].append(row["arrival_ps"])
            else:
                raise ReportError(f"{path}: unknown kind {kind}")

    for corner in corners:
        for clock in CLOCKS:
            if not registers[(clock, corner)]:
                raise ReportError(f"corner {corner}: no register clocked by {clock}")
        for macro in MACROS:
            if (macro, corner) not in macros:
                raise ReportError(f"corner {corner}: no clock arrival at macro {macro}")
            if not feeders[(macro, corner)]:
                raise ReportError(f"corner {corner}: no register feeds macro {macro}")

    print("Insertion delay and skew at register clock pins (ps, midway between early and late)")
    print()
    print(f"{'clock':<10} {'corner':<7} {'registers':>9} {'min':>8} {'max':>8} {'mean':>8} {'skew':>8} {'max slew':>9}")
    for clock in CLOCKS:
        for corner in corners:
            low, high, mean, width = spread(registers[(clock, corner)])
            count = len(registers[(clock, corner)])
            slew = max(slews[(clock, corner)])
            print(f"{clock:<10} {corner:<7} {count:>9d} {low:>8.1f} {high:>8.1f} {mean:>8.1f} {width:>8.1f} {slew:>9.1f}")
    print()
    print(f"Macro clock pins against the registers that feed them (aim {lead_aim:.0f} ps ahead)")
    print()
    print(f"{'macro':<6} " + " ".join(f"{corner + ' pin':>9} {corner + ' lead':>9}" for corner in corners))
    for macro in MACROS:
        cells = []
        for corner in corners:
            arrival = macros[(macro, corner)]
            lead = sum(feeders[(macro, corner)]) / len(feeders[(macro, corner)]) - arrival
            cells.append(f"{arrival:>9.1f} {lead:>9.1f}")
        print(f"{macro:<6} " + " ".join(cells))
    for corner in corners:
        arrivals = [macros[(macro, corner)] for macro in MACROS]
        low, high, mean, width = spread(arrivals)
        print(f"macros at {corner}: min {low:.1f} max {high:.1f} mean {mean:.1f} skew {width:.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="arrival table of one corner each")
    parser.add_argument("--lead", type=float, default=50.0, help="aimed macro clock lead in ps")
    arguments = parser.parse_args()
    try:
        report(arguments.tables, arguments.lead)
    except ReportError as error:
        print(f"clock_report: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

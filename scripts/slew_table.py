#!/usr/bin/env python3
# =============================================================================
# slew_table.py  Macro clock pin slews by corner and mode
# =============================================================================

import csv
import sys

COLUMNS = ["corner", "mode", "macro", "gate_out_ps", "macro_pin_ps"]


def main(paths):
    if not paths:
        print("slew_table: FAIL, no table given")
        return 1
    rows = []
    for path in paths:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                print(f"slew_table: FAIL, {path} has columns {reader.fieldnames}")
                return 1
            found = list(reader)
        if len(found) != 11:
            print(f"slew_table: FAIL, {path} has {len(found)} macros, 11 expected")
            return 1
        rows.extend(found)
    macros = sorted({row["macro"] for row in rows})
    views = []
    for row in rows:
        if (row["corner"], row["mode"]) not in views:
            views.append((row["corner"], row["mode"]))
    value = {(row["corner"], row["mode"], row["macro"]): float(row["macro_pin_ps"]) for row in rows}
    gate = {(row["corner"], row["mode"], row["macro"]): float(row["gate_out_ps"]) for row in rows}
    print("slew at the macro clock pins in ps, the worst of rise and fall (gate output in parentheses)")
    print(f"{'macro':<6}" + "".join(f"{corner + ' ' + mode:>18}" for corner, mode in views))
    for macro in macros:
        print(f"{macro:<6}" + "".join(f"{value[(c, m, macro)]:>10.1f} ({gate[(c, m, macro)]:>5.1f})" for c, m in views))
    print(f"{'worst':<6}" + "".join(f"{max(value[(c, m, x)] for x in macros):>18.1f}" for c, m in views))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

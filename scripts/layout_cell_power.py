#!/usr/bin/env python3
# =============================================================================
# layout_cell_power.py  Power of the cells that layout adds
# =============================================================================

import argparse
import sys

# Cells that the layout flow adds and a placed netlist lacks, by name prefix
KINDS = (
    ("clock tree", ("clkbuf_",)),
    ("macro gate drivers", ("clk_macro_",)),
    ("hold cells", ("hold",)),
)
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor on the dynamic power, the period of the run over the aimed one")
    args = parser.parse_args()

    totals = {name: [0, 0.0, 0.0] for name, _ in KINDS}
    try:
        with open(args.instances) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != HEADER:
                raise ValueError(f"unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise ValueError(f"line {number}: {len(fields)} fields")
                instance = fields[0]
                total, leakage = float(fields[5]), float(fields[4])
                if "." in instance:
                    continue
                for name, prefixes in KINDS:
                    if instance.startswith(prefixes):
                        totals[name][0] += 1
                        totals[name][1] += total * 1e3
                        totals[name][2] += leakage * 1e3
                        break
    except (OSError, ValueError) as error:
        print(f"layout_cell_power: FAIL, {args.instances}: {error}", file=sys.stderr)
        return 1

    missing = [name for name, values in totals.items() if values[0] == 0]
    if missing:
        print(f"layout_cell_power: FAIL, no {', '.join(missing)} in {args.instances}", file=sys.stderr)
        return 1

    print(f"{'kind':<20}{'cells':>7}{'mW':>9}{'leakage mW':>12}{'scaled mW':>11}")
    summed = [0.0, 0.0]
    for name, (count, power, leakage) in totals.items():
        scaled = (power - leakage) * args.scale + leakage
        summed[0] += power
        summed[1] += scaled
        print(f"{name:<20}{count:>7}{power:>9.3f}{leakage:>12.4f}{scaled:>11.3f}")
    print(f"{'all':<20}{'':>7}{summed[0]:>9.3f}{'':>12}{summed[1]:>11.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

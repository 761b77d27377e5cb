#!/usr/bin/env python3
# =============================================================================
# check_pins_kept.py  Pins and pin order against an earlier release
# =============================================================================
"""Fails unless the abstract's pins (every PIN block, whatever their order in
the file) and the pin order list, headers aside, equal those of the earlier
release. With --order-only the abstract must hold the same pin names, and
the pins on each layer of each edge must follow the earlier sequence with
the same directions, while the coordinates may differ. The interleave of
two layers is then left free, since pins of one bit pair on M4 and M6 sit
within a few nanometres of each other on their own track grids."""

import argparse
import re
import sys


def fail(message):
    print(f"check-pins-kept: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def lef_pins(path):
    text = read(path)
    if not re.search(r"^END LIBRARY", text, re.M):
        fail(f"{path} ends before END LIBRARY")
    blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S)
    if not blocks:
        fail(f"{path} has no PIN block")
    pins = dict(blocks)
    if len(pins) != len(blocks):
        fail(f"{path} names a pin twice")
    return pins


def order_rows(path):
    rows = [line for line in read(path).splitlines() if line.strip() and not line.startswith("#")]
    if not rows:
        fail(f"{path} has no pin rows")
    return rows


def layer_sequences(rows):
    """Edge, layer, pin and direction of each row, the rows of every edge and
    layer kept in their order and the groups in a fixed order."""
    groups = {}
    for row in rows:
        words = row.split()
        if len(words) < 5:
            fail(f"pin order row '{row}' has fewer than five fields")
        groups.setdefault((words[0], words[4]), []).append(f"{words[0]} {words[4]} {words[2]} {words[3]}")
    return [line for key in sorted(groups) for line in groups[key]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--earlier-lef", required=True)
    parser.add_argument("--earlier-pins", required=True)
    parser.add_argument("--order-only", action="store_true", help="pin positions may differ")
    args = parser.parse_args()

    now, before = lef_pins(args.lef), lef_pins(args.earlier_lef)
    added = sorted(set(now) - set(before))
    lost = sorted(set(before) - set(now))
    changed = [] if args.order_only else sorted(name for name in set(now) & set(before) if now[name] != before[name])
    if added or lost or changed:
        fail(f"abstract pins differ: {len(added)} added {added[:3]}, {len(lost)} lost {lost[:3]}, "
             f"{len(changed)} changed {changed[:3]}")

    rows, earlier_rows = order_rows(args.pins), order_rows(args.earlier_pins)
    if args.order_only:
        rows, earlier_rows = layer_sequences(rows), layer_sequences(earlier_rows)
    if rows != earlier_rows:
        first = next((index for index, (a, b) in enumerate(zip(rows, earlier_rows)) if a != b),
                     min(len(rows), len(earlier_rows)))
        fail(f"pin order differs from row {first + 1} on ({len(rows)} rows against {len(earlier_rows)})")

    kept = "pin names and each edge's order on each layer" if args.order_only else "pins and pin order rows"
    print(f"check-pins-kept: PASS, {len(now)} abstract {kept} ({len(rows)} rows) as in "
          f"{args.earlier_lef} and {args.earlier_pins}")


if __name__ == "__main__":
    main()

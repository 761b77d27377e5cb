#!/usr/bin/env python3
# =============================================================================
# check_pins_kept.py  Pins and pin order against an earlier release
# =============================================================================
"""Fails unless the abstract's pins (every PIN block, whatever their order in
the file) and the pin order list, headers aside, equal those of the earlier
release."""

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--earlier-lef", required=True)
    parser.add_argument("--earlier-pins", required=True)
    args = parser.parse_args()

    now, before = lef_pins(args.lef), lef_pins(args.earlier_lef)
    added = sorted(set(now) - set(before))
    lost = sorted(set(before) - set(now))
    changed = sorted(name for name in set(now) & set(before) if now[name] != before[name])
    if added or lost or changed:
        fail(f"abstract pins differ: {len(added)} added {added[:3]}, {len(lost)} lost {lost[:3]}, "
             f"{len(changed)} changed {changed[:3]}")

    rows, earlier_rows = order_rows(args.pins), order_rows(args.earlier_pins)
    if rows != earlier_rows:
        first = next((index for index, (a, b) in enumerate(zip(rows, earlier_rows)) if a != b),
                     min(len(rows), len(earlier_rows)))
        fail(f"pin order differs from row {first + 1} on ({len(rows)} rows against {len(earlier_rows)})")

    print(f"check-pins-kept: PASS, {len(now)} abstract pins and {len(rows)} pin order rows as in "
          f"{args.earlier_lef} and {args.earlier_pins}")


if __name__ == "__main__":
    main()

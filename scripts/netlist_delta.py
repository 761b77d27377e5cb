#!/usr/bin/env python3
# =============================================================================
# netlist_delta.py  Connections that a metal change alters
# =============================================================================
"""Compares a patched netlist with its base, pin by pin, and passes only when
the pins that changed net are exactly those that the patch settings name,
each on the net that they give it."""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
import fsm_table  # noqa: E402


def fail(message):
    print(f"netlist_delta: FAIL, {message}")
    sys.exit(1)


def read_connections(path):
    """Cell, pin and net triples of the settings' eco_connections list"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^set eco_connections \{(.*?)^\}", text, re.M | re.S)
    if not match:
        fail(f"{path} has no eco_connections list")
    words = re.findall(r"\{[^}]*\}|\S+", re.sub(r"#.*", "", match.group(1)))
    words = [word.strip("{}") for word in words]
    if len(words) % 3:
        fail(f"the eco_connections list of {path} is not made of cell, pin and net triples")
    return {(words[i], words[i + 1]): words[i + 2] for i in range(0, len(words), 3)}


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    expected = read_connections(args.config)
    before, _ = fsm_table.read_netlist(args.before)
    after, _ = fsm_table.read_netlist(args.after)
    before = {plain(name): cell for name, cell in before.items()}
    after = {plain(name): cell for name, cell in after.items()}

    problems = []
    if set(before) != set(after):
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        problems.append(f"cells added {added[:5]}, removed {removed[:5]}")
    changed = {}
    for name in sorted(set(before) & set(after)):
        master_before, pins_before = before[name]
        master_after, pins_after = after[name]
        if master_before != master_after:
            problems.append(f"{name} is a {master_after}, was a {master_before}")
        for pin in sorted(set(pins_before) | set(pins_after)):
            old = pins_before.get(pin, "")
            new = pins_after.get(pin, "")
            if old != new:
                changed[(name, pin)] = (old, new)

    for key, (old, new) in sorted(changed.items()):
        if key not in expected:
            problems.append(f"{key[0]}/{key[1]} moved from {old or 'no net'} to {new or 'no net'}, which the patch does not name")
        elif expected[key] != plain(new):
            problems.append(f"{key[0]}/{key[1]} is on {new}, the patch names {expected[key]}")
    for key in sorted(set(expected) - set(changed)):
        problems.append(f"{key[0]}/{key[1]} kept its net, the patch names {expected[key]}")

    if problems:
        for problem in problems[:20]:
            print(f"netlist_delta: {problem}")
        fail(f"{len(problems)} differences from the patch in {args.after}")
    print(f"netlist_delta: PASS, {len(changed)} pins changed net, exactly those of {args.config}; "
          f"{len(after)} cells as in {args.before}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# cone_equal.py  Next-state functions of named flops in two netlists
# =============================================================================
"""Evaluates the logic in front of each named flip-flop in two netlists for
every value of its inputs, which are flip-flops and ports matched by name,
and passes only when the two agree everywhere."""

import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
import fsm_table  # noqa: E402

LIMIT = 22


def fail(message):
    print(f"cone_equal: FAIL, {message}")
    sys.exit(1)


def base(name):
    return name.replace("\\", "").split("$")[0]


def find(cells, register):
    names = [name for name in cells if base(name) == register]
    if len(names) != 1:
        fail(f"{len(names)} flip-flops named {register}")
    return names[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", required=True)
    parser.add_argument("--second", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--fix", action="append", default=[], help="ports held, as PORT=0|1")
    args = parser.parse_args()

    functions, sequential = fsm_table.read_liberty(args.lib)
    fixed = {port: value == "1" for port, value in (item.split("=") for item in args.fix)}
    designs = []
    for path in (args.first, args.second):
        cells, drivers = fsm_table.read_netlist(path)
        designs.append((cells, drivers))

    failed = 0
    for register in args.register:
        cones = []
        for cells, drivers in designs:
            name = find(cells, register)
            cone = fsm_table.Cone(cells, drivers, functions, sequential, fixed)
            cone.collect(cells[name][1]["D"], set())
            cones.append((cone, cells[name][1]["D"]))
        leaves = [{base(key): key for key in cone.leaves} for cone, _ in cones]
        if set(leaves[0]) != set(leaves[1]):
            failed += 1
            print(f"cone_equal: {register} reads {sorted(set(leaves[0]) ^ set(leaves[1]))[:6]} in one netlist only")
            continue
        names = sorted(leaves[0])
        if len(names) > LIMIT:
            fail(f"{register} has {len(names)} inputs, more than {LIMIT} to enumerate")
        differ = 0
        example = None
        for values in itertools.product((False, True), repeat=len(names)):
            results = []
            for (cone, net), leaf in zip(cones, leaves):
                assignment = {leaf[name]: value for name, value in zip(names, values)}
                results.append(cone.value(net, assignment, {}))
            if results[0] != results[1]:
                differ += 1
                example = example or dict(zip(names, values))
        if differ:
            failed += 1
            shown = " ".join(f"{name}={int(value)}" for name, value in example.items())
            print(f"cone_equal: {register} differs at {differ} of {2 ** len(names)} input values, e.g. {shown}")
        else:
            print(f"cone_equal: {register} equal at all {2 ** len(names)} values of its {len(names)} inputs")
    if failed:
        fail(f"{failed} of {len(args.register)} registers differ between {args.first} and {args.second}")
    print(f"cone_equal: PASS, {len(args.register)} registers equal in {args.first} and {args.second}")


if __name__ == "__main__":
    main()

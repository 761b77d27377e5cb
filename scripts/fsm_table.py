#!/usr/bin/env python3
# =============================================================================
# fsm_table.py  State table of a netlist's two-bit state register
# =============================================================================
"""Reads the next-state logic of a state register from a mapped netlist and
prints, for each code, the codes that follow it and what the register's
outputs do. With --expect the table must match, else the script exits 1."""

import argparse
import itertools
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"fsm_table: FAIL, {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Cell functions
# -----------------------------------------------------------------------------
def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            name, body = cell.group(1), cell.group(2)
            if re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body):
                sequential.add(name)
                continue
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and "output" in pin.group(2):
                    expression = function.group(1)
                    if "^" in expression:
                        fail(f"{name}/{pin.group(1)} uses XOR, which this reader does not take")
                    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").strip()
                    functions[(name, pin.group(1))] = compile(python, name, "eval")
    if not functions:
        fail("no cell function in the Liberty files")
    return functions, sequential


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    if not cells:
        fail(f"{path} holds no cell")
    return cells, drivers


class Cone:
    """Combinational logic from flip-flop outputs and ports to a set of nets"""

    def __init__(self, cells, drivers, functions, sequential, fixed):
        self.cells, self.drivers = cells, drivers
        self.functions, self.sequential = functions, sequential
        self.fixed = fixed
        self.leaves = {}

    def leaf(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return ("port", net)
        name, pin = driver
        master = self.cells[name][0]
        if master in self.sequential:
            return ("flop", name, pin)
        return None

    def collect(self, net, seen):
        if net in seen:
            return
        seen.add(net)
        kind = self.leaf(net)
        if kind is not None:
            key = kind[1]
            if kind[0] == "port" and key in self.fixed:
                return
            self.leaves[key] = kind
            return
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        if (master, pin) not in self.functions:
            fail(f"no function for {master}/{pin} of {name}")
        for other, other_net in pins.items():
            if other not in OUTPUT_PINS:
                self.collect(other_net, seen)

    def value(self, net, assignment, memo):
        if net in memo:
            return memo[net]
        kind = self.leaf(net)
        if kind is not None:
            if kind[0] == "port":
                result = self.fixed[net] if net in self.fixed else assignment[net]
            else:
                stored = assignment[kind[1]]
                result = (not stored) if kind[2] == "QN" else stored
        else:
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            inputs = {other: self.value(other_net, assignment, memo)
                      for other, other_net in pins.items() if other not in OUTPUT_PINS}
            result = bool(eval(self.functions[(master, pin)], {}, inputs))
        memo[net] = result
        return result


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--state", nargs=2, required=True, metavar=("BIT0", "BIT1"), help="state flip-flops")
    parser.add_argument("--watch", action="append", default=[], help="other flip-flops, as NAME=LABEL")
    parser.add_argument("--fix", action="append", default=[], help="ports held, as PORT=0|1")
    parser.add_argument("--expect", help="file with the expected table")
    parser.add_argument("--out")
    args = parser.parse_args()

    functions, sequential = read_liberty(args.lib)
    cells, drivers = read_netlist(args.netlist)
    fixed = {}
    for item in args.fix:
        port, value = item.split("=")
        fixed[port] = value == "1"

    flops = list(args.state) + [item.split("=")[0] for item in args.watch]
    labels = ["state[0]", "state[1]"] + [item.split("=")[1] for item in args.watch]
    for name in flops:
        if name not in cells:
            fail(f"no flip-flop {name} in {args.netlist}")
        if cells[name][0] not in sequential:
            fail(f"{name} is a {cells[name][0]}, not a flip-flop")
        if "D" not in cells[name][1]:
            fail(f"{name} has no D pin")

    cone = Cone(cells, drivers, functions, sequential, fixed)
    seen = set()
    for name in flops:
        cone.collect(cells[name][1]["D"], seen)
    for name in flops:
        cone.leaves[name] = ("flop", name, "Q")
    if len(cone.leaves) > 22:
        fail(f"the cone has {len(cone.leaves)} inputs, too many to enumerate")

    # Each code against every value of the other inputs
    others = sorted(key for key in cone.leaves if key not in args.state)
    rows = {}
    for code in range(4):
        nexts = set()
        watched = {label: set() for label in labels[2:]}
        for values in itertools.product((False, True), repeat=len(others)):
            assignment = dict(zip(others, values))
            assignment[args.state[0]] = bool(code & 1)
            assignment[args.state[1]] = bool(code & 2)
            memo = {}
            bits = [cone.value(cells[name][1]["D"], assignment, memo) for name in flops]
            nexts.add(int(bits[0]) + 2 * int(bits[1]))
            for name, label, bit in zip(flops[2:], labels[2:], bits[2:]):
                watched[label].add("hold" if bit == assignment[name] else ("set" if bit else "clear"))
        rows[code] = (sorted(nexts), {label: sorted(kinds) for label, kinds in watched.items()})

    lines = [f"# Generated by scripts/fsm_table.py from {args.netlist}",
             f"# state {args.state[1]} {args.state[0]}, {len(others)} other inputs enumerated"
             + (f", held: {' '.join(args.fix)}" if args.fix else "")]
    header = f"{'code':<6}{'next codes':<14}" + "".join(f"{label:<20}" for label in labels[2:])
    table = [header]
    for code in range(4):
        nexts, watched = rows[code]
        table.append(f"{code:<6}{' '.join(str(n) for n in nexts):<14}"
                     + "".join(f"{'/'.join(watched[label]):<20}" for label in labels[2:]))
    entered = sorted({code for code in range(4) if any(code in rows[other][0] for other in range(4) if other != code)})
    table.append(f"entered from another code: {' '.join(str(code) for code in entered)}")
    text = "\n".join(lines + table) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")

    if args.expect:
        expected = [line.rstrip() for line in open(args.expect) if line.strip() and not line.startswith("#")]
        seen_lines = [line.rstrip() for line in table]
        if expected != seen_lines:
            for want, got in itertools.zip_longest(expected, seen_lines, fillvalue="(none)"):
                if want != got:
                    print(f"fsm_table: expected '{want}'\nfsm_table: read     '{got}'")
            fail(f"the table of {args.netlist} differs from {args.expect}")
        print(f"fsm_table: PASS, the table of {args.netlist} is that of {args.expect}")


if __name__ == "__main__":
    main()

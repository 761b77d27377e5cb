#!/usr/bin/env python3
# =============================================================================
# check_macro_gates.py  Each macro clock pin behind its own gate
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(),{}\s]+)?\s*\)")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
GATE_CELL = re.compile(r"^ICGx\d+\w*_ASAP7_75t_\w+$")
TREE_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
DRIVER_CELL = re.compile(r"^BUF\w*_ASAP7_75t_\w+$")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|INV)\w*_ASAP7_75t_\w+$")
MACRO_CELL = re.compile(r"^fakeram_")
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    instances = {}
    ports = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first in ("input", "output"):
            ports.update(plain(word) for word in re.split(r"[\s,]+", statement)[1:]
                         if word and not word.startswith("["))
            continue
        if first in DECLARATIONS or first.startswith("module"):
            continue
        if first == "endmodule":
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: unparsed statement {statement[:80]!r}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    if not instances:
        raise NetlistError(f"{path}: no instance")
    return instances, ports


def connectivity(instances):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (MACRO_CELL.match(cell) and pin == "rd_out"):
                drivers[net].append((name, pin))
            else:
                loads[net].append((name, pin))
    return drivers, loads


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def tree_root(net, instances, drivers, ports, through):
    """Follows buffers back from net; returns the port reached or why not.
    Inverters may pass only in pairs."""
    seen = set()
    inversions = 0
    while net not in ports:
        if net in seen:
            return None, f"a loop at {net}"
        seen.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, f"{len(found)} drivers on {net}"
        name, _ = found[0]
        cell, pins = instances[name]
        if not through.match(cell):
            return None, f"{name} ({cell}) on the way to a port"
        inversions += cell.startswith("INV")
        net = pins.get("A")
        if net is None:
            return None, f"{name} has no input"
    if inversions % 2:
        return None, f"{inversions} inverters between {net} and the pin"
    return net, ""


def check(instances, ports, clock_port, scan_enable_port):
    drivers, loads = connectivity(instances)
    macros = sorted(name for name, (cell, _) in instances.items() if MACRO_CELL.match(cell))
    rows = []
    failures = []
    gate_owner = {}
    if not macros:
        failures.append("no macro in the netlist")
    for macro in macros:
        cell, pins = instances[macro]
        row = {"macro": macro, "driver": "-", "gate": "-", "tree_net": "-"}
        rows.append(row)

        def fail(text):
            failures.append(f"{macro}: {text}")

        clock_net = pins.get("clk")
        if clock_net is None:
            fail("clock pin unconnected")
            continue
        found = drivers.get(clock_net, [])
        if len(found) != 1 or not DRIVER_CELL.match(instances[found[0][0]][0]):
            fail(f"clock net {clock_net} is not driven by one buffer: {found}")
            continue
        driver = found[0][0]
        row["driver"] = f"{driver} ({instances[driver][0]})"
        if [load for load in loads[clock_net]] != [(macro, "clk")]:
            fail(f"driver {driver} also drives {[load for load in loads[clock_net] if load[0] != macro]}")
        gated_net = instances[driver][1].get("A")
        found = drivers.get(gated_net, [])
        if len(found) != 1 or not GATE_CELL.match(instances[found[0][0]][0]):
            fail(f"driver {driver} is not fed by a clock gate (net {gated_net}, drivers {found})")
            continue
        gate = found[0][0]
        row["gate"] = gate
        if gate in gate_owner:
            fail(f"gate {gate} also clocks {gate_owner[gate]}")
        gate_owner.setdefault(gate, macro)
        if loads[gated_net] != [(driver, "A")]:
            fail(f"gate {gate} also drives {[load for load in loads[gated_net] if load[0] != driver]}")
        gate_pins = instances[gate][1]
        row["tree_net"] = gate_pins.get("CLK", "-")
        root, why = tree_root(gate_pins.get("CLK"), instances, drivers, ports, TREE_CELL)
        if root != clock_port:
            fail(f"gate {gate} clock input is not on the ungated {clock_port} tree: {why or root}")
        enable = gate_pins.get("ENA")
        enable_drivers = drivers.get(enable, [])
        if enable is None or len(enable_drivers) != 1 or instances[enable_drivers[0][0]][0].startswith("TIE"):
            fail(f"gate {gate} enable {enable} is not driven by logic: {enable_drivers}")
        root, why = tree_root(gate_pins.get("SE"), instances, drivers, ports, BUFFER_OR_INVERTER)
        if root != scan_enable_port:
            fail(f"gate {gate} test input is not on {scan_enable_port}: {why or root}")
    return macros, rows, failures


def main():
    parser = argparse.ArgumentParser(description="each macro clock pin behind its own gate")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", type=int, default=11, help="macros expected")
    parser.add_argument("--clock", default="pipe_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()
    try:
        instances, ports = read_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"check_macro_gates: FAIL, {error}")
        return 1
    macros, rows, failures = check(instances, ports, args.clock, args.scan_enable)
    if len(macros) != args.macros:
        failures.append(f"{len(macros)} macros, {args.macros} expected")
    print(f"{'macro':<28} {'gate':<36} {'driver':<48} tree net")
    for row in rows:
        print(f"{row['macro']:<28} {row['gate']:<36} {row['driver']:<48} {row['tree_net']}")
    for text in failures:
        print(f"FAIL  {text}")
    if failures:
        print(f"check_macro_gates: FAIL, {len(failures)} problems in {args.netlist}")
        return 1
    print(f"check_macro_gates: PASS, {len(macros)} macro clock pins each behind a buffer and its own gate "
          f"on the ungated {args.clock} tree in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

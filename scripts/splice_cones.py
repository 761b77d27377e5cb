#!/usr/bin/env python3
# =============================================================================
# splice_cones.py  Registers' next-state logic taken from another synthesis
# =============================================================================
"""Writes the base netlist with the next-state logic of the named registers
replaced by that of the donor netlist, a synthesis of the changed RTL.

Registers and ports are matched by name. The donor's logic in front of each
register's D pin is copied under new names, up to flip-flops and ports, and
the base cells that only fed the old D pins are removed. Every other cell
and connection of the base is kept as it is. Exits 1 on a register found in
one netlist only, on a cone that reaches a macro, and on anything it cannot
read."""

import argparse
import re
import sys

FLOP_SUFFIX = re.compile(r"\$.*$")


def new_net(net):
    return PREFIX + re.sub(r"\W", "_", net)


PREFIX = "spliced_"


def fail(message):
    print(f"splice_cones: FAIL, {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Liberty pin directions
# -----------------------------------------------------------------------------
def read_cells(paths):
    """Output pins of each cell, and whether it is combinational"""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            name, body = cell.group(1), cell.group(2)
            outputs = set()
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                if re.search(r"direction\s*:\s*output", pin.group(2)):
                    outputs.add(pin.group(1))
            sequential = re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", body)
            cells[name] = (outputs, not sequential and bool(outputs))
    if not cells:
        fail("no cell in the Liberty files")
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "endmodule", "reg"}


class Netlist:
    def __init__(self, path, library):
        try:
            self.text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.path = path
        self.cells = {}
        self.order = []
        self.spans = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            if master not in library:
                fail(f"{path}: cell {name} is a {master}, which no Liberty file holds")
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.cells[name] = (master, pins)
            self.order.append(name)
            self.spans[name] = match.span()
        if not self.cells:
            fail(f"{path} holds no cell")
        self.library = library
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            outputs = library[master][0]
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif net:
                    self.loads.setdefault(net, []).append((name, pin))
        self.ports = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", self.text, re.M):
            for port in names.split(","):
                port = port.strip()
                if width:
                    high, low = (int(bound) for bound in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports.add(f"{port}[{bit}]")
                self.ports.add(port)

    def combinational(self, name):
        return self.library[self.cells[name][0]][1]

    def flops(self):
        """Register name without synthesis suffix, to instance name"""
        table = {}
        for name, (master, pins) in self.cells.items():
            if not self.combinational(name) and "D" in pins:
                register = FLOP_SUFFIX.sub("", name.lstrip("\\"))
                if register in table:
                    fail(f"{self.path}: two flip-flops named {register}")
                table[register] = name
        return table

    def readers(self, net):
        """Flip-flops whose next state reads a net, and ports that it reaches"""
        flops, ports, stack, seen = set(), set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.ports:
                ports.add(current)
            for name, pin in self.loads.get(current, []):
                master, pins = self.cells[name]
                if not self.combinational(name):
                    if pin == "D":
                        flops.add(FLOP_SUFFIX.sub("", name.lstrip("\\")))
                    continue
                outputs = self.library[master][0]
                stack.extend(other for out, other in pins.items() if out in outputs and other)
        return flops, ports

    def cone(self, net):
        """Combinational cells in front of a net, and the nets where it starts"""
        cells, leaves, stack, seen = [], set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None:
                if current not in self.ports:
                    fail(f"{self.path}: net {current} has no driver and is no port")
                leaves.add(current)
                continue
            name, _ = driver
            if not self.combinational(name):
                leaves.add(current)
                continue
            cells.append(name)
            master, pins = self.cells[name]
            outputs = self.library[master][0]
            stack.extend(other for pin, other in pins.items() if pin not in outputs and other)
        return cells, leaves


# -----------------------------------------------------------------------------
# Splice
# -----------------------------------------------------------------------------
def leaf_in_base(net, donor, base, base_flops, added):
    """The base net that carries what the donor's leaf net carries"""
    if net in added:
        return added[net]
    if net in donor.ports:
        if net not in base.ports:
            fail(f"port {net} of the donor is not a port of the base")
        return net
    name, pin = donor.drivers[net]
    master = donor.cells[name][0]
    register = FLOP_SUFFIX.sub("", name.lstrip("\\"))
    if "D" not in donor.cells[name][1]:
        fail(f"a cone reaches {name} ({master}), which is no flip-flop")
    if register not in base_flops:
        fail(f"a cone reads {register}, which the base lacks")
    base_name = base_flops[register]
    base_master, base_pins = base.cells[base_name]
    if pin not in base_pins:
        fail(f"{register} has a {pin} pin in the donor ({master}) and none in the base ({base_master})")
    if not base_pins.get(pin):
        fail(f"{register}/{pin} is not connected in the base")
    return base_pins[pin]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist whose other logic is kept")
    parser.add_argument("--donor", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--registers", required=True, help="register names, or NAME.* for a unit's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--prefix", default="spliced_", help="start of the new cell and net names")
    args = parser.parse_args()
    global PREFIX
    PREFIX = args.prefix

    library = read_cells(args.lib)
    base = Netlist(args.base, library)
    donor = Netlist(args.donor, library)
    base_flops = base.flops()
    donor_flops = donor.flops()

    pattern = re.compile("^" + re.escape(args.registers).replace(r"\*", ".*") + "$")
    chosen = set(register for register in donor_flops if pattern.match(register))
    base_chosen = set(register for register in base_flops if pattern.match(register))
    if not chosen:
        fail(f"no register of the donor matches {args.registers}")
    if base_chosen - chosen:
        fail(f"{args.registers} names registers of the base that the donor lacks: {sorted(base_chosen - chosen)[:6]}")

    # Registers that the base lacks are copied whole, and every register
    # whose next state reads one of them takes the donor's logic too.
    new_registers = sorted(chosen - base_chosen)
    added = {}
    for register in new_registers:
        name = donor_flops[register]
        master, pins = donor.cells[name]
        for pin, net in pins.items():
            if pin in library[master][0] and net:
                added[net] = new_net(net)
                flops, ports = donor.readers(net)
                if ports:
                    fail(f"{register} reaches the ports {sorted(ports)[:4]} without a register")
                chosen |= flops
    missing = sorted(register for register in chosen if register not in base_flops and register not in new_registers)
    if missing:
        fail(f"registers read the new ones but are missing in the base: {missing[:6]}")
    chosen = sorted(chosen)

    # Donor logic under new names
    copied = {}
    net_map = dict(added)
    for register in new_registers:
        name = donor_flops[register]
        copied[name] = name.lstrip("\\")
        for pin, net in donor.cells[name][1].items():
            if pin not in library[donor.cells[name][0]][0] and pin != "D" and net:
                if net not in donor.ports:
                    fail(f"{register}/{pin} is on {net}, which is no port")
                net_map[net] = net
    for register in chosen:
        cells, leaves = donor.cone(donor.cells[donor_flops[register]][1]["D"])
        for net in leaves:
            net_map[net] = leaf_in_base(net, donor, base, base_flops, added)
        for name in cells:
            copied[name] = PREFIX + name.lstrip("\\")
    for name in copied:
        for net in donor.cells[name][1].values():
            if net and net not in net_map:
                net_map[net] = new_net(net)
    new_nets = sorted({net for net in net_map.values() if net.startswith(PREFIX)})
    clashes = [net for net in new_nets if net in base.drivers or net in base.loads]
    clashes += [name for name in copied.values() if name in base.cells or "\\" + name in base.cells]
    if clashes:
        fail(f"new names already in the base: {clashes[:6]}")

    # Base D pins to the copied logic, old logic swept
    rewired = {}
    old_cells = set()
    for register in chosen:
        if register in new_registers:
            continue
        name = base_flops[register]
        master, pins = base.cells[name]
        cells, _ = base.cone(pins["D"])
        old_cells.update(cells)
        rewired[name] = net_map[donor.cells[donor_flops[register]][1]["D"]]
    loads = {net: set(cell for cell, _ in entries) for net, entries in base.loads.items()}
    for name, net in rewired.items():
        loads[base.cells[name][1]["D"]].discard(name)
    removed = set()
    changed = True
    while changed:
        changed = False
        for name in old_cells - removed:
            master, pins = base.cells[name]
            outputs = library[master][0]
            driven = [net for pin, net in pins.items() if pin in outputs and net]
            if all(not loads.get(net) and net not in base.ports for net in driven):
                removed.add(name)
                for pin, net in pins.items():
                    if pin not in outputs and net in loads:
                        loads[net].discard(name)
                changed = True

    # Netlist text
    pieces = []
    position = 0
    for name in base.order:
        start, end = base.spans[name]
        pieces.append(base.text[position:start])
        position = end
        if name in removed:
            continue
        if name in rewired:
            master, pins = base.cells[name]
            text = base.text[start:end]
            old = pins["D"]
            text, count = re.subn(r"\.D\(\s*" + re.escape(old) + r"\s*\)", f".D({rewired[name]})", text)
            if count != 1:
                fail(f"cannot rewrite the D pin of {name}")
            pieces.append(text)
        else:
            pieces.append(base.text[start:end])
    tail = base.text[position:]
    if "endmodule" not in tail:
        fail(f"{args.base} does not end its module after the last cell")
    for name in sorted(copied, key=lambda cell: copied[cell]):
        master, pins = donor.cells[name]
        connections = ", ".join(f".{pin}({net_map[net] if net else ''})" for pin, net in pins.items())
        instance = copied[name]
        instance = f"\\{instance} " if re.search(r"[^\w]", instance) else instance
        pieces.append(f"\n  {master} {instance} ({connections});")
    pieces.append(tail)
    text = "".join(pieces)
    declarations = "".join(f"  wire {net};\n" for net in new_nets)
    first = base.spans[base.order[0]][0]
    line_start = base.text.rfind("\n", 0, first) + 1
    header = (f"/* Generated by scripts/splice_cones.py: {args.base} with the next-state logic of "
              f"{len(chosen)} registers ({args.registers}) from {args.donor} */\n")
    text = header + text[:line_start] + declarations + text[line_start:]

    with open(args.out, "w") as target:
        target.write(text)
    summary = [f"base                 {args.base}",
               f"donor                {args.donor}",
               f"registers            {len(chosen)} ({args.registers})",
               f"registers added      {len(new_registers)} {' '.join(new_registers)}",
               f"cells copied         {len(copied)}",
               f"cells removed        {len(removed)}",
               f"nets added           {len(new_nets)}",
               f"cells in the result  {len(base.cells) - len(removed) + len(copied)}"]
    with open(args.summary, "w") as target:
        target.write("\n".join(summary) + "\n")
    print(f"splice_cones: {len(chosen)} registers, {len(copied)} cells copied, {len(removed)} removed, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()

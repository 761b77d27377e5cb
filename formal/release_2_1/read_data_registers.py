#!/usr/bin/env python3
# =============================================================================
# read_data_registers.py  Registers that load macro read data
# =============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

TARGET = "proof-macro-gates"

# Registers that take read data through logic alone, and for each register
# of the chain the registers that read it. A register that holds its value
# through an enable reads itself, which is not counted. These are the
# registers whose loads macro_gates.sv follows.
LOADERS = {
    "u_slice_*.read_data": "T0 to T7",
    "u_slice_*.mismatch":  "T0 to T7",
    "u_check.mask":        "M",
    "u_shadow.hit_3":      "S0 and S1",
    "u_shadow.action_3":   "S0 and S1",
}

READERS = {
    "u_slice_*.read_data":               ["u_inject_out.inj_data"],
    "u_slice_*.mismatch":                ["u_check.masked"],
    "u_check.mask":                      ["u_check.masked"],
    "u_check.masked":                    ["u_check.g_log[*].containers_logged", "u_check.g_log[*].entry_logged",
                                          "u_check.g_log[*].stage_logged", "u_check.log_count",
                                          "u_check.log_overflow", "u_check.g_stage[*].mismatches"],
    "u_check.g_log[*].containers_logged": ["u_bridge_pipe.ack_rdata"],
    "u_shadow.hit_3":                    ["u_shadow.hit_4"],
    "u_shadow.action_3":                 ["u_shadow.action_4"],
    "u_shadow.hit_4":                    ["u_shadow.shr_hit"],
    "u_shadow.action_4":                 ["u_shadow.shr_action"],
    "u_inject_out.inj_data":             [],
    "u_shadow.shr_hit":                  [],
    "u_shadow.shr_action":               [],
}

MACROS = {
    **{f"u_slice_{k}.u_sram.u_macro.rd_out": f"T{k}" for k in range(8)},
    "u_check.u_mask.u_macro.rd_out":  "M",
    "u_shadow.u_way0.u_macro.rd_out": "S0",
    "u_shadow.u_way1.u_macro.rd_out": "S1",
}


def fail(message):
    print(f"{TARGET}: FAIL, {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.readers = defaultdict(list)
        self.register_of = {}
        self.register_bits = defaultdict(list)
        self.wire_bits = {}

        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.readers[bit].append((name, port, index))

        # A register is named after the public wire that its flip-flop drives.
        # Where ports make aliases, the wire in the flip-flop's own scope wins.
        q_bits = {}
        for name, cell in self.cells.items():
            if cell["type"] == "$dff":
                for index, bit in enumerate(cell["connections"]["Q"]):
                    q_bits[bit] = (name, index)
        names = defaultdict(list)
        for wire, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            self.wire_bits[wire] = net["bits"]
            for bit in net["bits"]:
                if bit in q_bits:
                    names[bit].append(wire)
        for bit, wires in names.items():
            cell = q_bits[bit][0]
            scope = cell[len("$driver$"):].rsplit(".", 1)[0] + "." if cell.startswith("$driver$") else ""
            wire = sorted(wires, key=lambda name: (not name.startswith(scope), -name.count("."), len(name), name))[0]
            self.register_of[bit] = wire
            self.register_bits[wire].append(bit)
        self.q_bits = q_bits

    def registers(self, pattern):
        """Registers named by a pattern in which * stands for any text and
        brackets are literal, as in u_check.g_log[*].mask"""
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        return sorted(name for name in self.register_bits if expression.match(name))

    def fanout_registers(self, bits):
        """Registers reached from bits through logic; a clock gate latch is
        logic here, so a gated clock leads to the registers on it."""
        seen = set(bits)
        queue = list(bits)
        found = set()
        while queue:
            bit = queue.pop()
            for name, port, index in self.readers.get(bit, []):
                cell = self.cells[name]
                if cell["type"] == "$dff":
                    q = cell["connections"]["Q"]
                    targets = [q[index]] if port == "D" else q
                    found.update(self.register_of[target] for target in targets if target in self.register_of)
                    continue
                for out_port, out_bits in cell["connections"].items():
                    if cell["port_directions"].get(out_port) == "output":
                        for out in out_bits:
                            if isinstance(out, int) and out not in seen:
                                seen.add(out)
                                queue.append(out)
        return found


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON of the flattened pti_top")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    if "pti_top" not in design["modules"]:
        fail(f"no pti_top in {args.netlist}")
    netlist = Netlist(design["modules"]["pti_top"])

    # Registers fed by each macro's read data
    loaded = defaultdict(set)
    for wire, macro in MACROS.items():
        if wire not in netlist.wire_bits:
            fail(f"no read data wire {wire}")
        for register in netlist.fanout_registers(netlist.wire_bits[wire]):
            loaded[register].add(macro)

    named = {register for pattern in LOADERS for register in netlist.registers(pattern)}
    if set(loaded) != named:
        fail(f"registers that load read data differ from the list: unlisted {sorted(set(loaded) - named)}, "
             f"not loading {sorted(named - set(loaded))}")

    print(f"    {len(named)} registers load macro read data")
    for register in sorted(named, key=lambda name: (name.split(".")[-1], name)):
        macros = sorted(loaded[register], key=lambda macro: (macro[0], macro))
        print(f"        {register:<24} {', '.join(macros)}")

    # Readers of every register of the chains
    problems = []
    for pattern, expected in READERS.items():
        registers = netlist.registers(pattern)
        if not registers:
            problems.append(f"no register {pattern}")
            continue
        allowed = {reader for reader_pattern in expected for reader in netlist.registers(reader_pattern)}
        for register in registers:
            readers = netlist.fanout_registers(netlist.register_bits[register]) - {register}
            if readers - allowed:
                problems.append(f"{register} is read by {sorted(readers - allowed)[:4]}")
            if expected and not readers:
                problems.append(f"{register} has no reader")
    if problems:
        fail("; ".join(problems[:6]))
    print(f"    readers of {sum(len(netlist.registers(pattern)) for pattern in READERS)} registers as listed "
          f"in {len(READERS)} groups")


if __name__ == "__main__":
    main()

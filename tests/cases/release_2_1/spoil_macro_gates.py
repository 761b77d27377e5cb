#!/usr/bin/env python3
# =============================================================================
# spoil_macro_gates.py  Bypassed or shared macro gates in a netlist
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from check_macro_gates import connectivity, read_netlist  # noqa: E402


def driver_and_gate(instances, drivers, macro):
    clock_net = instances[macro][1]["clk"]
    driver = drivers[clock_net][0][0]
    gated_net = instances[driver][1]["A"]
    gate = drivers[gated_net][0][0]
    return driver, gated_net, gate


def reconnect(text, instance, old_net, new_net, pin="A"):
    """Moves one pin of an instance from old_net to new_net."""
    start = text.find(f" {instance} ")
    if start < 0:
        start = text.find(f" \\{instance} ")
    if start < 0:
        raise SystemExit(f"spoil_macro_gates: no instance {instance}")
    end = text.index(";", start)
    statement = text[start:end]
    pattern = re.compile(r"\." + pin + r"\(\s*\\?" + re.escape(old_net) + r"\s*\)")
    if len(pattern.findall(statement)) != 1:
        raise SystemExit(f"spoil_macro_gates: {instance} has no .{pin}({old_net})")
    return text[:start] + pattern.sub(f".{pin}({new_net})", statement) + text[end:]


def main():
    parser = argparse.ArgumentParser(description="spoils the macro clock gates of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bypass", metavar="MACRO", help="feed the macro's driver from its gate's clock net")
    parser.add_argument("--share", metavar="MACRO=OTHER", help="feed the macro's driver from OTHER's gate")
    parser.add_argument("--direct", metavar="MACRO", help="put the macro's clock pin on its gate's clock net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    instances, _ = read_netlist(args.netlist)
    drivers, _ = connectivity(instances)
    if args.bypass:
        driver, gated_net, gate = driver_and_gate(instances, drivers, args.bypass)
        text = reconnect(text, driver, gated_net, instances[gate][1]["CLK"])
    if args.share:
        macro, other = args.share.split("=")
        driver, gated_net, _ = driver_and_gate(instances, drivers, macro)
        _, other_net, _ = driver_and_gate(instances, drivers, other)
        text = reconnect(text, driver, gated_net, other_net)
    if args.direct:
        driver, gated_net, gate = driver_and_gate(instances, drivers, args.direct)
        text = reconnect(text, args.direct, instances[args.direct][1]["clk"], instances[gate][1]["CLK"], pin="clk")
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

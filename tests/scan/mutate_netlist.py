#!/usr/bin/env python3
# =============================================================================
# mutate_netlist.py  Faulty netlist copies for the negative checks
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


class MutationError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def instance_span(text, name):
    pattern = re.compile(r"^\s*\w+\s+(?:\\" + re.escape(name) + r"\s+|" + re.escape(name) + r"\s*)\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise MutationError(f"instance {name} found {len(matches)} times")
    start = matches[0].start()
    end = text.index(");", start) + 2
    return start, end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise MutationError(f"instance {name} has no pin {pin}")
    return match.group(1).strip()


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise MutationError(f"instance {name} pin {pin} matched {count} times")
    return text[:start] + block + text[end:]


def read_chain(path, chain):
    members = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and not line.startswith("#") and int(words[0]) == chain:
                members[int(words[1])] = plain(words[2])
    if not members:
        raise MutationError(f"chain {chain} is not in {path}")
    return members


# -----------------------------------------------------------------------------
# Mutations
# -----------------------------------------------------------------------------
def swap_scan_inputs(text, first, second):
    first_net = pin_net(text, f"scan_in_gate_{first}", "A")
    second_net = pin_net(text, f"scan_in_gate_{second}", "A")
    text = connect(text, f"scan_in_gate_{first}", "A", second_net)
    return connect(text, f"scan_in_gate_{second}", "A", first_net)


# The flip-flop at the position takes the scan input of the one before it,
# which then drives no scan input, so the chain is one flip-flop shorter.
def skip_link(text, chains, chain, position):
    members = read_chain(chains, chain)
    if position < 1 or position not in members:
        raise MutationError(f"chain {chain} has no position {position} with a predecessor")
    net = pin_net(text, members[position - 1], "SI")
    return connect(text, members[position], "SI", net)


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one fault")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--chains", help="chain list, for --skip-link")
    parser.add_argument("--swap-scan-in", nargs=2, type=int, metavar=("A", "B"))
    parser.add_argument("--skip-link", nargs=2, type=int, metavar=("CHAIN", "POSITION"))
    parser.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"))
    args = parser.parse_args()

    text = args.netlist.read_text()
    try:
        if args.swap_scan_in:
            text = swap_scan_inputs(text, *args.swap_scan_in)
            fault = "scan_in[{}] and scan_in[{}] swapped".format(*args.swap_scan_in)
        elif args.skip_link:
            if not args.chains:
                raise MutationError("--skip-link needs --chains")
            text = skip_link(text, args.chains, *args.skip_link)
            fault = "chain {} skips the flip-flop before position {}".format(*args.skip_link)
        elif args.tie:
            instance, pin, value = args.tie
            text = connect(text, instance, pin, value)
            fault = f"{instance} pin {pin} tied to {value}"
        else:
            raise MutationError("no mutation given")
    except (MutationError, OSError, ValueError) as error:
        print(f"mutate_netlist: {error}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"mutate_netlist: {args.out}: {fault}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

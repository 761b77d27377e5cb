#!/usr/bin/env python3
# =============================================================================
# eqcheck_prep.py  Netlist copy and job file for eqcheck
# =============================================================================
"""Copy a netlist without some output ports and write the eqcheck job.

The ports are turned into plain wires of the top module, so the logic that
drives them stays and nothing else changes. The reference is written without
the same ports by gatesyn ref --remove-port.
"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"eqcheck_prep: error: {message}", file=sys.stderr)
    sys.exit(1)


def remove_ports(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"{port} is not a port of {top}")
    kept = [name for name in names if name not in ports]
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]

    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        body, found = declaration.subn(rf"\1wire\2{port};", body, count=1)
        if not found:
            fail(f"no output declaration of {port} in {top}")
        # A second plain wire declaration of the same name would now clash
        duplicate = re.compile(rf"^\s*wire\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;\n", re.M)
        matches = list(duplicate.finditer(body))
        for match in reversed(matches[1:]):
            body = body[:match.start()] + body[match.end():]
    return text[:body_start] + body + text[body_end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True, help="netlist copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--job", type=Path, required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    text = args.netlist.read_text()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    # Several asynchronous clocks, so the pulse and crossing guard is off and
    # crossings are left to the clock-domain crossing check of sign-off.
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, args.boxes])}",
        f"  - {quoted([str(args.out), args.boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{k}: {v}" for k, v in constants.items()) + "}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    args.job.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

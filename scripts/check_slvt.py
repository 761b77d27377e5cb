#!/usr/bin/env python3
# =============================================================================
# check_slvt.py  SLVT share of the standard cells
# =============================================================================

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
# Taps, fillers and decaps carry no logic and would dilute the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_DECLARATIONS = ("input", "output", "inout", "wire", "assign", "supply0", "supply1")


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_def_masters(path):
    masters = []
    declared = None
    in_components = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    raise ParseError(f"{path}:{number}: COMPONENTS without a count")
                declared = int(words[1])
                in_components = True
            elif in_components and words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[0] == "-":
                if len(words) < 3:
                    raise ParseError(f"{path}:{number}: component without a master")
                masters.append(words[2])
            elif in_components and not words[0].startswith("+") and words[0] != ";":
                raise ParseError(f"{path}:{number}: unexpected line in COMPONENTS: {line.strip()[:60]}")
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if in_components:
        raise ParseError(f"{path}: COMPONENTS section never ends")
    if declared != len(masters):
        raise ParseError(f"{path}: COMPONENTS declares {declared} and lists {len(masters)}")
    return masters


def read_verilog_masters(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = re.findall(r"\bmodule\s+\w+.*?\bendmodule\b", text, re.S)
    if not modules:
        raise ParseError(f"{path}: no module ... endmodule")
    masters = []
    for module in modules:
        body = re.sub(r"^module\s+\w+\s*(#\s*\(.*?\)\s*)?\(.*?\)\s*;", "", module, count=1, flags=re.S)
        body = body[: body.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head in VERILOG_DECLARATIONS:
                continue
            match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\(", statement)
            if not match:
                raise ParseError(f"{path}: statement not understood: {statement[:60]}")
            masters.append(match.group(1))
    return masters


def read_masters(path):
    with open(path, errors="replace") as handle:
        start = handle.read(4096)
    if path.endswith(".def") or re.search(r"^\s*DESIGN\s", start, re.M):
        return read_def_masters(path)
    if path.endswith((".v", ".sv")) or re.search(r"\bmodule\b", start):
        return read_verilog_masters(path)
    raise ParseError(f"{path}: neither a DEF nor a Verilog netlist")


# -----------------------------------------------------------------------------
# Share
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Fail when SLVT cells exceed their share of the standard cells")
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        masters = read_masters(args.design)
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"check-slvt: FAIL, {error}")
        return 1

    flavours = Counter()
    other = Counter()
    physical = 0
    for master in masters:
        match = CELL.match(master)
        if not match:
            other[master] += 1
        elif PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            flavours[match.group(2)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"check-slvt: FAIL, no standard cells found in {args.design}")
        return 1

    share = 100.0 * flavours["SL"] / cells
    print(f"standard cells {cells}: SLVT {flavours['SL']}, LVT {flavours['L']}, RVT {flavours['R']}")
    print(f"not counted: {physical} taps, fillers and decaps, "
          + (", ".join(f"{count} {name}" for name, count in sorted(other.items())) or "no other instances"))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check-slvt: {verdict}, SLVT {share:.2f}% of {cells} cells (limit {args.limit:g}%) in {args.design}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

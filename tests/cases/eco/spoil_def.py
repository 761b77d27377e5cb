#!/usr/bin/env python3
# =============================================================================
# spoil_def.py  One-fault copies of a routed DEF
# =============================================================================

import argparse
import re
import sys

PLACEMENT = re.compile(r"(\+ (?:PLACED|FIXED|COVER) \( )(-?\d+) (-?\d+)( \))")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro:
                    sizes[macro] = (words[1], words[3])
    return sizes


# Same size, same threshold flavour, first by name
def twin_master(master, sizes):
    if master not in sizes:
        sys.exit(f"spoil_def: no LEF size for {master}")
    flavour = master.rsplit("_", 1)[-1]
    twins = sorted(name for name, size in sizes.items()
                   if size == sizes[master] and name != master and name.endswith("_" + flavour))
    if not twins:
        sys.exit(f"spoil_def: no other master of the size of {master}")
    return twins[0]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with one fault")
    parser.add_argument("--case", required=True, choices=("move", "master", "fill", "truncate"))
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs, for the master case")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.input) as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    sizes = lef_sizes(arguments.lef) if arguments.case == "master" else {}

    # Spare cells, as the release 1.1 change touches them
    done = None
    for index in range(start + 1, end):
        words = lines[index].split()
        if arguments.case == "move" and re.fullmatch(r"spare_\w+_sdfhx1", words[1]):
            match = PLACEMENT.search(lines[index])
            x = int(match.group(2))
            lines[index] = lines[index][:match.start(2)] + f"{x + 1} {match.group(3)}" + lines[index][match.end(3):]
            done = f"moved {words[1]} from x {x} to {x + 1}"
        elif arguments.case == "master" and re.fullmatch(r"spare_\w+_nand2x1", words[1]):
            twin = twin_master(words[2], sizes)
            lines[index] = lines[index].replace(f" {words[2]} ", f" {twin} ", 1)
            done = f"changed {words[1]} from {words[2]} to {twin}, both {' x '.join(sizes[twin])} um"
        elif arguments.case == "fill" and words[2].startswith("FILLER"):
            del lines[index]
            count = int(lines[start].split()[1])
            lines[start] = f"COMPONENTS {count - 1} ;\n"
            done = f"removed {words[1]} ({words[2]}), {count - 1} components declared"
        elif arguments.case == "truncate":
            lines = lines[:(start + end) // 2]
            done = f"cut after line {len(lines)}, inside COMPONENTS"
        if done:
            break

    if not done:
        sys.exit(f"spoil_def: no component fits the {arguments.case} case")
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"spoil_def: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

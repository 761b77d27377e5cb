#!/usr/bin/env python3
# =============================================================================
# insert_chain_spare.py  Chain list with spare flip-flops inserted
# =============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Insert spare flip-flops into a scan chain list")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--after", type=int, required=True, help="position that the spares follow")
    parser.add_argument("--spare", action="append", required=True, help="in chain order")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    inserted = False
    shift = len(arguments.spare)
    with open(arguments.chains) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("#") or len(words) != 3 or int(words[0]) != arguments.chain:
                lines.append(line)
                continue
            position = int(words[1])
            if position > arguments.after:
                position += shift
            lines.append(f"{words[0]} {position} {words[2]}\n")
            if position == arguments.after:
                for offset, spare in enumerate(arguments.spare, 1):
                    lines.append(f"{arguments.chain} {position + offset} {spare}\n")
                inserted = True

    if not inserted:
        sys.exit(f"insert_chain_spare: chain {arguments.chain} has no position {arguments.after}")
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"insert_chain_spare: {', '.join(arguments.spare)} after chain {arguments.chain} "
          f"position {arguments.after}, later positions moved by {shift}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# drop_abstract_pin.py  Copy of an abstract without one pin
# =============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()

    try:
        with open(options.source) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"drop_abstract_pin: cannot read {options.source}: {error.strerror}", file=sys.stderr)
        return 1

    # The PIN block from its opening line to its END line, nothing else
    start = [index for index, line in enumerate(lines) if line.split() == ["PIN", options.pin]]
    end = [index for index, line in enumerate(lines) if line.split() == ["END", options.pin]]
    if len(start) != 1 or len(end) != 1 or end[0] < start[0]:
        print(f"drop_abstract_pin: no single PIN {options.pin} block in {options.source}", file=sys.stderr)
        return 1
    kept = lines[:start[0]] + lines[end[0] + 1:]

    with open(options.target, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# cut_points.py  Listed differences never used as partition inputs
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path, help="eqy work folder")
    parser.add_argument("--differences", required=True, type=Path)
    parser.add_argument("--target", required=True, help="name printed with the verdict")
    args = parser.parse_args()

    def fail(message):
        print(f"{args.target}: FAIL, {message}")
        sys.exit(1)

    listed = set()
    for line in args.differences.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            listed.add(line.split()[0])
    if not listed:
        fail(f"{args.differences} lists no difference")
    listed_partitions = {"pti_top." + name.replace("[", ".").replace("]", "") for name in listed}

    # eqy cuts each partition at matched nets, which it names after one of
    # their ports. A listed key point differs between the designs, so a
    # partition cut there would be proved from two unequal values taken as one.
    files = sorted((args.work / "partitions").glob("*.il"))
    if not files:
        fail(f"no partitions in {args.work}")
    readers = []
    for path in files:
        partition = path.name[:-len(".il")]
        if partition in listed_partitions:
            continue
        inputs = {re.sub(r"\[\d+\]$", "", name)
                  for name in re.findall(r"wire (?:width \d+ )?input \d+ \\__pi_(\S+)", path.read_text())}
        for name in sorted(inputs & listed):
            readers.append(f"{partition} reads {name}")
    if readers:
        fail(f"{len(readers)} partitions are cut at a listed difference: {readers[:4]}")
    print(f"    {len(files) - len(listed_partitions)} other partitions take no listed key point as an input")


if __name__ == "__main__":
    main()

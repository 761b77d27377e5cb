#!/usr/bin/env python3
# =============================================================================
# check_table.py  Judge the bridge reset bench's step table
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

# Table line, value, window edge and table column of each target kind
TARGETS = {
    "row":      ("row",      r"\S+",                "the last-word address edge", "row_words_3_to_0", 35),
    "register": ("register", r"[0-9a-fA-FxXzZ]{8}", "the TESTS address edge",     "value",            8),
}
ANY_TABLE_LINE = re.compile(r"^(row|register)\s+\d")
END = re.compile(r"^end\s+steps\s+(\d+)\s+failed\s+(\d+)\s+bench_errors\s+(\d+)\s*$")
TIMEOUT_CODE = 124
OUTCOMES = ("old", "new", "spoiled", "other", "unread", "untimed", "unset")
PASSING = ("old", "new")
TOLERANCE_NS = 0.0015


class TableError(Exception):
    pass


def table_line(kind):
    prefix, words, _, _, _ = TARGETS[kind]
    return re.compile(
        rf"^{prefix}\s+(?P<step>\d+)\s+(?P<reset>-?\d+\.\d+)\s+(?P<window>in|out)\s+(?P<phase>\S+)\s+"
        rf"(?P<outcome>\S+)\s+(?P<words>{words})\s+(?P<result>pass|FAIL)\s*$")


def window_line(kind):
    edge = TARGETS[kind][2]
    return re.compile(rf"^window\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) ns from {edge}\s*$")


def read_offsets(path):
    kind = None
    offsets = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "sweep" and len(fields) == 4:
                first, last, stride = (int(field) for field in fields[1:])
                if stride <= 0 or last < first:
                    raise ValueError
                offsets.extend(range(first, last + 1, stride))
            elif fields[0] == "step" and len(fields) == 2:
                offsets.append(int(fields[1]))
            elif fields[0] in ("entry", "slice") and len(fields) == 2:
                int(fields[1], 0)
            elif fields[0] == "target" and kind is None and fields[1:] in (["row"], ["register", "TESTS"]):
                kind = fields[1]
            else:
                raise ValueError
        except ValueError:
            raise TableError(f"unparsed line {number} of {path}: {line.strip()}")
    if not offsets:
        raise TableError(f"no step in {path}")
    return kind or "row", [offset / 1000.0 for offset in offsets]


def read_log(path, kind, offsets):
    row_pattern = table_line(kind)
    window_pattern = window_line(kind)
    window = None
    end = None
    rows = []
    bench_errors = []
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("BENCH ERROR"):
            bench_errors.append(line)
        if match := window_pattern.match(line):
            window = (float(match[1]), float(match[2]))
        elif line.startswith("window"):
            raise TableError(f"unparsed window line for a {kind} target: {line.strip()}")
        elif match := END.match(line):
            end = tuple(int(value) for value in match.groups())
        elif ANY_TABLE_LINE.match(line):
            match = row_pattern.match(line)
            if not match or match["outcome"] not in OUTCOMES:
                raise TableError(f"unparsed table line for a {kind} target: {line.strip()}")
            rows.append(match.groupdict())
    if window is None:
        raise TableError("no window line, the bench did not start its table")
    if end is None:
        raise TableError(f"no end line after {len(rows)} of {len(offsets)} steps, the run did not finish")
    if len(rows) != len(offsets) or end[0] != len(offsets):
        raise TableError(f"{len(rows)} table rows and {end[0]} steps in the end line, {len(offsets)} in the step file")
    for index, (row, offset) in enumerate(zip(rows, offsets)):
        row["step"] = int(row["step"])
        row["reset"] = float(row["reset"])
        if row["step"] != index:
            raise TableError(f"row {index} is numbered {row['step']}")
        if row["outcome"] != "unset" and abs(row["reset"] - offset) > TOLERANCE_NS:
            raise TableError(f"step {index}: reset fell at {row['reset']:.3f} ns, the step file asks {offset:.3f} ns")
        row["reset"] = offset
        in_window = window[0] <= offset < window[1]
        if (row["window"] == "in") != in_window:
            raise TableError(f"step {index}: marked {row['window']}, the window {window} says otherwise")
        if (row["result"] == "pass") != (row["outcome"] in PASSING):
            raise TableError(f"step {index}: result {row['result']} for a {kind} that is {row['outcome']}")
    failed = sum(row["result"] == "FAIL" for row in rows)
    if failed != end[1]:
        raise TableError(f"the end line counts {end[1]} failed steps, the table {failed}")
    return window, rows, end[2], bench_errors


def measured_window(kind, rows):
    spoiled = [row["reset"] for row in rows if row["outcome"] == "spoiled"]
    if not spoiled:
        return f"no step spoiled the {kind}"
    first, last = min(spoiled), max(spoiled)
    before = [row["reset"] for row in rows if row["reset"] < first and row["outcome"] != "spoiled"]
    after = [row["reset"] for row in rows if row["reset"] > last and row["outcome"] != "spoiled"]
    text = f"spoiled from {first:.3f} to {last:.3f} ns"
    if before:
        text += f", intact at {max(before):.3f}"
    if after:
        text += f" and {min(after):.3f} ns" if before else f", intact at {min(after):.3f} ns"
    return text


def judge(args):
    kind, offsets = read_offsets(args.steps)
    if args.code == TIMEOUT_CODE:
        raise TableError("time-out")
    try:
        window, rows, bench_error_count, bench_errors = read_log(args.log, kind, offsets)
    except TableError as error:
        raise TableError(f"{error} (simulator exit {args.code})")
    if bench_error_count or bench_errors:
        raise TableError(f"{max(bench_error_count, len(bench_errors))} bench errors: "
                         + (bench_errors[0] if bench_errors else "see the log"))
    failed = [row for row in rows if row["result"] == "FAIL"]
    if (args.code == 0) != (not failed):
        raise TableError(f"simulator exit {args.code} with {len(failed)} failed steps")
    inside = [row for row in rows if row["window"] == "in"]
    outside = [row for row in rows if row["window"] == "out"]
    if not inside:
        raise TableError(f"no step falls in the window {window[0]:.3f} to {window[1]:.3f} ns")

    if args.expect == "pass":
        deviations = [row for row in rows if row["result"] == "FAIL"]
        verdict = f"{len(rows)} steps pass, {len(inside)} of them in the window"
    else:
        deviations = [row for row in inside if row["outcome"] != "spoiled"]
        deviations += [row for row in outside if row["result"] == "FAIL"]
        verdict = f"fault seen, {len(inside)} in-window steps spoiled, {len(outside)} outside pass"
    span = f"predicted {window[0]:.3f} to {window[1]:.3f} ns, {measured_window(kind, rows)}"
    return kind, deviations, verdict, span, rows


def write_table(path, kind, rows):
    _, _, _, column, width = TARGETS[kind]
    lines = [f"{'step':>4}  {'reset_ns':>8}  {'window':6}  {'pipe_ns':>7}  {'outcome':8}  {column:{width}}  result"]
    for row in rows:
        lines.append(f"{row['step']:>4}  {row['reset']:8.3f}  {row['window']:6}  {row['phase']:>7}  "
                     f"{row['outcome']:8}  {row['words']:{width}}  {row['result']}")
    Path(path).write_text("\n".join(lines) + "\n")


def elapsed(args):
    return "time unknown" if args.elapsed_ms is None else f"{args.elapsed_ms / 1000.0:.1f} s"


def main():
    parser = argparse.ArgumentParser(description="Judge the bridge reset step table")
    parser.add_argument("--log", required=True)
    parser.add_argument("--steps", required=True)
    parser.add_argument("--expect", required=True, choices=("pass", "window"))
    parser.add_argument("--code", required=True, type=int)
    parser.add_argument("--name", required=True)
    parser.add_argument("--elapsed-ms", type=int)
    parser.add_argument("--table")
    args = parser.parse_args()

    try:
        kind, deviations, verdict, span, rows = judge(args)
    except (TableError, OSError) as error:
        print(f"{args.name:34} FAIL  {error}  ({elapsed(args)}, log {args.log})")
        return 1
    if args.table:
        write_table(args.table, kind, rows)
    if deviations:
        print(f"{args.name:34} FAIL  {len(deviations)} steps deviate from the expectation '{args.expect}'; "
              f"{span}  ({elapsed(args)}, log {args.log})")
        for row in deviations[:12]:
            print(f"    step {row['step']:3}  reset {row['reset']:7.3f} ns  {row['window']:3}  "
                  f"{row['outcome']:8}  {row['words']}  {row['result']}")
        return 1
    print(f"{args.name:34} PASS  {verdict}; {span}  ({elapsed(args)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

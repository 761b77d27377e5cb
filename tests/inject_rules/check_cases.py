#!/usr/bin/env python3
# =============================================================================
# check_cases.py  Judge the injection rule cases of one run
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

CASE = re.compile(r"^case\s+(\S+)\s+(normal|fault)\s*$")
RESULT = re.compile(r"^result\s+(\S+)\s+(normal|fault)\s+(PASS|FAIL)\s+injections\s+(\d+)\s+misses\s+(\d+)\s*$")
MISS = re.compile(r"^miss\s+(\S+)\s+(.*\S)\s*$")
LOADED = re.compile(r"^loaded\s+(\d+) entries, (\d+) write errors\s*$")
END = re.compile(r"^end\s+cases\s+(\d+)\s+failed\s+(\d+)\s+bench_errors\s+(\d+)\s*$")
TIMEOUT_CODE = 124


class RunError(Exception):
    pass


def read_cases(path):
    cases = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields or fields[0] != "case":
            continue
        match = CASE.match(" ".join(fields))
        if not match:
            raise RunError(f"unparsed case line {number} of {path}: {line.strip()}")
        cases.append((match[1], match[2]))
    if not cases:
        raise RunError(f"no case in {path}")
    if len({name for name, _ in cases}) != len(cases):
        raise RunError(f"a case name repeats in {path}")
    return cases


def read_log(path, cases):
    loaded = None
    end = None
    results = []
    misses = {}
    bench_errors = []
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("BENCH ERROR"):
            bench_errors.append(line.strip())
        elif match := LOADED.match(line):
            loaded = (int(match[1]), int(match[2]))
        elif match := END.match(line):
            end = tuple(int(value) for value in match.groups())
        elif line.startswith("result"):
            match = RESULT.match(line)
            if not match:
                raise RunError(f"unparsed result line: {line.strip()}")
            results.append((match[1], match[2], match[3], int(match[4]), int(match[5])))
        elif line.startswith("miss"):
            match = MISS.match(line)
            if not match:
                raise RunError(f"unparsed miss line: {line.strip()}")
            misses.setdefault(match[1], []).append(match[2])
    if loaded is None:
        raise RunError("no loaded line, the bench did not load the trace entries")
    if end is None:
        raise RunError(f"no end line after {len(results)} of {len(cases)} cases, the run did not finish")
    if len(results) != len(cases) or end[0] != len(cases):
        raise RunError(f"{len(results)} result lines and {end[0]} cases in the end line, {len(cases)} in the case file")
    for (name, tag), result in zip(cases, results):
        if result[:2] != (name, tag):
            raise RunError(f"result {result[0]} {result[1]} where the case file has {name} {tag}")
        if (result[2] == "PASS") != (result[4] == 0):
            raise RunError(f"case {name}: {result[2]} with {result[4]} misses")
        if result[3] == 0:
            raise RunError(f"case {name}: no injection was checked")
    failed = sum(result[2] == "FAIL" for result in results)
    if failed != end[1]:
        raise RunError(f"the end line counts {end[1]} failed cases, the result lines {failed}")
    if loaded[1] != 0:
        raise RunError(f"{loaded[1]} trace writes ended ERROR")
    return results, misses, end[2], bench_errors


def judge(args):
    cases = read_cases(args.cases)
    if args.code == TIMEOUT_CODE:
        raise RunError("time-out")
    try:
        results, misses, bench_error_count, bench_errors = read_log(args.log, cases)
    except RunError as error:
        raise RunError(f"{error} (simulator exit {args.code})")
    if bench_error_count or bench_errors:
        raise RunError(f"{max(bench_error_count, len(bench_errors))} bench errors: "
                       + (bench_errors[0] if bench_errors else "see the log"))
    failed = [result for result in results if result[2] == "FAIL"]
    if (args.code == 0) != (not failed):
        raise RunError(f"simulator exit {args.code} with {len(failed)} failed cases")

    faults = [result for result in results if result[1] == "fault"]
    if args.expect == "pass":
        deviations = failed
        verdict = f"{len(results)} cases pass, {len(faults)} of them fault cases"
    else:
        deviations = [result for result in results if (result[2] == "FAIL") != (result[1] == "fault")]
        verdict = f"the {len(faults)} fault cases fail and the {len(results) - len(faults)} others pass"
    return deviations, verdict, results, misses


def elapsed(args):
    return "time unknown" if args.elapsed_ms is None else f"{args.elapsed_ms / 1000.0:.1f} s"


def main():
    parser = argparse.ArgumentParser(description="Judge the injection rule cases of one run")
    parser.add_argument("--log", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--expect", required=True, choices=("pass", "fault"))
    parser.add_argument("--code", required=True, type=int)
    parser.add_argument("--name", required=True)
    parser.add_argument("--elapsed-ms", type=int)
    args = parser.parse_args()

    try:
        deviations, verdict, results, misses = judge(args)
    except (RunError, OSError) as error:
        print(f"{args.name:40} FAIL  {error}  ({elapsed(args)}, log {args.log})")
        return 1
    if deviations:
        print(f"{args.name:40} FAIL  {len(deviations)} cases deviate from the expectation '{args.expect}'  "
              f"({elapsed(args)}, log {args.log})")
        for name, tag, result, injections, count in deviations:
            print(f"    {name} ({tag}) {result}, {count} misses in {injections} injections")
            for text in misses.get(name, [])[:4]:
                print(f"        {text}")
        return 1
    print(f"{args.name:40} PASS  {verdict}  ({elapsed(args)})")
    if args.expect == "fault":
        for name, tag, result, injections, count in results:
            if tag == "fault":
                print(f"    {name}: {(misses.get(name) or ['no miss line'])[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

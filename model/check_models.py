#!/usr/bin/env python3
# =============================================================================
# check_models.py  Build and run the Murphi models
# =============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
TIME_LIMIT_S = 300

# -----------------------------------------------------------------------------
# Runs and their expected outcome
# -----------------------------------------------------------------------------
# Each run is a name, a model, constant overrides and the expected result:
# None for a clean pass, or the text of the error that the run must report.
RUNS = [
    ("bridge",                "bridge.m",  {},                          None),
    ("bridge_no_abort",       "bridge.m",  {"ABORT_ON_DROP": "false"},
     'invariant "one access in flight" failed'),
    ("bridge_bare_reset",     "bridge.m",  {"READY_AFTER_LOW": "false"}, "deadlock"),

    ("capture_d2",            "capture.m", {"DEPTH": "2", "LIMIT": "12"}, None),
    ("capture_d3",            "capture.m", {"DEPTH": "3", "LIMIT": "13"}, None),
    ("capture_d4",            "capture.m", {"DEPTH": "4", "LIMIT": "14"}, None),
    ("capture_d2_limit15",    "capture.m", {"DEPTH": "2", "LIMIT": "15", "CHECK_BOUND": "false"}, None),
    ("capture_d4_limit15",    "capture.m", {"DEPTH": "4", "LIMIT": "15", "CHECK_BOUND": "false"}, None),
    ("capture_d4_limit15_bridge", "capture.m", {"DEPTH": "4", "LIMIT": "15"},
     'invariant "bridge wait bound" failed'),
    ("capture_d4_bound15",    "capture.m", {"DEPTH": "4", "LIMIT": "14", "BOUND": "15"}, None),
    ("capture_d4_bound14",    "capture.m", {"DEPTH": "4", "LIMIT": "14", "BOUND": "14"},
     'invariant "bridge wait bound" failed'),
    ("capture_d2_limit16",    "capture.m", {"DEPTH": "2", "LIMIT": "16", "CHECK_BOUND": "false"}, "capture dropped"),
    ("capture_d3_limit16",    "capture.m", {"DEPTH": "3", "LIMIT": "16", "CHECK_BOUND": "false"}, "capture dropped"),
    ("capture_d4_limit16",    "capture.m", {"DEPTH": "4", "LIMIT": "16", "CHECK_BOUND": "false"}, "capture dropped"),
    ("capture_d1_pacing24",   "capture.m", {"DEPTH": "1", "LIMIT": "11", "PACING": "24"},
     "capture dropped"),
]


def fail(message):
    print("FAIL", message)
    return False


def set_constants(text, overrides, name):
    for constant, value in overrides.items():
        pattern = re.compile(rf"^(\s*{constant}\s*:\s*)[^;]+;", re.MULTILINE)
        text, count = pattern.subn(rf"\g<1>{value};", text)
        if count != 1:
            raise SystemExit(f"{name}: constant {constant} found {count} times")
    return text


def run(name, model, overrides, expected, out_dir, threads):
    source = os.path.join(out_dir, name + ".m")
    with open(os.path.join(MODEL_DIR, model)) as handle:
        text = set_constants(handle.read(), overrides, name)
    with open(source, "w") as handle:
        handle.write(text)

    verifier = os.path.join(out_dir, name)
    log_path = verifier + ".log"
    steps = [
        ["rumur", "--colour", "off", "--threads", str(threads), "--output", verifier + ".c", source],
        ["cc", "-O2", "-mcx16", "-o", verifier, verifier + ".c", "-lpthread"],
    ]
    for step in steps:
        result = subprocess.run(step, capture_output=True, text=True)
        if result.returncode != 0:
            return fail(f"{name}: {step[0]} exited {result.returncode}\n{result.stderr}")

    start = time.monotonic()
    try:
        result = subprocess.run([verifier], capture_output=True, text=True,
                                timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return fail(f"{name}: no answer within {TIME_LIMIT_S} s, the model must be cut down")
    elapsed = time.monotonic() - start
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)

    states = re.search(r"(\d+) states, (\d+) rules fired", result.stdout)
    if not states:
        return fail(f"{name}: no state count in {log_path}")
    passed = result.returncode == 0 and "No error found." in result.stdout
    summary = f"{name:22s} {int(states.group(1)):>9d} states {elapsed:6.1f} s"

    if expected is None:
        if not passed:
            reason = re.search(r"error trace for the error:\s*\n\s*(.*)", result.stdout)
            return fail(f"{summary}  {reason.group(1) if reason else 'see ' + log_path}")
        print(f"PASS {summary}  no error")
        return True
    if passed:
        return fail(f"{summary}  expected '{expected}', found no error")
    if result.returncode != 1 or expected not in result.stdout:
        return fail(f"{summary}  expected '{expected}', see {log_path}")
    print(f"PASS {summary}  fails as expected: {expected}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/model")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} not found (Debian package rumur)")
            return 1
    os.makedirs(args.out, exist_ok=True)

    results = [run(name, model, overrides, expected, args.out, args.threads)
               for name, model, overrides, expected in RUNS
               if not args.only or name in args.only]
    if not results:
        print("FAIL no run selected")
        return 1
    print(f"{results.count(True)} of {len(results)} runs as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

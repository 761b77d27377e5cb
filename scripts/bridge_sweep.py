#!/usr/bin/env python3
# =============================================================================
# bridge_sweep.py  Bridge reset sweep of the locked testbench
# =============================================================================
"""Predicts and runs the testbench's reset and bridge runs over clock points.

predict writes the expected outcome of release 1.1 at every point, worked out
from the bench's trial offsets and the bridge's reset window. run simulates
every point on the RTL of each release, compares the results with that
prediction and writes the table. run exits 1 when a run crashes, cannot be
parsed or times out, when release 1.2 or 2.0 fails at a point, when release
1.1 differs from a definite prediction, or when the committed prediction is
not the one that this script gives.
"""

import argparse
import concurrent.futures
import math
import os
import re
import shlex
import subprocess
import sys
import time
from decimal import ROUND_HALF_UP, Decimal

# -----------------------------------------------------------------------------
# Points
# -----------------------------------------------------------------------------
# Whole ratios are multiples of the simulated pipe period (0.910, 0.834 and
# 1.250 ns), so that their fabric edges keep one phase to the pipe clock.
FAB_PERIODS = {
    "0.909": ["2.5", "2.7", "2.727", "2.73", "2.8", "3.0", "3.2", "3.64", "4.0", "4.2", "4.55"],
    "0.833": ["2.5", "2.502", "2.6", "2.8", "3.0", "3.336", "3.6", "3.8", "4.17"],
    "1.25": ["2.5", "3.125", "3.75", "3.9", "4.2", "4.5", "5.0", "5.6", "6.0", "6.25"],
}
PHASES = ["0.37", "0.111", "0.523", "0.777"]

TESTS = ("resets", "bridge")
RELEASES = ("1.1", "1.2", "2.0")
SIMULATORS = ("two-state", "four-state")

# Fabric reset trials of the resets run, in pipe cycles after the first
# address phase of a row write
TRIAL_CYCLES = (6, 12, 18, 24)

# Capture delays of the resets run's pipe model, and the pipe reset's length
# and settling time in fabric cycles
CAPTURE_LAST_EDGE = 120 + 11 * 10
INJECTION_SPACING = 16
PIPE_RESET_CYCLES = 64
RELEASE_WAIT_CYCLES = 4

RUN_TIMEOUT_SECONDS = 900

ROW_MESSAGE = re.compile(r"BENCH FAIL resets at [0-9.]+ ns: entry \d+ is neither the old nor the new vector "
                         r"after a reset during its load")
CAPTURE_MESSAGE = re.compile(r"BENCH FAIL resets at [0-9.]+ ns: no capture of an earlier vector came after "
                             r"the pipe reset")
WATCHDOG_MESSAGE = re.compile(r"BENCH FAIL \S+ at ([0-9.]+) ns: watchdog: run \S+ still going after (\d+) us")
FINISH_TIME = re.compile(r"\$finish at ([0-9.]+)(ns|us|ms)")


class SweepError(Exception):
    pass


# -----------------------------------------------------------------------------
# Simulated clocks
# -----------------------------------------------------------------------------
# The bench toggles each clock every half period. Both simulators round that
# delay to the 1 ps precision, half up, so 0.909 ns runs as 0.910 ns and
# 2.727 ns as 2.728 ns.
def picoseconds(text):
    return int((Decimal(text) * 1000).quantize(Decimal(1), rounding=ROUND_HALF_UP))


def simulated_period(text):
    return 2 * int((Decimal(text) * 500).quantize(Decimal(1), rounding=ROUND_HALF_UP))


def points():
    for pipe, fabs in FAB_PERIODS.items():
        for fab in fabs:
            for phase in PHASES:
                yield pipe, fab, phase


def point_name(point):
    return "p{}_f{}_ph{}".format(*point)


# -----------------------------------------------------------------------------
# Prediction
# -----------------------------------------------------------------------------
# The first address phase of a row write is driven at a falling fab_clk edge
# t0, and its last-word address phase is taken 3.5 fabric cycles later. A
# fabric reset that falls after that edge and before the next falling edge
# makes the master abandon the last data phase with the previous word still
# on the bus, while release 1.1 still raises the request. Trial N falls at the
# Nth falling pipe_clk edge after t0, (N - 1) pipe cycles plus d after it,
# where d is the time from t0 to the next falling pipe edge. The bench's
# history decides which fabric edge t0 is, so d can take every value that
# the phase of the two clocks reaches.
def trial_offsets(pipe_ps, fab_ps, phase_ps):
    step = math.gcd(pipe_ps, fab_ps)
    offsets = []
    for residue in range(phase_ps % step, pipe_ps, step):
        # A falling pipe edge at t0 itself counts as either the first or none,
        # depending on the order of events in that time step
        offsets += [0, pipe_ps] if residue == 0 else [pipe_ps - residue]
    return offsets


def classify_trial(cycles, offset, pipe_ps, fab_ps):
    fall = (cycles - 1) * pipe_ps + offset
    opens = 7 * fab_ps // 2
    closes = 4 * fab_ps
    if opens < fall < closes:
        return "hit", min(fall - opens, closes - fall)
    if fall in (opens, closes):
        return "edge", 0
    return "miss", min(abs(fall - opens), abs(fall - closes))


def predict_point(point):
    pipe, fab, phase = point
    pipe_ps = simulated_period(pipe)
    fab_ps = simulated_period(fab)
    phase_ps = picoseconds(phase)
    offsets = trial_offsets(pipe_ps, fab_ps, phase_ps)
    ratio = fab_ps / pipe_ps

    trials = {}
    for cycles in TRIAL_CYCLES:
        trials[cycles] = [classify_trial(cycles, offset, pipe_ps, fab_ps) for offset in offsets]

    def count(results, kind):
        return sum(1 for found, _ in results if found == kind)

    certain = [cycles for cycles, results in trials.items() if count(results, "hit") == len(results)]
    touched = [cycles for cycles, results in trials.items() if count(results, "miss") < len(results)]
    if certain:
        resets = "fail"
        margin = max(min(gap for _, gap in trials[cycles]) for cycles in certain)
    elif not touched:
        resets = "pass"
        margin = min(gap for results in trials.values() for _, gap in results)
    else:
        resets = "either"
        margin = None
    pass_chance = 1.0
    for results in trials.values():
        pass_chance *= 1.0 - count(results, "hit") / len(results)

    # The check that a capture of a vector injected before the pipe reset
    # comes after it needs the pipe model's longest capture delay to outlast
    # the reset and its settling time
    shortest_reach = (CAPTURE_LAST_EDGE - INJECTION_SPACING - 2) * pipe_ps
    longest_reach = (CAPTURE_LAST_EDGE + 3 + 8) * pipe_ps
    if shortest_reach > (PIPE_RESET_CYCLES + RELEASE_WAIT_CYCLES) * fab_ps:
        capture = "ok"
    elif longest_reach < (PIPE_RESET_CYCLES + RELEASE_WAIT_CYCLES - 1) * fab_ps:
        capture = "cap"
    else:
        capture = "cap?"

    summary = {}
    for cycles, results in trials.items():
        summary[cycles] = (count(results, "hit"), count(results, "edge"), len(results))
    return {
        "pipe_ps": pipe_ps,
        "fab_ps": fab_ps,
        "phase_ps": phase_ps,
        "ratio": ratio,
        "offsets": len(offsets),
        "trials": summary,
        "resets": resets,
        "fail_chance": 1.0 - pass_chance,
        "margin": margin,
        "capture": capture,
    }


def trial_text(prediction):
    fields = []
    for cycles, (hits, edges, count) in prediction["trials"].items():
        if hits or edges:
            text = "{} {}/{}".format(cycles, hits, count)
            if edges:
                text += " edge {}".format(edges)
            fields.append(text)
    return ", ".join(fields) if fields else "-"


def prediction_lines():
    lines = [
        "Clocks run at the simulated periods, each half period rounded to 1 ps.",
        "The window is the half fabric cycle after the last-word address edge, 3.5 to 4",
        "fabric cycles after the falling edge that drives the row's first address phase.",
        "The resets run's fabric trials fall 6, 12, 18 and 24 pipe cycles after that edge.",
        "",
        "Columns",
        "  ratio      simulated fab_clk period over simulated pipe_clk period",
        "  offsets    values that the delay from that edge to the next falling pipe edge",
        "             can take at this phase",
        "  trials     trial (pipe cycles), offsets that put it in the window / all, and",
        "             offsets that put it on an edge of the window, where the order of",
        "             events in one time step decides",
        "  resets     release 1.1 resets run: fail (a trial is in the window at every",
        "             offset), pass (none at any), either (the bench's history decides)",
        "  chance     chance of a spoiled row for offsets drawn evenly, trials apart",
        "  margin     ps inside the window (fail) or outside it (pass)",
        "  capture    the resets run's check that a capture follows the pipe reset:",
        "             ok, cap (cannot hold on any release), cap? (undecided)",
        "",
        "The bridge run is predicted to pass on release 1.1 at every point. Its resets",
        "fall while the bus is idle, or during the single TESTS write of the sweep,",
        "never during a row write. A reset in the window of that write stores the",
        "previous data phase's word, which is the write before it, and the bench",
        "accepts either that value or the new one.",
        "",
        "Releases 1.2 and 2.0 are predicted to pass both runs at every point, but for",
        "the capture check where it reads cap.",
        "",
    ]
    header = "{:6} {:6} {:6} {:6} {:7} {:<22} {:7} {:>6} {:>6} {:8} {:6}".format(
        "pipe", "fab", "phase", "ratio", "offsets", "trials", "resets", "chance", "margin", "capture", "bridge")
    lines += [header, "-" * len(header)]
    for point in points():
        prediction = predict_point(point)
        margin = "-" if prediction["margin"] is None else str(prediction["margin"])
        lines.append("{:6} {:6} {:6} {:6.3f} {:7d} {:<22} {:7} {:>6.3f} {:>6} {:8} {:6}".format(
            point[0], point[1], point[2], prediction["ratio"], prediction["offsets"], trial_text(prediction),
            prediction["resets"], prediction["fail_chance"], margin, prediction["capture"], "pass"))
    return lines


def banner(name, description):
    rule = "# " + "=" * 77
    return [rule, "# {}  {}".format(name, description), rule]


def git_commit():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SweepError("git rev-parse failed: " + result.stderr.strip())
    return result.stdout.strip()


def prediction_text(commit):
    lines = banner("bridge_sweep_prediction.txt", "Expected outcomes of the bridge reset sweep")
    lines += [
        "# Generated by scripts/bridge_sweep.py predict on commit {}, before any run".format(commit),
        "# of the sweep. Do not edit: make bridge-sweep fails when it differs.",
        "",
    ]
    return "\n".join(lines + prediction_lines()) + "\n"


def check_prediction(path):
    try:
        with open(path) as handle:
            committed = handle.read().splitlines()
    except OSError as error:
        raise SweepError("cannot read the prediction {}: {}".format(path, error))
    body = [line for line in committed if not line.startswith("#")]
    if body != [""] + prediction_lines():
        raise SweepError("{} is not the prediction that this script gives; run predict".format(path))


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def plusargs(test_args, point):
    pipe, fab, phase = point
    return "{} +fab_period_ns={} +fab_phase_ns={} +period_ns={}".format(test_args, fab, phase, pipe)


def build_command(args, simulator, release, test, point):
    random_start = test in args.random
    if simulator == "two-state":
        template = args.two_state_random if random_start else args.two_state
    else:
        template = args.four_state_random if random_start else args.four_state
    return template.format(binary=args.binary[release], rtl=args.rtl[release],
                           plusargs=plusargs(args.test_args[test], point))


def parse_log(text, code):
    bench = [line for line in text.splitlines() if line.startswith("BENCH ")]
    failures = [line for line in bench if line.startswith("BENCH FAIL")]
    passed = "BENCH PASS" in bench
    finish = FINISH_TIME.search(text)
    simulated = None
    if finish:
        scale = {"ns": 0.001, "us": 1.0, "ms": 1000.0}[finish.group(2)]
        simulated = float(finish.group(1)) * scale

    if passed and failures:
        return {"outcome": "ERROR", "detail": "log has both BENCH PASS and BENCH FAIL"}
    if passed:
        if code != 0:
            return {"outcome": "ERROR", "detail": "BENCH PASS with exit code {}".format(code)}
        return {"outcome": "pass", "detail": "", "simulated_us": simulated}
    if not failures:
        tail = [line for line in text.splitlines() if line.strip()][-3:]
        return {"outcome": "ERROR", "detail": "no BENCH line, exit code {}: {}".format(code, " | ".join(tail))}

    first = failures[0]
    rows = [line for line in failures if ROW_MESSAGE.search(line)]
    watchdog = next((WATCHDOG_MESSAGE.search(line) for line in failures if WATCHDOG_MESSAGE.search(line)), None)
    result = {"first": first, "rows": rows, "failures": failures, "simulated_us": simulated}
    if watchdog:
        result["outcome"] = "limit"
        result["detail"] = "stopped at {} ns on the {} us limit".format(watchdog.group(1), watchdog.group(2))
    elif ROW_MESSAGE.search(first):
        result["outcome"] = "row"
        result["detail"] = first
    elif CAPTURE_MESSAGE.search(first):
        result["outcome"] = "cap+row" if rows else "cap"
        result["detail"] = first
    else:
        result["outcome"] = "fail"
        result["detail"] = first
    return result


def run_one(job, log_path):
    command = job["command"]
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    start = time.monotonic()
    try:
        completed = subprocess.run(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", timeout=RUN_TIMEOUT_SECONDS)
        text, code = completed.stdout, completed.returncode
        timed_out = False
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        code, timed_out = None, True
    except OSError as error:
        text, code, timed_out = "cannot start: {}\n".format(error), None, False
    seconds = time.monotonic() - start
    with open(log_path, "w") as handle:
        handle.write("# " + command + "\n")
        handle.write(text)
    if timed_out:
        result = {"outcome": "ERROR", "detail": "no end after {} s of wall time".format(RUN_TIMEOUT_SECONDS)}
    elif code is None:
        result = {"outcome": "ERROR", "detail": text.strip()}
    else:
        result = parse_log(text, code)
    result.update(job)
    result["seconds"] = seconds
    result["log"] = log_path
    return result


def key_value(items, what):
    pairs = {}
    for item in items:
        if "=" not in item:
            raise SweepError("{} {} is not NAME=VALUE".format(what, item))
        name, value = item.split("=", 1)
        pairs[name] = value
    return pairs


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def judge(results, predictions):
    """Returns the unexpected runs, each with its reason."""
    unexpected = []
    for result in results:
        prediction = predictions[result["point"]]
        outcome = result["outcome"]
        if outcome == "ERROR":
            unexpected.append((result, "the run crashed or could not be read"))
            continue
        if result["release"] != "1.1":
            if outcome != "pass":
                unexpected.append((result, "release {} must pass".format(result["release"])))
            continue
        if result["test"] == "bridge":
            if outcome != "pass":
                unexpected.append((result, "release 1.1 bridge run predicted to pass"))
            continue
        if outcome in ("fail", "limit"):
            unexpected.append((result, "a failure other than a spoiled row or the capture check"))
            continue
        spoiled = bool(result.get("rows"))
        if prediction["resets"] == "fail" and not spoiled:
            unexpected.append((result, "predicted a spoiled row, none was logged"))
        elif prediction["resets"] == "pass" and spoiled:
            unexpected.append((result, "predicted no spoiled row, one was logged"))
        captured = outcome.startswith("cap")
        if prediction["capture"] == "ok" and captured:
            unexpected.append((result, "capture check predicted to hold"))
        elif prediction["capture"] == "cap" and not captured:
            unexpected.append((result, "capture check predicted to fail"))
    return unexpected


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def cell(result):
    return "-" if result is None else result["outcome"]


def table_text(commit, dirty, results, predictions, unexpected, wall_seconds, args):
    index = {(r["simulator"], r["release"], r["test"], r["point"]): r for r in results}
    lines = banner("bridge_sweep.txt", "Bridge reset sweep of the locked testbench")
    lines += [
        "# Generated by scripts/bridge_sweep.py run (make bridge-sweep) on commit {}.".format(commit),
    ]
    if dirty:
        lines.append("# The working tree differed from that commit in:")
        lines += ["#   " + line for line in dirty]
    lines += [
        "",
        "Every point runs the testbench's resets run and its bridge run on the RTL of",
        "each release, in the two-state and the four-state simulator. The bridge run",
        "starts from random register values, as the testbench make file's bridge runs",
        "do. The two-state runs go on past a failed check, as the four-state runs do.",
        "",
        "Outcomes",
        "  pass     BENCH PASS",
        "  row      first BENCH FAIL is a spoiled row (entry neither old nor new)",
        "  cap      first BENCH FAIL is the check that a capture follows the pipe reset",
        "  cap+row  as cap, with a spoiled row later in the run",
        "  fail     any other BENCH FAIL, listed below",
        "  limit    stopped on the testbench's time limit, listed below",
        "  ERROR    crashed, timed out or could not be read, listed below",
        "",
        "The resets and cap columns are the prediction for release 1.1, and time is",
        "the wall time of the point's six runs in seconds. Logs are kept under",
        "{}, one folder per simulator and release, each headed by".format(args.logs),
        "its command.",
        "",
    ]

    # Summary
    lines.append("Summary")
    for simulator in SIMULATORS:
        for release in RELEASES:
            for test in TESTS:
                counts = {}
                for r in results:
                    if (r["simulator"], r["release"], r["test"]) == (simulator, release, test):
                        counts[r["outcome"]] = counts.get(r["outcome"], 0) + 1
                text = ", ".join("{} {}".format(counts[k], k) for k in sorted(counts))
                lines.append("  {:10} release {} {:6}  {}".format(simulator, release, test, text))
    lines.append("")
    matched = mismatched = 0
    undecided = {True: 0, False: 0}
    for simulator in SIMULATORS:
        for point, prediction in predictions.items():
            result = index.get((simulator, "1.1", "resets", point))
            if result is None or result["outcome"] == "ERROR":
                continue
            spoiled = bool(result.get("rows"))
            if prediction["resets"] == "either":
                undecided[spoiled] += 1
            elif (prediction["resets"] == "fail") == spoiled:
                matched += 1
            else:
                mismatched += 1
    lines += [
        "  Release 1.1 spoiled rows against the prediction: {} as predicted, {} not,".format(matched, mismatched),
        "  and where the prediction leaves it open {} spoiled and {} not.".format(undecided[True], undecided[False]),
        "  Unexpected runs: {}. Wall time of the sweep: {:.0f} s on {} jobs.".format(
            len(unexpected), wall_seconds, args.jobs),
        "",
    ]

    # Table of points
    for simulator in SIMULATORS:
        lines.append("Results, {} simulator".format(simulator))
        header = "{:6} {:6} {:6} {:6} {:7} {:5} | {:8} {:6} | {:8} {:6} | {:8} {:6} | {:>6}".format(
            "pipe", "fab", "phase", "ratio", "resets", "cap", "1.1", "bridge", "1.2", "bridge", "2.0", "bridge",
            "time")
        lines += [header, "-" * len(header)]
        for point, prediction in predictions.items():
            row = [index.get((simulator, release, test, point)) for release in RELEASES for test in TESTS]
            seconds = sum(r["seconds"] for r in row if r)
            cells = [cell(r) for r in row]
            lines.append("{:6} {:6} {:6} {:6.3f} {:7} {:5} | {:8} {:6} | {:8} {:6} | {:8} {:6} | {:6.1f}".format(
                point[0], point[1], point[2], prediction["ratio"], prediction["resets"], prediction["capture"],
                *cells, seconds))
        lines.append("")

    # Longest simulated time against the limits
    lines.append("Longest simulated time of a passing or failing run (two-state report)")
    for test, limit in (("resets", 120), ("bridge", 200)):
        timed = [r for r in results if r["test"] == test and r.get("simulated_us") is not None]
        if timed:
            longest = max(timed, key=lambda r: r["simulated_us"])
            lines.append("  {:6} {:6.0f} us of the {} us limit, release {} at {}".format(
                test, longest["simulated_us"], limit, longest["release"], point_name(longest["point"])))
        else:
            lines.append("  {:6} no simulated time reported".format(test))
    limits = [r for r in results if r["outcome"] == "limit"]
    lines.append("  Runs stopped on the time limit: {}".format(len(limits)))
    for r in limits:
        lines.append("    {} {} {} {}: {}".format(r["simulator"], r["release"], r["test"], point_name(r["point"]),
                                              r["detail"]))
    lines.append("")

    # Every kind of failure, by release and run
    lines.append("BENCH FAIL messages, times and edges left out")
    messages = {}
    for r in results:
        for line in r.get("failures", []):
            text = re.sub(r" at [0-9.]+ ns(, edge \d+)?", "", line)
            text = re.sub(r": \d+ errors$", ": N errors", text)
            key = (r["release"], r["test"], text)
            messages[key] = messages.get(key, 0) + 1
    if not messages:
        lines.append("  none")
    for (release, test, text), number in sorted(messages.items()):
        lines.append("  {} {:6} {:4d}  {}".format(release, test, number, text))
    lines.append("")

    # Unexpected runs, by kind and then in full
    lines.append("Unexpected runs by kind")
    kinds = {}
    for result, reason in unexpected:
        message = re.sub(r" at [0-9.]+ ns", "", result.get("first") or result.get("detail") or "BENCH PASS")
        kinds.setdefault((result["release"], result["test"], result["outcome"], reason, message), []).append(result)
    if not kinds:
        lines.append("  none")
    for (release, test, outcome, reason, message), group in sorted(kinds.items()):
        ratios = [predictions[r["point"]]["ratio"] for r in group]
        passing = [predictions[r["point"]]["ratio"] for r in results
                   if (r["release"], r["test"], r["outcome"]) == (release, test, "pass")]
        lines.append("  release {} {}, {} ({}): {} runs at ratios {:.3f} to {:.3f}".format(
            release, test, outcome, reason, len(group), min(ratios), max(ratios)))
        if passing and outcome != "pass":
            lines.append("    passing runs of the same release and test reach ratio {:.3f}".format(max(passing)))
        lines.append("    " + message)
    lines += ["", "Unexpected runs"]
    if not unexpected:
        lines.append("  none")
    for result, reason in unexpected:
        lines.append("  {} release {} {} {}: {} ({})".format(result["simulator"], result["release"], result["test"],
                                                          point_name(result["point"]), result["outcome"], reason))
        lines.append("    " + result["case"])
        if result["outcome"] == "ERROR":
            lines.append("    " + result["detail"])
        else:
            lines.append("    " + result.get("first", "BENCH PASS"))
    return "\n".join(lines) + "\n"


def dirty_files():
    paths = ["rtl", "tb", "sim", "tests/cases", "scripts/bridge_sweep.py", "mk/bridge_sweep.mk", "mk/sim.mk",
             "tools/sim_rtl.mk", "tools/bridge_sweep_sim.mk"]
    result = subprocess.run(["git", "status", "--porcelain", "--"] + paths, capture_output=True, text=True)
    if result.returncode != 0:
        raise SweepError("git status failed: " + result.stderr.strip())
    return [line for line in result.stdout.splitlines() if line.strip()]


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
def command_predict(args):
    text = prediction_text(git_commit())
    with open(args.out, "w") as handle:
        handle.write(text)
    print("bridge_sweep: prediction of {} points written to {}".format(len(list(points())), args.out))
    return 0


def command_run(args):
    check_prediction(args.prediction)
    args.binary = key_value(args.binary, "--binary")
    args.rtl = key_value(args.rtl, "--rtl")
    args.test_args = key_value(args.test, "--test")
    for release in RELEASES:
        if release not in args.rtl or release not in args.binary:
            raise SweepError("no RTL list or two-state binary for release " + release)
        if not os.path.isfile(args.binary[release]):
            raise SweepError("no two-state binary " + args.binary[release])
    for test in TESTS:
        if test not in args.test_args:
            raise SweepError("no plusargs for the {} run".format(test))

    selected = re.compile(args.points)
    predictions = {point: predict_point(point) for point in points() if selected.search(point_name(point))}
    if not predictions:
        raise SweepError("no point matches " + args.points)
    commit = git_commit()
    dirty = dirty_files()
    jobs = []
    for simulator in SIMULATORS:
        for point in predictions:
            for release in RELEASES:
                for test in TESTS:
                    job = {"simulator": simulator, "release": release, "test": test, "point": point}
                    job["command"] = build_command(args, simulator, release, test, point)
                    job["case"] = job["command"]
                    if simulator == "four-state":
                        job["case"] = "four-state run of {} with {}{}".format(
                            args.rtl[release], plusargs(args.test_args[test], point),
                            ", random start" if test in args.random else "")
                    log = os.path.join(args.logs, simulator, "release_" + release,
                                       "{}_{}.log".format(point_name(point), test))
                    jobs.append((job, log))

    start = time.monotonic()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, job, log) for job, log in jobs]
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            results.append(future.result())
            if done % 100 == 0 or done == len(futures):
                print("bridge_sweep: {} of {} runs done, {:.0f} s".format(done, len(futures),
                                                                         time.monotonic() - start))
    wall_seconds = time.monotonic() - start

    order = {job["command"]: number for number, (job, _) in enumerate(jobs)}
    results.sort(key=lambda r: order[r["command"]])
    unexpected = judge(results, predictions)
    with open(args.out, "w") as handle:
        handle.write(table_text(commit, dirty, results, predictions, unexpected, wall_seconds, args))

    errors = sum(1 for r in results if r["outcome"] == "ERROR")
    print("bridge_sweep: {} runs in {:.0f} s, {} unexpected, {} crashed or unread; table {}".format(
        len(results), wall_seconds, len(unexpected), errors, args.out))
    return 1 if unexpected else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    predict = commands.add_parser("predict", help="write the expected outcomes")
    predict.add_argument("--out", required=True)

    run = commands.add_parser("run", help="simulate every point and write the table")
    run.add_argument("--prediction", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--logs", required=True)
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--points", default="", help="regular expression on the point names, such as p0.909_f2.727")
    run.add_argument("--rtl", action="append", default=[], help="RELEASE=FILE_LIST")
    run.add_argument("--binary", action="append", default=[], help="RELEASE=TWO_STATE_BINARY")
    run.add_argument("--test", action="append", default=[], help="TEST=PLUSARGS")
    run.add_argument("--random", action="append", default=[], help="a test that starts from random values")
    run.add_argument("--two-state", required=True, help="command with {binary} and {plusargs}")
    run.add_argument("--two-state-random", required=True)
    run.add_argument("--four-state", required=True, help="command with {rtl} and {plusargs}")
    run.add_argument("--four-state-random", required=True)

    args = parser.parse_args()
    try:
        if args.command == "predict":
            return command_predict(args)
        return command_run(args)
    except SweepError as error:
        print("bridge_sweep: FAIL, {}".format(error), file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

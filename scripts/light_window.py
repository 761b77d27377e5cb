#!/usr/bin/env python3
# =============================================================================
# light_window.py  Light-load window against the workload run
# =============================================================================
"""check: compares the end of arming that the probe printed in a workload
run with the from_ns of a light-load sign-off configuration, and exits 1
when they differ, when the run or the probe's cross-checks fail, or when a
line or key that the comparison needs is missing. report: prints power_mw
from a sign-off report, and exits 1 when it holds none."""

import argparse
import json
import re
import shlex
import sys
import tomllib
from pathlib import Path

LIGHT = re.compile(r"^LIGHT (\S+) (.*)$")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
STREAM_START_FIGURE = "stream_start_ns"


class CannotCheck(Exception):
    pass


# -----------------------------------------------------------------------------
# Simulation log
# -----------------------------------------------------------------------------
def read_log(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CannotCheck(f"cannot read {path}: {error}")

    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        raise CannotCheck(f"the workload run failed: {failures[0]}")
    closing = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not closing or closing[-1] != "BENCH PASS":
        raise CannotCheck(f"the workload run in {path} does not end with BENCH PASS")

    probe = {}
    figures = {}
    for line in lines:
        match = LIGHT.match(line)
        if match:
            probe[match.group(1)] = match.group(2).split()
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    return probe, figures


def probe_value(probe, key, position=0):
    try:
        return float(probe[key][position])
    except (KeyError, IndexError, ValueError):
        raise CannotCheck(f"the probe printed no {key}: is sim/probes/arming_end_probe.sv in the build?")


# -----------------------------------------------------------------------------
# Sign-off configuration and commands
# -----------------------------------------------------------------------------
def read_window(path):
    try:
        power = tomllib.loads(path.read_text()).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotCheck(f"cannot read {path}: {error}")
    from_ns = power.get("from_ns")
    to_ns = power.get("to_ns")
    if isinstance(from_ns, bool) or not isinstance(from_ns, (int, float)):
        raise CannotCheck(f"{path}: [power] from_ns is {from_ns!r}, not a number")
    if to_ns != STREAM_START_FIGURE:
        raise CannotCheck(f"{path}: [power] to_ns is {to_ns!r}, not '{STREAM_START_FIGURE}'")
    return float(from_ns)


def signoff_plusargs(path):
    try:
        words = shlex.split(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotCheck(f"cannot read {path}: {error}")
    return [word for word in words if word.startswith("+") and not word.startswith("+so_")]


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def check(arguments):
    try:
        probe, figures = read_log(arguments.log)
        arming_end = probe_value(probe, "arming_end_ns")
        stream_start = probe_value(probe, "stream_start_ns")
        lead_seen = probe_value(probe, "first_announcement_edges", 0)
        lead_expected = probe_value(probe, "first_announcement_edges", 2)
        window = probe_value(probe, "window_ns")
        injections = int(probe_value(probe, "window_ns", 2))
        lookups = int(probe_value(probe, "window_ns", 4))
        committed = read_window(arguments.config)

        failures = []
        if lead_seen != lead_expected:
            failures.append(f"the first lone announcement came {lead_seen:.0f} rising edges after the end of "
                            f"arming, not {lead_expected:.0f}, so the probe found another edge than the bench")
        if STREAM_START_FIGURE not in figures:
            failures.append(f"the run printed no FIGURE {STREAM_START_FIGURE}")
        elif f"{stream_start:.1f}" != figures[STREAM_START_FIGURE]:
            failures.append(f"the probe saw the stream start at {stream_start:.3f} ns, the bench printed "
                            f"{figures[STREAM_START_FIGURE]}")

        ours = shlex.split(arguments.plusargs)
        for command in arguments.signoff_command:
            theirs = signoff_plusargs(command)
            if sorted(theirs) != sorted(ours):
                failures.append(f"sign-off ran the workload with {' '.join(theirs)} ({command}), "
                                f"this run with {' '.join(ours)}")
    except CannotCheck as error:
        print(f"light_window: FAIL, cannot check: {error}")
        return 1

    print(f"light_window: run {arguments.log} ({arguments.plusargs})")
    print(f"light_window: arming ends at {arming_end:.3f} ns, the stream starts at {stream_start:.3f} ns")
    print(f"light_window: window {window:.3f} ns with {injections} injections and {lookups} lookups")
    for command in arguments.signoff_command:
        print(f"light_window: plusargs equal those of {command}")
    if not arguments.signoff_command:
        print("light_window: plusargs not compared, no sign-off power run was found")

    if f"{arming_end:.3f}" != f"{committed:.3f}":
        failures.append(f"{arguments.config} has from_ns = {committed:.3f}, the run gives {arming_end:.3f}")
    for failure in failures:
        print(f"light_window: FAIL {failure}")
    if failures:
        return 1
    print(f"light_window: PASS, from_ns = {committed:.3f} in {arguments.config} is the end of arming")
    return 0


# -----------------------------------------------------------------------------
# Sign-off figure
# -----------------------------------------------------------------------------
def report(arguments):
    try:
        content = json.loads(arguments.report.read_text())
    except (OSError, ValueError) as error:
        print(f"light_window: FAIL, cannot read {arguments.report}: {error}")
        return 1
    figures = content.get("figures") if isinstance(content, dict) else None
    figures = figures if isinstance(figures, dict) else {}
    values = {}
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        value = figures.get(name)
        if isinstance(value, (int, float)) and not isinstance(value, bool):
            values[name] = value
    if "power_mw" not in values:
        print(f"light_window: FAIL, no power_mw figure in {arguments.report} (verdict {content.get('verdict')})")
        return 1
    details = ", ".join(f"{name} {value:.3f}" for name, value in values.items() if name != "power_mw")
    print(f"light_window: power_mw {values['power_mw']:.3f} over the window of {arguments.config} ({details}), "
          f"from {arguments.report}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    compare = commands.add_parser("check")
    compare.add_argument("--log", type=Path, required=True, help="workload run with the probe")
    compare.add_argument("--config", type=Path, required=True, help="light-load sign-off configuration")
    compare.add_argument("--plusargs", required=True, help="plusargs of the run, as one string")
    compare.add_argument("--signoff-command", type=Path, action="append", default=[],
                         help="command file of a sign-off power run, whose plusargs must match")

    figure = commands.add_parser("report")
    figure.add_argument("--report", type=Path, required=True, help="report.json of a sign-off run")
    figure.add_argument("--config", type=Path, required=True, help="configuration of that run")

    arguments = parser.parse_args()
    return check(arguments) if arguments.command == "check" else report(arguments)


if __name__ == "__main__":
    sys.exit(main())

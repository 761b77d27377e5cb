#!/usr/bin/env python3
# =============================================================================
# run_capture_gates.py  Capture clock gate proof of release 4.0
# =============================================================================

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = ROOT / "formal" / "release_4_0"
SBY_TEMPLATE = HERE / "capture_gates.sby"
TASKS = ["prove", "covers"]

REFERENCE_LIST = "rtl/release_2_1/files.f"
RELEASE_LIST = "rtl/release_4_0/files.f"
REFERENCE_UNIT = "rtl/release_2_1/pti_capture_in.sv"
RELEASE_UNIT = "rtl/release_4_0/pti_capture_in.sv"
GATE_WRAPPER = "rtl/pti_clock_gate.sv"

TARGET = "proof-capture-gates-4.0"


def fail(message):
    print(f"{TARGET}: FAIL, {message}")
    sys.exit(1)


def shown(path):
    return os.path.relpath(path, Path.cwd())


def changed_lines(old_text, new_text):
    old_lines = old_text.splitlines()
    new_lines = new_text.splitlines()
    if len(old_lines) != len(new_lines):
        return None
    return [index for index, (old, new) in enumerate(zip(old_lines, new_lines)) if old != new]


def run_process(command, folder, log_name, timeout):
    """Runs one tool in its own process group; returns the exit code, or
    None on a time-out."""
    with open(folder / log_name, "w") as log:
        process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None
        finally:
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
def check_file_lists(release_list):
    """The releases differ in the capture unit alone, so the unit proof
    stands for the block."""
    reference = (ROOT / REFERENCE_LIST).read_text().split()
    release = (ROOT / release_list).read_text().split()
    expected = [RELEASE_UNIT if line == REFERENCE_UNIT else line for line in reference]
    if release != expected:
        fail(f"{release_list} is not {REFERENCE_LIST} with {REFERENCE_UNIT} replaced by {RELEASE_UNIT}")


def prepare(folder, release_unit):
    """Run folder with release 2.1's unit renamed and the file list."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    text = (ROOT / REFERENCE_UNIT).read_text()
    renamed = re.sub(r"^module pti_capture_in #\($", "module pti_capture_in_2_1 #(", text, flags=re.MULTILINE)
    if len(changed_lines(text, renamed) or []) != 1:
        fail(f"the module line of {REFERENCE_UNIT} was not found once")
    (folder / "pti_capture_in_2_1.sv").write_text(renamed)

    sources = [ROOT / GATE_WRAPPER, folder / "pti_capture_in_2_1.sv", release_unit]
    (folder / "files.f").write_text("".join(f"{path}\n" for path in sources))
    (folder / "capture_gates.sby").write_text(SBY_TEMPLATE.read_text().replace("@ROOT@", str(ROOT)))


# -----------------------------------------------------------------------------
# Proof tasks
# -----------------------------------------------------------------------------
def run_task(task, folder, timeout):
    # Each task runs in a folder of its own, with its own copy of the
    # configuration: the tasks of one configuration share its status
    # database, which two tasks at a time can leave unreadable.
    task_root = folder / task
    shutil.rmtree(task_root, ignore_errors=True)
    task_root.mkdir(parents=True)
    for name in ("capture_gates.sby", "files.f"):
        shutil.copy(folder / name, task_root / name)
    start = time.monotonic()
    code = run_process(["sby", "-f", "-j", "1", "capture_gates.sby", task], task_root, f"sby_{task}.log", timeout)
    seconds = time.monotonic() - start
    task_folder = task_root / f"capture_gates_{task}"
    result = {"task": task, "seconds": seconds, "failed": [], "folder": task_folder}
    if code is None:
        return {**result, "status": "TIMEOUT", "detail": f"stopped after {timeout} s"}

    status_file = task_folder / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
    log = (task_folder / "logfile.txt").read_text() if (task_folder / "logfile.txt").is_file() else ""
    design = task_folder / "model" / "design.il"
    design = design.read_text() if design.is_file() else ""
    asserts = len(re.findall(r'parameter \\FLAVOR "assert"', design))
    covers = len(re.findall(r'parameter \\FLAVOR "cover"', design))

    if status == "PASS" and task == "covers":
        reached = set(re.findall(r"Reached cover statement in step \d+ at capture_gates: (\S+)", log))
        steps = [int(step) for step in re.findall(r"Reached cover statement in step (\d+)", log)]
        if covers == 0 or len(reached) != covers:
            return {**result, "status": "ERROR", "detail": f"{len(reached)} of {covers} covers reached"}
        return {**result, "status": "PASS",
                "detail": f"{covers} of {covers} covers reached within {max(steps) + 1} steps"}

    if status == "PASS":
        frames = [int(frame) for frame in re.findall(r"Proved output \d+ in frame (\d+)", log)]
        if "engine_0 (abc pdr) returned PASS" not in log or asserts == 0 or len(frames) != asserts:
            return {**result, "status": "ERROR",
                    "detail": f"PASS without a PDR proof of every assertion ({len(frames)} of {asserts})"}
        return {**result, "status": "PASS",
                "detail": f"{asserts} of {asserts} assertions proved by PDR, deepest frame {max(frames)}"}

    if status == "FAIL" and task == "prove":
        failed = sorted(set(re.findall(r"Assert failed in capture_gates: (\S+)", log)))
        steps = re.findall(r"Checking assertions in step (\d+)", log)
        if not failed or not steps or not list(task_folder.glob("engine_*/trace*.vcd")):
            return {**result, "status": "ERROR", "detail": "FAIL without a counterexample trace"}
        return {**result, "status": "FAIL", "failed": failed,
                "detail": f"counterexample of {int(steps[-1]) + 1} steps, {len(failed)} assertions failed"}

    return {**result, "status": status if status != "PASS" else "ERROR",
            "detail": f"see {shown(task_root / f'sby_{task}.log')}"}


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
def prove(args):
    check_file_lists(args.files)
    out = Path(args.out).resolve()
    prepare(out, ROOT / RELEASE_UNIT)

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda task: run_task(task, out, args.timeout), TASKS))
    wall = time.monotonic() - start

    for result in results:
        print(f"    {result['task']:<8} {result['status']:<7} {result['seconds']:6.1f} s  {result['detail']}")
        for label in result["failed"]:
            print(f"        failed {label}, trace in {shown(result['folder'])}")
    bad = [result["task"] for result in results if result["status"] != "PASS"]
    if bad:
        fail(f"{', '.join(bad)} not proved, {wall:.0f} s")
    print(f"{TARGET}: PASS, the enable and gated clock of each of the nine capture gates equal "
          f"release 2.1's capture gate, proved unbounded on {args.files}, covers reached, {wall:.0f} s")


def negative(args):
    global TARGET
    TARGET = "proof-capture-gates-4.0-negative"
    out = Path(args.out).resolve()
    original = ROOT / RELEASE_UNIT
    result = subprocess.run(["sed", "-f", args.fault, str(original)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(result.stderr.strip())
    changed = changed_lines(original.read_text(), result.stdout)
    if changed is None or len(changed) != 1:
        fail(f"{args.fault} does not change exactly one line of {RELEASE_UNIT}")

    prepare(out, out / "fault" / original.name)
    (out / "fault").mkdir()
    (out / "fault" / original.name).write_text(result.stdout)
    outcome = run_task("prove", out, args.timeout)
    print(f"    {RELEASE_UNIT}: {result.stdout.splitlines()[changed[0]].strip()}")
    print(f"    prove    {outcome['status']:<7} {outcome['seconds']:6.1f} s  {outcome['detail']}")
    for label in outcome["failed"]:
        print(f"        failed {label}")

    expected = re.compile(re.escape(args.expect).replace(r"\*", r"[^.]*") + "$")
    shown_labels = [label for label in outcome["failed"] if expected.match(label)]
    others = [label for label in outcome["failed"] if not label.startswith(args.gate + ".")]
    if outcome["status"] != "FAIL" or not shown_labels:
        fail(f"the planted fault did not fail {args.expect}")
    if others:
        fail(f"the planted fault also failed {others}, outside {args.gate}")
    print(f"{TARGET}: PASS, the planted fault fails {', '.join(shown_labels)} alone among the gates")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["prove", "negative"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--files", default=RELEASE_LIST, help="file list of release 4.0, from the root")
    parser.add_argument("--fault", help="sed script for the release 4.0 unit")
    parser.add_argument("--gate", help="the one gate that the fault may fail, as g_gate[N]")
    parser.add_argument("--expect", help="assertion that must fail, * for one level")
    parser.add_argument("--jobs", type=int, default=2, help="solver processes at a time")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one task")
    args = parser.parse_args()

    for tool in ("sby", "yosys", "yosys-abc", "yosys-smtbmc", "z3"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if args.command == "negative" and not (args.fault and args.gate and args.expect):
        parser.error("negative needs --fault, --gate and --expect")
    prove(args) if args.command == "prove" else negative(args)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# run_gates.py  Macro clock gate proofs of release 2.1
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
HERE = ROOT / "formal" / "release_2_1"
RTL_LIST = "rtl/release_2_1/files.f"
SBY_TEMPLATE = HERE / "macro_gates.sby"
TASKS = ["gates", "loads", "covers"]

# Sources of the structure check besides the file list
MODELS = ["sim/models/ICGx1_ASAP7_75t_L.sv", "formal/release_2_1/fakeram_gated.sv"]

TARGET = "proof-macro-gates"


def fail(message):
    print(f"{TARGET}: FAIL, {message}")
    sys.exit(1)


def shown(path):
    return os.path.relpath(path, Path.cwd())


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
def write_file_list(folder, file_list, replaced=None):
    """The file list with absolute paths, one file taken from elsewhere."""
    lines = []
    found = False
    for line in (ROOT / file_list).read_text().split():
        if replaced and line == replaced[0]:
            lines.append(str(replaced[1]))
            found = True
        else:
            lines.append(str(ROOT / line))
    if replaced and not found:
        raise ValueError(f"{file_list} does not list {replaced[0]}")
    path = folder / "files.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def run_process(command, folder, log_name, timeout):
    """Runs one tool in its own process group; returns exit code or None on
    a time-out."""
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
            # The solvers may outlive their parent by a moment
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass


# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
def run_readers(folder, files, timeout):
    """Registers that load read data and their readers, from the netlist."""
    folder.mkdir(parents=True, exist_ok=True)
    sources = " ".join(str(ROOT / model) for model in MODELS)
    script = folder / "readers.ys"
    script.write_text(f"read_slang --top pti_top -f {files} {sources}\n"
                      "hierarchy -check -top pti_top\nproc\nflatten\nmemory_map\nopt_clean\n"
                      "write_json pti_top.json\n")
    start = time.monotonic()
    code = run_process(["yosys", "-q", "-l", "yosys.log", "readers.ys"], folder, "yosys.out", timeout)
    if code != 0:
        return {"status": "ERROR", "detail": f"netlist not written, see {shown(folder / 'yosys.log')}",
                "seconds": time.monotonic() - start, "lines": []}
    result = subprocess.run([sys.executable, str(HERE / "read_data_registers.py"), "pti_top.json"],
                            cwd=folder, capture_output=True, text=True)
    (folder / "readers.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    seconds = time.monotonic() - start
    if result.returncode == 0:
        return {"status": "PASS", "detail": lines[-1].strip(), "seconds": seconds, "lines": lines}
    failures = [line for line in lines if "FAIL" in line]
    if not failures:
        return {"status": "ERROR", "detail": (result.stderr.strip().splitlines() or ["no verdict"])[-1],
                "seconds": seconds, "lines": lines}
    return {"status": "FAIL", "detail": failures[-1].split("FAIL, ", 1)[-1], "seconds": seconds,
            "lines": lines}


# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------
def run_task(task, folder, files, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    config = SBY_TEMPLATE.read_text().replace("@ROOT@", str(ROOT)).replace("@FILES@", str(files))
    (folder / "macro_gates.sby").write_text(config)
    start = time.monotonic()
    code = run_process(["sby", "-f", "-j", "1", "macro_gates.sby", task], folder, f"sby_{task}.log", timeout)
    seconds = time.monotonic() - start
    result = {"task": task, "seconds": seconds, "failed": [], "folder": folder / f"macro_gates_{task}"}
    if code is None:
        return {**result, "status": "TIMEOUT", "detail": f"stopped after {timeout} s"}

    task_folder = result["folder"]
    status_file = task_folder / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
    log = (task_folder / "logfile.txt").read_text() if (task_folder / "logfile.txt").is_file() else ""
    design = task_folder / "model" / "design.il"
    design = design.read_text() if design.is_file() else ""
    asserts = len(re.findall(r'parameter \\FLAVOR "assert"', design))
    covers = re.findall(r'cell \$check \\(\S+)\n(?:    .*\n)*?    parameter \\FLAVOR "cover"', design)

    if status == "PASS" and task == "covers":
        reached = set(re.findall(r"Reached cover statement in step \d+ at macro_gates: (\S+)", log))
        if not covers or reached != set(covers):
            return {**result, "status": "ERROR",
                    "detail": f"{len(reached)} of {len(covers)} covers reached, {sorted(set(covers) - reached)}"}
        steps = [int(step) for step in re.findall(r"Reached cover statement in step (\d+)", log)]
        return {**result, "status": "PASS", "detail": f"{len(covers)} of {len(covers)} covers reached "
                                                       f"within {max(steps) + 1} cycles"}

    if status == "PASS":
        proved = len(re.findall(r"engine_0: Proved output \d+ in frame \d+", log))
        frames = [int(frame) for frame in re.findall(r"Proved output \d+ in frame (\d+)", log)]
        if "engine_0 (abc pdr) returned PASS" not in log or asserts == 0 or proved != asserts:
            return {**result, "status": "ERROR",
                    "detail": f"PASS without a PDR proof of every assertion ({proved} of {asserts})"}
        return {**result, "status": "PASS",
                "detail": f"{proved} of {asserts} assertions proved by PDR, deepest frame {max(frames)}"}

    if status == "FAIL":
        failed = sorted(set(re.findall(r"Assert failed in macro_gates: (\S+)", log)))
        steps = re.findall(r"Checking assertions in step (\d+)", log)
        if not failed or not steps or not list(task_folder.glob("engine_*/trace*.vcd")):
            return {**result, "status": "ERROR", "detail": "FAIL without a counterexample trace"}
        return {**result, "status": "FAIL", "failed": failed,
                "detail": f"counterexample of {plural(int(steps[-1]) + 1, 'cycle')}, "
                          f"{plural(len(failed), 'assertion')} failed"}

    return {**result, "status": status, "detail": f"see {shown(folder / f'sby_{task}.log')}"}


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
def prove(args):
    out = Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    files = write_file_list(out, args.files)

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        readers = pool.submit(run_readers, out / "readers", files, args.timeout)
        tasks = [pool.submit(run_task, task, out / task, files, args.timeout) for task in TASKS]
        structure = readers.result()
        results = [task.result() for task in tasks]
    wall = time.monotonic() - start

    for line in structure["lines"][:-1]:
        print(line)
    print(f"    {'readers':<8} {structure['status']:<7} {structure['seconds']:6.1f} s  {structure['detail']}")
    for result in results:
        print(f"    {result['task']:<8} {result['status']:<7} {result['seconds']:6.1f} s  {result['detail']}")
        for label in result["failed"]:
            print(f"        failed {label}, trace in {shown(result['folder'] / 'engine_0')}")

    bad = [name for name, status in [("readers", structure["status"])]
           + [(result["task"], result["status"]) for result in results] if status != "PASS"]
    if bad:
        fail(f"{', '.join(bad)} not proved, {wall:.0f} s")
    print(f"{TARGET}: PASS, gate enables and read data loads proved unbounded on {args.files}, "
          f"structure checked, covers reached, {wall:.0f} s")


def read_faults(path):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ["readers"] + TASKS:
            raise ValueError(f"{path}:{number}: expected case, check, expected failure and changed file")
        faults.append({"name": fields[0], "check": fields[1], "expect": fields[2], "file": fields[3],
                       "script": Path(path).parent / f"{fields[0]}.sed"})
    if not faults:
        raise ValueError(f"{path} lists no case")
    return faults


def run_fault(fault, out, args):
    folder = out / fault["name"]
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    original = ROOT / fault["file"]
    copy = folder / original.name
    result = subprocess.run(["sed", "-f", str(fault["script"]), str(original)], capture_output=True, text=True)
    if result.returncode != 0:
        return fault, {"status": "ERROR", "detail": result.stderr.strip(), "seconds": 0.0, "failed": []}
    copy.write_text(result.stdout)
    old_lines = original.read_text().splitlines()
    new_lines = result.stdout.splitlines()
    changed = [index for index, (old, new) in enumerate(zip(old_lines, new_lines)) if old != new]
    if len(old_lines) != len(new_lines) or len(changed) != 1:
        return fault, {"status": "ERROR", "detail": f"{fault['script'].name} changes {len(changed)} lines, "
                                                    "not exactly one", "seconds": 0.0, "failed": []}
    try:
        files = write_file_list(folder, args.files, (fault["file"], copy))
    except ValueError as error:
        return fault, {"status": "ERROR", "detail": str(error), "seconds": 0.0, "failed": []}

    if fault["check"] == "readers":
        outcome = run_readers(folder / "readers", files, args.timeout)
        outcome["failed"] = []
    else:
        outcome = run_task(fault["check"], folder, files, args.timeout)
    outcome["change"] = new_lines[changed[0]].strip()
    return fault, outcome


def negative(args):
    global TARGET
    TARGET = "proof-macro-gates-negative"
    out = Path(args.out).resolve()
    try:
        faults = read_faults(args.faults)
    except (ValueError, OSError) as error:
        fail(str(error))
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda fault: run_fault(fault, out, args), faults))
    wall = time.monotonic() - start

    missed = []
    for fault, outcome in outcomes:
        if fault["check"] == "readers":
            expected = outcome["status"] == "FAIL" and fault["expect"] in outcome["detail"]
        else:
            pattern = re.compile(re.escape(fault["expect"]).replace(r"\*", r"[^.]*") + "$")
            expected = outcome["status"] == "FAIL" and any(pattern.match(label) for label in outcome["failed"])
        verdict = "caught" if expected else "MISSED"
        print(f"    {fault['name']:<24} {fault['check']:<8} {verdict:<7} {outcome['seconds']:6.1f} s  "
              f"{outcome['status']}, {outcome['detail']}")
        if "change" in outcome:
            print(f"        {fault['file']}: {outcome['change']}")
        for label in outcome["failed"]:
            print(f"        failed {label}")
        if not expected:
            missed.append(fault["name"])

    if missed:
        fail(f"{len(missed)} of {len(faults)} planted faults not shown in the expected property: "
             f"{', '.join(missed)}")
    print(f"{TARGET}: PASS, {len(faults)} of {len(faults)} planted faults fail in the expected property, "
          f"{wall:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["prove", "negative"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--files", default=RTL_LIST, help="file list of the design, from the root")
    parser.add_argument("--faults", help="list of planted faults")
    parser.add_argument("--jobs", type=int, default=3, help="solver processes at a time")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one proof")
    args = parser.parse_args()

    for tool in ("sby", "yosys", "yosys-abc", "yosys-smtbmc", "z3"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if args.command == "negative" and not args.faults:
        parser.error("negative needs --faults")
    prove(args) if args.command == "prove" else negative(args)


if __name__ == "__main__":
    main()

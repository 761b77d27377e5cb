#!/usr/bin/env python3
# =============================================================================
# run_mutants.py  Apply mutants and run their miter proofs
# =============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Unit templates, their miters and the module each one takes as the mutant
UNITS = {
    "shadow":  ("formal/shadow.sby", "formal/shadow_miter.sv", "pti_shadow"),
    "fabric":  ("formal/fabric.sby", "formal/fabric_miter.sv", "pti_ahb_slave"),
    "check":   ("formal/check.sby", "formal/check_miter.sv", "pti_trace_slice"),
    "payload": ("formal/payload.sby", "formal/payload_miter.sv", None),
}

# Macro read data, free in each cycle and equal in both copies, which a
# counterexample shows beside the inputs
READ_DATA = {
    "shadow":  ["u_reference.way_rdata_0", "u_reference.way_rdata_1"],
    "fabric":  [],
    "check":   ["u_reference_slice.rdata", "u_reference_check.mask_rdata"],
    "payload": ["g_copy[0].u_shadow.way_rdata_0", "g_copy[0].u_shadow.way_rdata_1"],
}


# -----------------------------------------------------------------------------
# Run list
# -----------------------------------------------------------------------------
def read_runs(path):
    """Returns the runs and the RTL file list that they name, if any."""
    runs = []
    file_list = None
    units = dict(UNITS)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == "files":
            if len(fields) != 2 or file_list is not None or runs:
                sys.exit(f"{path}:{number}: one files line, ahead of the runs, with one file list")
            file_list = ROOT / fields[1]
            if not file_list.is_file():
                sys.exit(f"{path}:{number}: no file list {fields[1]}")
            continue
        if fields[0] == "template":
            if len(fields) != 4 or runs or fields[1] not in UNITS or units[fields[1]] != UNITS[fields[1]]:
                sys.exit(f"{path}:{number}: one template line for each unit, ahead of the runs, "
                         f"with the unit, its SymbiYosys file and its miter")
            unit, template, miter = fields[1:]
            if not (ROOT / template).is_file() or not (ROOT / miter).is_file():
                sys.exit(f"{path}:{number}: no file {template} or {miter}")
            if not re.search(rf"^@ROOT@/{re.escape(miter)}$", (ROOT / template).read_text(), re.MULTILINE):
                sys.exit(f"{path}:{number}: {template} does not read {miter}")
            units[unit] = (template, miter, UNITS[unit][2])
            continue
        if len(fields) != 6:
            sys.exit(f"{path}:{number}: expected 6 columns, found {len(fields)}")
        name, diff, unit, task, parameters, expect = fields
        if unit not in units:
            sys.exit(f"{path}:{number}: unknown unit {unit}")
        if task not in ("prove", "ports"):
            sys.exit(f"{path}:{number}: unknown task {task}")
        if expect not in ("equal", "differ"):
            sys.exit(f"{path}:{number}: unknown expectation {expect}")
        if units[unit][2] is None and diff != "-":
            sys.exit(f"{path}:{number}: unit {unit} takes no mutant")
        if units[unit][2] is not None and diff == "-":
            sys.exit(f"{path}:{number}: unit {unit} needs a mutant")

        # The reader ignores a parameter that the miter lacks, so check here
        miter = (ROOT / units[unit][1]).read_text()
        given = ["INVARIANTS"] + [value.split("=")[0] for value in parameters.split(",") if value != "-"]
        for parameter in given:
            if not re.search(rf"^\s*parameter\s+[^=]*\b{parameter}\s*=", miter, re.MULTILINE):
                sys.exit(f"{path}:{number}: {units[unit][1]} has no parameter {parameter}")
        runs.append({
            "name": name,
            "template": units[unit][0],
            "diff": None if diff == "-" else path.parent / diff,
            "unit": unit,
            "task": task,
            "parameters": [] if parameters == "-" else parameters.split(","),
            "expect": expect,
        })
    return runs, file_list


def read_file_list(path):
    """Maps each file name of an RTL file list to its path."""
    sources = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith(("+", "-")) or not line.endswith(".sv"):
            sys.exit(f"{path}:{number}: only SystemVerilog files are read, not {line}")
        name = Path(line).name
        if name in sources:
            sys.exit(f"{path}:{number}: {name} is listed twice")
        sources[name] = line
    return sources


def read_template(template, sources):
    """The unit's template, with its RTL files taken from the file list.

    Every RTL file of the template must be in the list, so a miter never
    mixes the list's units with release files of the same name.
    """
    text = (ROOT / template).read_text()
    if sources is None:
        return text

    def listed(match):
        name = match.group(1)
        if name not in sources:
            raise ValueError(f"{template}: {name} is not in the file list")
        return f"@ROOT@/{sources[name]}"
    return re.sub(r"@ROOT@/rtl/(\S+\.sv)$", listed, text, flags=re.MULTILINE)


# -----------------------------------------------------------------------------
# Mutant
# -----------------------------------------------------------------------------
def apply_diff(diff_path):
    """Returns the RTL file named by the diff and its patched text.

    Each hunk must match the file exactly once, context included, so a diff
    that no longer fits the RTL stops the run instead of landing elsewhere.
    """
    lines = diff_path.read_text().splitlines()
    target = None
    hunks = []
    for line in lines:
        if line.startswith("+++ "):
            target = line[4:].split("\t")[0]
            target = target[2:] if target.startswith("b/") else target
        elif line.startswith("@@"):
            hunks.append(([], []))
        elif hunks and line[:1] in (" ", "-", "+"):
            old, new = hunks[-1]
            if line[0] in (" ", "-"):
                old.append(line[1:])
            if line[0] in (" ", "+"):
                new.append(line[1:])
    if target is None or not hunks:
        raise ValueError(f"{diff_path}: no file or no hunk")

    text = (ROOT / target).read_text()
    for old, new in hunks:
        old_text = "\n".join(old) + "\n"
        new_text = "\n".join(new) + "\n"
        if text.count(old_text) != 1:
            raise ValueError(f"{diff_path}: hunk does not match {target} exactly once")
        text = text.replace(old_text, new_text)
    return target, text


def write_mutant(run, folder, config):
    target, text = apply_diff(run["diff"])
    module = UNITS[run["unit"]][2]
    reference = re.findall(rf"^@ROOT@/(\S*\b{module}\.sv)$", config, re.MULTILINE)
    if reference != [target]:
        raise ValueError(f"{run['diff']}: mutates {target}, but the reference copy of "
                         f"{module} is {', '.join(reference) or 'missing'}")
    declaration = re.compile(rf"^module {module}\b", re.MULTILINE)
    if len(declaration.findall(text)) != 1:
        raise ValueError(f"{target}: module {module} not declared exactly once")
    text = declaration.sub(f"module {module}_mutant", text)
    (folder / f"{module}_mutant.sv").write_text(text)


# -----------------------------------------------------------------------------
# Counterexample
# -----------------------------------------------------------------------------
def read_vcd(path, names):
    codes = {}
    values = {name: {} for name in names}
    scope = []
    step = 0
    for line in path.read_text().splitlines():
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "$scope":
            scope.append(parts[2].replace("<", "[").replace(">", "]"))
        elif parts[0] == "$upscope":
            scope.pop()
        elif parts[0] == "$var":
            name = ".".join(scope[1:] + [parts[4]])
            if name in names:
                codes.setdefault(parts[3], []).append(name)
        elif parts[0].startswith("#"):
            step = int(parts[0][1:]) // 10
        elif parts[0][0] == "b" and parts[1] in codes:
            for name in codes[parts[1]]:
                values[name][step] = parts[0][1:]
        elif parts[0][0] in "01xz" and parts[0][1:] in codes:
            for name in codes[parts[0][1:]]:
                values[name][step] = parts[0][0]
    return values


def trace_table(task_folder, unit):
    """Inputs and macro read data of the miter by cycle, from the VCD."""
    design = (task_folder / "model" / "design.il").read_text()
    inputs = re.findall(r"^\s*wire (?:width \d+ )?input \d+ \\(\S+)$", design, re.MULTILINE)
    names = sorted(name for name in inputs if name != "clk") + READ_DATA[unit]
    vcd = next(task_folder.glob("engine_*/trace.vcd"))
    values = read_vcd(vcd, set(names))
    missing = [name for name in names if not values[name]]
    if missing:
        raise ValueError(f"{vcd}: no values for {', '.join(missing)}")
    steps = max(max(values[name]) for name in names) + 1

    # Every value in cycle 0, then only the values that change
    lines = []
    previous = {}
    for step in range(steps):
        lines.append(f"cycle {step}")
        for name in names:
            bits = values[name].get(step, previous.get(name, "0"))
            if step == 0 or bits != previous[name]:
                number = int(bits.replace("x", "0").replace("z", "0"), 2)
                lines.append(f"    {name:<{max(map(len, names))}}  {len(bits)}'h{number:x}")
            previous[name] = bits
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------
def shown(path):
    return os.path.relpath(path, Path.cwd())


def run_sby(run, folder, config, task, timeout):
    """Runs one task of the unit's template; returns status and detail."""
    sby_file = folder / f"{run['unit']}.sby"
    sby_file.write_text(config)
    with open(folder / f"sby_{task}.log", "w") as log:
        process = subprocess.Popen(["sby", "-j", "1", "-f", sby_file.name, task],
                                   cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return "TIMEOUT", f"stopped after {timeout} s"
        finally:
            # The solvers may outlive sby by a moment
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

    task_folder = folder / f"{run['unit']}_{task}"
    status_file = task_folder / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    logfile = (task_folder / "logfile.txt").read_text() if (task_folder / "logfile.txt").exists() else ""
    depth = re.search(rf"^{task}: depth (\d+)$", config, re.MULTILINE)
    depth = depth.group(1) if depth else "?"

    if status == "PASS":
        if task == "prove" and "successful proof by k-induction" not in logfile:
            return "ERROR", "PASS without a k-induction proof"
        return "PASS", ("k-induction" if task == "prove" else "no counterexample") + f", depth {depth}"

    if status == "FAIL":
        failed = re.findall(r"failed assertion \S+ at (\S+) step (\d+)", logfile)
        if not failed or not list(task_folder.glob("engine_*/trace.vcd")):
            return "ERROR", "FAIL without a counterexample trace"
        where, step = failed[0]
        try:
            (folder / "trace.txt").write_text(trace_table(task_folder, run["unit"]))
        except (ValueError, StopIteration) as error:
            return "ERROR", f"counterexample unreadable: {error}"
        return "FAIL", f"{where} at step {step}, inputs in {shown(folder / 'trace.txt')}"

    return status, f"see {shown(folder / f'sby_{task}.log')}"


def run_one(run, out_root, timeout, sources):
    folder = out_root / run["name"]
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    template = run["template"]
    module = UNITS[run["unit"]][2]

    try:
        config = read_template(template, sources)
        if module is not None:
            write_mutant(run, folder, config)
    except (ValueError, OSError) as error:
        return run, "ERROR", str(error), 0.0

    parameters = " ".join(f"-G {value}" for value in run["parameters"])
    config = config.replace("@ROOT@", str(ROOT)).replace("@MUTANT@", str(folder))
    config = config.replace("@PARAMETERS@", parameters)

    start = time.monotonic()
    status, detail = run_sby(run, folder, config, run["task"], timeout)
    seconds = time.monotonic() - start

    # A proof that does not close is followed by a bounded search at the
    # unit's outputs, which gives the trace for a test when there is one
    if run["task"] == "prove" and status in ("FAIL", "UNKNOWN"):
        search, found = run_sby(run, folder, config, "ports", timeout)
        if search == "FAIL":
            detail += f"; observable, counterexample {found}"
        else:
            detail += f"; bounded search {search}, {found}"
        seconds = time.monotonic() - start

    return run, status, detail, seconds


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default=str(ROOT / "tests/cases/mutants/runs.txt"))
    parser.add_argument("--expect", choices=("equal", "differ"), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    runs, file_list = read_runs(Path(arguments.runs))
    sources = read_file_list(file_list) if file_list else None
    runs = [run for run in runs if run["expect"] == arguments.expect]
    if arguments.only:
        runs = [run for run in runs if run["name"] in arguments.only]
    if not runs:
        sys.exit("no run selected")

    out_root = Path(arguments.out).absolute()
    out_root.mkdir(parents=True, exist_ok=True)
    wanted = "PASS" if arguments.expect == "equal" else "FAIL"

    misses = 0
    lines = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_one, run, out_root, arguments.timeout, sources) for run in runs]
        for future in concurrent.futures.as_completed(futures):
            run, status, detail, seconds = future.result()
            verdict = "as expected" if status == wanted else "UNEXPECTED"
            misses += status != wanted
            line = (f"{run['name']:<28} {run['unit']:<8} {run['task']:<6} {status:<8} "
                    f"{seconds:6.1f} s  {verdict}, {detail}")
            print(line, flush=True)
            lines.append(line)

    summary = f"{len(runs) - misses} of {len(runs)} runs as expected ({arguments.expect})"
    if file_list:
        summary += f", RTL of {file_list.relative_to(ROOT)}"
    (out_root / f"summary_{arguments.expect}.txt").write_text("\n".join(sorted(lines) + [summary]) + "\n")
    print(summary)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

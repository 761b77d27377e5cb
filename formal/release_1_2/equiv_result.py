#!/usr/bin/env python3
# =============================================================================
# equiv_result.py  Verdict of the release 1.2 equivalence proofs
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

STRATEGIES = ["sat", "abc"]
TARGET = "equiv-1.2"


def fail(message):
    print(f"{TARGET}: FAIL, {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Key points
# -----------------------------------------------------------------------------
def read_ports(path, top):
    ports = {}
    in_top = False
    for line in path.read_text().splitlines():
        if line.startswith("module "):
            in_top = line.split()[1] == "\\" + top
            continue
        if not in_top:
            continue
        match = re.match(r"\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$", line)
        if match:
            ports[match.group(3)] = (match.group(2), int(match.group(1) or 1))
    if not ports:
        fail(f"no ports of {top} in {path}")
    return ports


def classify(name):
    if re.search(r"_reg\.(D|Q|CLK)$", name):
        return "register"
    if ".u_macro." in name:
        return "macro"
    if ".u_icg." in name:
        return "clock gate"
    return "block port"


def check_key_points(work, top, labels):
    gold = read_ports(work / "gold.il", top)
    gate = read_ports(work / "gate.il", top)
    only_gold = sorted(set(gold) - set(gate))
    only_gate = sorted(set(gate) - set(gold))
    differ = sorted(name for name in set(gold) & set(gate) if gold[name] != gate[name])
    for label, names in ((f"{labels[0]} only", only_gold), (f"{labels[1]} only", only_gate),
                         ("direction or width differs", differ)):
        for name in names[:20]:
            print(f"    {label}: {name}")
    if only_gold or only_gate or differ:
        fail(f"key points do not match by name ({len(only_gold)} {labels[0]} only, "
             f"{len(only_gate)} {labels[1]} only, {len(differ)} differ)")

    registers = {name[:-2]: width for name, (_, width) in gold.items() if name.endswith("_reg.Q")}
    if not registers:
        fail(f"no register among the key points of {top}")
    counts = {}
    for name in gold:
        kind = classify(name)
        counts[kind] = counts.get(kind, 0) + 1
    print(f"    key points matched by name: {len(gold)} ports, {len(registers)} registers "
          f"({sum(registers.values())} bits), {counts.get('macro', 0)} macro pins, "
          f"{counts.get('clock gate', 0)} clock gate pins, {counts.get('block port', 0)} block ports")
    return sorted(name for name, (direction, _) in gold.items() if direction == "output")


# eqy names a partition after its output, with an index in brackets written
# as one more level of the name
def partition_name(top, port):
    return f"{top}." + port.replace("[", ".").replace("]", "")


# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
def partition_results(work, top, outputs):
    listing = work / "partition.list"
    if not listing.is_file():
        fail(f"no partition list in {work}")
    names = [line.split()[1] for line in listing.read_text().splitlines()]
    expected = {partition_name(top, port) for port in outputs}
    if set(names) != expected or len(names) != len(expected):
        missing = sorted(expected - set(names))
        fail(f"the partitions are not one for each compared output ({len(missing)} missing, "
             f"first {missing[:3]})")
    results = {}
    for name in names:
        result = ("MISSING", None)
        for strategy in STRATEGIES:
            status_file = work / "strategies" / name / strategy / "status"
            text = status_file.read_text() if status_file.is_file() else ""
            if not text.strip() or "cached" in text:
                continue
            result = (text.split()[0], strategy)
            if result[0] in ("PASS", "FAIL"):
                break
        results[name] = result
    return results


def summarize(results):
    proved = {}
    for status, strategy in results.values():
        if status == "PASS":
            proved[strategy] = proved.get(strategy, 0) + 1
    by_strategy = ", ".join(f"{count} by {strategy}" for strategy, count in sorted(proved.items()))
    print(f"    partitions: {len(results)}, proved {sum(proved.values())} ({by_strategy})")
    others = sorted((name, status, strategy) for name, (status, strategy) in results.items() if status != "PASS")
    for name, status, strategy in others:
        print(f"    {status:8s} {name} ({strategy or 'no strategy ran'})")
    return others


# -----------------------------------------------------------------------------
# Counterexample
# -----------------------------------------------------------------------------
# Last value of every signal, by its name without the scope. A vector value
# shorter than its signal is extended as VCD prescribes.
def read_vcd(path):
    codes = {}
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$var":
            codes.setdefault(words[3], []).append((words[4].lstrip("\\"), int(words[2])))
            continue
        if line[0] == "b" and len(words) == 2:
            value, code = words[0][1:], words[1]
        elif line[0] in "01xz":
            value, code = line[0], line[1:]
        else:
            continue
        for name, width in codes.get(code, []):
            fill = value[0] if value[0] in "xz" else "0"
            values[name] = value.rjust(width, fill)
    return values


def counterexample(work, partition, strategy, ports):
    folder = work / "strategies" / partition / strategy
    traces = [folder / "trace.vcd"] + sorted(folder.glob("*/engine_*/trace.vcd"))
    traces = [trace for trace in traces if trace.is_file()]
    if not traces:
        fail(f"{partition} failed in {strategy} without a trace")
    port = ports[partition]
    values = read_vcd(traces[0])
    gold = values.get(f"__po_{port}__gold")
    gate = values.get(f"__po_{port}__gate")
    if gold is None or gate is None or len(gold) != len(gate):
        fail(f"no values of {port} in {traces[0]}")
    width = len(gold)
    bits = [width - 1 - index for index in range(width) if gold[index] != gate[index]]
    inputs = {name[len("__pi_"):]: value for name, value in values.items() if name.startswith("__pi_")}
    return gold, gate, sorted(bits), inputs, traces[0]


# -----------------------------------------------------------------------------
# Listed differences
# -----------------------------------------------------------------------------
def read_differences(path):
    if not path.is_file():
        fail(f"no list of differences {path}")
    listed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            fail(f"{path}:{number}: expected a partition and a reason")
        listed[fields[0]] = fields[1]
    if not listed:
        fail(f"{path} lists no difference")
    return listed


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--eqy-exit", required=True, type=int)
    parser.add_argument("--top", required=True)
    parser.add_argument("--target", required=True, help="name printed with the verdict")
    parser.add_argument("--labels", nargs=2, required=True, metavar=("GOLD", "GATE"))
    parser.add_argument("--differences", type=Path, help="partitions that must fail, with their reasons")
    parser.add_argument("--expect-fail", help="one more partition that must fail, without the top name")
    parser.add_argument("--bit", type=int, help="the only bit in which that partition may differ")
    args = parser.parse_args()
    if (args.expect_fail is None) != (args.bit is None):
        parser.error("--expect-fail and --bit go together")

    global TARGET
    TARGET = args.target
    work = args.work
    if args.eqy_exit == 124:
        fail("the proof ran out of time")
    if args.eqy_exit not in (0, 2):
        fail(f"eqy ended with exit code {args.eqy_exit}, see {work}/logfile.txt")
    markers = [marker for marker in ("PASS", "FAIL", "UNKNOWN", "ERROR", "TIMEOUT") if (work / marker).exists()]
    if len(markers) != 1:
        fail(f"eqy left no single result in {work}")

    outputs = check_key_points(work, args.top, args.labels)
    ports = {partition_name(args.top, port): port for port in outputs}
    results = partition_results(work, args.top, outputs)
    others = summarize(results)

    for name, status, strategy in others:
        if status == "FAIL":
            gold, gate, bits, inputs, trace = counterexample(work, name, strategy, ports)
            print(f"    {name}: {args.labels[0]} {gold}, {args.labels[1]} {gate}, bits {bits} differ, "
                  f"trace {trace}")
            if len(inputs) <= 12:
                for port, value in sorted(inputs.items()):
                    print(f"        {port} = {value}")

    # Partitions that must fail: the listed ones and the changed one
    listed = read_differences(args.differences) if args.differences else {}
    listed = {partition_name(args.top, name): reason for name, reason in listed.items()}
    changed = partition_name(args.top, args.expect_fail) if args.expect_fail else None
    unknown = sorted(name for name in list(listed) + [changed] if name and name not in results)
    if unknown:
        fail(f"partitions named to fail that are no partition: {unknown}")
    must_fail = set(listed) | ({changed} if changed else set())

    unproved = [name for name, _, _ in others if name not in must_fail]
    unmet = [name for name in sorted(must_fail) if results[name][0] != "FAIL"]
    if unproved or unmet:
        fail(f"{len(unproved)} of {len(results) - len(must_fail)} partitions not proved {unproved[:5]}, "
             f"{len(unmet)} of {len(must_fail)} named differences not shown by a counterexample {unmet}")
    wanted = ("FAIL", 2) if must_fail else ("PASS", 0)
    if markers != [wanted[0]] or args.eqy_exit != wanted[1]:
        fail(f"eqy ended {markers[0]} with exit code {args.eqy_exit}")

    if changed:
        gold, gate, bits, _, _ = counterexample(work, changed, results[changed][1], ports)
        if bits != [args.bit]:
            fail(f"{changed} differs in bits {bits}, expected only bit {args.bit}")

    proved = len(results) - len(must_fail)
    print(f"{TARGET}: PASS, {proved} of {proved} {'other ' if must_fail else ''}partitions proved equivalent"
          + (f", {len(listed)} listed difference{'s' if len(listed) > 1 else ''} failing as stated" if listed else "")
          + (f", {changed} fails in bit {args.bit} alone ({args.labels[0]} {gold}, {args.labels[1]} {gate})"
             if changed else ""))
    for name, reason in sorted(listed.items()):
        print(f"    {name}: {reason}")


if __name__ == "__main__":
    main()

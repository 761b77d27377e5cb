#!/usr/bin/env python3
# =============================================================================
# check_timing_model.py  Liberty model against flat port timing
# =============================================================================
"""Compares the block's Liberty timing model with flat timing of its ports.

The table is written by flow/port_timing.tcl for one corner and one set of
constraints. Each row is evaluated on the model at the row's clock slew, data
slew and load, turned into the slack or arrival that a parent would read with
the same budgets, and compared with the flat figure. Exits 1 on any
difference over the tolerance, on a port or check found on one side only, and
on anything that cannot be read.
"""

import argparse
import bisect
import math
import re
import sys
from collections import defaultdict

COLUMNS = ("direction", "port", "check", "edge", "clock", "edge_time", "uncertainty", "delay",
           "reference", "arrival", "slew", "clock_arrival", "clock_slew", "load", "required",
           "slack", "crpr")
INPUT_CHECKS = {"setup": "setup_rising", "hold": "hold_rising", "max_delay": "setup_rising"}
CONSTRAINT_TABLES = {"rise": "rise_constraint", "fall": "fall_constraint"}
DELAY_TABLES = {"rise": "cell_rise", "fall": "cell_fall"}
SHOWN_FAILURES = 40


class CheckError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise CheckError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CheckError(f"{where}: '{text}' is not finite")
    return value


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def attribute(self, key, where):
        if key not in self.attributes:
            raise CheckError(f"{where}: {self.kind}({self.name()}) at line {self.line} has no {key}")
        return self.attributes[key]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        text_token = match.group(0)
        if not (text_token[0].isspace() or text_token.startswith("/*") or text_token.startswith("\\")):
            if text_token.startswith('"'):
                tokens.append((("string", text_token[1:-1]), line))
            else:
                tokens.append((("word", text_token), line))
        line += text_token.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    tokens = tokenize(text, path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: the file ends inside a group")
        (kind, value), line = tokens[index]
        if expected is not None and value != expected:
            raise CheckError(f"{path}:{line}: expected '{expected}', found '{value}'")
        index += 1
        return kind, value, line

    def arguments():
        values = []
        take("(")
        while True:
            kind, value, line = take()
            if kind == "word" and value == ")":
                return values
            if kind == "word" and value == ",":
                continue
            if kind == "word" and value in "{};:":
                raise CheckError(f"{path}:{line}: '{value}' inside an argument list")
            values.append(value)

    # A statement may end at the end of its line without a semicolon
    def end_statement(line):
        if index < len(tokens) and tokens[index][0][1] == ";":
            take(";")
        elif index < len(tokens) and tokens[index][1] == line and tokens[index][0][1] != "}":
            raise CheckError(f"{path}:{line}: expected ';', found '{tokens[index][0][1]}'")

    def group_body(group):
        nonlocal index
        while True:
            kind, value, line = take()
            if kind == "word" and value == "}":
                return
            if kind != "word" or value in "{}();:,":
                raise CheckError(f"{path}:{line}: expected a name, found '{value}'")
            following = tokens[index][0][1] if index < len(tokens) else None
            if following == ":":
                take(":")
                _, attribute, attribute_line = take()
                end_statement(attribute_line)
                group.attributes[value] = attribute
            elif following == "(":
                values = arguments()
                after = tokens[index][0][1] if index < len(tokens) else None
                if after == "{":
                    take("{")
                    child = Group(value, values, line)
                    group_body(child)
                    group.groups.append(child)
                else:
                    end_statement(tokens[index - 1][1])
                    group.attributes[value] = values
            else:
                raise CheckError(f"{path}:{line}: '{value}' is followed by '{following}'")

    _, kind, line = take()
    if kind != "library":
        raise CheckError(f"{path}:{line}: the file does not start with a library group")
    library = Group("library", arguments(), line)
    take("{")
    group_body(library)
    if index != len(tokens):
        raise CheckError(f"{path}:{tokens[index][1]}: text after the library group")
    return library


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def float_list(text, where):
    return [number(item, where) for item in text.replace(" ", "").split(",") if item != ""]


class Table:
    def __init__(self, group, templates, where):
        self.variables = []
        self.indices = []
        template = group.name()
        if template != "scalar":
            if template not in templates:
                raise CheckError(f"{where}: table template '{template}' is not defined")
            self.variables, self.indices = templates[template]
        self.indices = list(self.indices)
        for axis in range(len(self.variables)):
            key = f"index_{axis + 1}"
            if key in group.attributes:
                self.indices[axis] = float_list(group.attributes[key][0], where)
        rows = group.attribute("values", where)
        self.values = [float_list(row, where) for row in rows]
        shape = [len(index) for index in self.indices]
        if len(shape) == 0:
            ok = len(self.values) == 1 and len(self.values[0]) == 1
        elif len(shape) == 1:
            ok = len(self.values) == 1 and len(self.values[0]) == shape[0]
        elif len(shape) == 2:
            ok = len(self.values) == shape[0] and all(len(row) == shape[1] for row in self.values)
        else:
            ok = False
        if not ok:
            raise CheckError(f"{where}: table values do not match the template's {shape} points")
        for index in self.indices:
            if any(b <= a for a, b in zip(index, index[1:])):
                raise CheckError(f"{where}: table index is not increasing")

    def lookup(self, point, where):
        """Value at point (a dict of variable to value), linear inside and outside the range."""
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise CheckError(f"{where}: no value for table variable {variable}")
            coordinates.append(point[variable])
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    lower = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[lower], index[lower + 1]
    return values[lower] + (values[lower + 1] - values[lower]) * (x - x0) / (x1 - x0)


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
class Arc:
    def __init__(self, related, kind, tables, conditional):
        self.related = related
        self.kind = kind
        self.tables = tables
        self.conditional = conditional


class Pin:
    def __init__(self, name, direction, capacitance, is_clock):
        self.name = name
        self.direction = direction
        self.capacitance = capacitance
        self.is_clock = is_clock
        self.arcs = []


def read_model(path):
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit is {library.attributes.get('time_unit')}, not 1ps")
    if library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise CheckError(f"{path}: capacitance unit is not 1 fF")
    templates = {}
    for template in library.children("lu_table_template"):
        where = f"{path}: template {template.name()}"
        variables = []
        indices = []
        for axis in (1, 2, 3):
            if f"variable_{axis}" in template.attributes:
                variables.append(template.attributes[f"variable_{axis}"])
                indices.append(float_list(template.attribute(f"index_{axis}", where)[0], where))
        templates[template.name()] = (variables, indices)

    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]
    pin_groups = cell.children("pin")
    for bus in cell.children("bus"):
        pin_groups += bus.children("pin")

    pins = {}
    for group in pin_groups:
        where = f"{path}: pin {group.name()}"
        direction = group.attribute("direction", where)
        capacitance = {edge: number(group.attributes.get(f"{edge}_capacitance",
                                                         group.attribute("capacitance", where)), where)
                       for edge in ("rise", "fall")}
        pin = Pin(group.name(), direction, capacitance, group.attributes.get("clock") == "true")
        for timing in group.children("timing"):
            kind = timing.attribute("timing_type", where)
            related = timing.attributes.get("related_pin", "")
            tables = {}
            for table in timing.groups:
                tables[table.kind] = Table(table, templates, f"{where} {kind} {table.kind}")
            pin.arcs.append(Arc(related, kind, tables, "sdf_cond" in timing.attributes))
        if pin.name in pins:
            raise CheckError(f"{path}: pin {pin.name} is defined twice")
        pins[pin.name] = pin
    return pins


# -----------------------------------------------------------------------------
# Flat table and constraints
# -----------------------------------------------------------------------------
def read_ports(path):
    clocks = {}
    rows = []
    header_seen = False
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if len(fields) > 1 and fields[1] == "clock":
                    values = dict(zip(fields[3::2], fields[4::2]))
                    name = fields[2]
                    try:
                        clocks[name] = {"port": values["port"], "period": number(values["period"], where)}
                    except KeyError as missing:
                        raise CheckError(f"{where}: clock line has no {missing}")
                continue
            if tuple(fields) == COLUMNS:
                header_seen = True
                continue
            if not header_seen:
                raise CheckError(f"{where}: row before the column header")
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{where}: {len(fields)} fields, {len(COLUMNS)} expected")
            row = dict(zip(COLUMNS, fields))
            row["where"] = where
            if row["direction"] not in ("input", "output"):
                raise CheckError(f"{where}: direction '{row['direction']}'")
            if row["check"] == "none":
                rows.append(row)
                continue
            if row["check"] not in ("setup", "hold", "max", "min", "max_delay"):
                raise CheckError(f"{where}: check '{row['check']}' is not understood")
            if row["edge"] not in ("rise", "fall"):
                raise CheckError(f"{where}: edge '{row['edge']}'")
            for key in ("edge_time", "uncertainty", "delay", "arrival", "slew", "required", "slack", "crpr"):
                row[key] = number(row[key], where)
            for key in ("reference", "clock_arrival", "clock_slew", "load"):
                row[key] = None if row[key] == "-" else number(row[key], where)
            if row["check"] != "max_delay":
                if row["clock"] not in clocks:
                    raise CheckError(f"{where}: clock '{row['clock']}' has no clock line")
                if row["clock_arrival"] is None or row["clock_slew"] is None:
                    raise CheckError(f"{where}: no clock arrival or slew")
            if row["direction"] == "output" and row["load"] is None:
                raise CheckError(f"{where}: output without a load")
            rows.append(row)
    if not header_seen:
        raise CheckError(f"{path}: no column header, so no rows")
    if not clocks:
        raise CheckError(f"{path}: no clock lines")
    return clocks, rows


def read_derates(path):
    """Global cell delay derates of the constraints, which a parent applies to the model's arcs."""
    derates = {"early": 1.0, "late": 1.0}
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    for line_number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        options = [word for word in words[1:] if word.startswith("-")]
        values = [word for word in words[1:] if not word.startswith("-")]
        if len(values) != 1:
            continue
        kinds = [option for option in options if option in ("-cell_delay", "-net_delay", "-cell_check")]
        if kinds and "-cell_delay" not in kinds:
            continue
        for side in ("early", "late"):
            if f"-{side}" in options:
                derates[side] = number(values[0], f"{path}:{line_number}")
    return derates


# -----------------------------------------------------------------------------
# Evaluation
# -----------------------------------------------------------------------------
def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def evaluate(row, pin, clocks, derates):
    """The model's figure for a row: (model slack, model arrival or None, arc value)."""
    where = f"{row['where']} {row['port']}"
    if row["direction"] == "input":
        kind = INPUT_CHECKS[row["check"]]
        if row["check"] == "max_delay":
            arcs = [arc for arc in pin.arcs if arc.kind == kind]
        else:
            arcs = [arc for arc in pin.arcs
                    if arc.kind == kind and arc.related == clocks[row["clock"]]["port"]]
        if not arcs:
            return None
        table = CONSTRAINT_TABLES[row["edge"]]
        point = {"related_pin_transition": row["clock_slew"] or 0.0,
                 "constrained_pin_transition": row["slew"]}
        values = []
        for arc in arcs:
            if table not in arc.tables:
                raise CheckError(f"{where}: {arc.kind} arc has no {table}")
            values.append(arc.tables[table].lookup(point, where))
        value = max(values)
        if row["check"] == "max_delay":
            slack = row["edge_time"] - value - row["arrival"]
        elif row["check"] == "setup":
            slack = row["edge_time"] + row["clock_arrival"] - row["uncertainty"] - value - row["arrival"]
        else:
            slack = row["arrival"] - (row["edge_time"] + row["clock_arrival"] + row["uncertainty"] + value)
        return slack, None, value

    arcs = [arc for arc in pin.arcs
            if arc.kind == "rising_edge" and arc.related == clocks[row["clock"]]["port"]]
    if not arcs:
        return None
    table = DELAY_TABLES[row["edge"]]
    point = {"input_net_transition": row["clock_slew"],
             "total_output_net_capacitance": pin.capacitance[row["edge"]] + row["load"]}
    values = []
    for arc in arcs:
        if table not in arc.tables:
            raise CheckError(f"{where}: rising_edge arc has no {table}")
        values.append(arc.tables[table].lookup(point, where))
    late = row["check"] == "max"
    value = max(values) if late else min(values)
    arrival = row["clock_arrival"] + value * derates["late" if late else "early"]
    required = row["required"] - row["crpr"]
    slack = required - arrival if late else arrival - required
    return slack, arrival, value


def compare(rows, pins, clocks, derates, tolerance_ps, tolerance_pct):
    """Results and failures, with missing ports, checks and arcs ahead of differences."""
    failures = []
    differences = []
    results = []
    ports = {}
    for row in rows:
        ports.setdefault(row["port"], []).append(row)

    clock_ports = {clock["port"] for clock in clocks.values()}
    for name, pin in pins.items():
        if name in ports:
            continue
        if pin.is_clock and name in clock_ports:
            continue
        timed = [arc.kind for arc in pin.arcs]
        failures.append(f"{name}: in the model ({', '.join(timed) or 'no arcs'}) and not in the flat table")

    for name, port_rows in ports.items():
        if name not in pins:
            failures.append(f"{name}: in the flat table and not in the model")
            continue
        pin = pins[name]
        if pin.direction != port_rows[0]["direction"]:
            failures.append(f"{name}: {pin.direction} in the model, {port_rows[0]['direction']} in the flat table")
            continue
        if port_rows[0]["check"] == "none":
            if pin.arcs:
                failures.append(f"{name}: no timed path in flat timing, "
                                f"model arcs {', '.join(sorted({arc.kind for arc in pin.arcs}))}")
            else:
                results.append({"port": name, "direction": pin.direction, "check": "none"})
            continue

        used = set()
        for row in port_rows:
            # A set_max_delay -ignore_clock_latency bound (the reset ports)
            # has no Liberty form: the model's setup arc counts the clock
            # insertion. It is listed, and the top applies the bound itself.
            if row["check"] == "max_delay":
                arcs = [arc for arc in pin.arcs if arc.kind == INPUT_CHECKS["max_delay"]]
                if not arcs:
                    failures.append(f"{name} max_delay {row['edge']}: no setup arc in the model")
                    continue
                outcome = evaluate(row, pin, clocks, derates)
                used.add(INPUT_CHECKS["max_delay"])
                results.append({"port": name, "direction": row["direction"], "check": "not carried",
                                "edge": row["edge"], "bound": row["edge_time"], "flat_slack": row["slack"],
                                "delay": row["edge_time"] - row["slack"], "model_slack": outcome[0]})
                continue
            outcome = evaluate(row, pin, clocks, derates)
            if outcome is None:
                failures.append(f"{name} {row['check']} {row['edge']}: flat slack {row['slack']:.2f} ps, "
                                f"no matching arc in the model")
                continue
            slack, arrival, value = outcome
            if row["direction"] == "input":
                used.add(INPUT_CHECKS[row["check"]])
            else:
                used.add("rising_edge")
            flat_slack = row["slack"] - abs(row["crpr"])
            difference = slack - flat_slack
            if arrival is not None:
                difference = arrival - row["arrival"]
            limit = max(tolerance_ps, tolerance_pct / 100.0 * abs(value))
            result = {"port": name, "direction": row["direction"], "check": row["check"],
                      "edge": row["edge"], "model_slack": slack, "flat_slack": row["slack"],
                      "crpr": abs(row["crpr"]), "model_arrival": arrival, "flat_arrival": row["arrival"],
                      "difference": difference, "limit": limit, "value": value}
            results.append(result)
            if abs(difference) > limit:
                if row["check"] == "max_delay":
                    cause = ("; the flat check is set_max_delay -ignore_clock_latency, "
                             "the model a setup arc that holds the clock insertion")
                else:
                    cause = ""
                what = "arrival" if arrival is not None else "slack"
                model_figure = arrival if arrival is not None else slack
                flat_figure = row["arrival"] if arrival is not None else flat_slack
                differences.append(f"{name} {row['check']} {row['edge']}: model {what} {model_figure:.2f} ps, "
                                f"flat {flat_figure:.2f} ps, difference {difference:+.2f} ps "
                                f"over {limit:.2f} ps{cause}")
        for arc in pin.arcs:
            if arc.kind in ("setup_rising", "hold_rising", "rising_edge") and arc.kind not in used:
                failures.append(f"{name}: model arc {arc.kind} to {arc.related} has no flat check")
            elif arc.kind not in ("setup_rising", "hold_rising", "rising_edge"):
                failures.append(f"{name}: model arc {arc.kind} is not compared")
    return results, failures + differences


def check_port_arcs(pins, timed, untimed):
    """Arcs that the mode must carry on each bit of a bus, and ports it must leave bare."""
    failures = []
    for bus, width, kinds in timed:
        for bit in range(width):
            name = f"{bus}[{bit}]"
            if name not in pins:
                failures.append(f"{name}: not in the model")
                continue
            carried = {arc.kind for arc in pins[name].arcs}
            for kind in kinds:
                if kind not in carried:
                    failures.append(f"{name}: no {kind} arc in the model, which this mode must carry")
    for name in untimed:
        if name not in pins:
            failures.append(f"{name}: not in the model")
        elif pins[name].arcs:
            kinds = ", ".join(sorted({arc.kind for arc in pins[name].arcs}))
            failures.append(f"{name}: model arcs {kinds} on a port that this mode leaves untimed")
    return failures


def timed_rows(rows, pattern):
    """The rows of the ports that the mode times, all of them without a pattern."""
    if pattern is None:
        return rows
    kept = [row for row in rows if re.search(pattern, row["port"])]
    if not kept:
        raise CheckError(f"no row of the flat table names a port that matches '{pattern}'")
    return kept


def timed_pins(pins, pattern):
    """The model's pins that the flat tables are compared with."""
    if pattern is None:
        return pins
    return {name: pin for name, pin in pins.items() if pin.is_clock or re.search(pattern, name)}


def quiet_port_arcs(pins, pattern):
    """Ports outside the pattern, clocks aside, must carry no arc."""
    if pattern is None:
        return []
    failures = []
    for name, pin in sorted(pins.items()):
        if pin.is_clock or re.search(pattern, name) or not pin.arcs:
            continue
        kinds = ", ".join(sorted({arc.kind for arc in pin.arcs}))
        failures.append(f"{name}: model arcs {kinds} on a port that this mode does not time")
    return failures


def timed_bus(text):
    try:
        bus, width, kinds = text.split(":")
        width = int(width)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not BUS:WIDTH:ARC,ARC")
    kinds = [kind for kind in kinds.split(",") if kind]
    if width < 1 or not kinds:
        raise argparse.ArgumentTypeError(f"'{text}' names no bit or no arc")
    return bus, width, kinds


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def summarize(results, corner, label):
    groups = defaultdict(list)
    for result in results:
        groups[(result["direction"], bus_name(result["port"]), result["check"])].append(result)
    print(f"{label} {corner}: worst difference and least flat slack of each bus and check (ps)")
    print(f"  {'port':<14} {'check':<9} {'bits':>5} {'difference':>11} {'limit':>6} "
          f"{'flat slack':>11} {'model slack':>12} {'crpr':>6}  worst bit")
    for (direction, bus, check), members in sorted(groups.items()):
        bits = len({member["port"] for member in members})
        if check == "none":
            print(f"  {bus:<14} {'untimed':<9} {bits:>5} {'':>11} {'':>6} {'':>11} {'':>12} {'':>6}  "
                  f"no flat path and no model arc")
            continue
        worst = max(members, key=lambda member: abs(member["difference"]) - member["limit"])
        tightest = min(members, key=lambda member: member["flat_slack"])
        print(f"  {bus:<14} {check:<9} {bits:>5} {worst['difference']:>+11.2f} {worst['limit']:>6.2f} "
              f"{tightest['flat_slack']:>11.2f} {tightest['model_slack']:>12.2f} "
              f"{max(member['crpr'] for member in members):>6.2f}  {worst['port']} {worst['edge']}")


def summarize_driving(driven_results, model_rows, driven_rows, corner, constraints):
    """Difference that the input driving cells make, and how the model follows it."""
    def keyed(items):
        return {(item["port"], item["check"], item["edge"]): item for item in items if item["check"] != "none"}

    model_flat = keyed(model_rows)
    driven_flat = keyed(driven_rows)
    driven_model = keyed(driven_results)
    if set(model_flat) != set(driven_flat):
        missing = sorted(set(model_flat) ^ set(driven_flat))[:3]
        raise CheckError(f"the driven table has other checks than the model table, such as {missing}")

    groups = defaultdict(list)
    for key, row in model_flat.items():
        driven = driven_flat[key]
        entry = {"port": key[0], "edge": key[2],
                 "slack": driven["slack"] - row["slack"],
                 "driver": driven["delay"] - row["delay"] if row["direction"] == "input" else None,
                 "clock": (driven["clock_arrival"] or 0.0) - (row["clock_arrival"] or 0.0),
                 "arrival": driven["arrival"] - row["arrival"],
                 "model": driven_model[key]["difference"] if key in driven_model else None}
        groups[(row["direction"], bus_name(key[0]), key[1])].append(entry)

    print(f"driving cells {corner}: {constraints} against the model's constraints, flat slack change (ps)")
    print(f"  {'port':<14} {'check':<9} {'bits':>5} {'slack change':>15} {'data driver':>13} "
          f"{'clock port':>11} {'model error':>12}")
    for (direction, bus, check), members in sorted(groups.items()):
        bits = len({member["port"] for member in members})
        low = min(member["slack"] for member in members)
        high = max(member["slack"] for member in members)
        drivers = [member["driver"] for member in members if member["driver"] is not None]
        driver = f"{min(drivers):5.1f} {max(drivers):5.1f}" if drivers else f"{'-':>11}"
        clock = max(member["clock"] for member in members)
        errors = [member["model"] for member in members if member["model"] is not None]
        error = f"{max(errors, key=abs):+12.2f}" if errors else f"{'-':>12}"
        print(f"  {bus:<14} {check:<9} {bits:>5} {low:+7.1f} {high:+7.1f} {driver:>13} {clock:>11.1f} {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True, help="flat port table of flow/port_timing.tcl")
    parser.add_argument("--liberty", required=True, help="timing model of the same corner")
    parser.add_argument("--sdc", required=True, help="constraints the table was timed with")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--label", default="model", help="name of the context in the report")
    parser.add_argument("--driven", help="flat port table of the functional SDC, whose driving "
                        "cell differences are reported and not judged")
    parser.add_argument("--driven-sdc", help="constraints of the driven table")
    parser.add_argument("--timed", type=timed_bus, action="append", default=[], metavar="BUS:WIDTH:ARCS",
                        help="every bit of the bus must carry these arcs, such as scan_out:8:rising_edge")
    parser.add_argument("--untimed", action="append", default=[], metavar="PORT",
                        help="a port that must carry no arc, such as one held by case analysis")
    parser.add_argument("--ports", metavar="REGEX",
                        help="the ports that the mode times, such as '^scan_(in|out)\\['; the flat tables are "
                        "read for these alone, and every other port but the clocks must carry no arc")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    arguments = parser.parse_args()
    name = f"check-timing-model {arguments.label} {arguments.corner}"

    try:
        pins = read_model(arguments.liberty)
        clocks, rows = read_ports(arguments.table)
        rows = timed_rows(rows, arguments.ports)
        derates = read_derates(arguments.sdc)
        results, failures = compare(rows, timed_pins(pins, arguments.ports), clocks, derates,
                                    arguments.tolerance_ps, arguments.tolerance_pct)
        failures = check_port_arcs(pins, arguments.timed, arguments.untimed) + failures
        failures = failures + quiet_port_arcs(pins, arguments.ports)
    except CheckError as error:
        print(f"{name}: FAIL, {error}")
        return 1

    carried = [result for result in results if result["check"] != "not carried"]
    summarize(carried, arguments.corner, arguments.label)
    for result in results:
        if result["check"] == "not carried":
            print(f"  NOT CARRIED {result['port']} {result['edge']}: set_max_delay {result['bound']:.0f} ps "
                  f"-ignore_clock_latency, flat path {result['delay']:.2f} ps with setup, flat slack "
                  f"{result['flat_slack']:.2f} ps, model setup slack {result['model_slack']:.2f} ps; "
                  f"the top applies the bound")
    compared = [result for result in carried if result["check"] != "none"]
    worst = max((abs(result["difference"]) for result in compared), default=0.0)
    for failure in failures[:SHOWN_FAILURES]:
        print(f"  FAIL {failure}")
    if len(failures) > SHOWN_FAILURES:
        print(f"  ... and {len(failures) - SHOWN_FAILURES} more")

    if arguments.driven:
        try:
            driven_clocks, driven_rows = read_ports(arguments.driven)
            driven_rows = timed_rows(driven_rows, arguments.ports)
            driven_results, _ = compare(driven_rows, timed_pins(pins, arguments.ports), driven_clocks,
                                        read_derates(arguments.driven_sdc or arguments.sdc),
                                        arguments.tolerance_ps, arguments.tolerance_pct)
            constraints = "functional SDC" if arguments.label == "model" else f"{arguments.label} SDC"
            summarize_driving(driven_results, rows, driven_rows, arguments.corner, constraints)
        except CheckError as error:
            print(f"{name}: FAIL, driven table: {error}")
            return 1

    tolerance = f"{arguments.tolerance_ps:g} ps or {arguments.tolerance_pct:g}% of the arc"
    not_carried = sorted({result["port"] for result in results if result["check"] == "not carried"})
    summary = (f"{len({result['port'] for result in results})} ports, {len(compared)} checks, "
               f"{len(not_carried)} not carried ({', '.join(not_carried) or 'none'}), "
               f"worst difference {worst:.2f} ps, tolerance {tolerance}, "
               f"derates {derates['early']:g}/{derates['late']:g}")
    required = [f"{bus}[{width - 1}:0] {'/'.join(kinds)}" for bus, width, kinds in arguments.timed]
    required += [f"{port} none" for port in arguments.untimed]
    if required:
        summary += f", arcs {', '.join(required)}"
    if failures:
        print(f"{name}: FAIL, {len(failures)} differences, {summary}")
        return 1
    print(f"{name}: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

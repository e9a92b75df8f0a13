#!/usr/bin/env python3
# Timing models of make views against the flat timing of the final database
import argparse
import bisect
import os
import re
import subprocess
import sys
import time

MODES = ("func", "shift", "capture")
CORNERS = {"slow": "SS", "fast": "FF"}

# An arc fails when the model is more than OPTIMISM_PS on the unsafe side of
# the flat timing: a setup or hold constraint below the flat one, a late
# clock-to-output below the flat late arrival, or an early one above the flat
# early arrival. Pessimism above PESSIMISM_PS is listed.
OPTIMISM_PS = 1.0
PESSIMISM_PS = 10.0
SAMPLE_PS = 0.01
LISTED = 20

# Each mode and corner has a model for setup, with the late clock-to-output,
# and one for hold, with the early one
MODELS = (("late", ""), ("early", "_early"))

GROUPS = (
    ("PIPE inputs", "in", r"pipe_rx_"),
    ("DLL inputs", "in", r"dll_tx_(data|valid)\b"),
    ("Register port inputs", "in", r"cfg_(req|write|addr|wdata)\b"),
    ("Resets", "in", r"\w+_rst_n$"),
    ("Test inputs", "in", r"(scan_in|scan_en|test_mode|test_at_speed)\b"),
    ("Other inputs", "in", r""),
    ("PIPE outputs", "out", r"pipe_(tx_|rate)"),
    ("DLL outputs", "out", r"dll_(rx_|tx_ready|link_)"),
    ("Register port outputs", "out", r"cfg_(ack|rdata|error)\b"),
    ("Test outputs", "out", r"scan_out\b"),
    ("Other outputs", "out", r""),
)


class Failure(Exception):
    pass


# Liberty

TOKEN = re.compile(r'[ \t\r\f]*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|(\n)|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise Failure(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        comment, string, continuation, newline, punctuation, word = match.groups()
        line += match.group(0).count("\n")
        if string is not None:
            tokens.append(("string", string[1:-1], line))
        elif newline is not None:
            tokens.append(("newline", "\n", line))
        elif punctuation is not None:
            tokens.append((punctuation, punctuation, line))
        elif word is not None:
            tokens.append(("word", word, line))
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = []
        self.groups = []

    def attribute(self, name):
        found = [value for key, value in self.attributes if key == name]
        return found[0] if found else None


def parse_liberty(path):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    position = 0

    def peek(skip_newlines=True):
        nonlocal position
        while skip_newlines and position < len(tokens) and tokens[position][0] == "newline":
            position += 1
        return tokens[position] if position < len(tokens) else ("end", "", tokens[-1][2] if tokens else 0)

    def take(kind, skip_newlines=True):
        nonlocal position
        token = peek(skip_newlines)
        if token[0] != kind:
            raise Failure(f"{path}:{token[2]}: expected {kind}, found {token[1]!r}")
        position += 1
        return token

    def statements(group):
        while True:
            token = peek()
            if token[0] == "}" or token[0] == "end":
                return
            name = take("word")
            following = peek()
            if following[0] == ":":
                take(":")
                value = peek()
                if value[0] not in ("word", "string"):
                    raise Failure(f"{path}:{value[2]}: no value for {name[1]}")
                take(value[0])
                end = peek(skip_newlines=False)
                if end[0] in (";", "newline"):
                    take(end[0], skip_newlines=False)
                elif end[0] != "}":
                    raise Failure(f"{path}:{end[2]}: {name[1]} is not ended")
                group.attributes.append((name[1], value[1]))
            elif following[0] == "(":
                take("(")
                args = []
                while peek()[0] != ")":
                    value = peek()
                    if value[0] not in ("word", "string"):
                        raise Failure(f"{path}:{value[2]}: bad argument {value[1]!r} of {name[1]}")
                    take(value[0])
                    args.append(value[1])
                    if peek()[0] == ",":
                        take(",")
                take(")")
                if peek()[0] == "{":
                    take("{")
                    child = Group(name[1], args, name[2])
                    statements(child)
                    take("}")
                    group.groups.append(child)
                else:
                    end = peek(skip_newlines=False)
                    if end[0] in (";", "newline"):
                        take(end[0], skip_newlines=False)
                    group.attributes.append((name[1], args))
            else:
                raise Failure(f"{path}:{following[2]}: {name[1]} followed by {following[1]!r}")

    root = Group("file", [], 1)
    statements(root)
    if peek()[0] != "end":
        raise Failure(f"{path}:{peek()[2]}: unexpected {peek()[1]!r}")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or root.attributes or len(root.groups) != 1:
        raise Failure(f"{path}: not one library")
    return libraries[0]


def numbers(text, path, line):
    try:
        return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]
    except ValueError:
        raise Failure(f"{path}:{line}: bad numbers {text[:40]!r}")


class Table:
    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def kind(self):
        return "scalar" if not self.variables else " x ".join(self.variables)

    # Linear in each axis between the two nearest points, and along the end
    # segment beyond the table, as the timer itself reads a table.
    def at(self, point):
        def along(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
            lower = upper - 1
            return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

        if not self.variables:
            return self.values[0][0]
        first = along(self.axes[0], point[self.variables[0]])
        if len(self.variables) == 1:
            row = self.values[0]
            return row[first[0]] + first[2] * (row[first[1]] - row[first[0]])
        second = along(self.axes[1], point[self.variables[1]])

        def cell(i, j):
            return self.values[i][j]

        low = cell(first[0], second[0]) + second[2] * (cell(first[0], second[1]) - cell(first[0], second[0]))
        high = cell(first[1], second[0]) + second[2] * (cell(first[1], second[1]) - cell(first[1], second[0]))
        return low + first[2] * (high - low)


TABLE_VARIABLES = {
    "total_output_net_capacitance": "load",
    "input_net_transition": "clock_slew",
    "related_pin_transition": "clock_slew",
    "constrained_pin_transition": "data_slew",
}
TABLE_NAMES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
TIMING_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "rising_edge": ("c2q", "rise"), "falling_edge": ("c2q", "fall"),
    "min_clock_tree_path": ("tree_min", None), "max_clock_tree_path": ("tree_max", None),
    "combinational": ("combinational", None),
}
PIN_ATTRIBUTES = {"direction", "capacitance", "clock"}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense"}


def read_model(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    library = parse_liberty(path)
    time_unit = library.attribute("time_unit")
    time_scale = {"1ps": 1.0, "1ns": 1000.0}.get(time_unit)
    cap_unit = library.attribute("capacitive_load_unit")
    cap_scale = None
    if cap_unit and len(cap_unit) == 2:
        cap_scale = float(cap_unit[0]) * {"ff": 1.0, "pf": 1000.0}.get(cap_unit[1].lower(), float("nan"))
    if time_scale is None or cap_scale is None or cap_scale != cap_scale:
        raise Failure(f"{path}: time unit {time_unit} or capacitance unit {cap_unit} not understood")

    templates = {"scalar": []}
    for group in library.groups:
        if group.kind == "lu_table_template":
            variables = []
            for number in (1, 2, 3):
                variable = group.attribute(f"variable_{number}")
                if variable is None:
                    break
                if variable not in TABLE_VARIABLES:
                    raise Failure(f"{path}:{group.line}: table variable {variable} not understood")
                variables.append(TABLE_VARIABLES[variable])
            templates[group.args[0]] = variables
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, one expected")

    pins = {}

    def read_pin(group, direction=None):
        name = group.args[0]
        for key, _ in group.attributes:
            if key not in PIN_ATTRIBUTES:
                raise Failure(f"{path}:{group.line}: attribute {key} of pin {name} not understood")
        pin = {"direction": group.attribute("direction") or direction,
               "capacitance": float(group.attribute("capacitance") or 0.0) * cap_scale,
               "clock": group.attribute("clock") == "true", "arcs": []}
        for timing in group.groups:
            if timing.kind != "timing":
                raise Failure(f"{path}:{timing.line}: group {timing.kind} in pin {name} not understood")
            for key, _ in timing.attributes:
                if key not in TIMING_ATTRIBUTES:
                    raise Failure(f"{path}:{timing.line}: attribute {key} of a timing arc of {name} not understood")
            timing_type = timing.attribute("timing_type")
            if timing_type not in TIMING_TYPES:
                raise Failure(f"{path}:{timing.line}: timing type {timing_type} of {name} not understood")
            related = timing.attribute("related_pin")
            if related is None and TIMING_TYPES[timing_type][1] is not None:
                raise Failure(f"{path}:{timing.line}: arc of {name} has no related pin")
            tables = {}
            for table in timing.groups:
                if table.kind not in TABLE_NAMES or len(table.args) != 1 or table.args[0] not in templates:
                    raise Failure(f"{path}:{table.line}: table {table.kind}({','.join(table.args)}) of {name} not understood")
                variables = templates[table.args[0]]
                axes = []
                for number in range(1, len(variables) + 1):
                    index = table.attribute(f"index_{number}")
                    if not index:
                        raise Failure(f"{path}:{table.line}: table {table.kind} of {name} has no index_{number}")
                    scale = cap_scale if variables[number - 1] == "load" else time_scale
                    axes.append([value * scale for value in numbers(" ".join(index), path, table.line)])
                rows = table.attribute("values")
                if not rows:
                    raise Failure(f"{path}:{table.line}: table {table.kind} of {name} has no values")
                values = [[value * time_scale for value in numbers(row, path, table.line)] for row in rows]
                shape = [len(axes[0]) if axes else 1, len(axes[1]) if len(axes) > 1 else 1]
                if len(variables) == 1:
                    shape = [1, len(axes[0])]
                if len(variables) > 2 or len(values) != shape[0] or any(len(row) != shape[1] for row in values):
                    raise Failure(f"{path}:{table.line}: table {table.kind} of {name} does not match its index")
                tables[table.kind] = Table(variables, axes, values)
            kind, edge = TIMING_TYPES[timing_type]
            wanted = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
                      "c2q": ("cell_rise", "cell_fall")}.get(kind, ())
            if wanted and not any(table in tables for table in wanted):
                raise Failure(f"{path}:{timing.line}: {timing_type} arc of {name} has no table")
            pin["arcs"].append({"related": related, "kind": kind, "edge": edge, "tables": tables, "line": timing.line})
        if name in pins:
            raise Failure(f"{path}:{group.line}: pin {name} given twice")
        pins[name] = pin

    cell = cells[0]
    for group in cell.groups:
        if group.kind == "pin":
            read_pin(group)
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind != "pin":
                    raise Failure(f"{path}:{member.line}: group {member.kind} in bus {group.args[0]} not understood")
                read_pin(member, group.attribute("direction"))
        else:
            raise Failure(f"{path}:{group.line}: group {group.kind} in the cell not understood")
    return pins


# Flat results

def read_flat(path, mode, process):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    flat = {"ports": {}, "clocks": {}, "drivers": {}, "loads": {}, "slews": {}, "arcs": {},
            "samples": [], "insertion": {}, "done": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{number}"
            try:
                kind = fields[0]
                if kind == "SESSION":
                    if fields[1:3] != [mode, process]:
                        raise Failure(f"{where}: session of {' '.join(fields[1:3])}, not {mode} {process}")
                elif kind == "PORT":
                    flat["ports"][fields[1]] = fields[2]
                elif kind == "CLOCK":
                    flat["clocks"][fields[1]] = fields[2].split(",") if len(fields) > 2 else []
                elif kind == "DRIVER":
                    flat["drivers"][fields[1]] = (float(fields[2]), float(fields[3]))
                elif kind == "LOAD":
                    flat["loads"][fields[1]] = float(fields[2])
                elif kind == "SLEW":
                    flat["slews"][fields[1]] = {"rise": float(fields[2]), "fall": float(fields[3])}
                elif kind == "OUTPUT":
                    port, clock, edge, rf, late, early = fields[1:7]
                    flat["arcs"][(port, clock, edge, "c2q", rf)] = \
                        {"late": float(late), "early": None if early == "-" else float(early)}
                elif kind == "INPUT":
                    port, rf, clock, edge, check, value, pin, role, check_type = fields[1:10]
                    flat["arcs"][(port, clock, edge, check, rf)] = {"value": float(value), "pin": pin,
                                                                    "role": role, "type": check_type}
                elif kind == "SAMPLE":
                    port, rf, clock, edge, check, value, pin = fields[1:8]
                    flat["samples"].append(((port, clock, edge, check, rf), float(value), pin))
                elif kind == "INSERTION":
                    flat["insertion"][fields[1]] = (float(fields[2]), float(fields[3]))
                elif kind == "DONE" and len(fields) == 1:
                    flat["done"] = True
                else:
                    raise Failure(f"{where}: line not understood")
            except (IndexError, ValueError):
                raise Failure(f"{where}: line not understood")
    if not flat["done"]:
        raise Failure(f"{path}: the session did not finish")
    return flat


# Sessions

def run_sessions(repository, database, out_dir, jobs, timeout):
    pending = [(mode, corner) for corner in CORNERS for mode in MODES]
    running = {}
    times = {}
    failed = []
    while pending or running:
        while pending and len(running) < jobs:
            mode, corner = pending.pop(0)
            process = CORNERS[corner]
            stale = os.path.join(out_dir, f"flat_{mode}_{process}.txt")
            if os.path.exists(stale):
                os.remove(stale)
            log = open(os.path.join(out_dir, f"flat_{mode}_{process}.log"), "w")
            environment = dict(os.environ, COMPARE_MODE=mode, COMPARE_CORNER=corner,
                               COMPARE_OUT=out_dir, COMPARE_DB=database)
            child = subprocess.Popen(["timeout", str(timeout), "openroad", "-no_init", "-exit", "-threads", "1",
                                      "scripts/compare_models.tcl"], cwd=repository, env=environment,
                                     stdout=log, stderr=subprocess.STDOUT)
            running[child.pid] = (mode, process, child, log, time.time())
            print(f"compare_models: {mode} {process} started", flush=True)
        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        mode, process, child, log, start = running.pop(pid)
        code = os.waitstatus_to_exitcode(status)
        log.close()
        times[(mode, process)] = (time.time() - start, usage.ru_utime + usage.ru_stime)
        print(f"compare_models: {mode} {process} ended with status {code}, "
              f"{times[(mode, process)][0] / 60:.1f} minutes", flush=True)
        if code != 0:
            failed.append(f"{mode} {process} (status {code}, see flat_{mode}_{process}.log)")
    if failed:
        raise Failure("sessions failed: " + ", ".join(failed))
    return times


# Comparison

def group_of(port, direction):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, group_direction, pattern in GROUPS:
        if group_direction == direction and re.match(pattern, base):
            return name
    raise Failure(f"no group for {port}")


def arc_name(key):
    port, clock, edge, kind, rf = key
    kind = {"c2q": "clock-to-output"}.get(kind, kind)
    return f"{port} {kind} {rf} from {clock} {edge}"


# Model arcs at the flat session's slews and loads. A top adds the pin's own
# capacitance to the load on an output, so a table is read there.
def model_arcs(pins, flat, model_path, table_kinds):
    source_clock = {}
    for clock, sources in flat["clocks"].items():
        for source in sources:
            source_clock[source] = clock
    arcs = {}
    problems = []
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["kind"] in ("tree_min", "tree_max"):
                for table_name, table in arc["tables"].items():
                    arcs[(arc["kind"], name, table_name)] = table.at({})
                continue
            if arc["kind"] == "combinational":
                problems.append(f"{name}: combinational arc from {arc['related']}, which the flat timing has no counterpart for")
                continue
            clock = source_clock.get(arc["related"])
            if clock is None:
                problems.append(f"{name}: arc related to {arc['related']}, which is no clock source of the flat session")
                continue
            for table_name, table in arc["tables"].items():
                if table_name not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                rf = "rise" if table_name in ("rise_constraint", "cell_rise") else "fall"
                point = {"clock_slew": flat["slews"].get(arc["related"], {}).get(arc["edge"], 0.0)}
                if arc["kind"] == "c2q":
                    if name not in flat["loads"]:
                        raise Failure(f"{model_path}: no load for {name} in the flat session")
                    point["load"] = flat["loads"][name] + pin["capacitance"]
                else:
                    if name not in flat["slews"]:
                        raise Failure(f"{model_path}: no slew for {name} in the flat session")
                    point["data_slew"] = flat["slews"][name][rf]
                table_kinds.add((arc["kind"], table.kind()))
                key = (name, clock, arc["edge"], arc["kind"], rf)
                if key in arcs:
                    raise Failure(f"{model_path}:{arc['line']}: a second {arc['kind']} arc of {name} from {clock}")
                arcs[key] = table.at(point)
    return arcs, problems


def compare(model_path, flat, side, table_kinds):
    pins = read_model(model_path)
    arcs, problems = model_arcs(pins, flat, model_path, table_kinds)

    # Ports
    missing = [port for port, kind in flat["ports"].items() if kind != "supply" and port not in pins]
    if missing:
        raise Failure(f"{model_path}: {len(missing)} ports missing, first {missing[0]}")
    for name, pin in pins.items():
        if name not in flat["ports"]:
            problems.append(f"{name}: model pin with no port in the flat session")
        elif flat["ports"][name] == "supply" and pin["arcs"]:
            problems.append(f"{name}: supply pin with timing arcs")

    # Arcs both ways
    rows = []
    for key, entry in flat["arcs"].items():
        port, clock, edge, kind, rf = key
        if key not in arcs:
            problems.append(f"{arc_name(key)}: no model arc for this flat path")
            continue
        model = arcs[key]
        if kind == "c2q":
            value = entry[side]
            if value is None:
                problems.append(f"{arc_name(key)}: no {side} arrival in the flat timing")
                continue
            optimism = value - model if side == "late" else model - value
            kind = f"{side} clock-to-output"
        else:
            value = entry["value"]
            optimism = value - model
        rows.append({"key": key, "port": port, "kind": kind, "model": model, "flat": value, "optimism": optimism})
    for key in arcs:
        if len(key) == 5 and key not in flat["arcs"]:
            problems.append(f"{arc_name(key)}: model arc with no flat path")
    for row in rows:
        if row["optimism"] > OPTIMISM_PS:
            problems.append(f"{arc_name(row['key'])}: model {row['model']:.1f} ps, flat {row['flat']:.1f} ps, "
                            f"{row['optimism']:.1f} ps optimistic")

    # The method itself: a batch's shared latency and margin against a search of its own
    samples = {}
    for key, value, pin in flat["samples"]:
        samples[key] = max(value, samples.get(key, value))
    for key, value in samples.items():
        found = flat["arcs"].get(key)
        if found is None or abs(found["value"] - value) > SAMPLE_PS:
            problems.append(f"{arc_name(key)}: batch {found['value'] if found else 'none'} ps, own search {value} ps")
    if not flat["samples"]:
        problems.append("no sample searches in the flat session")

    ports_without_arcs = sorted(port for port, kind in flat["ports"].items()
                                if kind in ("in", "out") and not pins[port]["arcs"])
    return {"rows": rows, "problems": problems, "arcs": arcs, "ports_without_arcs": ports_without_arcs}


def report(results, flat, mode, process, lines):
    lines.append(f"{mode} {process}: " + ", ".join(os.path.basename(path) for path in results))
    lines.append("")
    lines.append(f"  {'Group':<22} {'Ports':>5} {'Arcs':>6}  {'Optimism':>8}  {'at':<44} {'Pessimism':>9}  at")
    rows = [row for result in results.values() for row in result["rows"]]
    listed = []
    for name, direction, _ in GROUPS:
        ports = {port for port, kind in flat["ports"].items() if kind == direction and group_of(port, direction) == name}
        if not ports:
            continue
        candidates = [row for row in rows if row["port"] in ports]
        if not candidates:
            lines.append(f"  {name:<22} {len(ports):>5} {0:>6}")
            continue
        worst = max(candidates, key=lambda row: row["optimism"])
        best = min(candidates, key=lambda row: row["optimism"])
        lines.append(f"  {name:<22} {len(ports):>5} {len(candidates):>6}  {signed(worst['optimism']):>8}  "
                     f"{where(worst):<44} {signed(-best['optimism']):>9}  {where(best)}")
        pessimistic = [row for row in candidates if -row["optimism"] > PESSIMISM_PS]
        if pessimistic:
            kinds = sorted({row["kind"] for row in pessimistic})
            listed.append(f"  {name}: {len(pessimistic)} arcs more than {PESSIMISM_PS:.0f} ps pessimistic "
                          f"({', '.join(kinds)}), up to {-best['optimism']:.1f} ps")
    lines.append("")
    lines.extend(listed)
    for clock, (late, left) in flat["drivers"].items():
        lines.append(f"  {clock}: the hand-off driving cell's delay, {late - left:.1f} ps, is left to the top's driver")
    tree = results[next(iter(results))]["arcs"]
    for clock, sources in flat["clocks"].items():
        values = [tree.get((kind, source, "cell_rise")) for source in sources for kind in ("tree_min", "tree_max")]
        if clock in flat["insertion"] and values and None not in values:
            lines.append(f"  {clock} clock tree arcs {min(values):.1f} to {max(values):.1f} ps; flat register clock pins "
                         f"{flat['insertion'][clock][0]:.1f} to {flat['insertion'][clock][1]:.1f} ps")
    ports_without_arcs = results[next(iter(results))]["ports_without_arcs"]
    lines.append(f"  Ports with no arc in the models: {', '.join(compress(ports_without_arcs)) or 'none'}")
    problems = [problem for result in results.values() for problem in result["problems"]]
    for problem in problems[:LISTED]:
        lines.append(f"  FAIL {problem}")
    if len(problems) > LISTED:
        lines.append(f"  FAIL and {len(problems) - LISTED} more")
    lines.append("")
    return len(problems)


def where(row):
    port, clock, edge, _, rf = row["key"]
    return f"{row['kind']} {port} {rf}"


def signed(value):
    return f"{round(value, 1) + 0.0:+.1f}"


def compress(names):
    buses = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        base = match.group(1) if match else name
        buses.setdefault(base, []).append(name)
    return [f"{base} ({len(members)} bits)" if len(members) > 1 else members[0] for base, members in buses.items()]


def model_paths(views, mode, process):
    return {os.path.join(views, f"snipe_ltssm_{mode}_{process}{suffix}.lib"): side for side, suffix in MODELS}


def main():
    parser = argparse.ArgumentParser(description="Timing models against the flat timing of the final database")
    parser.add_argument("--views", default="build/views", help="folder of the timing models")
    parser.add_argument("--out", default="build/checks/model_compare", help="folder for sessions and summary")
    parser.add_argument("--flat", help="folder of earlier flat results; no sessions are run")
    parser.add_argument("--database", default="build/flow/final.odb")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each session")
    arguments = parser.parse_args()

    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    start_dir = os.getcwd()
    os.chdir(repository)
    views = os.path.join(start_dir, arguments.views)
    out_dir = os.path.abspath(os.path.join(start_dir, arguments.out))
    os.makedirs(out_dir, exist_ok=True)
    lines = []
    status = 0
    try:
        for tool in ("openroad", "timeout"):
            if arguments.flat is None and subprocess.run(["sh", "-c", f"command -v {tool}"],
                                                         stdout=subprocess.DEVNULL).returncode != 0:
                raise Failure(f"{tool} not found")
        if arguments.flat is None:
            database = os.path.abspath(os.path.join(start_dir, arguments.database))
            if not os.path.isfile(database):
                raise Failure(f"{database} is missing")
            for corner, process in CORNERS.items():
                for mode in MODES:
                    for path in model_paths(views, mode, process):
                        read_model(path)
            times = run_sessions(repository, database, out_dir, arguments.jobs, arguments.timeout)
            flat_dir = out_dir
        else:
            times = {}
            flat_dir = os.path.join(start_dir, arguments.flat)
        lines.append(f"Timing models in {views} against flat timing from {flat_dir}")
        lines.append("For each group, the arc furthest on the unsafe side of the flat timing, in ps (optimism,")
        lines.append(f"a failure above {OPTIMISM_PS:.0f} ps), and the arc furthest on the safe side (pessimism).")
        lines.append("")
        kinds = set()
        for corner, process in CORNERS.items():
            for mode in MODES:
                flat = read_flat(os.path.join(flat_dir, f"flat_{mode}_{process}.txt"), mode, process)
                results = {path: compare(path, flat, side, kinds) for path, side in model_paths(views, mode, process).items()}
                if report(results, flat, mode, process, lines):
                    status = 1
        lines.append("Tables read: " + ", ".join(f"{kind} arcs {table}" for kind, table in sorted(kinds)))
        lines.append("Values are read at the flat session's slew, and at its load plus the pin's own capacitance,")
        lines.append("linear in each axis between the two nearest points and along the end segment beyond the table.")
        if times:
            lines.append("Machine time of the sessions, wall and processor (minutes):")
            for (mode, process), (wall, processor) in sorted(times.items()):
                lines.append(f"  {mode} {process}: {wall / 60:.1f}, {processor / 60:.1f}")
            lines.append(f"  total: {sum(value[0] for value in times.values()) / 60:.1f}, "
                         f"{sum(value[1] for value in times.values()) / 60:.1f}")
    except Failure as failure:
        lines.append(f"FAIL {failure}")
        status = 1
    lines.append("compare_models: " + ("PASS" if status == 0 else "FAIL"))
    with open(os.path.join(out_dir, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())

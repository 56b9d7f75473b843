#!/usr/bin/env python3
# =============================================================================
# check_timing_model.py          Liberty models against the routed block's timing
# =============================================================================

import argparse
import bisect
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Largest model-to-block difference accepted on any arc, in ps. The models
# carry the block's own derated arcs, rounded to 0.00001 ps, and every
# clock-to-output table is pinned to the block's arrival at the SDC's load,
# so a good model differs by rounding alone (0.00 ps on run 07). Anything
# above 1 ps means that model and block were timed under other conditions.
# The smallest such error seen is 4.3 ps, the derate that the nominal model
# of write_timing_model leaves out of a reset arc at FF, and a driving cell
# counted in adds about 25 ps.
TOLERANCE_PS = 1.0

# The func models stand for mbist too, whose ports meet no collar.
RUNS = {
    "func_slow":  ("func",  "slow", "func"),
    "func_fast":  ("func",  "fast", "func"),
    "mbist_slow": ("mbist", "slow", "func"),
    "mbist_fast": ("mbist", "fast", "func"),
    "shift_slow": ("shift", "slow", "shift"),
    "shift_fast": ("shift", "fast", "shift"),
}

GROUPS = [
    ("smp_*",      re.compile(r"smp_")),
    ("bin_*",      re.compile(r"bin_")),
    ("ring_in_*",  re.compile(r"ring_in_")),
    ("ring_out_*", re.compile(r"ring_out_")),
    ("scan_*",     re.compile(r"scan_(in|out)\[")),
    ("scan_en, test_mode", re.compile(r"(scan_en|test_mode)$")),
    ("resets",     re.compile(r"(core|ring)_rst_n$")),
]

SESSION_TIMEOUT_S = 1800


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args, parent):
        self.kind = kind
        self.args = args
        self.parent = parent
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_liberty(path):
    with open(path) as handle:
        raw = handle.read().split("\n")
    lines = []
    pending = ""
    for number, line in enumerate(raw, 1):
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1]
            continue
        lines.append((number, pending + line))
        pending = ""
    if pending:
        raise CheckError(f"{path}: continued line at the end of the file")

    top = Group("file", "", None)
    current = top
    for number, line in lines:
        text = line.strip()
        if not text or re.fullmatch(r"/\*.*\*/", text):
            continue
        match = re.fullmatch(r"(\w+)\s*\(([^()]*)\)\s*\{", text)
        if match:
            group = Group(match.group(1), unquote(match.group(2)), current)
            current.groups.append(group)
            current = group
            continue
        if text == "}":
            if current.parent is None:
                raise CheckError(f"{path}:{number}: unbalanced closing brace")
            current = current.parent
            continue
        match = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", text)
        if match:
            current.complex.setdefault(match.group(1), []).append(match.group(2))
            continue
        # OpenSTA writes the cell's area without its semicolon.
        match = re.fullmatch(r"(\w+)\s*:\s*([^;{}]*?)\s*;?", text)
        if match:
            current.attributes[match.group(1)] = unquote(match.group(2))
            continue
        raise CheckError(f"{path}:{number}: unparsed line: {text}")
    if current is not top:
        raise CheckError(f"{path}: group {current.kind}({current.args}) is not closed")
    return top


def numbers(text, path):
    values = []
    for item in unquote(text).split(","):
        try:
            values.append(float(item))
        except ValueError:
            raise CheckError(f"{path}: '{item.strip()}' is not a number in {text}")
    return values


def read_table(group, templates, path):
    if "values" not in group.complex:
        raise CheckError(f"{path}: {group.kind} without values")
    if group.args == "scalar":
        values = numbers(group.complex["values"][0], path)
        if len(values) != 1:
            raise CheckError(f"{path}: scalar {group.kind} with {len(values)} values")
        return ("scalar", values[0])
    variable = templates.get(group.args)
    if variable != "total_output_net_capacitance":
        raise CheckError(f"{path}: {group.kind} on template {group.args} ({variable}), not on the output load")
    index = numbers(group.complex["index_1"][0], path)
    values = numbers(group.complex["values"][0], path)
    if len(index) != len(values) or len(index) < 2:
        raise CheckError(f"{path}: {group.kind} with {len(index)} indices and {len(values)} values")
    return ("load", index, values)


def at_load(table, load):
    kind, index, values = table
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_model(path):
    top = parse_liberty(path)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    if library.complex.get("capacitive_load_unit") != ["1,fF"]:
        raise CheckError(f"{path}: load unit {library.complex.get('capacitive_load_unit')}, not 1 fF")
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.args] = template.attributes.get("variable_1")
    cells = library.find("cell")
    if [cell.args for cell in cells] != ["chan"]:
        raise CheckError(f"{path}: cells {[cell.args for cell in cells]}, not chan alone")

    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pin.attributes.setdefault("direction", group.attributes.get("direction", ""))
                pins[pin.args] = pin

    model = {"inputs": {}, "outputs": {}, "clock_tree": {}, "directions": {}}
    for name, pin in pins.items():
        model["directions"][name] = pin.attributes.get("direction", "")
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            related = timing.attributes.get("related_pin", "")
            tables = {group.kind: read_table(group, templates, path) for group in timing.groups}
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            if match:
                side = "max" if match.group(1) == "setup" else "min"
                edge = "rise" if match.group(2) == "rising" else "fall"
                for transition in ("rise", "fall"):
                    table = tables.get(f"{transition}_constraint")
                    if table is None:
                        continue
                    if table[0] != "scalar":
                        raise CheckError(f"{path}: {name} {kind} is a table, not one value")
                    model["inputs"][(name, transition, side, related, edge)] = table[1]
                continue
            match = re.fullmatch(r"(rising|falling)_edge", kind)
            if match:
                edge = "rise" if match.group(1) == "rising" else "fall"
                for transition in ("rise", "fall"):
                    table = tables.get(f"cell_{transition}")
                    if table is None:
                        continue
                    if table[0] != "load":
                        raise CheckError(f"{path}: {name} {kind} is not a table by load")
                    model["outputs"][(name, transition, related, edge)] = table
                continue
            match = re.fullmatch(r"(min|max)_clock_tree_path", kind)
            if match:
                for transition in ("rise", "fall"):
                    table = tables.get(f"cell_{transition}")
                    if table is not None:
                        model["clock_tree"][(name, match.group(1), transition)] = table[1]
                continue
            raise CheckError(f"{path}: {name} has a {kind or 'untyped'} arc, which the check does not know")
    return model


# -----------------------------------------------------------------------------
# Block timing
# -----------------------------------------------------------------------------

def read_constraints(path):
    uncertainty = {}
    delayed = {"input": set(), "output": set()}
    held = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("set_clock_uncertainty"):
                match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([-\d.]+) (\w+)\s*", line)
                if not match:
                    raise CheckError(f"{path}: unparsed line: {line.strip()}")
                uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
            elif line.startswith(("set_input_delay", "set_output_delay", "set_case_analysis")):
                match = re.fullmatch(r"set_(input|output)_delay .* \[get_ports \{([^{}]+)\}\]\s*", line)
                if match:
                    delayed[match.group(1)].add(match.group(2))
                    continue
                match = re.fullmatch(r"set_case_analysis [01] \[get_ports \{([^{}]+)\}\]\s*", line)
                if match:
                    held.add(match.group(1))
                    continue
                if not re.fullmatch(r"set_case_analysis [01] \[get_pins .*\]\s*", line):
                    raise CheckError(f"{path}: unparsed line: {line.strip()}")
    return uncertainty, delayed, held


def read_block(path, model_paths, uncertainty):
    clocks = {}
    ports = {}
    inputs = {}
    outputs = {}
    rows = 0
    ended = None
    readable = []

    def keep(table, key, value, larger):
        if key not in table or (value > table[key] if larger else value < table[key]):
            table[key] = value

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if fields[0].startswith("#"):
                continue
            if ended is not None:
                raise CheckError(f"{where}: line after the end line")
            if fields[0] == "clock" and len(fields) == 3:
                clocks[fields[1]] = float(fields[2])
            elif fields[0] == "port" and len(fields) == 4:
                ports[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "input" and len(fields) == 12:
                port, transition, side, kind, launch, clock, edge, start, direct, slack, endpoint = fields[1:]
                rows += 1
                if clock == "-":
                    raise CheckError(f"{where}: {port} reaches {endpoint} with no capture clock")
                if kind == "check" and launch == clock and edge == "rise":
                    # The model's constraint is what gives the block's own
                    # slack for the same port arrival and uncertainty.
                    check = "setup" if side == "max" else "hold"
                    if (clock, check) not in uncertainty:
                        raise CheckError(f"no {check} uncertainty of {clock} in the SDC")
                    if side == "max":
                        value = clocks[clock] - uncertainty[(clock, check)] - float(start) - float(slack)
                    else:
                        value = float(start) - uncertainty[(clock, check)] - float(slack)
                elif kind == "bound" and launch == "-":
                    value = float(direct)
                else:
                    raise CheckError(f"{where}: {port} to {endpoint} is a {kind} from {launch} to {clock} {edge}, "
                                     "which a Liberty arc does not hold")
                key = (port, transition, side, clock, edge)
                entry = inputs.setdefault(key, {"value": None, "kinds": set(), "ends": 0})
                if entry["value"] is None or value > entry["value"]:
                    entry["value"] = value
                entry["kinds"].add(kind)
                entry["ends"] += 1
            elif fields[0] == "output" and len(fields) == 8:
                port, transition, side, clock, edge, arrival, start = fields[1:]
                rows += 1
                keep(outputs, (port, transition, clock, edge, side), float(arrival), side == "max")
            elif fields[0] == "readable" and len(fields) == 2:
                readable.append(fields[1])
            elif fields[0] == "end" and len(fields) == 2:
                ended = int(fields[1])
            else:
                raise CheckError(f"{where}: unparsed line: {line.strip()}")
    if ended is None:
        raise CheckError(f"{path}: no end line, so the session stopped early")
    if ended != rows:
        raise CheckError(f"{path}: {rows} path ends read, {ended} written")
    if readable != model_paths:
        raise CheckError(f"{path}: OpenSTA read {readable}, not the models {model_paths}")
    return ports, inputs, outputs


def run_session(run, mode, corner, model_paths, build, out, threads):
    views = os.path.join(build, "views")
    dump = os.path.join(out, f"{run}.tsv")
    log = os.path.join(out, f"{run}.log")
    if os.path.exists(dump):
        os.remove(dump)
    environment = dict(os.environ,
                       CHAN_ODB=os.path.join(build, "6_final.odb"),
                       CHAN_SDC=os.path.join(views, "model", f"chan_{mode}.sdc"),
                       CHAN_SPEF=os.path.join(views, f"chan_{corner}.spef"),
                       CHAN_CORNER=corner,
                       CHAN_MODELS=" ".join(model_paths),
                       CHAN_OUT=dump)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               "scripts/check_timing_model.tcl"]
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        except FileNotFoundError:
            raise CheckError("openroad is not on the path")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{run}: the timing session ran past {SESSION_TIMEOUT_S} s, log in {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().strip().split("\n")[-5:]
        raise CheckError(f"{run}: the timing session failed ({result.returncode}): {' | '.join(tail)}")
    print(f"      {run}: block timing in {time.time() - started:.0f} s, log in {log}", flush=True)
    return dump, environment["CHAN_SDC"]


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return None


def compare(mode, corner, model_mode, models, ports, inputs, outputs, delayed, held):
    kinds = ("setup", "hold", "late", "early")
    results = {name: {"ports": 0, "faults": [], "bound": False, **{kind: [] for kind in kinds}}
               for name, pattern in GROUPS}
    for port, (direction, load) in ports.items():
        if direction in ("clock", "power", "ground"):
            continue
        group = group_of(port)
        if group is None:
            raise CheckError(f"port {port} belongs to no group")
        results[group]["ports"] += 1
        for which, model in models.items():
            if model["directions"].get(port) != direction:
                results[group]["faults"].append(
                    f"{port} is {model['directions'].get(port, 'missing')} in the {which} model")

    # A port with a delay in the SDC and no case analysis must be timed.
    timed = {key[0] for key in inputs} | {key[0] for key in outputs}
    for direction in ("input", "output"):
        for port in sorted(delayed[direction] - held - timed):
            group = group_of(port)
            if group is None:
                raise CheckError(f"port {port} belongs to no group")
            results[group]["faults"].append(f"{port} has an {direction} delay but no timed path in the block")

    def record(port, kind, value, reference, text):
        entry = results[group_of(port)]
        entry[kind].append((value, value - reference))
        if abs(value - reference) > TOLERANCE_PS:
            entry["faults"].append(f"{text} is {value:.1f} ps, {value - reference:+.1f} ps from the block")

    # Setup and hold, the same in both models
    for which, model in models.items():
        for key, entry in inputs.items():
            port, transition, side, clock, edge = key
            check = "setup" if side == "max" else "hold"
            text = f"{which} model: {port} {transition} {check} to {clock} {edge}"
            if "bound" in entry["kinds"]:
                results[group_of(port)]["bound"] = True
            if key not in model["inputs"]:
                results[group_of(port)]["faults"].append(f"{text} ({entry['value']:.1f} ps in the block) has no arc")
                continue
            record(port, check, model["inputs"][key], entry["value"], text)
        for key, value in model["inputs"].items():
            if key not in inputs:
                port, transition, side, clock, edge = key
                check = "setup" if side == "max" else "hold"
                results[group_of(port)]["faults"].append(
                    f"{which} model: {port} {transition} {check} to {clock} {edge} ({value:.1f} ps) has no path in the block")

    # Clock to output at the port's load, late and early
    for which, side in (("late", "max"), ("early", "min")):
        model = models[which]
        for key, arrival in outputs.items():
            port, transition, clock, edge, arrival_side = key
            if arrival_side != side:
                continue
            text = f"{which} model: {port} {transition} from {clock} {edge}"
            arc = (port, transition, clock, edge)
            if arc not in model["outputs"]:
                results[group_of(port)]["faults"].append(f"{text} ({arrival:.1f} ps in the block) has no arc")
                continue
            record(port, which, at_load(model["outputs"][arc], ports[port][1]), arrival, text)
        for arc in model["outputs"]:
            if arc + (side,) not in outputs:
                port, transition, clock, edge = arc
                results[group_of(port)]["faults"].append(
                    f"{which} model: {port} {transition} from {clock} {edge} has no path in the block")

    lines = []
    failed = False
    for name, pattern in GROUPS:
        entry = results[name]
        parts = []
        if entry["ports"] == 0:
            entry["faults"].append("no port matches the group")
        # Count, the bounding value and the largest difference of each kind
        for kind, title, bound in (("setup", "setup", max), ("hold", "hold", max),
                                   ("late", "clock-to-output", max), ("early", "early", min)):
            if entry[kind]:
                value = bound(value for value, difference in entry[kind])
                worst = max((difference for value, difference in entry[kind]), key=abs)
                parts.append(f"{title} {len(entry[kind])} arcs {value:.1f} ({worst:+.2f})")
        if not parts:
            parts.append("no arcs in the models and no paths in the block")
        if entry["bound"]:
            parts.append("block bound is a set_max_delay")
        if model_mode != mode:
            parts.append(f"{model_mode} models")
        status = "FAIL" if entry["faults"] else "PASS"
        failed = failed or bool(entry["faults"])
        lines.append(f"{status}  timing_model  {mode:<6} {corner:<5} {name:<19} {entry['ports']:>3} ports  "
                     + ", ".join(parts))
        for fault in entry["faults"][:5]:
            lines.append(f"      {fault}")
        if len(entry["faults"]) > 5:
            lines.append(f"      and {len(entry['faults']) - 5} more")
    return lines, failed


def clock_tree_line(mode, corner, models, ports):
    clocks = sorted(port for port, (direction, load) in ports.items() if direction == "clock")
    faults = []
    parts = []
    for which, model in models.items():
        for clock in clocks:
            for side in ("min", "max"):
                for transition in ("rise", "fall"):
                    if (clock, side, transition) not in model["clock_tree"]:
                        faults.append(f"{which} model: {clock} has no {side}_clock_tree_path {transition}")
    for clock in clocks:
        tree = models["late"]["clock_tree"]
        if (clock, "min", "rise") in tree and (clock, "max", "rise") in tree:
            parts.append(f"{clock} {tree[(clock, 'min', 'rise')]:.1f} to {tree[(clock, 'max', 'rise')]:.1f} ps")
    status = "FAIL" if faults else "PASS"
    lines = [f"{status}  timing_model  {mode:<6} {corner:<5} {'clock tree paths':<19} {len(clocks):>3} ports  "
             + ", ".join(parts) + " (nominal)"]
    lines += [f"      {fault}" for fault in faults]
    return lines, bool(faults)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Liberty models of chan against its routed timing")
    parser.add_argument("--build", required=True, help="build folder with 6_final.odb and views/")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs and tables")
    parser.add_argument("--runs", default=",".join(RUNS), help="comma-separated runs, from " + ", ".join(RUNS))
    parser.add_argument("--model", action="append", default=[],
                        help="NAME=PATH, a model file in place of views/chan_NAME.lib (NAME as func_fast_early)")
    arguments = parser.parse_args()

    overrides = {}
    for item in arguments.model:
        name, separator, path = item.partition("=")
        if not separator or not path:
            raise CheckError(f"--model {item} is not NAME=PATH")
        overrides[name] = os.path.abspath(path)
    runs = [run for run in arguments.runs.split(",") if run]
    for run in runs:
        if run not in RUNS:
            raise CheckError(f"unknown run {run}")

    build = os.path.abspath(arguments.build)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    threads = int(os.environ.get("NUM_THREADS", "4"))

    print(f"Timing model check, tolerance {TOLERANCE_PS:.1f} ps, build {build}", flush=True)
    failed = False
    for run in runs:
        mode, corner, model_mode = RUNS[run]
        paths = {}
        models = {}
        for which, suffix in (("late", ""), ("early", "_early")):
            name = f"{model_mode}_{corner}{suffix}"
            paths[which] = overrides.get(name, os.path.join(build, "views", f"chan_{name}.lib"))
            if not os.path.exists(paths[which]):
                raise CheckError(f"no model {paths[which]}")
            models[which] = read_model(paths[which])
        dump, sdc = run_session(run, mode, corner, [paths["late"], paths["early"]], build, out, threads)
        uncertainty, delayed, held = read_constraints(sdc)
        ports, inputs, outputs = read_block(dump, [paths["late"], paths["early"]], uncertainty)
        lines, group_failed = compare(mode, corner, model_mode, models, ports, inputs, outputs, delayed, held)
        tree_lines, tree_failed = clock_tree_line(mode, corner, models, ports)
        for line in lines + tree_lines:
            print(line, flush=True)
        failed = failed or group_failed or tree_failed

    if failed:
        print("FAIL  timing_model  a model differs from the block's own timing")
        return 1
    print(f"PASS  timing_model  every group within {TOLERANCE_PS:.1f} ps at {', '.join(runs)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  timing_model  {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL  timing_model  the check stopped: {type(error).__name__}: {error}")
        sys.exit(1)

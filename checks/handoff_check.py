#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TIME_LIMIT_S = 1800
TIMER = os.environ.get("TIMER", "sta")
SHARDS = 2
GRID_UM = 0.0005


class CheckError(Exception):
    pass


# LEF
def read_lef(path):
    """The one macro of an abstract: size, signal and supply pins, and obstructions by layer."""
    macro = None
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}"
        if macro is None:
            if words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}, "obstructions": {}}
            elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                continue
            else:
                raise CheckError(f"{where}: unexpected line '{line}'")
        elif pin is not None:
            if words[0] == "END" and words[1:] == [pin["name"]]:
                pin = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE":
                pin["use"] = words[1].lower()
            elif words[0] in ("PORT", "SHAPE") or words[0].startswith("ANTENNA") or words == ["END"]:
                continue
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                pin["shapes"].append((layer, [float(value) for value in words[1:]]))
            else:
                raise CheckError(f"{where}: unexpected line in pin {pin['name']}: '{line}'")
        elif section == "OBS":
            if words == ["END"]:
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
                macro["obstructions"].setdefault(layer, [])
            elif words[0] in ("RECT", "POLYGON"):
                macro["obstructions"][layer].append((words[0], [float(value) for value in words[1:]]))
            else:
                raise CheckError(f"{where}: unexpected line in the obstructions: '{line}'")
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "signal", "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            continue
        elif words[0] == "END" and words[1:] == [macro["name"]]:
            section = "done"
        elif words == ["END", "LIBRARY"] and section == "done":
            return macro
        else:
            raise CheckError(f"{where}: unexpected line '{line}'")
    raise CheckError(f"{path}: no complete macro")


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize_liberty(path):
    text = Path(path).read_text().replace("\\\n", " ")
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
        token = match.group(0)
        if token.startswith('"'):
            tokens.append((token[1:-1], line, True))
        elif not token.isspace() and not token.startswith("/*"):
            tokens.append((token, line, False))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    """Groups as (name, arguments, attributes, subgroups); attributes keep every value as a list."""
    tokens = tokenize_liberty(path)
    index = 0

    def at(token):
        return index < len(tokens) and tokens[index][0] == token and not tokens[index][2]

    def expect(token):
        nonlocal index
        if not at(token):
            found = tokens[index] if index < len(tokens) else ("end of file", "?")
            raise CheckError(f"{path}:{found[1]}: expected '{token}', found '{found[0]}'")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while not at(")"):
            if index >= len(tokens):
                raise CheckError(f"{path}: a list of arguments is not closed")
            if not at(","):
                values.append(tokens[index][0])
            index += 1
        index += 1
        return values

    def group(name, args):
        nonlocal index
        expect("{")
        node = {"name": name, "args": args, "attributes": {}, "groups": []}
        while True:
            if index >= len(tokens):
                raise CheckError(f"{path}: group {name} ({', '.join(args)}) is not closed")
            token, line, _ = tokens[index]
            if at("}"):
                index += 1
                return node
            index += 1
            if at(":"):
                index += 1
                value = []
                while not at(";"):
                    if at("{") or at("}") or index >= len(tokens):
                        raise CheckError(f"{path}:{line}: attribute {token} has no ';'")
                    value.append(tokens[index][0])
                    index += 1
                index += 1
                node["attributes"].setdefault(token, []).append(" ".join(value))
            elif at("("):
                values = arguments()
                if at("{"):
                    node["groups"].append(group(token, values))
                elif at(";"):
                    index += 1
                    node["attributes"].setdefault(token, []).append(values)
                else:
                    node["attributes"].setdefault(token, []).append(values)
            else:
                raise CheckError(f"{path}:{line}: unexpected '{tokens[index][0]}' after '{token}'")

    name, line, _ = tokens[0]
    if name != "library":
        raise CheckError(f"{path}:{line}: the file does not start with a library group")
    index = 1
    library = group(name, arguments())
    if index != len(tokens):
        raise CheckError(f"{path}:{tokens[index][1]}: text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace('"', "").split(",") if value.strip()]
    except ValueError:
        raise CheckError(f"{where}: unreadable numbers '{text[:40]}'")


def attribute(node, key, where, default=None):
    values = node["attributes"].get(key)
    if not values:
        if default is not None:
            return default
        raise CheckError(f"{where}: no {key}")
    return values[0]


class Table:
    """A lookup table of up to two indices, read as the timer reads it: linear between and beyond points."""

    def __init__(self, node, templates, where):
        template = templates.get(node["args"][0] if node["args"] else "scalar")
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template["attributes"].get(f"variable_{axis}") if template else None
            if not variable:
                break
            local = node["attributes"].get(f"index_{axis}") or template["attributes"].get(f"index_{axis}")
            if not local:
                raise CheckError(f"{where}: no index_{axis}")
            self.variables.append(variable[0])
            self.indices.append(numbers(" ".join(local[0]) if isinstance(local[0], list) else local[0], where))
        rows = node["attributes"].get("values")
        if not rows:
            raise CheckError(f"{where}: table without values")
        self.values = [numbers(row, where) for row in rows[0]]
        expected_rows = len(self.indices[0]) if len(self.indices) == 2 else 1
        expected_columns = len(self.indices[-1]) if self.indices else 1
        if len(self.values) != expected_rows or any(len(row) != expected_columns for row in self.values):
            raise CheckError(f"{where}: table size does not match its indices")

    @staticmethod
    def between(points, value):
        if len(points) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(points) - 1 and points[upper] < value:
            upper += 1
        lower = upper - 1
        return lower, upper, (value - points[lower]) / (points[upper] - points[lower])

    def lookup(self, values):
        """values: the value of each variable by name."""
        try:
            point = [values[variable] for variable in self.variables]
        except KeyError as missing:
            raise CheckError(f"no value for table variable {missing}")
        if not self.indices:
            return self.values[0][0]
        if len(self.indices) == 1:
            low, high, weight = self.between(self.indices[0], point[0])
            row = self.values[0]
            return row[low] + weight * (row[high] - row[low])
        low1, high1, weight1 = self.between(self.indices[0], point[0])
        low2, high2, weight2 = self.between(self.indices[1], point[1])

        def along(row):
            return row[low2] + weight2 * (row[high2] - row[low2])

        return along(self.values[low1]) + weight1 * (along(self.values[high1]) - along(self.values[low1]))


def liberty_cell(path, cell_name):
    """Ports, buses and timing groups of the one cell that a model holds."""
    library = parse_liberty(path)
    where = f"{path}"
    units = attribute(library, "time_unit", where)
    if units not in ("1ps", "1ns"):
        raise CheckError(f"{path}: time unit {units} is not handled")
    scale = 1.0 if units == "1ps" else 1000.0
    if attribute(library, "capacitive_load_unit", where) != ["1", "fF"]:
        raise CheckError(f"{path}: capacitive load unit {attribute(library, 'capacitive_load_unit', where)} is not handled")
    templates = {node["args"][0]: node for node in library["groups"] if node["name"] == "lu_table_template"}
    types = {}
    for node in library["groups"]:
        if node["name"] == "type":
            types[node["args"][0]] = (int(attribute(node, "bit_from", where)), int(attribute(node, "bit_to", where)))
    cells = [node for node in library["groups"] if node["name"] == "cell" and node["args"] == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {cell_name}")
    cell = cells[0]
    ports = {}
    buses = {}
    timing = {}
    capacitances = {}

    def add_pin(node, direction):
        name = node["args"][0]
        ports[name] = attribute(node, "direction", f"{path}: pin {name}", direction)
        capacitances[name] = float(attribute(node, "capacitance", f"{path}: pin {name}", "0"))
        groups = []
        for arc in node["groups"]:
            if arc["name"] != "timing":
                continue
            arc_where = f"{path}: pin {name}"
            entry = {
                "type": attribute(arc, "timing_type", arc_where, "combinational"),
                "related": attribute(arc, "related_pin", arc_where, ""),
                "early": "sdf_cond" in arc["attributes"],
                "tables": {},
            }
            for table in arc["groups"]:
                entry["tables"][table["name"]] = Table(table, templates, f"{arc_where} {entry['type']} {table['name']}")
            groups.append(entry)
        timing[name] = groups

    for node in cell["groups"]:
        if node["name"] == "pin":
            add_pin(node, None)
        elif node["name"] == "bus":
            name = node["args"][0]
            bus_type = attribute(node, "bus_type", f"{path}: bus {name}")
            if bus_type not in types:
                raise CheckError(f"{path}: bus {name} names an unknown type {bus_type}")
            buses[name] = types[bus_type]
            direction = attribute(node, "direction", f"{path}: bus {name}")
            for member in node["groups"]:
                if member["name"] == "pin":
                    add_pin(member, direction)
    return {"ports": ports, "buses": buses, "timing": timing, "capacitances": capacitances, "scale": scale}


# NETLIST
def netlist_module(path, module):
    """Ports and buses of one module, and the modules that it instances by name."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    buses = {}
    instances = {}
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            for name in (part.strip() for part in declaration.group(4).split(",")):
                if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                    raise CheckError(f"{path}: unreadable port name '{name}'")
                if declaration.group(2) is None:
                    ports[name] = declaration.group(1)
                else:
                    msb, lsb = int(declaration.group(2)), int(declaration.group(3))
                    buses[name] = (msb, lsb)
                    for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                        ports[f"{name}[{bit}]"] = declaration.group(1)
            continue
        instance = re.match(r"(\\?\S+)\s+(\\?\S+)\s*\(", statement)
        if instance and instance.group(1) not in ("wire", "assign", "supply0", "supply1"):
            instances[instance.group(1)] = instances.get(instance.group(1), 0) + 1
    declared = {name.split("[")[0] for name in ports}
    if set(header) != declared:
        raise CheckError(f"{path}: the port list of {module} and its declarations differ: "
                         f"{sorted(set(header) ^ declared)[:5]}")
    return {"ports": ports, "buses": buses, "instances": instances}


# PORTS
def lef_buses(pins):
    buses = {}
    for name in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), set()).add(int(match.group(2)))
    return buses


def compare_ports(level, lef, lef_path, liberties, netlist, netlist_path, failures):
    before = len(failures)
    signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("power", "ground")}
    supplies = sorted(name for name, pin in lef["pins"].items() if pin["use"] in ("power", "ground"))
    if not supplies:
        failures.append(f"{level}: {lef_path} has no supply pins")
    views = [(lef_path, signal)] + [(path, cell["ports"]) for path, cell in liberties] + [(netlist_path, netlist["ports"])]
    reference_path, reference = netlist_path, netlist["ports"]
    for path, ports in views:
        for name in sorted(set(reference) - set(ports)):
            failures.append(f"{level}: port {name} of {reference_path} is missing from {path}")
        for name in sorted(set(ports) - set(reference)):
            failures.append(f"{level}: port {name} of {path} is missing from {reference_path}")
        for name in sorted(set(ports) & set(reference)):
            if ports[name] != reference[name]:
                failures.append(f"{level}: port {name} is {ports[name]} in {path} but {reference[name]} in {reference_path}")
    for name, (msb, lsb) in netlist["buses"].items():
        bits = set(range(min(msb, lsb), max(msb, lsb) + 1))
        if lef_buses(signal).get(name, set()) != bits:
            failures.append(f"{level}: bus {name}[{msb}:{lsb}] of {netlist_path} has other bits in {lef_path}")
        for path, cell in liberties:
            if cell["buses"].get(name) != (msb, lsb):
                failures.append(f"{level}: bus {name}[{msb}:{lsb}] of {netlist_path} is {cell['buses'].get(name)} in {path}")
    for path, cell in liberties:
        for name in set(cell["buses"]) - set(netlist["buses"]):
            failures.append(f"{level}: bus {name} of {path} is no bus in {netlist_path}")
    verdict = "agree" if len(failures) == before else f"disagree in {len(failures) - before} places"
    print(f"{level}: {len(reference)} ports ({len(netlist['buses'])} buses) {verdict} in LEF, netlist and "
          f"{len(liberties)} Liberty files; supplies {', '.join(supplies)}")


# OUTLINE
def rectangles(shape):
    kind, values = shape
    if kind == "RECT":
        return [values]
    xs, ys = values[0::2], values[1::2]
    return [[min(xs), min(ys), max(xs), max(ys)]]


def overlaps(box, area):
    return box[0] < area[2] - GRID_UM and box[2] > area[0] + GRID_UM and box[1] < area[3] - GRID_UM and box[3] > area[1] + GRID_UM


def check_outline(level, lef, lef_path, size, notch, goal, failures):
    width, height = lef["size"] or (None, None)
    if width is None or abs(width - size[0]) > GRID_UM or abs(height - size[1]) > GRID_UM:
        failures.append(f"{level}: {lef_path} gives SIZE {width} BY {height}, the frozen outline is {size[0]} BY {size[1]}")
        return
    # The die area goal is that of the bounding box, notch included.
    area = width * height
    if goal and not goal[0] <= area <= goal[1]:
        failures.append(f"{level}: the box of {lef_path} covers {area:.3f} um2, outside the goal {goal[0]} to {goal[1]}")
    die = [0.0, 0.0, width, height]
    for layer, shapes in lef["obstructions"].items():
        for shape in shapes:
            for box in rectangles(shape):
                if box[0] < -GRID_UM or box[1] < -GRID_UM or box[2] > width + GRID_UM or box[3] > height + GRID_UM:
                    failures.append(f"{level}: obstruction on {layer} of {lef_path} leaves the outline: {box}")
                if notch and layer != "OVERLAP" and overlaps(box, notch):
                    failures.append(f"{level}: obstruction on {layer} of {lef_path} lies in the notch: {box}")
    for name, pin in lef["pins"].items():
        if not pin["shapes"]:
            failures.append(f"{level}: pin {name} of {lef_path} has no shape")
        for layer, values in pin["shapes"]:
            box = rectangles(("RECT" if len(values) == 4 else "POLYGON", values))[0]
            if not overlaps(box, die) or (notch and overlaps(box, notch)):
                failures.append(f"{level}: pin {name} of {lef_path} on {layer} lies outside the outline: {box}")
    if notch:
        outline = lef["obstructions"].get("OVERLAP", [])
        expected = {(0.0, 0.0), (notch[0], 0.0), (notch[0], notch[3]), (width, notch[3]), (width, height), (0.0, height)}
        corners = set()
        for kind, values in outline:
            if kind == "POLYGON":
                corners |= {(round(x, 4), round(y, 4)) for x, y in zip(values[0::2], values[1::2])}
        if {(round(x, 4), round(y, 4)) for x, y in expected} != corners:
            failures.append(f"{level}: {lef_path} does not give the L on its OVERLAP layer")
        routed = [layer for layer in lef["obstructions"] if re.fullmatch(r"M\d", layer)]
        if not routed:
            failures.append(f"{level}: {lef_path} blocks no metal layer")
    print(f"{level}: {lef_path} is {width} x {height} um ({area:.3f} um2), "
          f"obstructions on {len(lef['obstructions'])} layers" + (", notch free" if notch else ""))


def die_area_goal(limits_path):
    limits = tomllib.loads(Path(limits_path).read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return goal["min"], goal["max"]
    raise CheckError(f"{limits_path}: no die_area_um2 goal")


# LIBERTY IN THE TIMER
def run(command, log_path, settings=None):
    environment = dict(os.environ)
    environment.update(settings or {})
    with open(log_path, "w") as log:
        try:
            finished = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                      timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{' '.join(command[:2])} ran past {TIME_LIMIT_S} s (see {log_path})")
    if finished.returncode != 0:
        raise CheckError(f"{' '.join(command)} ended with status {finished.returncode} (see {log_path})")
    return Path(log_path).read_text(errors="replace")


def read_in_timer(path, cell_name, work, failures):
    script = work / f"read_{Path(path).stem}.tcl"
    script.write_text(f"read_liberty {{{path}}}\n"
                      f"puts \"liberty read: [llength [get_lib_cells */{cell_name}]] cell\"\n")
    log = run([TIMER, "-no_init", "-exit", str(script)], work / f"read_{Path(path).stem}.log")
    errors = [line for line in log.splitlines() if line.startswith("Error")]
    warnings = [line for line in log.splitlines() if line.startswith("Warning")]
    if errors or "liberty read: 1 cell" not in log:
        failures.append(f"{path}: OpenSTA could not read it: {(errors or ['no cell ' + cell_name])[0]}")
    else:
        print(f"{path}: read by OpenSTA, {len(warnings)} warnings")


# ROUTED BLOCK AGAINST ITS MODEL
def without_driving_cells(source, target):
    lines = Path(source).read_text().splitlines()
    kept = [line for line in lines if not line.lstrip().startswith("set_driving_cell")]
    if len(kept) == len(lines):
        print(f"note: {source} has no set_driving_cell line")
    target.write_text("\n".join(kept) + "\n")


def time_routed_block(corner, libraries, handoff, work):
    """Runs the port report of the routed block at one corner, shared out over a few sessions."""
    sdc = work / f"mxu_func_{corner}.sdc"
    without_driving_cells(handoff / "mxu" / "mxu_func.sdc", sdc)
    settings = {
        "HANDOFF_LIBERTY": " ".join(libraries),
        "HANDOFF_NETLIST": str(handoff / "mxu" / "mxu.v"),
        "HANDOFF_CELL": "mxu",
        "HANDOFF_SDC": str(sdc),
        "HANDOFF_SPEF": str(handoff / "mxu" / f"mxu_{corner}.spef"),
    }
    for path in [settings["HANDOFF_NETLIST"], settings["HANDOFF_SPEF"]] + libraries:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")

    def session(shard):
        report = work / f"ports_{corner}_{shard}.txt"
        run([TIMER, "-no_init", "-exit", "flow/handoff/port_timing.tcl"],
            work / f"ports_{corner}_{shard}.log",
            dict(settings, HANDOFF_REPORT=str(report), HANDOFF_SHARD=f"{shard} {SHARDS}"))
        return report

    with ThreadPoolExecutor(SHARDS) as pool:
        return list(pool.map(session, range(SHARDS)))



def read_port_report(paths):
    """Figures of the routed block in ps: (port, kind, transition, clock, clock edge) -> worst value."""
    figures = {}
    ports = {}
    loads = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        if not lines or lines[-1] != "#done":
            raise CheckError(f"{path}: the port report did not finish")
        query = None
        text = []

        def close():
            if query is None:
                return
            body = "\n".join(text).strip()
            if not body:
                raise CheckError(f"{path}: no report for {query[0]} {query[1]}")
            try:
                checks = json.loads(body)["checks"]
            except (json.JSONDecodeError, KeyError) as error:
                raise CheckError(f"{path}: unreadable report for {query[0]} {query[1]}: {error}")
            for check in checks:
                add_figure(figures, query, check, ports[query[0]], path)

        for line in lines:
            if line.startswith("#"):
                close()
                query = None
                text = []
                words = line.split()
                if words[0] == "#port":
                    ports[words[1]] = words[2]
                elif words[0] == "#query":
                    query = (words[1], words[2])
                elif words[0] == "#load":
                    loads[words[1]] = (float(words[2]) + float(words[3])) * 1e15
                elif words[0] != "#done":
                    raise CheckError(f"{path}: unexpected line '{line}'")
            elif line.startswith("Warning"):
                continue
            elif query is not None:
                text.append(line)
            else:
                raise CheckError(f"{path}: unexpected line '{line}'")
    return figures, ports, loads


def add_figure(figures, query, check, direction, path):
    name, transition = query
    side = check["path_type"]
    if direction == "input":
        if check["type"] != "check":
            raise CheckError(f"{path}: {name} ends in a {check['type']} path at {check['endpoint']}, which no model arc holds")
        start = check["source_path"][0]
        if start["pin"] != name:
            raise CheckError(f"{path}: path from {name} starts at {start['pin']}")
        clock_path = check["target_clock_path"]
        latency = clock_path[-1]["arrival"] - clock_path[0]["arrival"]
        data = check["data_arrival_time"] - start["arrival"]
        if side == "max":
            value = data - latency + check["margin"]
            kind = "setup"
        else:
            value = latency - data + check["margin"]
            kind = "hold"
        key = (name, kind, transition, check["target_clock"], check["target_clock_edge"])
        conditions = {"constrained_pin_transition": start["slew"] * 1e12,
                      "related_pin_transition": clock_path[0]["slew"] * 1e12}
        keep = max
    else:
        if check["type"] != "output_delay":
            raise CheckError(f"{path}: {name} ends a {check['type']} path, which no model arc holds")
        clock_path = check.get("source_clock_path") or []
        if not clock_path:
            raise CheckError(f"{path}: path to {name} has no launching clock")
        value = check["data_arrival_time"] - clock_path[0]["arrival"]
        kind = "late" if side == "max" else "early"
        key = (name, kind, transition, check["source_clock"], check["source_clock_edge"])
        # A clock-to-output table indexes the clock's slew as the input transition.
        conditions = {"related_pin_transition": clock_path[0]["slew"] * 1e12,
                      "input_net_transition": clock_path[0]["slew"] * 1e12}
        keep = max if side == "max" else min
    value *= 1e12
    if key in figures:
        if keep(value, figures[key][0]) == value:
            figures[key] = (value, conditions)
    else:
        figures[key] = (value, conditions)


CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
               "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall")}
OUTPUT_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCK_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


def cell_derates(sdc_path):
    """Cell delay derates of an SDC, by side; only derates of the whole design are read."""
    derates = {"early": 1.0, "late": 1.0}
    for number, line in enumerate(Path(sdc_path).read_text().splitlines(), 1):
        if not line.strip().startswith("set_timing_derate"):
            continue
        match = re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*", line)
        if not match:
            raise CheckError(f"{sdc_path}:{number}: unreadable derate '{line.strip()}'")
        if match.group(2) == "cell_delay":
            derates[match.group(1)] = float(match.group(3))
    return derates


def model_figures(cell, path, loads, figures, derates):
    """The model's value for every figure of the routed block, and the model's arcs that the block lacks."""
    values = {}
    extra = []
    wanted = {}
    for key, (value, conditions) in figures.items():
        wanted.setdefault((key[0], key[3]), []).append((key, conditions))
    clock_pins = set()
    for port, arcs in cell["timing"].items():
        for arc in arcs:
            if arc["type"] in CLOCK_TYPES:
                clock_pins.add(port)
                continue
            if arc["type"] in ("min_pulse_width", "minimum_period"):
                continue
            if arc["type"] in CHECK_TYPES:
                kind, edge = CHECK_TYPES[arc["type"]]
                kinds = [(kind, transition, f"{transition}_constraint") for transition in ("rise", "fall")]
            elif arc["type"] in OUTPUT_TYPES:
                kind, edge = ("early" if arc["early"] else "late"), OUTPUT_TYPES[arc["type"]]
                kinds = [(kind, transition, f"cell_{transition}") for transition in ("rise", "fall")]
            else:
                raise CheckError(f"{path}: pin {port} has a {arc['type']} arc, which this check does not know")
            for kind, transition, table_name in kinds:
                table = arc["tables"].get(table_name)
                if table is None:
                    continue
                key = (port, kind, transition, arc["related"], edge)
                if key not in figures:
                    extra.append(key)
                    continue
                conditions = dict(figures[key][1])
                # The timer adds the model pin's own capacitance, which holds the wire inside, to the load outside.
                conditions["total_output_net_capacitance"] = loads.get(port, 0.0) + cell["capacitances"][port]
                # A clock-to-output arc is a cell delay, which the timer derates at the level above.
                factor = derates[kind] if kind in derates else 1.0
                values[key] = table.lookup(conditions) * cell["scale"] * factor
    return values, extra, clock_pins


def compare_timing(corner, liberty_path, cell, figures, loads, derates, tolerance, failures):
    values, extra, clock_pins = model_figures(cell, liberty_path, loads, figures, derates)
    for key in extra:
        failures.append(f"{liberty_path}: port {key[0]} has a {key[1]} arc ({key[2]}, {key[3]} {key[4]}) "
                        f"that the routed block does not time")
    worst = {}
    for key, (value, conditions) in figures.items():
        port, kind, transition, clock, edge = key
        if key not in values:
            failures.append(f"{liberty_path}: port {port} lacks its {kind} arc ({transition}, {clock} {edge}): "
                            f"the routed block times {value:.1f} ps")
            continue
        difference = values[key] - value
        if abs(difference) > tolerance:
            failures.append(f"{liberty_path}: port {port} {kind} ({transition}, {clock} {edge}) is {values[key]:.1f} ps "
                            f"in the model and {value:.1f} ps on the routed block ({difference:+.1f} ps)")
        group = (re.sub(r"\[\d+\]$", "", port), kind, clock)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port, values[key], value)
    for clock in sorted(set(figure[3] for figure in figures)):
        if clock not in clock_pins:
            failures.append(f"{liberty_path}: clock pin {clock} has no insertion delay")
    print(f"{corner}: {len(figures)} port figures compared, clock-to-output with the cell derates "
          f"(early {derates['early']}, late {derates['late']}); the worst bit of each port and figure:")
    print(f"  {'port':<16}{'figure':<8}{'clock':<10}{'bit':<20}{'model ps':>10}{'routed ps':>11}{'diff ps':>9}")
    for (name, kind, clock), (difference, port, model, routed) in sorted(worst.items()):
        print(f"  {name:<16}{kind:<8}{clock:<10}{port:<20}{model:>10.1f}{routed:>11.1f}{difference:>+9.1f}")
    return clock_pins


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of the tile and the block.")
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--tile-size", nargs=2, type=float, required=True)
    parser.add_argument("--top-size", nargs=2, type=float, required=True)
    parser.add_argument("--notch", nargs=4, type=float, required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tile-limits", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--liberty-ss", nargs="+", required=True)
    parser.add_argument("--liberty-ff", nargs="+", required=True)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    failures = []
    try:
        levels = {
            "mxu_tile": (arguments.tile_size, None, die_area_goal(arguments.tile_limits)),
            "mxu": (arguments.top_size, arguments.notch, die_area_goal(arguments.limits)),
        }
        models = {}
        for level, (size, notch, goal) in levels.items():
            folder = arguments.handoff / level
            libraries = {}
            for corner in ("SS", "TT", "FF"):
                found = sorted(folder.glob(f"{level}_{corner}_*V_*C.lib"))
                if len(found) != 1:
                    raise CheckError(f"{folder}: {len(found)} Liberty files for corner {corner}")
                libraries[corner] = found[0]
            expected = [f"{level}.lef", f"{level}.v", f"{level}.gds", f"{level}_func.sdc", f"{level}_shift.sdc"]
            for name in expected + [f"{level}_{corner}.spef" for corner in libraries]:
                if not (folder / name).is_file():
                    raise CheckError(f"missing file {folder / name}")
            lef = read_lef(folder / f"{level}.lef")
            if lef["name"] != level:
                failures.append(f"{level}: {folder / f'{level}.lef'} holds macro {lef['name']}")
            netlist = netlist_module(folder / f"{level}.v", level)
            cells = [(libraries[corner], liberty_cell(libraries[corner], level)) for corner in libraries]
            models[level] = dict(zip(libraries, cells))
            compare_ports(level, lef, folder / f"{level}.lef", cells, netlist, folder / f"{level}.v", failures)
            check_outline(level, lef, folder / f"{level}.lef", size, notch, goal, failures)
            for path, _ in cells:
                read_in_timer(path, level, arguments.work, failures)
            if level == "mxu":
                tiles = netlist["instances"].get("mxu_tile", 0)
                if tiles != 16:
                    failures.append(f"mxu: {folder / 'mxu.v'} instances mxu_tile {tiles} times, not 16")
                if re.search(r"\bmodule\s+mxu_tile\b", (folder / "mxu.v").read_text()):
                    failures.append(f"mxu: {folder / 'mxu.v'} defines mxu_tile, which the tile's own netlist holds")
                else:
                    print(f"mxu: {folder / 'mxu.v'} instances mxu_tile {tiles} times")

        corners = {"SS": arguments.liberty_ss, "FF": arguments.liberty_ff}
        with ThreadPoolExecutor(len(corners)) as pool:
            runs = dict(zip(corners, pool.map(
                lambda corner: time_routed_block(corner, list(corners[corner]) + [str(models["mxu_tile"][corner][0])],
                                                 arguments.handoff, arguments.work), corners)))
        for corner in corners:
            figures, ports, loads = read_port_report(runs[corner])
            if not figures:
                raise CheckError(f"{corner}: the routed block timed no port")
            liberty_path, cell = models["mxu"][corner]
            derates = cell_derates(arguments.handoff / "mxu" / "mxu_func.sdc")
            clock_pins = compare_timing(corner, liberty_path, cell, figures, loads, derates, arguments.tolerance, failures)
            timed = {key[0] for key in figures}
            untimed = [name for name in ports if name not in timed and name not in clock_pins]
            print(f"{corner}: ports with no timed path in functional mode: {', '.join(compress(untimed)) or 'none'}")
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        failures.append(f"error: {error}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"handoff check: {'FAIL' if failures else 'PASS'} ({len(failures)} faults, {time.time() - started:.0f} s)")
    return 1 if failures else 0


def compress(names):
    """Bus bits as name[first:last] runs."""
    buses = {}
    single = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            single.append(name)
    for name, bits in buses.items():
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            single.append(f"{name}[{previous}:{start}]" if previous != start else f"{name}[{start}]")
            if bit is not None:
                start = previous = bit
    return sorted(single)


if __name__ == "__main__":
    sys.exit(main())

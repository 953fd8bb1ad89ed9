import argparse
import collections
import hashlib
import itertools
import math
import multiprocessing
import os
import re
import shutil
import subprocess
import sys
import time

import numpy as np

CORNERS = {
    "slow": {"name": "slow_1p08V_125C", "sram": "slow_1p08V_125C", "models": "mos_ss", "vdd": 1.08, "temp": 125},
    "fast": {"name": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C", "models": "mos_ff", "vdd": 1.32, "temp": -40},
}
MODES = ("func", "shift", "bist")
CLASSES = ("A", "B", "C", "E", "D")
SUPPLY_ALLOWANCE = 0.035  # V, droop and static drop between driver and receiver
HELD_BAR = 0.8  # share of the reduced margin for classes A, B, C and E
CONFIRM_TOLERANCE = 0.05  # a transistor-level peak may exceed the network figure by this share
INTEGRATOR_TOLERANCE = 0.02  # network figure against the same network in the circuit simulator
MIN_OHMS = 0.001  # floor for a resistor of the extraction, which has none below it
RESET_PORTS = ("core_rst_n", "ring_rst_n")
CLOCK_PORTS = ("core_clk", "ring_clk")
SCAN_PORTS = ("scan_en", "scan_mode")
SRAMS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist")
BIST_ENABLE_PINS = ("A_BIST_EN", "B_BIST_EN")
# The tester drives both clocks from one edge in shift, so a path between them is synchronous there.
SHIFT_CLOCKS = ("core_clk", "ring_clk")


class CheckError(Exception):
    pass


def note(text):
    print(text, flush=True)


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


# LIBERTY

STATEMENT = re.compile(r"\s*(?:/\*.*?\*/\s*)*([A-Za-z_][\w.\-]*)\s*(?=[:(])", re.S)


def liberty_groups(text, path):
    """Nested groups of a Liberty file as dicts of type, args, attrs, complex and groups."""
    text = text.replace("\\\n", " ")
    root = {"type": "root", "args": "", "attrs": {}, "complex": collections.defaultdict(list), "groups": []}
    stack = [root]
    position = 0
    length = len(text)
    while True:
        while position < length and text[position] in " \t\r\n":
            position += 1
        if text.startswith("/*", position):
            end = text.find("*/", position)
            position = length if end < 0 else end + 2
            continue
        if position >= length:
            break
        if text[position] == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            position += 1
            continue
        match = STATEMENT.match(text, position)
        if not match:
            raise CheckError(f"{path}: cannot read Liberty near '{text[position:position + 40].strip()}'")
        name = match.group(1)
        position = match.end()
        if text[position] == ":":
            end = position + 1
            quoted = False
            while end < length and (quoted or text[end] not in ";\n"):
                if text[end] == '"':
                    quoted = not quoted
                end += 1
            value = text[position + 1:end].strip().strip('"')
            stack[-1]["attrs"][name] = value
            position = end + 1
            continue
        depth = 0
        end = position
        quoted = False
        while True:
            character = text[end]
            if character == '"':
                quoted = not quoted
            elif not quoted:
                if character == "(":
                    depth += 1
                elif character == ")":
                    depth -= 1
                    if depth == 0:
                        break
            end += 1
        arguments = text[position + 1:end]
        position = end + 1
        while position < length and text[position] in " \t\r\n":
            position += 1
        if position < length and text[position] == "{":
            group = {"type": name, "args": arguments.strip().strip('"'), "attrs": {},
                     "complex": collections.defaultdict(list), "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1]["complex"][name].append(arguments)
            if position < length and text[position] == ";":
                position += 1
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces at the end")
    return root


def numbers(argument):
    return [float(word) for word in argument.replace('"', " ").replace(",", " ").split()]


def expand_pin_names(argument):
    """pin (A[3:0]) and pin (A[2]) and plain names, as single bits."""
    names = []
    for word in argument.replace('"', "").split(","):
        word = word.strip()
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = 1 if high >= low else -1
            names.extend(f"{match.group(1)}[{bit}]" for bit in range(low, high + step, step))
        elif word:
            names.append(word)
    return names


def table_values(group, templates):
    template = templates.get(group["args"], {})
    index_1 = numbers(group["complex"]["index_1"][0]) if group["complex"].get("index_1") else template.get("index_1")
    index_2 = numbers(group["complex"]["index_2"][0]) if group["complex"].get("index_2") else template.get("index_2")
    if not group["complex"].get("values"):
        return None
    values = [numbers(row) for row in re.findall(r'"([^"]*)"', group["complex"]["values"][0])]
    return {"variables": template.get("variables", ()), "index_1": index_1, "index_2": index_2, "values": values}


def holding_resistance(table):
    """kohm: slope of delay over load at the smallest input slew, over ln 2."""
    if table is None or not table["index_1"] or not table["index_2"]:
        return None
    variables = table["variables"]
    loads_first = variables and variables[0] == "total_output_net_capacitance"
    if loads_first:
        loads = table["index_1"]
        row = [values[0] for values in table["values"]]
    else:
        loads = table["index_2"]
        row = table["values"][0]
    if len(loads) < 2 or len(row) != len(loads):
        return None
    first, second = (1, 2) if len(loads) >= 3 else (0, 1)
    slope = (row[second] - row[first]) / (loads[second] - loads[first])
    return slope / math.log(2)


def read_liberty(path):
    try:
        with open(path) as text:
            root = liberty_groups(text.read(), path)
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error}")
    if not root["groups"] or root["groups"][0]["type"] != "library":
        raise CheckError(f"{path} holds no library group")
    library = root["groups"][0]
    attrs = library["attrs"]
    try:
        lower = float(attrs.get("slew_lower_threshold_pct_rise", 20))
        upper = float(attrs.get("slew_upper_threshold_pct_rise", 80))
        derate = float(attrs.get("slew_derate_from_library", 1))
    except ValueError:
        raise CheckError(f"{path}: slew thresholds are not numeric")
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            templates[group["args"]] = {
                "variables": tuple(group["attrs"].get(f"variable_{i}") for i in (1, 2) if group["attrs"].get(f"variable_{i}")),
                "index_1": numbers(group["complex"]["index_1"][0]) if group["complex"].get("index_1") else None,
                "index_2": numbers(group["complex"]["index_2"][0]) if group["complex"].get("index_2") else None}
    cells = {}
    for group in library["groups"]:
        if group["type"] == "cell":
            cells[group["args"]] = read_cell(group, templates)
    return {"path": path, "cells": cells, "ramp_factor": derate / ((upper - lower) / 100.0)}


def read_cell(group, templates):
    pins = {}
    cell = {"pins": pins, "clear": set(), "preset": set(), "clocks": set(), "sequential": None, "statetable": None,
            "gating": "clock_gating_integrated_cell" in group["attrs"]}

    def add_pin(names, attrs, timings, defaults):
        for name in names:
            pin = pins.setdefault(name, {"direction": None, "capacitance": None, "function": None,
                                         "clock": False, "gate_clock": False, "rise": None, "fall": None})
            merged = {key: value for key, value in defaults.items()
                      if pin.get(key) is None}
            merged.update(attrs)
            for key, value in merged.items():
                if key == "direction":
                    pin["direction"] = value
                elif key == "capacitance":
                    pin["capacitance"] = float(value)
                elif key == "function":
                    pin["function"] = value
                elif key == "clock" and value == "true":
                    pin["clock"] = True
                elif key == "clock_gate_clock_pin" and value == "true":
                    pin["gate_clock"] = True
            for timing in timings:
                kind = timing["attrs"].get("timing_type", "combinational")
                if kind not in ("combinational", "combinational_rise", "combinational_fall", "rising_edge",
                                "falling_edge", "preset", "clear", "three_state_enable", "three_state_disable"):
                    continue
                for sub in timing["groups"]:
                    if sub["type"] in ("cell_rise", "cell_fall"):
                        value = holding_resistance(table_values(sub, templates))
                        side = "rise" if sub["type"] == "cell_rise" else "fall"
                        if value is not None and (pin[side] is None or value > pin[side]):
                            pin[side] = value

    for sub in group["groups"]:
        if sub["type"] == "pin":
            add_pin(expand_pin_names(sub["args"]), sub["attrs"], [g for g in sub["groups"] if g["type"] == "timing"], {})
        elif sub["type"] == "bus":
            bus_timings = [g for g in sub["groups"] if g["type"] == "timing"]
            defaults = {key: value for key, value in sub["attrs"].items() if key in ("direction", "capacitance")}
            members = [g for g in sub["groups"] if g["type"] == "pin"]
            for member in members:
                timings = [g for g in member["groups"] if g["type"] == "timing"] + bus_timings
                add_pin(expand_pin_names(member["args"]), member["attrs"], timings, defaults)
        elif sub["type"] in ("ff", "latch"):
            attrs = sub["attrs"]
            cell["sequential"] = {"kind": sub["type"], "clock": attrs.get("clocked_on") or attrs.get("enable"),
                                  "data": attrs.get("next_state") or attrs.get("data_in"),
                                  "clear": attrs.get("clear"), "preset": attrs.get("preset"),
                                  "state": [word.strip() for word in sub["args"].split(",")]}
            for key, target in (("clear", cell["clear"]), ("preset", cell["preset"]),
                                ("clocked_on", cell["clocks"]), ("enable", cell["clocks"])):
                if attrs.get(key):
                    target.update(re.findall(r"[A-Za-z_]\w*", attrs[key]))
        elif sub["type"] == "statetable":
            columns = [word.strip().strip('"').split() for word in sub["args"].split(",")]
            rows = []
            for row in sub["attrs"].get("table", "").split(","):
                fields = [field.split() for field in row.split(":")]
                if len(fields) == 3 and len(fields[0]) == len(columns[0]):
                    rows.append((fields[0], fields[2][0] if fields[2] else "-"))
            cell["statetable"] = {"inputs": columns[0], "rows": rows}
    for name, pin in pins.items():
        if pin["clock"] or pin["gate_clock"]:
            cell["clocks"].add(name)
    return cell


def evaluate(expression, values):
    """Liberty boolean expression with ! ' & * | + ^ and parentheses, over a dict of pin values."""
    text = expression.replace(" ", "")
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = expr()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while peek() == "'":
            take()
            value = not value
        return value

    def term():
        value = primary()
        while peek() in ("&", "*"):
            take()
            value = primary() and value
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = value != term()
        return value

    def expr():
        value = xor_term()
        while peek() in ("|", "+"):
            take()
            value = xor_term() or value
        return value

    return expr()


def expression_inputs(expression):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))


def follows(cell, pin, held):
    """Whether some state of the free inputs lets the pin change the cell's outputs or next state while the held
    inputs keep their values. Clock, set and reset pins, and pins that no function names, always count."""
    if pin in cell["clocks"] or pin in cell["clear"] or pin in cell["preset"]:
        return True
    table = cell["statetable"]
    if table is not None:
        if pin not in table["inputs"]:
            return True
        names = list(table["inputs"])

        def outcome(values):
            for levels, state in table["rows"]:
                if all(level == "-" or (level == "H") == bool(values[name]) for name, level in zip(names, levels)):
                    return state
            return None
    else:
        expressions = [entry["function"] for entry in cell["pins"].values()
                       if entry["direction"] == "output" and entry["function"]]
        if cell["sequential"] and cell["sequential"]["data"]:
            expressions.append(cell["sequential"]["data"])
        names = sorted({name for expression in expressions for name in expression_inputs(expression)})
        if pin not in names:
            return True

        def outcome(values):
            return tuple(evaluate(expression, values) for expression in expressions)
    free = [name for name in names if name != pin and name not in held]
    for values in itertools.product((0, 1), repeat=len(free)):
        state = dict(held, **dict(zip(free, values)))
        if outcome(dict(state, **{pin: 0})) != outcome(dict(state, **{pin: 1})):
            return True
    return False


def cell_kind(cell):
    """buffer, inverter, mux, tie0, tie1, gate or sequential, from the output function."""
    outputs = [(name, pin) for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    if cell["sequential"] or cell["gating"]:
        return "sequential", None
    if len(outputs) != 1 or not outputs[0][1]["function"]:
        return "other", None
    name, pin = outputs[0]
    function = pin["function"].replace(" ", "")
    if function in ("0", "1"):
        return f"tie{function}", name
    inputs = expression_inputs(function)
    if len(inputs) == 1:
        if evaluate(function, {inputs[0]: 1}) and not evaluate(function, {inputs[0]: 0}):
            return "buffer", name
        if not evaluate(function, {inputs[0]: 1}) and evaluate(function, {inputs[0]: 0}):
            return "inverter", name
    if sorted(inputs) == ["A0", "A1", "S"]:
        return "mux", name
    return "gate", name


def load_libraries(pdk_root, flow_home, corners):
    libraries = {}
    for corner in corners:
        setting = CORNERS[corner]
        paths = [f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{setting['name']}.lib"]
        paths += [f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{sram}_{setting['sram']}.lib" for sram in SRAMS]
        cells = {}
        for path in paths:
            library = read_liberty(path)
            for name, cell in library["cells"].items():
                cell["ramp_factor"] = library["ramp_factor"]
                cell["library"] = path
                cells[name] = cell
        libraries[corner] = cells
    return libraries


# NETLIST

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\{.*?\}|\\\S+|[^()\s]*)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\S+?)\s*;", re.M)


def read_netlist(path, libraries):
    """Instances with their cells, and each net's pins with their directions, from the flat Verilog netlist."""
    try:
        with open(path) as text:
            verilog = text.read()
    except OSError as error:
        raise CheckError(f"cannot read the netlist: {error}")
    cells = next(iter(libraries.values()))
    ports = {}
    for match in DECLARATION.finditer(verilog):
        kind, high, low, name = match.groups()
        if kind == "wire":
            continue
        name = unescape(name).strip()
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(int(high), int(low)),
                                                                               max(int(high), int(low)) + 1)]
        for bit in bits:
            ports[bit] = "input" if kind == "input" else "output"
    instances = {}
    pins = collections.defaultdict(list)
    for match in INSTANCE.finditer(verilog):
        cell, instance, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        if cell not in cells:
            raise CheckError(f"{path}: instance {instance} of {cell}, which no Liberty defines")
        instance = unescape(instance).strip()
        instances[instance] = cell
        library_pins = cells[cell]["pins"]
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                members = [unescape(word).strip() for word in net.strip("{}").split(",")]
                width = len(members)
                for position, member in enumerate(members):
                    bit = f"{pin}[{width - 1 - position}]"
                    if member and not re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", member):
                        pins[member].append((instance, bit, library_pins.get(bit, {}).get("direction")))
            elif net:
                if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                    continue
                net = unescape(net).strip()
                pins[net].append((instance, pin, library_pins.get(pin, {}).get("direction")))
    if not instances:
        raise CheckError(f"{path}: no instances found")
    for (net, connections) in pins.items():
        for instance, pin, direction in connections:
            if direction is None:
                raise CheckError(f"{path}: pin {pin} of {instances[instance]} ({instance}) is not in its Liberty")
    return {"instances": instances, "pins": dict(pins), "ports": ports}


# SPEF

def read_spef(path):
    """Raw D_NET sections of a SPEF file, keyed by net name, with the name map and C unit."""
    try:
        with open(path) as text:
            lines = text.read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    names = {}
    nets = {}
    units = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    cunit = None
    runit = None
    index = 0
    count = len(lines)
    while index < count:
        line = lines[index]
        if line.startswith("*C_UNIT"):
            words = line.split()
            cunit = float(words[1]) * units[words[2].upper()]
        elif line.startswith("*R_UNIT"):
            words = line.split()
            runit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
        elif line.startswith("*NAME_MAP"):
            index += 1
            while index < count:
                entry = lines[index]
                if entry.startswith("*") and entry[1:2].isdigit():
                    key, value = entry.split(None, 1)
                    names[key] = unescape(value.strip())
                elif entry.strip():
                    break
                index += 1
            continue
        elif line.startswith("*D_NET"):
            words = line.split()
            name = names.get(words[1], unescape(words[1]))
            index += 1
            section = None
            connections, grounds, couplings, resistors = [], [], [], []
            while True:
                if index >= count:
                    raise CheckError(f"{path}: D_NET {name} is not closed")
                entry = lines[index]
                index += 1
                if not entry:
                    continue
                if entry[0] == "*":
                    if entry.startswith("*END"):
                        break
                    if entry.startswith("*CONN"):
                        section = connections
                    elif entry.startswith("*CAP"):
                        section = grounds
                    elif entry.startswith("*RES"):
                        section = resistors
                    elif section is connections:
                        connections.append(entry.split())
                    else:
                        raise CheckError(f"{path} line {index}: '{entry[:60]}' is not understood")
                    continue
                words_ = entry.split()
                try:
                    if section is grounds:
                        if len(words_) == 3:
                            grounds.append((words_[1], float(words_[2])))
                        elif len(words_) == 4:
                            couplings.append((words_[1], words_[2], float(words_[3])))
                        else:
                            raise ValueError
                    elif section is resistors and len(words_) == 4:
                        resistors.append((words_[1], words_[2], float(words_[3])))
                    else:
                        raise ValueError
                except ValueError:
                    raise CheckError(f"{path} line {index}: '{entry[:60]}' is not understood")
            nets[name] = (float(words[2]), connections, grounds, couplings, resistors)
            continue
        index += 1
    if cunit is None or runit is None or not nets:
        raise CheckError(f"{path}: no C_UNIT, R_UNIT or D_NET")
    return {"path": path, "names": names, "nets": nets, "cunit": cunit, "runit": runit}


def spef_body_digest(path):
    """Digest of a SPEF file without its date and units, to see whether two corners share one extraction."""
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        head = data.read(4096)
        start = head.find(b"*NAME_MAP")
        header = b"\n".join(line for line in head[:start].split(b"\n")
                            if not line.startswith((b"*DATE", b"*C_UNIT")))
        digest.update(header)
        digest.update(head[start:])
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def node_name(token, names, nets):
    """Node token of a SPEF section as a name: net:k for internal nodes, instance/pin for pins, a port alone."""
    if ":" in token:
        head, tail = token.rsplit(":", 1)
        head = names.get(head, unescape(head))
        if tail.isdigit() and head in nets:
            return f"{head}:{tail}"
        return f"{head}/{unescape(tail)}"
    return names.get(token, unescape(token))


# NETWORKS

def resolve_net(name, raw, names, spef_nets, pin_net):
    """Node names, ground and coupling per node, and resistors of one D_NET."""
    total, connections, grounds, couplings, resistors = raw
    nodes = {}
    pins = []
    for words in connections:
        if words[0] == "*I":
            node = node_name(words[1], names, spef_nets)
            direction = words[2]
            pins.append(("pin", node, direction))
        elif words[0] == "*P":
            node = node_name(words[1], names, spef_nets)
            pins.append(("port", node, words[2]))
        else:
            raise CheckError(f"D_NET {name}: connection '{' '.join(words)}' is not understood")
        nodes.setdefault(node, 0.0)
    for token, value in grounds:
        node = node_name(token, names, spef_nets)
        nodes[node] = nodes.get(node, 0.0) + value
    wires = []
    for first, second, value in resistors:
        first = node_name(first, names, spef_nets)
        second = node_name(second, names, spef_nets)
        nodes.setdefault(first, 0.0)
        nodes.setdefault(second, 0.0)
        wires.append((first, second, value))
    coupled = []
    for first, second, value in couplings:
        first = node_name(first, names, spef_nets)
        second = node_name(second, names, spef_nets)
        if first in nodes or first.startswith(name + ":"):
            own, other = first, second
        elif second in nodes or second.startswith(name + ":"):
            own, other = second, first
        else:
            raise CheckError(f"D_NET {name}: coupling {first} {second} touches none of its nodes")
        nodes.setdefault(own, 0.0)
        if ":" in other and other.rsplit(":", 1)[1].isdigit() and other.rsplit(":", 1)[0] in spef_nets:
            aggressor = other.rsplit(":", 1)[0]
        elif other in pin_net:
            aggressor = pin_net[other]
        else:
            raise CheckError(f"D_NET {name}: coupling node {other} belongs to no known net")
        coupled.append((own, aggressor, value))
    return {"total": total, "nodes": nodes, "pins": pins, "wires": wires, "coupled": coupled}


def same_network(signoff, noise, tolerance=1e-3):
    """None when both extractions have the same nodes and resistors, else what differs."""
    if set(signoff["nodes"]) != set(noise["nodes"]):
        only = sorted(set(signoff["nodes"]) ^ set(noise["nodes"]))
        return f"nodes differ, such as {only[0]}"
    first = sorted((min(a, b), max(a, b), r) for a, b, r in signoff["wires"])
    second = sorted((min(a, b), max(a, b), r) for a, b, r in noise["wires"])
    if len(first) != len(second):
        return f"{len(first)} resistors against {len(second)}"
    for one, two in zip(first, second):
        if one[:2] != two[:2] or abs(one[2] - two[2]) > tolerance * max(1.0, abs(one[2])):
            return f"resistor {one[0]} {one[1]} is {one[2]} against {two[0]} {two[1]} {two[2]}"
    return None


def prepare(model, corner, level):
    """Modes of the linear network of one net, held at one rail through its driver's resistance."""
    count = len(model["nodes"])
    capacitance = model["capacitance"][corner].copy()
    conductance = np.zeros((count, count))
    first, second, ohms = model["wires"]
    if len(ohms):
        siemens = 1000.0 / np.maximum(ohms, MIN_OHMS)
        np.add.at(conductance, (first, first), siemens)
        np.add.at(conductance, (second, second), siemens)
        np.add.at(conductance, (first, second), -siemens)
        np.add.at(conductance, (second, first), -siemens)
    driver = model["driver_node"]
    conductance[driver, driver] += 1.0 / model["resistance"][corner][level]

    # Nodes without capacitance are solved out of the network.
    active = capacitance > 1e-9
    keep = np.flatnonzero(active)
    if not active.all():
        drop = np.flatnonzero(~active)
        solve = np.linalg.solve(conductance[np.ix_(drop, drop)], conductance[np.ix_(drop, keep)])
        reduced = conductance[np.ix_(keep, keep)] - conductance[np.ix_(keep, drop)] @ solve
        observe = np.zeros((count, len(keep)))
        observe[keep, np.arange(len(keep))] = 1.0
        observe[drop, :] = -solve
        conductance = reduced
    else:
        observe = None
    capacitance = capacitance[keep]

    scale_root = 1.0 / np.sqrt(capacitance)
    symmetric = conductance * scale_root[:, None] * scale_root[None, :]
    rates, vectors = np.linalg.eigh(0.5 * (symmetric + symmetric.T))
    rates = np.maximum(rates, 1e-12)
    to_nodes = scale_root[:, None] * vectors
    watched = np.concatenate([model["receiver_nodes"], model["output_nodes"]]).astype(int)
    outputs = (observe[watched] @ to_nodes) if observe is not None else to_nodes[watched]
    return {"keep": keep, "rates": rates, "project": vectors.T * scale_root[None, :], "outputs": outputs,
            "count": count}


def respond(model, prepared, corner, switching, ramps, vdd, bars=None):
    """Peak excursion at each receiver node (then each output port) for one set of switching aggressors.

    Every switching aggressor drives its coupling capacitances with a full-swing ramp away from the held rail,
    and the response is the exact solution of the linear network for those ramps. Returns the peaks (V), the
    time of each peak, and for each row of bars the last time that each receiver is above its bar (ns from the
    start of the ramps)."""
    count = prepared["count"]
    scale = model["cc_scale"][corner]
    groups = collections.defaultdict(lambda: np.zeros(count))
    for node, aggressor, value in zip(model["cc_node"], model["cc_aggressor"], model["cc_value"]):
        if switching[aggressor]:
            groups[round(float(ramps[aggressor]), 5)][node] += value * scale
    rows = len(prepared["outputs"])
    if not groups:
        zeros = np.zeros(rows)
        return zeros, zeros, [np.zeros(rows) for _ in (bars or [])]

    # Currents of each ramp group: C (pF) x V / T (ns) gives mA against conductance in mS.
    rates = prepared["rates"]
    weights = [(ramp, prepared["project"] @ (charge[prepared["keep"]] * vdd / ramp)) for ramp, charge in groups.items()]
    outputs = prepared["outputs"]

    def modes(times):
        total = np.zeros((len(rates), len(times)))
        base = -np.expm1(-np.outer(rates, times)) / rates[:, None]
        for ramp, weight in weights:
            shifted = np.clip(times - ramp, 0.0, None)
            total += weight[:, None] * (base + np.expm1(-np.outer(rates, shifted)) / rates[:, None])
        return total

    longest = max(ramp for ramp, _ in weights)
    slowest = 1.0 / rates.min()
    grid = np.unique(np.concatenate([np.linspace(0.0, longest, 81), [ramp for ramp, _ in weights],
                                     longest + slowest * np.geomspace(1e-3, 40.0, 160)]))
    values = outputs @ modes(grid)
    best = values.argmax(axis=1)
    peaks = values[np.arange(rows), best]
    peak_times = grid[best]

    # Refine each peak between the grid points on either side of it.
    for index in np.unique(best):
        fine = np.linspace(grid[max(index - 1, 0)], grid[min(index + 1, len(grid) - 1)], 81)
        chosen = np.flatnonzero(best == index)
        local = outputs[chosen] @ modes(fine)
        top = local.argmax(axis=1)
        better = local[np.arange(len(chosen)), top] > peaks[chosen]
        peaks[chosen[better]] = local[np.arange(len(chosen)), top][better]
        peak_times[chosen[better]] = fine[top[better]]

    decays = []
    for bar in (bars or []):
        last = np.zeros(rows)
        for row in range(min(rows, len(bar))):
            above = np.flatnonzero(values[row] >= bar[row])
            if not len(above):
                continue
            index = above[-1]
            if index + 1 >= len(grid):
                last[row] = math.inf
                continue
            low, high = grid[index], grid[index + 1]
            for _ in range(40):
                middle = 0.5 * (low + high)
                if (outputs[row] @ modes(np.array([middle])))[0] >= bar[row]:
                    low = middle
                else:
                    high = middle
            last[row] = high
        decays.append(last)
    return peaks, peak_times, decays


def lumped_peak(model, corner, level, switching, ramps, vdd):
    """The driver's resistance and the net's whole capacitance at one node: the estimate that the network
    model replaces."""
    resistance = model["resistance"][corner][level]
    capacitance = model["capacitance"][corner].sum()
    tau = resistance * capacitance
    peak = 0.0
    scale = model["cc_scale"][corner]
    for aggressor, value in zip(model["cc_aggressor"], model["cc_value"]):
        if switching[aggressor]:
            ramp = ramps[aggressor]
            peak += resistance * value * scale * vdd / ramp * (-math.expm1(-ramp / tau))
    return peak


def largest_wire_resistance(count, wires, driver, receivers):
    """kohm from the driver node to the farthest receiver, through the wires alone."""
    if not len(receivers) or count < 2:
        return 0.0
    first, second, ohms = wires
    conductance = np.zeros((count, count))
    siemens = 1000.0 / np.maximum(ohms, MIN_OHMS)
    np.add.at(conductance, (first, first), siemens)
    np.add.at(conductance, (second, second), siemens)
    np.add.at(conductance, (first, second), -siemens)
    np.add.at(conductance, (second, first), -siemens)
    keep = np.array([index for index in range(count) if index != driver])
    inner = conductance[np.ix_(keep, keep)] + np.eye(len(keep)) * 1e-12
    position = {node: index for index, node in enumerate(keep)}
    targets = [position[node] for node in receivers if node != driver]
    if not targets:
        return 0.0
    unit = np.zeros((len(keep), len(targets)))
    unit[targets, np.arange(len(targets))] = 1.0
    solved = np.linalg.solve(inner, unit)
    return float(max(solved[target, column] for column, target in enumerate(targets)))


def build_models(signoff, noise, netlist, libraries, drivers, port_load, corners, only=None):
    """Network of every net with its driver, receivers and coupling per aggressor, per corner.

    Sign-off's extraction gives each net its total capacitance and the noise extraction its coupling per
    aggressor at each node. Ground is what is left of the total, never below zero."""
    pin_net = {}
    for net, connections in netlist["pins"].items():
        for instance, pin, _ in connections:
            pin_net[f"{instance}/{pin}"] = net
    for port in netlist["ports"]:
        pin_net[port] = port
    first_corner = corners[0]
    reference = signoff[first_corner]
    names = sorted(reference["nets"])
    net_index = {name: index for index, name in enumerate(names)}
    for corner in corners[1:]:
        if set(signoff[corner]["nets"]) != set(names):
            raise CheckError(f"sign-off's {corner} and {first_corner} extractions hold different nets")
    if set(noise["nets"]) != set(names):
        missing = sorted(set(names) - set(noise["nets"]))[:3]
        extra = sorted(set(noise["nets"]) - set(names))[:3]
        return None, [f"the noise extraction's nets differ from sign-off's: missing {missing}, extra {extra}"]

    models = []
    mismatches = []
    for name in (names if only is None else [names[index] for index in only]):
        resolved = {corner: resolve_net(name, signoff[corner]["nets"][name], signoff[corner]["names"],
                                        signoff[corner]["nets"], pin_net) for corner in corners}
        coupled = resolve_net(name, noise["nets"][name], noise["names"], noise["nets"], pin_net)
        for corner in corners:
            difference = same_network(resolved[corner], coupled)
            if difference:
                mismatches.append(f"{name} ({corner}): {difference}")
        base = resolved[first_corner]
        order = sorted(base["nodes"])
        position = {node: index for index, node in enumerate(order)}
        count = len(order)

        # Pins of the netlist against the extraction's connections
        driver = None
        receivers = []
        outputs = []
        for kind, node, direction in base["pins"]:
            if kind == "port":
                if netlist["ports"].get(node) is None:
                    raise CheckError(f"net {name}: port {node} is not in the netlist")
                if direction == "I":
                    if driver is not None:
                        raise CheckError(f"net {name} has two drivers")
                    driver = ("port", node, None, None)
                else:
                    outputs.append(node)
                continue
            instance, pin = node.rsplit("/", 1)
            if pin_net.get(node) != name:
                raise CheckError(f"net {name}: pin {node} of the extraction is on {pin_net.get(node)} in the netlist")
            cell = netlist["instances"][instance]
            if direction == "O":
                if driver is not None:
                    raise CheckError(f"net {name} has two drivers")
                driver = ("pin", node, instance, cell)
            else:
                receivers.append((node, instance, pin, cell))
        if driver is None:
            raise CheckError(f"net {name} has no driver")
        listed = {f"{instance}/{pin}" for instance, pin, _ in netlist["pins"].get(name, [])}
        extracted = {node for kind, node, _ in base["pins"] if kind == "pin"}
        if listed != extracted:
            raise CheckError(f"net {name}: the netlist's pins {sorted(listed ^ extracted)[:3]} differ from the extraction's")

        wires = base["wires"]
        wire_arrays = (np.array([position[a] for a, _, _ in wires], dtype=int),
                       np.array([position[b] for _, b, _ in wires], dtype=int),
                       np.array([r for _, _, r in wires], dtype=float) * reference["runit"])
        cc_node = np.array([position[node] for node, _, _ in coupled["coupled"]], dtype=int)
        cc_value = np.array([value for _, _, value in coupled["coupled"]], dtype=float) * noise["cunit"]
        cc_aggressor = np.array([net_index[aggressor] for _, aggressor, _ in coupled["coupled"]], dtype=int)
        model = {"name": name, "nodes": order, "wires": wire_arrays, "cc_node": cc_node, "cc_value": cc_value,
                 "cc_aggressor": cc_aggressor, "driver": driver, "driver_node": position[driver[1]],
                 "receivers": receivers, "receiver_nodes": np.array([position[node] for node, *_ in receivers],
                                                                    dtype=int),
                 "outputs": outputs, "output_nodes": np.array([position[node] for node in outputs], dtype=int),
                 "capacitance": {}, "cc_scale": {}, "resistance": {}, "signoff_total": {}, "coupling_total": {},
                 "pin_total": {}}
        for corner in corners:
            unit = signoff[corner]["cunit"]
            total = np.zeros(count)
            for node, value in resolved[corner]["nodes"].items():
                total[position[node]] += value
            for node, _, value in resolved[corner]["coupled"]:
                total[position[node]] += value
            total *= unit
            coupling = np.zeros(count)
            np.add.at(coupling, cc_node, cc_value * unit)
            pins = np.zeros(count)
            for node, instance, pin, cell in receivers:
                capacitance = libraries[corner][cell]["pins"][pin]["capacitance"]
                if capacitance is None:
                    raise CheckError(f"net {name}: no capacitance for pin {pin} of {cell} at the {corner} corner")
                pins[position[node]] += capacitance
            for node in outputs:
                pins[position[node]] += port_load
            # The net keeps sign-off's total. Its ground is spread over the nodes as each node's own remainder.
            remainder = max(0.0, total.sum() - coupling.sum())
            weights = np.maximum(total - coupling, 0.0)
            if weights.sum() <= 0:
                weights = total.copy()
            ground = weights * (remainder / weights.sum()) if weights.sum() > 0 else np.zeros(count)
            model["capacitance"][corner] = ground + coupling + pins
            model.setdefault("clipped", {})[corner] = max(0.0, coupling.sum() - total.sum())
            model["cc_scale"][corner] = unit
            model["signoff_total"][corner] = float(total.sum())
            model["coupling_total"][corner] = float(coupling.sum())
            model["pin_total"][corner] = float(pins.sum())
            model["resistance"][corner] = drivers(driver, corner)
        model["nominal"] = {"total": base["total"],
                            "signoff_coupling": sum(value for _, _, value in base["coupled"]),
                            "noise_coupling": float(cc_value.sum())}
        model["wire_resistance"] = largest_wire_resistance(count, wire_arrays, model["driver_node"],
                                                           list(model["receiver_nodes"]))
        models.append(model)
    return models, mismatches


# TABLES

def corner_key(text):
    for corner in CORNERS:
        if text == corner or text.startswith(corner + "_") or text == CORNERS[corner]["name"]:
            return corner
    return None


def read_tsv(path, required):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text if line.strip() and not line.startswith("#")]
    if not lines:
        raise CheckError(f"{path} is empty")
    header = lines[0].split("\t")
    for column in required:
        if column not in header:
            raise CheckError(f"{path} has no column '{column}' (it has {' '.join(header)})")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != len(header):
            raise CheckError(f"{path} line {number} has {len(words)} columns, the header {len(header)}")
        rows.append(dict(zip(header, words)))
    return header, rows


def read_margins(path):
    """Receiver margins (V) by corner, cell, pin and held level."""
    _, rows = read_tsv(path, ("corner", "cell", "pin", "held", "margin_v", "method", "state"))
    margins = {}
    for number, row in enumerate(rows, start=2):
        corner = corner_key(row["corner"])
        try:
            held = int(row["held"])
            margin = float(row["margin_v"])
        except ValueError:
            raise CheckError(f"{path} line {number}: held or margin_v is not a number")
        if corner is None or held not in (0, 1) or not margin > 0:
            raise CheckError(f"{path} line {number}: corner '{row['corner']}', held {held} or margin {margin} "
                             "is not understood")
        key = (corner, row["cell"], row["pin"], held)
        if key in margins:
            margin = min(margin, margins[key][0])
        margins[key] = (margin, row["method"], row["state"])
    return margins


def read_mismatch(path):
    """Largest three-sigma threshold shift (V) per corner."""
    header, rows = read_tsv(path, ())
    column = next((name for name in header if re.search(r"(three|3)_?sigma|sigma_?3", name, re.I)), None)
    factor = 1.0
    if column is None:
        column = next((name for name in header if re.fullmatch(r"sigma(_v|_mv)?", name, re.I)), None)
        factor = 3.0
    if column is None:
        raise CheckError(f"{path} has no three-sigma column (it has {' '.join(header)})")
    if column.lower().endswith("mv"):
        factor /= 1000.0
    largest = {}
    for number, row in enumerate(rows, start=2):
        try:
            value = abs(float(row[column])) * factor
        except ValueError:
            raise CheckError(f"{path} line {number}: {column} is not a number")
        corners = [corner_key(row["corner"])] if "corner" in row else list(CORNERS)
        if None in corners:
            raise CheckError(f"{path} line {number}: corner '{row['corner']}' is not understood")
        for corner in corners:
            largest[corner] = max(largest.get(corner, 0.0), value)
    return largest, column


def read_tie_resistance(path):
    """Holding resistance (kohm) of tie cells by corner and cell."""
    header, rows = read_tsv(path, ("corner", "cell"))
    column = next((name for name in header if "kohm" in name.lower()), None)
    factor = 1.0
    if column is None:
        column = next((name for name in header if "ohm" in name.lower()), None)
        factor = 1e-3
    if column is None:
        raise CheckError(f"{path} has no resistance column (it has {' '.join(header)})")
    resistance = {}
    for number, row in enumerate(rows, start=2):
        corner = corner_key(row["corner"])
        try:
            value = float(row[column]) * factor
        except ValueError:
            raise CheckError(f"{path} line {number}: {column} is not a number")
        if corner is None or not value > 0:
            raise CheckError(f"{path} line {number} is not understood")
        key = (corner, row["cell"])
        resistance[key] = max(value, resistance.get(key, 0.0))
    return resistance


def read_sdc_boundary(path):
    """Driving cell of the inputs and load of the outputs."""
    with open(path) as text:
        sdc = text.read()
    driving = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]", sdc)
    load = re.search(r"set_load\s+([\d.]+)\s+\[all_outputs\]", sdc)
    if not driving or not load:
        raise CheckError(f"{path} sets no driving cell on all inputs or no load on all outputs")
    return driving.group(1), driving.group(2), float(load.group(1))


def read_facts(path):
    """Timing facts of one mode and corner: nets and pins."""
    if not os.path.isfile(path):
        raise CheckError(f"missing timing facts {path}")
    nets = {}
    pins = {}

    def number(word):
        return None if word == "-" else float(word)

    def clocks(word):
        return frozenset() if word == "-" else frozenset(word.split(","))

    with open(path) as text:
        for index, line in enumerate(text, start=1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split("\t") if "\t" in line else line.split()
            try:
                if words[0] == "net" and len(words) == 8:
                    constant = None if words[6] == "-" else int(words[6])
                    nets[unescape(words[1])] = (number(words[2]), number(words[3]), number(words[4]),
                                                clocks(words[5]), constant, words[7] == "1")
                elif words[0] == "pin" and len(words) == 5:
                    pins[unescape(words[1])] = (number(words[2]), number(words[3]), clocks(words[4]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{path} line {index} is not understood: {line[:80]}")
    if not nets:
        raise CheckError(f"{path} holds no nets")
    return {"nets": nets, "pins": pins}


# CLASSES

def synchronizers(rtl, netlist):
    """Every two-flop synchronizer of the netlist, found from the RTL modules that make them."""
    leaves = {"level": set(), "reset": set()}
    for name in sorted(os.listdir(rtl)):
        if not name.endswith(".sv"):
            continue
        with open(os.path.join(rtl, name)) as text:
            source = text.read()
        for module, instance in re.findall(r"^\s*(frm_sync|frm_reset_sync)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(",
                                           source, re.M | re.S):
            leaves["reset" if module == "frm_reset_sync" else "level"].add(instance)
    found = {}
    for instance, cell in netlist["instances"].items():
        match = re.fullmatch(r"(.*?)\.(meta|sync)\$.*", instance)
        if not match:
            continue
        prefix, stage = match.groups()
        leaf = prefix.rsplit(".", 1)[-1]
        kind = "reset" if leaf in leaves["reset"] else "level" if leaf in leaves["level"] else None
        if kind is None:
            continue
        found.setdefault(prefix, {"prefix": prefix, "kind": kind})[stage] = instance
    for prefix, entry in found.items():
        if "meta" not in entry or "sync" not in entry:
            raise CheckError(f"synchronizer {prefix} lacks a stage in the netlist")
        entry["muxes"] = [instance for instance in netlist["instances"]
                          if instance.startswith(prefix + ".") and "$" not in instance] if entry["kind"] == "reset" else []
    if (leaves["reset"] or leaves["level"]) and not found:
        raise CheckError(f"none of the synchronizers of the modules in {rtl} is in the netlist")
    return sorted(found.values(), key=lambda entry: entry["prefix"])


class Connectivity:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.instance_pins = collections.defaultdict(dict)
        for net, connections in netlist["pins"].items():
            for instance, pin, _ in connections:
                self.instance_pins[instance][pin] = net
        self.kinds = {name: cell_kind(cell) for name, cell in cells.items()}

    def cell(self, instance):
        return self.netlist["instances"][instance]

    def loads(self, net):
        return [(instance, pin) for instance, pin, direction in self.netlist["pins"].get(net, []) if direction == "input"]

    def driver(self, net):
        for instance, pin, direction in self.netlist["pins"].get(net, []):
            if direction == "output":
                return instance, pin
        return None

    def output_net(self, instance):
        kind, pin = self.kinds[self.cell(instance)]
        return self.instance_pins[instance].get(pin) if pin else None


def trace(connectivity, roots, follow):
    """Nets reached from roots (net to value) through the cells that follow() passes, with their values."""
    values = dict(roots)
    queue = collections.deque(roots.items())
    conflicts = []
    while queue:
        net, value = queue.popleft()
        for instance, pin in connectivity.loads(net):
            step = follow(instance, pin, value)
            if step is None:
                continue
            target, next_value = step
            if target is None:
                continue
            if target in values:
                if values[target] != next_value:
                    conflicts.append(target)
                continue
            values[target] = next_value
            queue.append((target, next_value))
    return values, conflicts


def classify(connectivity, syncs, facts, victims, modes, corners):
    """Class and held levels of every victim net in each mode, with the problems found on the way."""
    netlist = connectivity.netlist
    kinds = connectivity.kinds
    cells = connectivity.cells
    problems = []
    ties = {}
    async_pins = []
    for instance, cell in netlist["instances"].items():
        kind, pin = kinds[cell]
        if kind in ("tie0", "tie1"):
            net = connectivity.instance_pins[instance].get(pin)
            if net:
                ties[net] = int(kind[-1])
        for pin in sorted(cells[cell]["clear"] | cells[cell]["preset"]):
            net = connectivity.instance_pins[instance].get(pin)
            if net is None:
                continue
            sequential = cells[cell]["sequential"]
            released = [value for value in (0, 1)
                        if not any(sequential[key] and evaluate(sequential[key], collections.defaultdict(int, {pin: value}))
                                   for key in ("clear", "preset"))]
            if len(released) != 1:
                raise CheckError(f"cannot tell the released level of {cell} pin {pin}")
            async_pins.append((instance, pin, net, released[0]))

    def constant(mode, net):
        values = {facts[mode][corner]["nets"].get(net, (None,) * 6)[4] for corner in corners}
        if len(values) > 1:
            problems.append(f"{mode}: net {net} is constant {sorted(values, key=str)} at different corners")
        return values.pop()

    def passes(instance, pin, value):
        kind, output = kinds[connectivity.cell(instance)]
        if kind == "buffer":
            return connectivity.output_net(instance), value
        if kind == "inverter":
            return connectivity.output_net(instance), 1 - value
        return None

    reset_muxes = {}
    for entry in syncs:
        if entry["kind"] != "reset":
            continue
        muxes = [instance for instance in entry["muxes"] if kinds[connectivity.cell(instance)][0] == "mux"]
        if len(muxes) != 1:
            raise CheckError(f"reset synchronizer {entry['prefix']} has {len(muxes)} bypass multiplexers")
        entry["mux"] = muxes[0]
        pins = connectivity.instance_pins[muxes[0]]
        entry["stage_nets"] = [connectivity.instance_pins[entry[stage]].get("Q") for stage in ("meta", "sync")]
        chosen = [pin for pin in ("A0", "A1") if pins.get(pin) == entry["stage_nets"][1]]
        if len(chosen) != 1:
            raise CheckError(f"the bypass multiplexer of {entry['prefix']} does not take the synchronizer's output")
        entry["sync_input"] = chosen[0]
        reset_muxes[muxes[0]] = entry

    ports = netlist["ports"]
    clock_nets, _ = trace(connectivity, {port: 1 for port in CLOCK_PORTS if port in ports},
                          lambda instance, pin, value: clock_step(connectivity, instance, pin))
    first_stages = {}
    for entry in syncs:
        if entry["kind"] == "level":
            net = connectivity.instance_pins[entry["meta"]].get("D")
            if net:
                first_stages[net] = entry["prefix"]

    classes = {}
    untraced = set()
    for mode in modes:
        scan_value = 1 if mode == "shift" else 0
        bist_value = 1 if mode == "bist" else 0

        # A: reset nets, with the bypass multiplexers set as the mode sets them
        roots = {port: 1 for port in RESET_PORTS if port in ports}
        bypassed = set()
        for entry in syncs:
            if entry["kind"] != "reset":
                continue
            select = constant(mode, connectivity.instance_pins[entry["mux"]].get("S"))
            if select is not None and ("A1" if select else "A0") != entry["sync_input"]:
                bypassed.add(entry["prefix"])
                continue
            for net in entry["stage_nets"]:
                roots[net] = 1

        def reset_step(instance, pin, value):
            if instance in reset_muxes:
                if pin not in ("A0", "A1"):
                    return None
                select = constant(mode, connectivity.instance_pins[instance].get("S"))
                if select is not None and pin != ("A1" if select else "A0"):
                    return None
                return connectivity.output_net(instance), value
            return passes(instance, pin, value)

        reset_values, conflicts = trace(connectivity, roots, reset_step)
        problems += [f"{mode}: reset net {net} reached at both levels" for net in conflicts]

        # B: constants of the timer, scan controls, BIST enables and ties
        held = {}
        sources = collections.defaultdict(set)
        for corner in corners:
            for net, row in facts[mode][corner]["nets"].items():
                if row[4] is not None:
                    held[net] = row[4]
                    sources[net].add("timer")
        scan_values, conflicts = trace(connectivity, {port: scan_value for port in SCAN_PORTS if port in ports}, passes)
        problems += [f"{mode}: scan control net {net} reached at both levels" for net in conflicts]
        enables = {}
        for instance, cell in netlist["instances"].items():
            if cell in SRAMS:
                for pin in BIST_ENABLE_PINS:
                    net = connectivity.instance_pins[instance].get(pin)
                    value = bist_value
                    while net is not None and net not in enables:
                        enables[net] = value
                        driver = connectivity.driver(net)
                        if driver is None:
                            break
                        kind, _ = kinds[connectivity.cell(driver[0])]
                        if kind not in ("buffer", "inverter"):
                            break
                        value = value if kind == "buffer" else 1 - value
                        net = connectivity.instance_pins[driver[0]].get("A")
        for origin, values in (("scan", scan_values), ("bist", enables), ("tie", ties)):
            for net, value in values.items():
                if net in held and held[net] != value:
                    problems.append(f"{mode}: net {net} held at {value} as a {origin} net, but the timer finds "
                                    f"{held[net]}")
                held[net] = value
                sources[net].add(origin)

        # Asynchronous set and reset pins not reached from a reset are judged as reset nets too.
        for instance, pin, net, released in async_pins:
            if net in reset_values:
                if reset_values[net] != released:
                    problems.append(f"{mode}: {instance}/{pin} is held in reset by {net}")
            elif net not in held:
                reset_values[net] = released
                untraced.add(net)

        # C and E from the timer, beside the traced clock nets and synchronizer inputs
        timer_clocks = {net for corner in corners for net, row in facts[mode][corner]["nets"].items() if row[5]}
        crossing = {}
        separate = set()
        launched = set()
        for corner in corners:
            pins = facts[mode][corner]["pins"]
            for net, row in facts[mode][corner]["nets"].items():
                launch = row[3]
                if not launch:
                    continue
                launched.add(net)
                for instance, pin in connectivity.loads(net):
                    capture = pins.get(f"{instance}/{pin}", (None, None, frozenset()))[2]
                    if capture and launch - capture:
                        separate.add(net)
                    if capture and edge_group(mode, launch) - edge_group(mode, capture):
                        crossing[net] = f"launched by {','.join(sorted(launch))}, captured at {instance}/{pin} by " \
                                        f"{','.join(sorted(capture))}"
                        break

        known = set()
        for corner in corners:
            known |= set(facts[mode][corner]["nets"])
        chosen = {}
        one_edge = []
        for net in victims:
            # A synchronizer input launched by one tester clock and captured by the other is synchronous in shift.
            asynchronous = net in first_stages and (mode != "shift" or net in crossing or net not in launched)
            if net in reset_values:
                chosen[net] = ("A", (reset_values[net],), "untraced" if net in untraced else "reset")
            elif net in held:
                chosen[net] = ("B", (held[net],), "+".join(sorted(sources[net])))
            elif net in clock_nets or net in timer_clocks:
                chosen[net] = ("C", (0, 1), "clock")
            elif asynchronous:
                chosen[net] = ("E", (0, 1), f"into {first_stages[net]}")
            elif net in crossing:
                chosen[net] = ("E", (0, 1), crossing[net])
            elif net in known:
                chosen[net] = ("D", (0, 1), "")
                if net in first_stages or net in separate:
                    one_edge.append(net)
            else:
                chosen[net] = (None, (0, 1), "not in the timing facts")
        classes[mode] = {"nets": chosen, "bypassed": bypassed, "one_edge": one_edge}
    return classes, problems, sorted(untraced)


def edge_group(mode, clocks):
    """Clocks as the mode relates them, with both tester clocks as one in shift."""
    if mode != "shift":
        return clocks
    return frozenset("tester" if clock in SHIFT_CLOCKS else clock for clock in clocks)


def blocked_receivers(connectivity, facts, modes, corners):
    """Receiver pins per mode whose effect a held input of the same cell blocks, with the held inputs needed.

    A pin whose cell cannot follow it while the timer's constants hold the other inputs (a scan flop's SCD with SCE
    at 0, a multiplexer input that its held select leaves out) is not a receiver in that mode. A held input on the
    pin's own net blocks nothing, because the glitch moves it too."""
    cells = connectivity.cells
    answers = {}
    blocked = {}
    for mode in modes:
        held = {}
        for net, row in facts[mode][corners[0]]["nets"].items():
            if row[4] is not None and all(facts[mode][corner]["nets"].get(net, (None,) * 6)[4] == row[4]
                                          for corner in corners[1:]):
                held[net] = row[4]
        found = {}
        for instance, name in connectivity.netlist["instances"].items():
            cell = cells[name]
            inputs = {pin: net for pin, net in connectivity.instance_pins[instance].items()
                      if cell["pins"].get(pin, {}).get("direction") == "input"}
            held_inputs = {pin: held[net] for pin, net in inputs.items() if net in held}
            if not held_inputs:
                continue
            for pin, net in inputs.items():
                others = tuple(sorted((other, value) for other, value in held_inputs.items() if inputs[other] != net))
                if not others:
                    continue
                key = (name, pin, others)
                if key not in answers:
                    answers[key] = None
                    if not follows(cell, pin, dict(others)):
                        needed = tuple(item for item in others
                                       if follows(cell, pin, dict(other for other in others if other != item)))
                        answers[key] = needed or others
                if answers[key] is not None:
                    found[f"{instance}/{pin}"] = answers[key]
        blocked[mode] = found
    return blocked


def clock_step(connectivity, instance, pin):
    cell = connectivity.cells[connectivity.cell(instance)]
    kind, output = connectivity.kinds[connectivity.cell(instance)]
    if kind in ("buffer", "inverter"):
        return connectivity.output_net(instance), 1
    if cell["gating"] and pin in cell["clocks"]:
        outputs = [name for name, entry in cell["pins"].items() if entry["direction"] == "output"]
        return connectivity.instance_pins[instance].get(outputs[0]), 1
    return None


# JUDGING
# The workers read these, set before the pool starts.
SHARED = {}


def margin_of(corner, cell, pin, levels):
    margins = SHARED["margins"]
    found = []
    for level in levels:
        entry = margins.get((corner, cell, pin, level))
        if entry is None and "[" in pin:
            entry = margins.get((corner, cell, pin.split("[")[0], level))
        if entry is None:
            return None
        found.append(entry[0])
    return min(found)


def receiver_bars(model, mode, corner, kind, levels, level):
    """Receivers of one net judged in one mode, as (row, margin, reduced margin, bar), the margin None where no
    table gives one."""
    judged = []
    for row, (node, instance, pin, cell) in enumerate(model["receivers"]):
        # A held input of the cell keeps a glitch at this pin from reaching its output in this mode.
        if f"{instance}/{pin}" in SHARED["blocked"][mode]:
            continue
        margin = margin_of(corner, cell, pin, levels if kind in ("C", "D", "E", None) else (level,))
        if margin is None:
            judged.append((row, None, None, None))
            continue
        reduced = margin - SUPPLY_ALLOWANCE - SHARED["mismatch"][corner]
        judged.append((row, margin, reduced, reduced if kind == "D" else HELD_BAR * reduced))
    return judged


def window(model, mode, corner, receiver, switching, decay):
    """Whether the glitch at a class D receiver lies between its hold and setup required times.

    The glitch starts at the earliest arrival of its aggressors and ends when it has decayed below the bar. The
    decay is counted from the start of the ramps, half a ramp before the arrivals, which puts the end late."""
    facts = SHARED["facts"][mode][corner]
    names = SHARED["names"]
    node, instance, pin, cell = receiver
    required = facts["pins"].get(f"{instance}/{pin}")
    if required is None or required[0] is None or required[1] is None:
        return False, "no required times at the receiver"
    setup, hold, capture = required
    if not capture:
        return False, "no capturing clock at the receiver"
    starts, ends = [], []
    for aggressor in sorted(set(int(a) for a in model["cc_aggressor"] if switching[a])):
        row = facts["nets"].get(names[aggressor])
        if row is None or row[1] is None or row[2] is None or not row[3]:
            return False, f"no arrival on aggressor {names[aggressor]}"
        if not edge_group(mode, row[3]) <= edge_group(mode, capture):
            return False, f"aggressor {names[aggressor]} is launched by {','.join(sorted(row[3]))}"
        starts.append(row[1])
        ends.append(row[2])
    start = min(starts)
    end = max(ends) + decay
    if start >= hold and end <= setup:
        return True, f"glitch {start:.2f} to {end:.2f} ns inside hold {hold:.2f} and setup {setup:.2f} ns"
    return False, f"glitch {start:.2f} to {end:.2f} ns outside hold {hold:.2f} and setup {setup:.2f} ns"


def judge(index):
    """Every receiver of one net in every mode, corner and held level."""
    model = SHARED["models"][index]
    classes = SHARED["classes"]
    modes = SHARED["modes"]
    levels_needed = sorted({level for mode in modes for level in classes[mode][index][1]})
    rows = {mode: [] for mode in modes}
    outputs = []
    receivers = model["receivers"]
    for corner in SHARED["corners"]:
        vdd = CORNERS[corner]["vdd"]
        for level in levels_needed:
            prepared = prepare(model, corner, level)
            answers = {}
            for mode in modes:
                kind, levels, _ = classes[mode][index]
                if level not in levels:
                    continue
                switching = SHARED["switching"][mode]
                key = tuple(sorted(set(int(a) for a in model["cc_aggressor"] if switching[a])))
                if key not in answers:
                    answers[key] = respond(model, prepared, corner, switching, SHARED["ramps"][corner], vdd)
                peaks, times, _ = answers[key]
                for position, port in enumerate(model["outputs"]):
                    outputs.append((port, mode, corner, level, float(peaks[len(receivers) + position])))
                bars = np.full(len(peaks), np.inf)
                judged = []
                for row, margin, reduced, bar in receiver_bars(model, mode, corner, kind, levels, level):
                    node, instance, pin, cell = receivers[row]
                    if margin is None:
                        judged.append({"receiver": f"{instance}/{pin}", "cell": cell, "peak": float(peaks[row]),
                                       "margin": None, "reduced": None, "bar": None, "passed": False,
                                       "ratio": math.inf, "note": "no margin for this receiver", "row": row})
                        continue
                    bars[row] = bar
                    passed = reduced > 0 and peaks[row] <= bar
                    judged.append({"receiver": f"{instance}/{pin}", "cell": cell, "peak": float(peaks[row]),
                                   "time": float(times[row]), "margin": margin, "reduced": reduced, "bar": bar,
                                   "passed": passed, "ratio": float(peaks[row] / reduced) if reduced > 0 else math.inf,
                                   "note": "", "row": row})
                missed = [entry for entry in judged if not entry["passed"] and entry["bar"] is not None]
                if kind == "D" and missed:
                    _, _, decays = respond(model, prepared, corner, switching, SHARED["ramps"][corner], vdd, [bars])
                    for entry in missed:
                        row = entry["row"]
                        granted, reason = window(model, mode, corner, receivers[row], switching, decays[0][row])
                        entry["passed"] = granted
                        entry["note"] = ("window granted: " if granted else "no window: ") + reason
                for entry in judged:
                    entry.update({"corner": corner, "level": level})
                rows[mode].extend(judged)
    summary = {}
    for mode in modes:
        kind = classes[mode][index][0]
        judged = rows[mode]
        worst = max(judged, key=lambda entry: entry["ratio"]) if judged else None
        if worst is not None:
            switching = SHARED["switching"][mode]
            worst = dict(worst)
            worst["lumped"] = lumped_peak(model, worst["corner"], worst["level"], switching,
                                          SHARED["ramps"][worst["corner"]], CORNERS[worst["corner"]]["vdd"])
        blocked = sum(1 for _, instance, pin, _ in receivers if f"{instance}/{pin}" in SHARED["blocked"][mode])
        summary[mode] = {"class": kind, "worst": worst, "failed": [entry for entry in judged if not entry["passed"]],
                         "receivers": len(judged), "blocked": blocked, "emptied": bool(receivers) and blocked == len(receivers),
                         "windows": sum(1 for entry in judged if entry["note"].startswith("window granted"))}
    return index, summary, outputs


def judge_chunk(indices):
    return [judge(index) for index in indices]


# LAYOUT

def def_nets(path):
    """Routing text of every net in the NETS section of a DEF file, and its distance unit."""
    nets = {}
    unit = None
    with open(path) as text:
        inside = False
        name = None
        body = []
        for line in text:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    unit = float(line.split()[3])
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                body = [stripped]
                nets[name] = body
            elif name is not None:
                body.append(stripped)
    if unit is None or not nets:
        raise CheckError(f"{path} has no units or no NETS section")
    return {name: "\n".join(body) for name, body in nets.items()}, unit


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segments(text, unit):
    """Wire segments (layer, x0, y0, x1, y1 in um) of one net's routing."""
    found = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in POINT.findall(statement.split("RECT")[0]):
            previous = points[-1] if points else (None, None)
            points.append((float(previous[0] if x == "*" else x), float(previous[1] if y == "*" else y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            found.append((layer, x0 / unit, y0 / unit, x1 / unit, y1 / unit))
    return found


def parallel_runs(victim, aggressor, reach=1.0):
    """Length (um) per layer over which the two nets run side by side within reach, with the closest spacing."""
    runs = collections.defaultdict(lambda: [0.0, math.inf])
    for layer, x0, y0, x1, y1 in victim:
        for other, u0, v0, u1, v1 in aggressor:
            if other != layer:
                continue
            if y0 == y1 and v0 == v1 and x0 != x1 and u0 != u1:
                overlap = min(max(x0, x1), max(u0, u1)) - max(min(x0, x1), min(u0, u1))
                gap = abs(y0 - v0)
            elif x0 == x1 and u0 == u1 and y0 != y1 and v0 != v1:
                overlap = min(max(y0, y1), max(v0, v1)) - max(min(y0, y1), min(v0, v1))
                gap = abs(x0 - u0)
            else:
                continue
            if overlap > 0 and 0 < gap <= reach:
                runs[layer][0] += overlap
                runs[layer][1] = min(runs[layer][1], gap)
    return dict(runs)


# CONFIRMATION IN THE CIRCUIT SIMULATOR

def subcircuit_pins(path):
    pins = {}
    with open(path) as text:
        for line in text:
            if line.lower().startswith(".subckt"):
                words = line.split()
                pins[words[1]] = words[2:]
    return pins


def holding_state(cell, output, level):
    """Input sources that make a cell hold its output at level: fixed levels, and a clock edge or latch pulse."""
    kind, _ = cell_kind(cell)
    inputs = sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "input")
    if cell["gating"]:
        clock = next(name for name in inputs if name in cell["clocks"])
        state = {name: 0 for name in inputs}
        if level:
            state.update({name: 1 for name in inputs if name != clock and "GATE" in name})
            state[clock] = ("edge", 0, 1)
        return state
    if cell["sequential"]:
        sequential = cell["sequential"]
        clock_pins = expression_inputs(sequential["clock"])
        asynchronous = cell["clear"] | cell["preset"]
        data_pins = [name for name in inputs if name not in clock_pins and name not in asynchronous]
        function = cell["pins"][output]["function"]
        inverted = function.replace(" ", "") == sequential["state"][1]
        # Scan enables stay low where they can, so that the deck holds the functional state.
        orders = sorted(itertools.product((0, 1), repeat=len(data_pins)),
                        key=lambda values: sum(value for name, value in zip(data_pins, values)
                                               if re.fullmatch(r"SCE|SE|TE", name)))
        for values in orders:
            state = dict(zip(data_pins, values))
            released = {}
            for pin in asynchronous:
                released[pin] = next(value for value in (0, 1)
                                     if not any(sequential[key] and evaluate(sequential[key],
                                                                             collections.defaultdict(int, {pin: value}))
                                                for key in ("clear", "preset")))
            state.update(released)
            if bool(evaluate(sequential["data"], collections.defaultdict(int, state))) != bool(level) ^ inverted:
                continue
            # A clear pulse first takes the stored value out of the metastable point that the operating point
            # can leave it at.
            for pin in cell["clear"]:
                state[pin] = ("pulse", 1 - released[pin], released[pin])
            clock = clock_pins[0]
            active = 1 if evaluate(sequential["clock"], {clock: 1}) else 0
            if sequential["kind"] == "ff":
                state[clock] = ("edge", 1 - active, active)
            else:
                state[clock] = ("edge", active, 1 - active)
            return state
        return None
    if kind in ("tie0", "tie1"):
        return {} if int(kind[-1]) == level else None
    function = cell["pins"][output]["function"]
    names = expression_inputs(function)
    best = None
    for values in itertools.product((0, 1), repeat=len(names)):
        state = dict(zip(names, values))
        if bool(evaluate(function, state)) == bool(level):
            # The state with the most inputs at the held level leaves the fewest transistors holding the output.
            weight = sum(1 for value in values if value == level)
            if best is None or weight > best[0]:
                best = (weight, state)
    return None if best is None else best[1]


def holding_states(cell, output, level):
    """Every input state that holds a combinational output at level. A register, latch, clock gate or tie keeps
    one, because its output stage is driven by the stored value whatever its inputs do after the edge."""
    kind, _ = cell_kind(cell)
    if cell["gating"] or cell["sequential"] or kind in ("tie0", "tie1"):
        state = holding_state(cell, output, level)
        return [] if state is None else [state]
    function = cell["pins"][output]["function"]
    names = expression_inputs(function)
    states = []
    for values in itertools.product((0, 1), repeat=len(names)):
        state = dict(zip(names, values))
        if bool(evaluate(function, state)) == bool(level):
            states.append(state)
    return states


def write_deck(path, title, model, corner, level, switching, ramps, driver_lines, linear_driver=None, step="1p",
               tail=6.0, waveform=None):
    """Transient deck of one victim network with its aggressors as ramps, and the measures of each receiver.
    Returns the number of receivers and the times (ns) at which the ramps start and the run stops."""
    setting = CORNERS[corner]
    vdd = setting["vdd"]
    # The ramps wait for the driver's clock edge, at 1 ns, and for the net to settle after it.
    settle = (model["resistance"][corner][level] + model.get("wire_resistance", 0.0)) * model["capacitance"][corner].sum()
    start = round(max(3.0, 1.2 + 10.0 * settle), 1)
    lines = [f"* {title}"]
    if linear_driver is None:
        lines += [f".lib cornerMOSlv.lib {setting['models']}", ".include sg13g2_stdcell.spice",
                  f".temp {setting['temp']}", f"Vsupply vdd 0 {vdd}"]
        lines += driver_lines
    else:
        lines.append(f"Rdriver n{model['driver_node']} 0 {linear_driver * 1000.0:.6g}")
    capacitance = model["capacitance"][corner].copy()
    first, second, ohms = model["wires"]
    for number, (a, b, r) in enumerate(zip(first, second, ohms)):
        lines.append(f"R{number} n{a} n{b} {max(r, MIN_OHMS):.6g}")
    scale = model["cc_scale"][corner]
    sources = {}
    longest = 0.0
    for number, (node, aggressor, value) in enumerate(zip(model["cc_node"], model["cc_aggressor"], model["cc_value"])):
        capacitance[node] -= value * scale
        if switching[aggressor]:
            if aggressor not in sources:
                sources[aggressor] = len(sources)
                ramp = ramps[aggressor]
                longest = max(longest, ramp)
                if linear_driver is None:
                    begin, end = (0.0, vdd) if level == 0 else (vdd, 0.0)
                else:
                    begin, end = 0.0, vdd
                lines.append(f"Vaggressor{sources[aggressor]} a{sources[aggressor]} 0 "
                             f"PWL(0 {begin} {start}n {begin} {start + ramp:.6g}n {end})")
            lines.append(f"Cc{number} n{node} a{sources[aggressor]} {value * scale:.6g}p")
        else:
            lines.append(f"Cc{number} n{node} 0 {value * scale:.6g}p")
    for node, value in enumerate(capacitance):
        if value > 1e-9:
            lines.append(f"Cg{node} n{node} 0 {value:.6g}p")
    stop = start + longest + tail
    lines += [f".tran {step} {stop:.3f}n", ".control", "run"]
    watched = list(model["receiver_nodes"])
    extreme = "max" if (level == 0 or linear_driver is not None) else "min"
    for row, node in enumerate(watched):
        lines.append(f"meas tran base{row} find v(n{node}) at={start}n")
        lines.append(f"meas tran extreme{row} {extreme} v(n{node}) from={start}n to={stop:.3f}n")
    if waveform:
        lines += ["set wr_singlescale", "set wr_vecnames",
                  f"wrdata {waveform} " + " ".join(f"v(n{node})" for node in watched)]
    lines += [".endc", ".end"]
    with open(path, "w") as deck:
        deck.write("\n".join(lines) + "\n")
    return len(watched), start, stop


def simulator_folder(place, spiceinit):
    """Folder for decks, with a run-time copy of the kit's simulator start-up file."""
    os.makedirs(place, exist_ok=True)
    with open(spiceinit) as source:
        start_up = source.read()
    # The simulator takes two threads by default. One keeps the process count equal to the cores taken.
    with open(os.path.join(place, ".spiceinit"), "w") as copy:
        copy.write(start_up + "\nset num_threads=1\n")


def simulate(path, strict=False):
    """Runs one deck in its folder and keeps its output beside it as .log."""
    folder = os.path.dirname(path)
    environment = dict(os.environ, PDK="ihp-sg13g2")
    try:
        result = subprocess.run([SHARED.get("simulator", "ngspice"), "-b", os.path.basename(path)], cwd=folder,
                                env=environment, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"the circuit simulator did not run: {error}"
    with open(path[:-4] + ".log", "w") as log:
        log.write(result.stdout + result.stderr)
    # The trapezoidal rule can stall on a stiff network ("Timestep too small"). Such a deck is run once more with
    # Gear integration, whose log replaces the first; the first stays beside it as .trap.log and a .gear file marks
    # the deck, so that the report counts it. A second failure stands.
    if result.returncode != 0 and "Timestep too small" in result.stdout + result.stderr:
        os.replace(path[:-4] + ".log", path[:-4] + ".trap.log")
        with open(path) as deck:
            lines = deck.read().split("\n")
        lines.insert(1, ".options method=gear")
        with open(path, "w") as deck:
            deck.write("\n".join(lines))
        try:
            result = subprocess.run([SHARED.get("simulator", "ngspice"), "-b", os.path.basename(path)], cwd=folder,
                                    env=environment, capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            return None, f"the circuit simulator did not run with Gear integration: {error}"
        with open(path[:-4] + ".log", "w") as log:
            log.write(result.stdout + result.stderr)
        with open(path[:-4] + ".gear", "w") as mark:
            mark.write("run again with .options method=gear after the trapezoidal rule stalled\n")
        # Gear can stall too, at the run's last time point (seen on one deck of L14-a at its stop time).
        # Such a deck runs once more 0.1 ns past its stop; the windows of its measures stay as they were.
        if result.returncode != 0 and "Timestep too small" in result.stdout + result.stderr:
            os.replace(path[:-4] + ".log", path[:-4] + ".gear.log")
            with open(path) as deck:
                text = deck.read()
            match = re.search(r"^\.tran (\S+) (\S+)n$", text, re.M)
            if not match:
                return None, f"no .tran line to extend in {path}"
            stop = float(match.group(2)) + 0.1
            text = text[:match.start()] + f".tran {match.group(1)} {stop:.3f}n" + text[match.end():]
            with open(path, "w") as deck:
                deck.write(text)
            try:
                result = subprocess.run([SHARED.get("simulator", "ngspice"), "-b", os.path.basename(path)],
                                        cwd=folder, env=environment, capture_output=True, text=True, timeout=900)
            except (OSError, subprocess.TimeoutExpired) as error:
                return None, f"the circuit simulator did not run past the stop: {error}"
            with open(path[:-4] + ".log", "w") as log:
                log.write(result.stdout + result.stderr)
            with open(path[:-4] + ".gear", "a") as mark:
                mark.write(f"run once more to {stop:.3f} ns after Gear integration stalled at the stop\n")
    if strict and result.returncode != 0:
        return None, f"the circuit simulator exited {result.returncode}, see {path[:-4]}.log"
    return result, ""


def run_deck(job):
    path, count, rail = job
    result, error = simulate(path)
    if result is None:
        return path, None, error
    values = dict(re.findall(r"^(base\d+|extreme\d+)\s*=\s*(\S+)", result.stdout, re.M))
    peaks = []
    for row in range(count):
        if f"base{row}" not in values or f"extreme{row}" not in values:
            return path, None, f"no measure for receiver {row}, see {path[:-4]}.log"
        base = float(values[f"base{row}"])
        if abs(base - rail) > 0.02:
            return path, None, f"receiver {row} sits at {base:.3f} V, not at the held rail {rail:.2f} V, see {path[:-4]}.log"
        peaks.append(abs(float(values[f"extreme{row}"]) - base))
    return path, peaks, ""


# WEAKEST HOLDING STATE
# A combinational driver can hold its output at one level in several input states, through different transistors.
# Each state's current back towards the rail is swept over the excursion, and the states that hold less than
# another at some point of the sweep are kept. A state that holds at least as much as a kept one everywhere is
# dropped, because its glitch cannot be the larger.
SWEEP_SHARE = 0.6  # excursion of the sweep, as a share of the supply
SWEEP_POINTS = 30


def state_deck(path, cell_name, pin, level, corner, states, kit_pins):
    setting = CORNERS[corner]
    vdd = setting["vdd"]
    rail = vdd if level else 0.0
    far = rail - SWEEP_SHARE * vdd if level else SWEEP_SHARE * vdd
    lines = [f"* Holding current of {cell_name} {pin} at {level} in each of its {len(states)} input states, "
             f"{corner} corner",
             f".lib cornerMOSlv.lib {setting['models']}", ".include sg13g2_stdcell.spice", f".temp {setting['temp']}",
             f"Vsupply vdd 0 {vdd}", f"Vsweep sweep 0 {rail}"]
    for number, state in enumerate(states):
        connections = []
        for name in kit_pins[cell_name]:
            if name == pin:
                connections.append(f"out{number}")
            elif name == "VDD":
                connections.append("vdd")
            elif name == "VSS":
                connections.append("0")
            else:
                connections.append("vdd" if state.get(name) else "0")
        lines.append(f"Xstate{number} {' '.join(connections)} {cell_name}")
        lines.append(f"Vmeter{number} out{number} sweep 0")
    lines.append(f".dc Vsweep {rail:.6g} {far:.6g} {(far - rail) / SWEEP_POINTS:.6g}")
    meters = " ".join(f"i(Vmeter{number})" for number in range(len(states)))
    lines += [".control", "run", "set wr_singlescale", "set wr_vecnames",
              f"wrdata {os.path.basename(path)[:-4]}.dat {meters}", ".endc", ".end"]
    with open(path, "w") as deck:
        deck.write("\n".join(lines) + "\n")


def run_state_deck(job):
    key, path, count = job
    result, error = simulate(path, strict=True)
    if result is None:
        return key, None, error
    try:
        data = np.loadtxt(path[:-4] + ".dat", skiprows=1, ndmin=2)
    except (OSError, ValueError) as error:
        return key, None, f"no holding currents ({error}), see {path[:-4]}.log"
    if data.shape[0] < SWEEP_POINTS or data.shape[1] != count + 1:
        return key, None, f"{data.shape[0]} points of {data.shape[1] - 1} currents, not {count}, see {path[:-4]}.log"
    return key, np.abs(data[1:, 1:]), ""


def weakest_states(keys, libraries, kit_pins, folder, processes):
    """Kept input states of each driver (cell, pin, level, corner) of the kit, with their mean holding current
    (uA) over the sweep, the weakest first."""
    found = {}
    jobs = []
    shutil.rmtree(folder, ignore_errors=True)
    for key in sorted(set(keys)):
        cell_name, pin, level, corner = key
        states = holding_states(libraries[corner][cell_name], pin, level)
        if not states:
            raise CheckError(f"no input state of {cell_name} holds {pin} at {level}")
        if len(states) == 1:
            found[key] = {"states": states, "currents": [None], "count": 1}
            continue
        place = os.path.join(folder, f"{cell_name}_{pin}_{level}_{corner}")
        simulator_folder(place, SHARED["spiceinit"])
        deck = os.path.join(place, "holding.cir")
        state_deck(deck, cell_name, pin, level, corner, states, kit_pins)
        found[key] = {"states": states, "count": len(states)}
        jobs.append((key, deck, len(states)))
    if jobs:
        with multiprocessing.get_context("fork").Pool(max(1, min(processes, len(jobs)))) as pool:
            answers = pool.map(run_state_deck, jobs)
        for key, currents, error in answers:
            if currents is None:
                raise CheckError(f"the holding states of {key[0]} {key[1]} at {key[2]} ({key[3]}) did not simulate: "
                                 f"{error}")
            order = np.argsort(currents.mean(axis=0))
            kept = []
            for state in order:
                if any(np.all(currents[:, other] <= currents[:, state]) for other in kept):
                    continue
                kept.append(state)
            entry = found[key]
            entry["states"] = [entry["states"][state] for state in kept]
            entry["currents"] = [float(currents[:, state].mean() * 1e6) for state in kept]
    return found


def state_text(state):
    return ", ".join(f"{name}={value[0] if isinstance(value, tuple) else value}"
                     for name, value in sorted(state.items())) or "no inputs"


def driver_key(model, level, corner, port_cell, port_pin, kit_pins):
    kind, node, instance, cell = model["driver"]
    pin = port_pin if kind == "port" else node.rsplit("/", 1)[1]
    cell = port_cell if kind == "port" else cell
    return (cell, pin, level, corner) if cell in kit_pins else None


def kit_files():
    pdk_root = os.environ["PDK_ROOT"]
    kit = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    spiceinit = f"{pdk_root}/ihp-sg13g2/libs.tech/ngspice/.spiceinit"
    for path in (kit, spiceinit):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    return subcircuit_pins(kit), spiceinit


# CIRCUIT-LEVEL JUDGEMENT
# Every net that misses its bar by the network estimate, in a mode, corner and held level, is simulated there with
# its driver's transistors, and the simulated peaks take the place of the estimate. The waveform of every receiver
# is written out, so that the class D window takes the decay below each bar from the simulation.
CIRCUIT_STEP = "5p"  # peaks of twelve decks within 0.1 mV of a 1 ps step
CIRCUIT_TAIL = 6.0  # ns after the slowest ramp, at least
CIRCUIT_TAIL_LIMIT = 20.0


def run_circuit_deck(job):
    """Peak of every receiver from the start of the ramps, and the last time above each of its bars."""
    path, count, rail, start, stop, thresholds = job
    result, error = simulate(path, strict=True)
    if result is None:
        return path, None, None, error
    try:
        data = np.loadtxt(path[:-4] + ".dat", skiprows=1, ndmin=2)
        os.remove(path[:-4] + ".dat")
    except (OSError, ValueError) as error:
        return path, None, None, f"no waveform ({error}), see {path[:-4]}.log"
    if data.shape[1] != count + 1 or data.shape[0] < 3:
        return path, None, None, f"the waveform has {data.shape[1] - 1} receivers, not {count}, see {path[:-4]}.log"
    time_ns = data[:, 0] * 1e9
    if time_ns[-1] < stop - 1e-3:
        return path, None, None, f"the run stopped at {time_ns[-1]:.3f} ns of {stop:.3f} ns, see {path[:-4]}.log"
    after = time_ns >= start
    peaks = []
    decays = []
    for row in range(count):
        trace = data[:, row + 1]
        base = float(np.interp(start, time_ns, trace))
        if abs(base - rail) > 0.02:
            return path, None, None, (f"receiver {row} sits at {base:.3f} V, not at the held rail {rail:.2f} V, "
                                      f"see {path[:-4]}.log")
        excursion = np.abs(trace - base)
        peaks.append(float(excursion[after].max()))
        ends = {}
        for bar in thresholds[row]:
            above = np.flatnonzero(after & (excursion >= bar))
            if not len(above):
                ends[bar] = 0.0
            elif above[-1] + 1 >= len(time_ns):
                ends[bar] = math.inf
            else:
                last = above[-1]
                share = (excursion[last] - bar) / max(excursion[last] - excursion[last + 1], 1e-12)
                ends[bar] = float(time_ns[last] + share * (time_ns[last + 1] - time_ns[last]) - start)
        decays.append(ends)
    return path, peaks, decays, ""


def judge_circuit(args, modes, names, models, results, libraries, port_cell, port_pin, kit_pins, states):
    """Circuit-level peaks of every mode, corner and held level in which a net misses by the estimate."""
    folder = os.path.join(args.work, "circuit")
    shutil.rmtree(folder, ignore_errors=True)
    simulator_folder(folder, SHARED["spiceinit"])
    classes = SHARED["classes"]
    groups = circuit_groups(modes, models, results)
    jobs = []
    decks = []
    index_lines = ["deck\tnet\tcorner\theld\tmodes\tdriver"]
    for number, ((index, corner, level, _), group_modes) in enumerate(groups.items()):
        model = models[index]
        switching = SHARED["switching"][group_modes[0]]
        prepared = prepare(model, corner, level)
        vdd = CORNERS[corner]["vdd"]
        estimate, _, _ = respond(model, prepared, corner, switching, SHARED["ramps"][corner], vdd)
        thresholds = [set() for _ in model["receivers"]]
        for mode in group_modes:
            kind, levels, _ = classes[mode][index]
            for row, margin, reduced, bar in receiver_bars(model, mode, corner, kind, levels, level):
                if bar is not None:
                    thresholds[row].add(bar)
        tail = min(CIRCUIT_TAIL_LIMIT, max(CIRCUIT_TAIL, 5.0 / float(prepared["rates"].min())))
        key = driver_key(model, level, corner, port_cell, port_pin, kit_pins)
        candidates = states[key]["states"] if key is not None else [None]
        for choice, state in enumerate(candidates):
            lines, driver_text = driver_lines(model, level, libraries, corner, port_cell, port_pin, kit_pins, state)
            name = f"c{number:05d}_{choice}"
            deck = os.path.join(folder, name + ".cir")
            title = (f"Glitch on {model['name']}, {','.join(group_modes)} mode, {corner} corner, held {level}, "
                     f"driver {driver_text}")
            count, start, stop = write_deck(deck, title, model, corner, level, switching, SHARED["ramps"][corner],
                                            lines, step=CIRCUIT_STEP, tail=tail, waveform=name + ".dat")
            cost = (len(model["nodes"]) + len(model["cc_node"]) + 20 * len(lines)) * stop
            jobs.append((cost, (deck, count, vdd * level, start, stop, [sorted(bars) for bars in thresholds])))
            decks.append({"deck": deck, "index": index, "corner": corner, "level": level, "modes": group_modes,
                          "driver": driver_text, "estimate": estimate[:count]})
            index_lines.append(f"{name}\t{model['name']}\t{corner}\t{level}\t{','.join(group_modes)}\t{driver_text}")
    with open(os.path.join(folder, "decks.tsv"), "w") as listing:
        listing.write("\n".join(index_lines) + "\n")
    note(f"noise: {len(decks)} circuit-level decks for {len({deck['index'] for deck in decks})} nets")

    answers = {}
    if jobs:
        jobs.sort(key=lambda item: -item[0])
        with multiprocessing.get_context("fork").Pool(max(1, min(args.processes, len(jobs)))) as pool:
            for path, peaks, decays, error in pool.imap_unordered(run_circuit_deck, [job for _, job in jobs]):
                answers[path] = (peaks, decays, error)

    errors = []
    for deck in decks:
        index, corner, level = deck["index"], deck["corner"], deck["level"]
        model = models[index]
        peaks, decays, error = answers[deck["deck"]]
        if peaks is None:
            errors.append(f"{model['name']}: {error}")
        for mode in deck["modes"]:
            kind, levels, _ = classes[mode][index]
            case = {"corner": corner, "level": level, "driver": deck["driver"], "deck": deck["deck"], "entries": []}
            results[index][mode].setdefault("circuit", []).append(case)
            if peaks is None:
                case["error"] = error
                case["entries"].append({"receiver": "-", "cell": "-", "peak": math.nan, "estimate": math.nan,
                                        "margin": None, "reduced": None, "bar": None, "passed": False,
                                        "ratio": math.inf, "note": f"could not run: {error}", "corner": corner,
                                        "level": level, "driver": deck["driver"]})
                continue
            switching = SHARED["switching"][mode]
            for row, margin, reduced, bar in receiver_bars(model, mode, corner, kind, levels, level):
                if margin is None:
                    continue
                node, instance, pin, cell = model["receivers"][row]
                peak = peaks[row]
                entry = {"receiver": f"{instance}/{pin}", "cell": cell, "peak": peak,
                         "estimate": float(deck["estimate"][row]), "margin": margin, "reduced": reduced, "bar": bar,
                         "passed": reduced > 0 and peak <= bar,
                         "ratio": peak / reduced if reduced > 0 else math.inf, "note": "", "corner": corner,
                         "level": level, "driver": deck["driver"], "row": row}
                if kind == "D" and not entry["passed"]:
                    granted, reason = window(model, mode, corner, model["receivers"][row], switching,
                                             decays[row][bar])
                    entry["passed"] = granted
                    entry["note"] = ("window granted: " if granted else "no window: ") + reason
                case["entries"].append(entry)

    # The estimate's misses give way to the circuit-level ones. A receiver without a margin stays failed.
    for summary in results.values():
        for mode in modes:
            entry = summary[mode]
            entry["estimate_failed"] = entry["failed"]
            if not entry.get("circuit"):
                continue
            failed = [item for item in entry["failed"] if item["margin"] is None]
            for case in entry["circuit"]:
                failed += [item for item in case["entries"] if not item["passed"]]
            entry["failed"] = failed
    marks = [name for name in os.listdir(folder) if name.endswith(".gear")]
    extended = 0
    for name in marks:
        with open(os.path.join(folder, name)) as mark:
            extended += "run once more" in mark.read()
    return {"decks": len(decks), "errors": errors, "folder": folder, "gear": len(marks), "extended": extended}


def circuit_groups(modes, models, results):
    """Cases that miss by the estimate, as (net, corner, level, switching aggressors) with their modes. Modes whose
    aggressors switch alike share one deck."""
    groups = {}
    for index in sorted(results):
        model = models[index]
        for mode in modes:
            failed = results[index][mode]["failed"]
            if not failed:
                continue
            switching = SHARED["switching"][mode]
            aggressors = tuple(sorted({int(a) for a in model["cc_aggressor"] if switching[a]}))
            for corner, level in sorted({(entry["corner"], entry["level"]) for entry in failed
                                         if entry["bar"] is not None}):
                groups.setdefault((index, corner, level, aggressors), []).append(mode)
    return groups


# MAIN

def model_chunk(indices):
    return build_models(SHARED["signoff"], SHARED["noise"], SHARED["netlist"], SHARED["libraries"],
                        SHARED["drivers"], SHARED["port_load"], SHARED["corners"], only=indices)


def chunks(items, count):
    size = max(1, math.ceil(len(items) / count))
    return [items[start:start + size] for start in range(0, len(items), size)]


def driver_resistances(libraries, ties, port_cell, port_pin):
    def drivers(driver, corner):
        kind, node, instance, cell = driver
        if kind == "port":
            cell, pin = port_cell, port_pin
        else:
            pin = node.rsplit("/", 1)[1]
        entry = libraries[corner][cell]["pins"][pin]
        if cell_kind(libraries[corner][cell])[0] in ("tie0", "tie1"):
            value = ties.get((corner, cell))
            if value is None:
                raise CheckError(f"no holding resistance for tie cell {cell} at the {corner} corner")
            return {0: value, 1: value}
        if entry["rise"] is None or entry["fall"] is None:
            raise CheckError(f"no delay table to give the holding resistance of {cell} pin {pin} at the {corner} corner")
        return {0: entry["fall"], 1: entry["rise"]}
    return drivers


def main():
    parser = argparse.ArgumentParser(description="Crosstalk glitch check of every net on its extracted network")
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--noise-spef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--timing", required=True, help="timing facts, with MODE and CORNER in the path")
    parser.add_argument("--margins", required=True)
    parser.add_argument("--mismatch", required=True)
    parser.add_argument("--tie-resistance", required=True)
    parser.add_argument("--layout", help="routed DEF of the layout judged")
    parser.add_argument("--previous-layout", help="routed DEF of the release before the ECO")
    parser.add_argument("--work", required=True)
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--confirm", type=int, default=3, help="victims of each class simulated with transistors")
    parser.add_argument("--victims", help="judge only the nets whose names match this expression")
    parser.add_argument("--simulator", default="ngspice", help="circuit simulator, run as SIMULATOR -b DECK")
    parser.add_argument("--report-net", action="append", default=[], help="a net whose figures the report lists")
    parser.add_argument("--classes-out", help="write each net's strictest class over the modes to this file and stop")
    args = parser.parse_args()
    started = time.time()
    try:
        status = run(args, started)
    except CheckError as error:
        print(f"FAIL noise - - could not run: {error}")
        return 2
    note(f"noise: {time.time() - started:.0f} s on {args.processes} processes")
    return status


def write_classes(path, classes, problems, names, modes):
    """Each net's strictest class over the modes, for the fill stage's keep-outs."""
    if problems:
        raise CheckError(f"{len(problems)} problems in the classes, the first: {problems[0]}")
    order = "ABCED"
    counts = collections.Counter()
    with open(path, "w") as text:
        text.write("# net\tclass (strictest over " + ", ".join(modes) + ")\n")
        for name in names:
            found = [classes[mode]["nets"][name][0] for mode in modes]
            if None in found:
                raise CheckError(f"net {name} has no class in {modes[found.index(None)]}")
            strictest = min(found, key=order.index)
            counts[strictest] += 1
            text.write(f"{name}\t{strictest}\n")
    note("noise: classes written: " + ", ".join(f"{key} {counts[key]}" for key in order))
    return 0


def run(args, started):
    modes = [mode for mode in args.modes.split(",") if mode]
    corners = [corner for corner in args.corners.split(",") if corner]
    for mode in modes:
        if mode not in MODES:
            raise CheckError(f"unknown mode {mode}")
    for corner in corners:
        if corner not in CORNERS:
            raise CheckError(f"unknown corner {corner}")
    spefs = {corner: os.path.join(args.signoff_run, "parasitics", CORNERS[corner]["name"] + ".spef") for corner in corners}
    timing = {}
    for mode in modes:
        for corner in corners:
            # The facts may name the corner in full (slow_1p08V_125C) or by its role (slow).
            candidates = [args.timing.replace("MODE", mode).replace("CORNER", name)
                          for name in (CORNERS[corner]["name"], corner)]
            timing[(mode, corner)] = next((path for path in candidates if os.path.isfile(path)), candidates[0])
    inputs = list(spefs.values()) + list(timing.values()) + [args.noise_spef, args.netlist, args.sdc, args.margins,
                                                             args.mismatch, args.tie_resistance]
    inputs += [path for path in (args.layout, args.previous_layout) if path]
    for path in inputs:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    # A minute of slack lets checked-out test cases pass, whose files all carry the time of the checkout.
    for (mode, corner), path in timing.items():
        if os.path.getmtime(path) < os.path.getmtime(spefs[corner]) - 60:
            raise CheckError(f"the timing facts {path} are older than sign-off's extraction {spefs[corner]}")
    if shutil.which(args.simulator) is None:
        raise CheckError(f"{args.simulator} is not on the path")
    SHARED["simulator"] = args.simulator
    pdk_root = os.environ.get("PDK_ROOT")
    flow_home = os.environ.get("FLOW_HOME")
    if not pdk_root or not flow_home:
        raise CheckError("PDK_ROOT and FLOW_HOME must be set")
    os.makedirs(args.work, exist_ok=True)

    # INPUTS
    libraries = load_libraries(pdk_root, flow_home, corners)
    netlist = read_netlist(args.netlist, libraries)
    margins = read_margins(args.margins)
    mismatch, mismatch_column = read_mismatch(args.mismatch)
    for corner in corners:
        if corner not in mismatch:
            raise CheckError(f"{args.mismatch} gives no mismatch at the {corner} corner")
    ties = read_tie_resistance(args.tie_resistance)
    port_cell, port_pin, port_load = read_sdc_boundary(args.sdc)
    facts = {mode: {corner: read_facts(timing[(mode, corner)]) for corner in corners} for mode in modes}
    note(f"noise: inputs read in {time.time() - started:.0f} s")

    # EXTRACTIONS
    signoff = {}
    digests = {}
    for corner in corners:
        digests[corner] = spef_body_digest(spefs[corner])
        same = next((other for other in signoff if digests[other] == digests[corner]), None)
        if same is not None:
            signoff[corner] = dict(signoff[same])
            with open(spefs[corner]) as text:
                header = text.read(4096)
            match = re.search(r"\*C_UNIT\s+(\S+)\s+(\S+)", header)
            signoff[corner]["cunit"] = float(match.group(1)) * {"PF": 1.0, "FF": 1e-3}[match.group(2).upper()]
        else:
            signoff[corner] = read_spef(spefs[corner])
    noise = read_spef(args.noise_spef)
    note(f"noise: extractions read in {time.time() - started:.0f} s")

    # NETWORKS
    drivers = driver_resistances(libraries, ties, port_cell, port_pin)
    SHARED.update({"signoff": signoff, "noise": noise, "netlist": netlist, "libraries": libraries,
                   "drivers": drivers, "port_load": port_load, "corners": corners})
    names = sorted(signoff[corners[0]]["nets"])
    with multiprocessing.get_context("fork").Pool(args.processes) as pool:
        parts = pool.map(model_chunk, chunks(list(range(len(names))), args.processes * 4))
    models = []
    mismatches = []
    for part, problems in parts:
        if part is None:
            raise CheckError(problems[0])
        models.extend(part)
        mismatches.extend(problems)
    del SHARED["signoff"], SHARED["noise"]
    signoff = noise = None
    note(f"noise: {len(models)} networks built in {time.time() - started:.0f} s")

    # CLASSES
    connectivity = Connectivity(netlist, libraries[corners[0]])
    syncs = synchronizers(args.rtl, netlist)
    classes, class_problems, untraced = classify(connectivity, syncs, facts, names, modes, corners)
    if args.classes_out:
        return write_classes(args.classes_out, classes, class_problems, names, modes)
    blocked = blocked_receivers(connectivity, facts, modes, corners)
    note("noise: receiver pins blocked by a held input of their cell: "
         + ", ".join(f"{len(blocked[mode])} in {mode}" for mode in modes))
    index_of = {name: index for index, name in enumerate(names)}
    per_mode = {mode: [classes[mode]["nets"][name] for name in names] for mode in modes}

    # AGGRESSOR RAMPS
    ramp_problems = []
    ramps = {}
    switching = {mode: np.zeros(len(names), dtype=bool) for mode in modes}
    for corner in corners:
        ramps[corner] = np.full(len(names), np.nan)
        for index, model in enumerate(models):
            kind, node, instance, cell = model["driver"]
            factor = libraries[corner][port_cell if kind == "port" else cell]["ramp_factor"]
            slews = [facts[mode][corner]["nets"].get(model["name"], (None,))[0] for mode in modes]
            slews = [slew for slew in slews if slew is not None and slew > 0]
            if slews:
                ramps[corner][index] = min(slews) * factor
    for mode in modes:
        for index, name in enumerate(names):
            kind = per_mode[mode][index][0]
            if kind in ("A", "B", None):
                continue
            available = all(not np.isnan(ramps[corner][index]) for corner in corners)
            if available:
                switching[mode][index] = True
            else:
                ramp_problems.append(f"{mode}: net {name} (class {kind}) switches but the timer gives it no slew")

    # JUDGING
    selected = [index for index, name in enumerate(names) if not args.victims or re.search(args.victims, name)]
    if not selected:
        raise CheckError(f"no net matches {args.victims}")
    SHARED.update({"models": models, "classes": per_mode, "modes": modes, "mismatch": mismatch, "margins": margins,
                   "switching": switching, "ramps": ramps, "facts": facts, "names": names, "blocked": blocked})
    with multiprocessing.get_context("fork").Pool(args.processes) as pool:
        judged = [item for part in pool.map(judge_chunk, chunks(selected, args.processes * 16)) for item in part]
    note(f"noise: {len(selected)} nets judged in {time.time() - started:.0f} s")

    return finish(args, started, modes, corners, names, index_of, models, per_mode, classes, syncs, untraced,
                  judged, mismatches, class_problems, ramp_problems, mismatch, mismatch_column, libraries,
                  port_cell, port_pin)


def top_aggressors(model, corner, names, count=3):
    coupling = collections.Counter()
    for aggressor, value in zip(model["cc_aggressor"], model["cc_value"]):
        coupling[names[aggressor]] += value * model["cc_scale"][corner] * 1000.0
    return coupling.most_common(count)


def driver_lines(model, level, libraries, corner, port_cell, port_pin, kit_pins, state):
    """Subcircuit call of the driver cell holding the victim in one input state, or its Liberty resistance for a
    macro."""
    kind, node, instance, cell = model["driver"]
    pin = port_pin if kind == "port" else node.rsplit("/", 1)[1]
    cell = port_cell if kind == "port" else cell
    rail = "vdd" if level else "0"
    if cell not in kit_pins:
        resistance = model["resistance"][corner][level]
        return [f"Rdriver n{model['driver_node']} {rail} {resistance * 1000.0:.6g}"], f"{cell} as {resistance:.2f} kohm"
    lines = []
    connections = []
    for name in kit_pins[cell]:
        if name == pin:
            connections.append(f"n{model['driver_node']}")
        elif name == "VDD":
            connections.append("vdd")
        elif name == "VSS":
            connections.append("0")
        elif name in state:
            value = state[name]
            if isinstance(value, tuple):
                kind_of_edge, begin, end = value
                vdd = CORNERS[corner]["vdd"]
                at = 0.5 if kind_of_edge == "pulse" else 1.0
                lines.append(f"Vinput_{name} in_{name} 0 PWL(0 {begin * vdd} {at}n {begin * vdd} {at + 0.02}n "
                             f"{end * vdd})")
                connections.append(f"in_{name}")
            else:
                connections.append("vdd" if value else "0")
        else:
            connections.append("0")
    lines.append(f"Xdriver {' '.join(connections)} {cell}")
    return lines, f"{cell} ({state_text(state)})"


def finish(args, started, modes, corners, names, index_of, models, per_mode, classes, syncs, untraced, judged,
           mismatches, class_problems, ramp_problems, mismatch, mismatch_column, libraries, port_cell, port_pin):
    verdicts = []
    results = {index: summary for index, summary, _ in judged}
    output_peaks = [row for _, _, outputs in judged for row in outputs]

    # CIRCUIT LEVEL
    kit_pins, SHARED["spiceinit"] = kit_files()
    chosen = confirmation_victims(args, modes, results) if args.confirm > 0 else []
    keys = [driver_key(models[index], row["level"], row["corner"], port_cell, port_pin, kit_pins)
            for _, _, index, _, row in chosen]
    for index, corner, level, _ in circuit_groups(modes, models, results):
        keys.append(driver_key(models[index], level, corner, port_cell, port_pin, kit_pins))
    states = weakest_states([key for key in keys if key is not None], libraries, kit_pins,
                            os.path.join(args.work, "holding"), args.processes)
    note(f"noise: holding states of {len(states)} drivers in {time.time() - started:.0f} s")
    circuit = judge_circuit(args, modes, names, models, results, libraries, port_cell, port_pin, kit_pins, states)
    circuit["states"] = states
    note(f"noise: {circuit['decks']} circuit-level decks run in {time.time() - started:.0f} s")

    def verdict(passed, name, figure, limit, text=""):
        verdicts.append(f"{'PASS' if passed else 'FAIL'} {name} {figure} {limit}" + (f" {text}" if text else ""))

    # EXTRACTION AND CLASSES
    verdict(not mismatches, "noise_extraction", len(mismatches), 0,
            "nets whose nodes or resistors differ between the two extractions" +
            (f", such as {mismatches[0]}" if mismatches else ""))
    unclassified = sorted({names[index] for mode in modes for index in results
                           if per_mode[mode][index][0] is None})
    problems = class_problems + ramp_problems
    verdict(not unclassified and not problems, "noise_classes", len(unclassified) + len(problems), 0,
            "nets without a class or with conflicting held values" +
            (f", such as {(unclassified + problems)[0]}" if unclassified or problems else ""))
    no_margin = sorted({(entry["cell"], entry["receiver"].rsplit("/", 1)[1]) for summary in results.values()
                        for mode in modes for entry in summary[mode]["estimate_failed"] if entry["margin"] is None})
    verdict(not no_margin, "noise_margins", len(no_margin), 0,
            "receiver pins without a margin" + (f", such as {no_margin[0][0]} {no_margin[0][1]}" if no_margin else ""))

    # CLASS FIGURES
    def share(row):
        return row["peak"] / row["bar"] if row["bar"] and row["bar"] > 0 else math.inf

    def judged_worst(entry):
        """Worst receiver as judged: the circuit level's where the net was simulated, else the estimate's."""
        if not entry.get("circuit"):
            return entry["worst"], False
        rows = [row for case in entry["circuit"] for row in case["entries"]]
        rows += [row for row in entry["failed"] if row["margin"] is None and "driver" not in row]
        return max(rows, key=lambda row: (not row["passed"], share(row))), True

    tallies = {}
    for mode in modes:
        for index, summary in results.items():
            entry = summary[mode]
            kind = entry["class"] or "none"
            tally = tallies.setdefault((kind, mode), {"victims": 0, "failed": [], "worst": [], "windows": 0,
                                                      "blocked": 0, "emptied": 0, "estimate_failed": [],
                                                      "simulated": [], "circuit_windows": 0})
            tally["victims"] += 1
            tally["blocked"] += entry["blocked"]
            tally["emptied"] += entry["emptied"]
            if entry["failed"]:
                tally["failed"].append(index)
            if entry["estimate_failed"]:
                tally["estimate_failed"].append(index)
            if entry.get("circuit"):
                tally["simulated"].append(index)
                tally["circuit_windows"] += sum(1 for case in entry["circuit"] for row in case["entries"]
                                                if row["note"].startswith("window granted"))
            if entry["worst"] is not None:
                tally["worst"].append((entry["worst"]["ratio"], index))
            tally["windows"] += entry["windows"]
    class_counts = {}
    for kind in CLASSES:
        worst = None
        failed = set()
        estimate_failed = set()
        simulated = set()
        members = {index for index, summary in results.items() if any(summary[mode]["class"] == kind for mode in modes)}
        count = len(members)
        for mode in modes:
            tally = tallies.get((kind, mode))
            if tally is None:
                continue
            failed.update(tally["failed"])
            estimate_failed.update(tally["estimate_failed"])
            simulated.update(tally["simulated"])
        for mode in modes:
            tally = tallies.get((kind, mode))
            if tally is None:
                continue
            for ratio, index in tally["worst"]:
                row, circuit_level = judged_worst(results[index][mode])
                # A failing case is named before any that passes, whatever their figures.
                rank = (bool(results[index][mode]["failed"]), share(row))
                if worst is None or rank > worst[0]:
                    worst = (rank, index, mode, row, circuit_level)
        passing = simulated - failed
        class_counts[kind] = {"victims": count, "estimate_failed": len(estimate_failed), "simulated": len(simulated),
                              "passing": len(passing), "failed": len(failed)}
        if worst is None:
            if not args.victims:
                verdict(False, f"noise_class_{kind}", "-", "1.00", "no victims in this class")
            continue
        (_, figure), index, mode, row, circuit_level = worst
        peak = "-" if row["peak"] is None or math.isnan(row["peak"]) else f"{row['peak']:.3f}"
        bar = "-" if row["bar"] is None else f"{row['bar']:.3f}"
        text = (f"worst {names[index]} at {row['receiver']} ({mode}, {row['corner']}, held {row['level']}"
                f"{', circuit level' if circuit_level else ''}): {peak} V against {bar} V; {len(failed)} of {count} "
                f"nets fail in some mode; {len(estimate_failed)} miss by the estimate, {len(simulated)} simulated at "
                f"circuit level, {len(passing)} pass there")
        verdict(not failed, f"noise_class_{kind}", f"{figure:.2f}", "1.00", text)
    if circuit["errors"]:
        verdict(False, "noise_circuit", "-", "-", f"could not run: {len(circuit['errors'])} of {circuit['decks']} "
                f"circuit-level decks gave no peak, such as {circuit['errors'][0]}")
    else:
        verdict(True, "noise_circuit", 0, 0, f"circuit-level decks that gave no peak, of {circuit['decks']} run"
                f" ({circuit['gear']} of them with Gear integration after the trapezoidal rule stalled,"
                f" {circuit['extended']} of those run on past their stop after Gear stalled there)")

    # CONFIRMATION
    confirmation = confirm(args, chosen, names, models, libraries, port_cell, port_pin, kit_pins, states)
    for line in confirmation["verdicts"]:
        verdicts.append(line)

    # LAYOUT: ECO NETS, METAL1 AND CAUSES
    layout_notes = layout_figures(args, names, models, results, modes, corners)

    reported = []
    for name in args.report_net:
        index = index_of.get(name)
        if index is None or index not in results:
            verdicts.append(f"FAIL noise_report_net - - {name} was not judged")
            continue
        model = models[index]
        for mode in modes:
            kind, levels, _ = per_mode[mode][index]
            for corner in corners:
                for level in levels:
                    switching = SHARED["switching"][mode]
                    peaks, _, _ = respond(model, prepare(model, corner, level), corner, switching,
                                          SHARED["ramps"][corner], CORNERS[corner]["vdd"])
                    best = None
                    for row, (node, instance, pin, cell) in enumerate(model["receivers"]):
                        if f"{instance}/{pin}" in SHARED["blocked"][mode]:
                            continue
                        margin = margin_of(corner, cell, pin, levels if kind in ("C", "D", "E", None) else (level,))
                        if margin is None:
                            continue
                        reduced = margin - SUPPLY_ALLOWANCE - mismatch[corner]
                        bar = reduced if kind == "D" else HELD_BAR * reduced
                        if best is None or peaks[row] / bar > best[0] / best[1]:
                            best = (float(peaks[row]), bar, f"{instance}/{pin}")
                    if best is None:
                        continue
                    lumped = lumped_peak(model, corner, level, switching, SHARED["ramps"][corner],
                                         CORNERS[corner]["vdd"])
                    text = (f"{name} {mode} {corner} held {level} at {best[2]}: network {best[0]:.4f} V, "
                            f"lumped {lumped:.4f} V, bar {best[1]:.4f} V, driver {model['resistance'][corner][level]:.2f} "
                            f"kohm, wire {model['wire_resistance']:.2f} kohm, C "
                            f"{model['capacitance'][corner].sum() * 1000:.1f} fF, Cc "
                            f"{model['coupling_total'][corner] * 1000:.1f} fF")
                    reported.append(text)
                    note(f"noise: {text}")
    write_report(args, started, modes, corners, names, index_of, models, per_mode, classes, syncs, untraced, results,
                 tallies, output_peaks, mismatches, unclassified, problems, no_margin, mismatch, mismatch_column,
                 confirmation, layout_notes, verdicts, reported, circuit, class_counts)
    for line in verdicts:
        print(line)
    if circuit["errors"]:
        return 2
    return 0 if all(line.startswith("PASS") for line in verdicts) else 1


def confirmation_victims(args, modes, results):
    """Worst victims of each class by the estimate, as (class, rank, net, mode, judged row)."""
    chosen = []
    for kind in CLASSES:
        ranked = []
        for index, summary in results.items():
            best = None
            for mode in modes:
                entry = summary[mode]
                if entry["class"] == kind and entry["worst"] is not None and entry["worst"]["bar"] is not None:
                    if best is None or entry["worst"]["ratio"] > best[0]:
                        best = (entry["worst"]["ratio"], mode, entry["worst"])
            if best is not None:
                ranked.append((best[0], index, best[1], best[2]))
        ranked.sort(key=lambda item: -item[0])
        for rank, (ratio, index, mode, row) in enumerate(ranked[:args.confirm], start=1):
            chosen.append((kind, rank, index, mode, row))
    return chosen


def confirm(args, chosen, names, models, libraries, port_cell, port_pin, kit_pins, states):
    """Worst victims of each class in the circuit simulator with the driver's transistors, in each of its kept
    holding states, and one network with a linear driver against the integrator."""
    outcome = {"rows": [], "verdicts": [], "integrator": None}
    if not chosen:
        return outcome
    folder = os.path.join(args.work, "decks")
    shutil.rmtree(folder, ignore_errors=True)

    jobs = []
    for kind, rank, index, mode, row in chosen:
        model = models[index]
        corner, level = row["corner"], row["level"]
        switching = SHARED["switching"][mode]
        prepared = prepare(model, corner, level)
        peaks, _, _ = respond(model, prepared, corner, switching, SHARED["ramps"][corner], CORNERS[corner]["vdd"])
        key = driver_key(model, level, corner, port_cell, port_pin, kit_pins)
        candidates = states[key]["states"] if key is not None else [None]
        decks = []
        for choice, state in enumerate(candidates):
            lines, driver_text = driver_lines(model, level, libraries, corner, port_cell, port_pin, kit_pins, state)
            place = os.path.join(folder, f"{kind}{rank}" + (f"_{choice}" if len(candidates) > 1 else ""))
            simulator_folder(place, SHARED["spiceinit"])
            deck = os.path.join(place, "glitch.cir")
            title = f"Glitch on {model['name']}, {mode} mode, {corner} corner, held {level}, driver {driver_text}"
            count, _, _ = write_deck(deck, title, model, corner, level, switching, SHARED["ramps"][corner], lines)
            jobs.append((deck, count, CORNERS[corner]["vdd"] * level))
            decks.append((deck, driver_text))
        outcome["rows"].append({"class": kind, "rank": rank, "net": model["name"], "mode": mode, "corner": corner,
                                "level": level, "driver": decks[0][1], "deck": decks[0][0], "decks": decks,
                                "receiver": row["receiver"], "script": peaks[:count], "judged": row})

    # Integrator against the same linear network, on the engine 0 reset root or else the first victim
    target = next((row for row in outcome["rows"] if row["net"] == "u_engine0_u_reset_sync_tree_root_net"),
                  outcome["rows"][0] if outcome["rows"] else None)
    if target is not None:
        model = models[names.index(target["net"])]
        corner, level, mode = target["corner"], target["level"], target["mode"]
        switching = SHARED["switching"][mode]
        prepared = prepare(model, corner, level)
        peaks, _, _ = respond(model, prepared, corner, switching, SHARED["ramps"][corner], CORNERS[corner]["vdd"])
        place = os.path.join(folder, "linear")
        os.makedirs(place, exist_ok=True)
        deck = os.path.join(place, "linear.cir")
        count, _, _ = write_deck(deck, f"Linear network of {model['name']}, {corner} corner, driver as "
                                       f"{model['resistance'][corner][level]:.3f} kohm", model, corner, level,
                                 switching, SHARED["ramps"][corner], [], linear_driver=model["resistance"][corner][level])
        jobs.append((deck, count, 0.0))
        outcome["integrator"] = {"net": model["name"], "deck": deck, "script": peaks[:count]}

    with multiprocessing.get_context("fork").Pool(max(1, min(args.processes, len(jobs)))) as pool:
        answers = {path: (peaks, error) for path, peaks, error in pool.map(run_deck, jobs)}

    worst = 0.0
    failures = []
    for row in outcome["rows"]:
        row["simulated"] = None
        for deck, driver_text in row["decks"]:
            peaks, error = answers[deck]
            if peaks is None:
                failures.append(f"{row['net']}: {error}")
                row["simulated"] = None
                break
            ratios = [simulated / script for simulated, script in zip(peaks, row["script"]) if script > 1e-3]
            ratio = max(ratios) if ratios else 0.0
            if row["simulated"] is None or ratio > row["ratio"]:
                row.update({"simulated": peaks, "ratio": ratio, "driver": driver_text, "deck": deck})
        if row["simulated"] is not None:
            worst = max(worst, row["ratio"])
    if failures:
        outcome["verdicts"].append(f"FAIL noise_confirmation - {1 + CONFIRM_TOLERANCE:.2f} could not run: {failures[0]}")
    elif outcome["rows"]:
        passed = worst <= 1 + CONFIRM_TOLERANCE
        outcome["verdicts"].append(
            f"{'PASS' if passed else 'FAIL'} noise_confirmation {worst:.3f} {1 + CONFIRM_TOLERANCE:.2f} "
            f"largest ratio of the transistor-level peak to the network figure over {len(outcome['rows'])} victims")
    if outcome["integrator"] is not None:
        entry = outcome["integrator"]
        peaks, error = answers[entry["deck"]]
        if peaks is None:
            outcome["verdicts"].append(f"FAIL noise_integrator - {INTEGRATOR_TOLERANCE} could not run: {error}")
        else:
            entry["simulated"] = peaks
            deviation = max(abs(simulated - script) / script for simulated, script in zip(peaks, entry["script"])
                            if script > 1e-3) if any(script > 1e-3 for script in entry["script"]) else 0.0
            entry["deviation"] = deviation
            outcome["verdicts"].append(
                f"{'PASS' if deviation <= INTEGRATOR_TOLERANCE else 'FAIL'} noise_integrator {deviation:.4f} "
                f"{INTEGRATOR_TOLERANCE} network peaks of {entry['net']} against the circuit simulator")
    return outcome


def layout_figures(args, names, models, results, modes, corners):
    figures = {"metal1": None, "lengths": {}, "changed": None, "causes": {}}
    if not args.layout:
        return figures
    current, unit = def_nets(args.layout)
    lengths = collections.Counter()
    routes = {}
    for net, text in current.items():
        found = segments(text, unit)
        routes[net] = found
        for layer, x0, y0, x1, y1 in found:
            lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
    figures["lengths"] = dict(lengths)
    figures["metal1"] = lengths.get("Metal1", 0.0)
    if args.previous_layout:
        previous, _ = def_nets(args.previous_layout)
        figures["changed"] = sorted(net for net, text in current.items() if previous.get(net) != text)
        figures["removed"] = sorted(net for net in previous if net not in current)

    failing = sorted({index for index, summary in results.items() for mode in modes if summary[mode]["failed"]},
                     key=lambda index: (all(results[index][mode]["class"] == "D" for mode in modes),
                                        -max(entry["ratio"] for mode in modes for entry in results[index][mode]["failed"])))
    for index in failing[:1000]:
        model = models[index]
        aggressors = top_aggressors(model, corners[0], names, 1)
        if not aggressors:
            continue
        aggressor, coupling = aggressors[0]
        runs = parallel_runs(routes.get(model["name"], []), routes.get(aggressor, []), reach=2.0)
        figures["causes"][model["name"]] = (aggressor, coupling, runs)
    return figures


def write_report(args, started, modes, corners, names, index_of, models, per_mode, classes, syncs, untraced, results,
                 tallies, output_peaks, mismatches, unclassified, problems, no_margin, mismatch, mismatch_column,
                 confirmation, layout, verdicts, reported, circuit, class_counts):
    lines = []

    def table(header, rows):
        widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)] if rows else [len(item) for item in header]
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip())
        for row in rows:
            lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
        lines.append("")

    def describe(index, mode, row):
        model = models[index]
        corner = row["corner"]
        resistance = model["resistance"][corner][row["level"]]
        aggressors = ", ".join(f"{name} {value:.1f}" for name, value in top_aggressors(model, corner, names))
        kind, node, instance, cell = model["driver"]
        return [model["name"], mode, corner, row["level"], cell or f"port ({node})",
                f"{resistance:.2f}+{model['wire_resistance']:.2f}",
                f"{model['capacitance'][corner].sum() * 1000:.1f}", f"{model['coupling_total'][corner] * 1000:.1f}",
                row["receiver"], f"{row['peak']:.3f}", f"{row.get('lumped', float('nan')):.3f}",
                "-" if row["margin"] is None else f"{row['margin']:.3f}",
                "-" if row["bar"] is None else f"{row['bar']:.3f}",
                "-" if row["reduced"] is None else f"{row['ratio']:.2f}", aggressors]

    header = ["net", "mode", "corner", "held", "driver", "R kohm (driver+wire)", "C fF", "Cc fF", "receiver",
              "peak V", "lumped V", "margin V", "bar V", "peak/reduced", "top aggressors (fF)"]

    lines.append("Crosstalk glitch check")
    lines.append("")
    lines.append(f"Layout netlist {args.netlist}, sign-off run {args.signoff_run}, noise extraction {args.noise_spef}.")
    lines.append(f"Timing facts {args.timing}, margins {args.margins}, mismatch {args.mismatch} "
                 f"(column {mismatch_column}), tie resistance {args.tie_resistance}.")
    lines.append(f"Modes {', '.join(modes)}; corners {', '.join(corners)}. Each margin is reduced by "
                 f"{SUPPLY_ALLOWANCE * 1000:.0f} mV of supply and by the largest three-sigma mismatch "
                 + ", ".join(f"{mismatch[corner] * 1000:.1f} mV at {corner}" for corner in corners)
                 + f". Bars: {HELD_BAR} of the reduced margin for A, B, C and E; the reduced margin for D, then "
                 "timing windows. A net that misses by the estimate is judged by its circuit-level peaks in every "
                 "mode, corner and held level where it misses.")
    if args.victims:
        lines.append(f"Only nets matching '{args.victims}' were judged.")
    lines.append(f"Run time {time.time() - started:.0f} s on {args.processes} processes.")
    lines.append("")
    lines += verdicts
    lines.append("")

    lines.append("VICTIMS PER CLASS AND MODE")
    rows = []
    for kind in CLASSES + ("none",):
        for mode in modes:
            tally = tallies.get((kind, mode))
            if tally:
                rows.append([kind, mode, tally["victims"], len(tally["estimate_failed"]), len(tally["simulated"]),
                             len(tally["failed"]), tally["windows"], tally["circuit_windows"], tally["blocked"],
                             tally["emptied"]])
    table(["class", "mode", "victims", "failing by the estimate", "simulated", "failing", "receivers passed by window",
           "by window at circuit level", "receivers blocked", "nets with every receiver blocked"], rows)

    lines.append("RECEIVERS BLOCKED BY A HELD INPUT OF THEIR CELL")
    lines.append("A receiver pin is left out in a mode where the timer holds another input of its cell at a value "
                 "that keeps the cell from following the pin, as the Liberty function gives it. It is judged in "
                 "the other modes.")
    blocked = SHARED["blocked"]
    rows = []
    groups = collections.Counter()
    for mode in modes:
        pins = nets = emptied = 0
        for index, model in enumerate(models):
            count = 0
            for _, instance, pin, cell in model["receivers"]:
                needed = blocked[mode].get(f"{instance}/{pin}")
                if needed is not None:
                    count += 1
                    groups[(mode, cell, pin, " ".join(f"{other}={value}" for other, value in needed))] += 1
            pins += count
            nets += count > 0
            emptied += count > 0 and count == len(model["receivers"])
        rows.append([mode, pins, nets, emptied])
    table(["mode", "receiver pins", "nets with a blocked receiver", "nets with every receiver blocked"], rows)
    table(["mode", "cell", "pin", "held inputs", "receiver pins"],
          [[mode, cell, pin, held, count] for (mode, cell, pin, held), count in
           sorted(groups.items(), key=lambda item: (modes.index(item[0][0]), -item[1], item[0]))])

    for mode in modes:
        moved = classes[mode].get("one_edge", [])
        if moved:
            lines.append(f"In {mode}, {len(moved)} nets launched by one of {' and '.join(SHIFT_CLOCKS)} and captured "
                         "by the other are judged as class D, because the tester drives both clocks from one edge, "
                         "and an aggressor launched by either clock counts as launched by the capturing clock.")
            lines.append("")

    for kind in CLASSES:
        lines.append(f"WORST VICTIMS OF CLASS {kind}")
        ranked = []
        for index, summary in results.items():
            for mode in modes:
                entry = summary[mode]
                if entry["class"] == kind and entry["worst"] is not None:
                    ranked.append((entry["worst"]["ratio"], index, mode, entry["worst"]))
        ranked.sort(key=lambda item: -item[0])
        seen = set()
        rows = []
        for ratio, index, mode, row in ranked:
            if index in seen:
                continue
            seen.add(index)
            rows.append(describe(index, mode, row) + [row["note"]])
            if len(rows) == 10:
                break
        table(header + ["note"], rows)

    lines.append("RESET AND SCAN TREE ROOTS")
    roots = [index for index, model in enumerate(models)
             if (model["driver"][2] or "").endswith("_tree_root") or model["name"] in args.report_net]
    rows = []
    for index in roots:
        if index not in results:
            continue
        for mode in modes:
            row = results[index][mode]["worst"]
            if row is not None:
                rows.append(describe(index, mode, row) + [results[index][mode]["class"]])
    table(header + ["class"], rows)

    if reported:
        lines.append("NETS ASKED FOR, AT EACH MODE, CORNER AND HELD LEVEL")
        lines += reported
        lines.append("")

    lines.append("SYNCHRONIZERS")
    rows = [[entry["prefix"], entry["kind"], ", ".join(mode for mode in modes if entry["prefix"] in classes[mode]["bypassed"]) or "-"]
            for entry in syncs]
    table(["instance", "kind", "bypassed in"], rows)
    if untraced:
        lines.append("Nets into asynchronous set or reset pins that no trace from a reset reached, judged as class A: "
                     + ", ".join(untraced[:20]) + (" and more" if len(untraced) > 20 else ""))
        lines.append("")

    if layout.get("changed") is not None:
        changed = [net for net in layout["changed"] if net in index_of]
        lines.append(f"NETS ROUTED AGAIN BY THE ECO ({len(layout['changed'])} nets differ between the two layouts, "
                     f"{len(layout.get('removed', []))} removed)")
        rows = []
        for net in changed:
            index = index_of[net]
            if index not in results:
                continue
            judged_modes = [(results[index][mode]["worst"], mode) for mode in modes
                            if results[index][mode]["worst"] is not None]
            if not judged_modes:
                continue
            best = max(judged_modes, key=lambda item: item[0]["ratio"])
            rows.append((best[0]["ratio"], describe(index, best[1], best[0]) + [results[index][best[1]]["class"]]))
        rows.sort(key=lambda item: -item[0])
        lines.append("As victims, the ten worst:")
        table(header + ["class"], [row for _, row in rows[:10]])
        failing = sorted(net for net in changed if index_of[net] in results
                         and any(results[index_of[net]][mode]["failed"] for mode in modes))
        lines.append(f"ECO nets judged as victims: {len(rows)}, their worst peak over reduced margin "
                     f"{rows[0][0] if rows else 0:.2f}; {len(failing)} fail after timing windows"
                     + (f": {', '.join(failing[:12])}" + (" and more" if len(failing) > 12 else "") if failing else "")
                     + ".")
        changed_index = {index_of[net] for net in changed}
        aggressed = []
        for index, summary in results.items():
            model = models[index]
            touched = changed_index.intersection(int(a) for a in model["cc_aggressor"])
            if not touched:
                continue
            judged_modes = [(summary[mode]["worst"], mode) for mode in modes if summary[mode]["worst"] is not None]
            if not judged_modes:
                continue
            best = max(judged_modes, key=lambda item: item[0]["ratio"])
            share = sum(value for aggressor, value in zip(model["cc_aggressor"], model["cc_value"])
                        if int(aggressor) in touched) / max(model["cc_value"].sum(), 1e-30)
            aggressed.append((best[0]["ratio"], describe(index, best[1], best[0]) + [f"{share:.2f}"]))
        aggressed.sort(key=lambda item: -item[0])
        hit = [index for index in results if any(results[index][mode]["failed"] for mode in modes)
               and changed_index.intersection(int(a) for a in models[index]["cc_aggressor"])]
        mostly = [names[index] for index in hit
                  if sum(value for aggressor, value in zip(models[index]["cc_aggressor"], models[index]["cc_value"])
                         if int(aggressor) in changed_index) > 0.5 * models[index]["cc_value"].sum()]
        lines.append(f"As aggressors: {len(aggressed)} victims couple to an ECO net and {len(hit)} of them fail, "
                     f"{len(mostly)} with more than half of their coupling from ECO nets"
                     + (f" ({', '.join(sorted(mostly)[:12])})" if mostly else "")
                     + "; the ten worst, with the share of their coupling that comes from ECO nets:")
        table(header + ["ECO share"], [row for _, row in aggressed[:10]])

    total = sum(model["nominal"]["total"] for model in models)
    before = sum(model["nominal"]["signoff_coupling"] for model in models)
    after = sum(model["nominal"]["noise_coupling"] for model in models)
    clipped = {corner: sum(model["clipped"][corner] for model in models) for corner in corners}
    lines.append("EXTRACTIONS")
    lines.append(f"At nominal RC the nets hold {total:.1f} pF. Their coupling is {before:.1f} pF in sign-off's "
                 f"extraction and {after:.1f} pF in the noise extraction, each capacitor counted in both of its nets. "
                 f"Ground clipped at zero adds " + ", ".join(f"{clipped[corner] * 1000:.1f} fF at {corner}"
                                                          for corner in corners) + " over sign-off's totals.")
    lines.append("")

    if layout.get("metal1") is not None:
        total = sum(layout["lengths"].values())
        lines.append("SIGNAL WIRING PER LAYER")
        table(["layer", "length um", "share"], [[layer, f"{length:.0f}", f"{length / total:.4f}"]
                                                for layer, length in sorted(layout["lengths"].items())])
        lines.append(f"Metal1 carries {layout['metal1']:.0f} um of signal wiring, whose coupling rests on the "
                     "estimated Metal1 bound.")
        lines.append("")

    lines.append("NETS SIMULATED AT CIRCUIT LEVEL")
    lines.append("Every net that misses its bar by the estimate is simulated in each mode, corner and held level where "
                 "it misses, as its extracted network with the driver cell's transistors in each kept holding state, "
                 "every switching aggressor as a ramp through its coupling and the receivers as pin capacitances. The "
                 "simulated peak of every receiver is judged against the same bar, and for class D the timing window "
                 "takes the decay from the simulation. "
                 f"{circuit['decks']} decks were run in {circuit['folder']} (step {CIRCUIT_STEP}); "
                 f"{circuit['gear']} stalled with the trapezoidal rule and were run again with Gear integration, "
                 f"{circuit['extended']} of them once more 0.1 ns past their stop after Gear stalled there.")
    lines.append("")
    table(["class", "victims", "failing by the estimate", "simulated", "passing at circuit level", "failing"],
          [[kind, counts["victims"], counts["estimate_failed"], counts["simulated"], counts["passing"], counts["failed"]]
           for kind, counts in class_counts.items()])
    lines.append("Holding states of the drivers simulated. A state that holds at least as much current as a kept one "
                 f"over a sweep of the output to {SWEEP_SHARE} of the supply from its rail is dropped.")
    rows = []
    for (cell, pin, level, corner), entry in sorted(circuit["states"].items()):
        kept = "; ".join(state_text(state) + ("" if current is None else f" ({current:.1f} uA)")
                         for state, current in zip(entry["states"], entry["currents"]))
        rows.append([cell, pin, level, corner, entry["count"], len(entry["states"]), kept])
    table(["cell", "pin", "held", "corner", "states", "kept", "kept states (mean holding current)"], rows)
    rows = []
    for index, summary in sorted(results.items()):
        for mode in modes:
            for case in summary[mode].get("circuit", []):
                judged = [row for row in case["entries"]]
                row = max(judged, key=lambda item: (not item["passed"], item["ratio"])) if judged else None
                if row is None:
                    continue
                failed = any(not item["passed"] for item in judged)
                rows.append([names[index], summary[mode]["class"] or "none", mode, case["corner"], case["level"],
                             case["driver"], row["receiver"], f"{row['estimate']:.3f}", f"{row['peak']:.3f}",
                             "-" if row["bar"] is None else f"{row['bar']:.3f}", "fail" if failed else "pass",
                             row["note"]])
    rows.sort(key=lambda row: (row[1], row[10] == "pass", -float(row[8]) if row[8] != "nan" else 0.0))
    table(["net", "class", "mode", "corner", "held", "driver", "worst receiver", "estimate V", "simulated V", "bar V",
           "circuit level", "note"], rows)

    lines.append("FAILING NETS AND CAUSES")
    rows = []
    for index, summary in sorted(results.items()):
        failing = [mode for mode in modes if summary[mode]["failed"]]
        if not failing:
            continue
        entries = [entry for mode in failing for entry in summary[mode]["failed"]]
        entry = max(entries, key=lambda item: item["ratio"])
        cause = layout["causes"].get(names[index])
        if cause:
            aggressor, coupling, runs = cause
            layer = max(runs.items(), key=lambda item: item[1][0]) if runs else None
            where = (f"{aggressor} {coupling:.1f} fF, {layer[0]} {layer[1][0]:.0f} um side by side at "
                     f"{layer[1][1]:.2f} um pitch" if layer else f"{aggressor} {coupling:.1f} fF, no parallel run found")
        else:
            where = "-"
        estimate = entry.get("estimate", entry["peak"])
        rows.append([names[index], ",".join(failing), "/".join(sorted({summary[mode]["class"] or "none" for mode in failing})),
                     len({entry["receiver"] for entry in entries}), entry["corner"], entry["level"], entry["receiver"],
                     f"{estimate:.3f}", f"{entry['peak']:.3f}" if "driver" in entry else "-",
                     "-" if entry["bar"] is None else f"{entry['bar']:.3f}", entry["note"], where])
    rows.sort(key=lambda row: (row[2], -float(row[7]) if row[7] != "nan" else 0.0))
    table(["net", "modes", "class", "receivers", "corner", "held", "worst receiver", "estimate V", "simulated V",
           "bar V", "note", "dominant aggressor"], rows)

    lines.append("CONFIRMATION IN THE CIRCUIT SIMULATOR")
    rows = []
    for row in confirmation["rows"]:
        position = [receiver for _, receiver, *_ in [(0, f"{i}/{p}") for _, i, p, _ in
                                                     models[index_of[row['net']]]["receivers"]]].index(row["receiver"])
        simulated = row.get("simulated")
        rows.append([f"{row['class']}{row['rank']}", row["net"], row["mode"], row["corner"], row["level"],
                     row["driver"], row["receiver"], f"{row['script'][position]:.4f}",
                     "-" if simulated is None else f"{simulated[position]:.4f}",
                     "-" if simulated is None else f"{row['ratio']:.3f}"])
    table(["victim", "net", "mode", "corner", "held", "driver", "receiver", "script V", "simulated V",
           "largest ratio"], rows)
    entry = confirmation.get("integrator")
    if entry and entry.get("simulated") is not None:
        lines.append(f"Linear network of {entry['net']}: script " + ", ".join(f"{value:.4f}" for value in entry["script"])
                     + " V against the circuit simulator " + ", ".join(f"{value:.4f}" for value in entry["simulated"])
                     + f" V, largest deviation {entry['deviation'] * 100:.2f}%.")
        lines.append("")

    lines.append("OUTPUT PORTS (peak at the port with the specification's 20 fF load; not judged)")
    worst_ports = {}
    for port, mode, corner, level, peak in output_peaks:
        if port not in worst_ports or peak > worst_ports[port][0]:
            worst_ports[port] = (peak, mode, corner, level)
    rows = [[port, mode, corner, level, f"{peak:.3f}"] for port, (peak, mode, corner, level) in
            sorted(worst_ports.items(), key=lambda item: -item[1][0])[:10]]
    table(["port", "mode", "corner", "held", "peak V"], rows)

    if mismatches or unclassified or problems or no_margin:
        lines.append("PROBLEMS")
        for text in mismatches[:20] + [f"no class: {net}" for net in unclassified[:20]] + problems[:20] + \
                [f"no margin: {cell} {pin}" for cell, pin in no_margin[:20]]:
            lines.append(text)
        lines.append("")

    path = os.path.join(args.work, "noise_report.txt")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")
    note(f"noise: report in {path}")


if __name__ == "__main__":
    sys.exit(main())

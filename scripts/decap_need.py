import argparse
import csv
import os
import re
import subprocess
import sys

import em_trace

EPSILON_0 = 8.854e-18  # F/um
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}
# Measured cells by their tag in the cell capacitance deck
MEASURED = {"inv1": "sg13g2_inv_1", "inv2": "sg13g2_inv_2", "buf1": "sg13g2_buf_1", "buf2": "sg13g2_buf_2",
            "buf4": "sg13g2_buf_4", "buf8": "sg13g2_buf_8", "buf16": "sg13g2_buf_16", "nand2": "sg13g2_nand2_1",
            "nor2": "sg13g2_nor2_1", "and2": "sg13g2_and2_1", "xnor2": "sg13g2_xnor2_1", "xor2": "sg13g2_xor2_1",
            "o21ai": "sg13g2_o21ai_1", "a21oi": "sg13g2_a21oi_1", "mux2": "sg13g2_mux2_1",
            "a22oi": "sg13g2_a22oi_1", "tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi",
            "q0": "sg13g2_sdfrbpq_1", "q1": "sg13g2_sdfrbpq_1"}
FLOP = "sg13g2_sdfrbpq_1"
CLOCK_NODES = {"CLK", "clkneg", "clkpos"}  # the flop's clock input and the two inverters after it
DECAPS = {"sg13g2_decap_8": "c8", "sg13g2_decap_4": "c4"}
NO_DEVICES = ("sg13g2_fill_", "sg13g2_decap_")


class NeedError(Exception):
    pass


def run_figures(script):
    """Capacitances of the decap and logic cells from the ngspice decks, in F."""
    result = subprocess.run(["bash", script], capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        raise NeedError(f"{script} failed: {(result.stdout + result.stderr).strip()[-400:]}")
    decaps, states, flops = {}, {}, []
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] in ("c4", "c8") and words[1] == "=":
            decaps[words[0]] = float(words[2])
        elif len(words) == 4 and words[0] == "cap":
            if words[1] not in MEASURED:
                raise NeedError(f"{script} measured a cell it should not: {line}")
            states.setdefault(MEASURED[words[1]], []).append(float(words[3]))
        elif len(words) == 5 and words[0] == "flop":
            flops.append((words[1], float(words[4])))
    if set(decaps) != {"c4", "c8"} or set(states) != set(MEASURED.values()) or len(flops) != 8:
        raise NeedError(f"{script} did not give every capacitance")
    for tag, volts in flops:
        if abs(volts - (1.2 if tag == "q1" else 0.0)) > 0.05:
            raise NeedError(f"the flop {tag} lost its stored value in the deck (Q at {volts} V)")
    return decaps, states


def clock_share(spice, cell):
    """Part of the cell's gate width driven by its clock, which switches whenever the clock runs."""
    total = clocked = 0.0
    inside = False
    with open(spice) as text:
        for line in text:
            words = line.split()
            if words[:2] == [".subckt", cell]:
                inside = True
            elif inside and words[:1] == [".ends"]:
                break
            elif inside and words and words[0].startswith("X"):
                match = re.search(r"\bw=([0-9.]+)([un])", line)
                width = float(match.group(1)) * (1e-3 if match.group(2) == "n" else 1.0)
                total += width
                if words[2] in CLOCK_NODES:
                    clocked += width
    if total == 0 or clocked == 0:
        raise NeedError(f"no devices or no clocked devices of {cell} in {spice}")
    return clocked / total


def read_activity(path, frequency):
    """Transitions per cycle of each instance's outputs and of its clock pin, and each pin's and port's activity
    as transitions per cycle and share of time high."""
    if not os.path.isfile(path):
        raise NeedError(f"missing activity {path}")
    pattern = re.compile(r'^set "::so::activity\((.+)\.([A-Za-z_0-9\\\[\]]+)\)" \{(\S+) (\S+)\}$')
    outputs, clocks, pins = {}, {}, {}
    with open(path) as text:
        for line in text:
            if line.startswith('set "::so::activity(') and "." not in line.split(")")[0]:
                port = re.match(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line.strip())
                if port:
                    pins[port.group(1).replace("\\", "")] = (float(port.group(2)) / frequency, float(port.group(3)))
                continue
            match = pattern.match(line.strip())
            if not match:
                continue
            instance, pin = match.group(1).replace("\\", ""), match.group(2).replace("\\", "")
            density = float(match.group(3))
            pins[f"{instance}.{pin}"] = (density / frequency, float(match.group(4)))
            if pin in OUTPUTS:
                outputs[instance] = max(outputs.get(instance, 0.0), density / frequency)
            elif pin == "CLK":
                clocks[instance] = density / (2 * frequency)
    if not outputs:
        raise NeedError(f"no output activity in {path}")
    return outputs, clocks, pins


def read_held_nets(path, pins):
    """Wire capacitance of each net that its driver holds high in a cycle, by driving instance, in F. A net held
    high hangs its capacitance between the rails through the driver's pull-up. Nets driven from the ports hang on
    the chip's drivers and are left out."""
    if not os.path.isfile(path):
        raise NeedError(f"missing parasitics {path}")
    names, held = {}, {}
    unit = None
    net_capacitance = driver = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                unit = float(words[1]) * {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}[words[2]]
            elif len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            elif words[0] == "*D_NET":
                net_capacitance, driver = float(words[2]), None
            elif words[0] == "*I" and len(words) >= 3 and words[2] == "O":
                instance, _, pin = words[1].rpartition(":")
                driver = (names.get(instance, instance), pin)
            elif words[0] == "*P" and len(words) >= 3 and words[2] == "I":
                driver = (names.get(words[1], words[1]), None)
            elif words[0] == "*END" and net_capacitance is not None:
                if driver is None:
                    raise NeedError(f"a net of {path} has no driver")
                if driver[1] is None:
                    net_capacitance = None
                    continue
                name = f"{driver[0]}.{driver[1]}"
                if name not in pins:
                    raise NeedError(f"no activity for {name}, the driver of a net in {path}")
                toggles, high = pins[name]
                held[driver[0]] = held.get(driver[0], 0.0) + net_capacitance * unit * high * max(0.0, 1 - toggles)
                net_capacitance = None
    if unit is None or not held:
        raise NeedError(f"no capacitance unit or no nets in {path}")
    return held


def read_stack(path):
    """Bottom height above the silicon and thickness of each conductor, and the dielectrics, from the ITF."""
    if not os.path.isfile(path):
        raise NeedError(f"missing ITF {path}")
    entries = []
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*(DIELECTRIC|CONDUCTOR)\s+(\S+)\s*\{(.*)\}", line)
            if match:
                fields = dict(re.findall(r"(\w+)=([\w.]+)", match.group(3)))
                entries.append((match.group(1), match.group(2), float(fields["THICKNESS"]),
                                float(fields.get("ER", 0))))
    height = 0.0
    layers = []
    for kind, name, thickness, permittivity in reversed(entries):
        if name in ("Activ", "Trench"):
            continue
        layers.append((kind, name, height, thickness, permittivity))
        height += thickness
    return layers


def plate(stack, lower, upper):
    """Capacitance per um2 between the top of one conductor (None for the silicon) and the bottom of another."""
    names = [entry[1] for entry in stack]
    if upper not in names or (lower is not None and lower not in names):
        raise NeedError(f"the ITF has no {lower or 'silicon'} or {upper}")
    start = 0 if lower is None else names.index(lower) + 1
    gap = [entry for entry in stack[start:names.index(upper)]]
    inverse = sum(entry[3] / (entry[4] if entry[0] == "DIELECTRIC" else 4.1) for entry in gap)
    return EPSILON_0 / inverse


def read_supply(path):
    wires = {}
    with open(path) as text:
        rows = csv.reader(text, delimiter="\t")
        next(rows)
        for row in rows:
            if row[0] == "wire":
                wires.setdefault((row[1], row[2]), []).append(tuple(float(value) for value in row[4:8]))
    if not wires:
        raise NeedError(f"no supply wires in {path}")
    return wires


def clip(box, area):
    return (max(box[0], area[0]), max(box[1], area[1]), min(box[2], area[2]), min(box[3], area[3]))


def size(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def grid_capacitance(wires, stack, boxes, power_net, ground_net):
    """Supply grid capacitance inside the region's boxes: stripes of one rail over stripes of the other on the
    next layer, and the power rail's upper stripes to the silicon, which is tied to ground. Metal1 rails lie over
    the well or substrate of their own rail and add nothing."""
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    total = 0.0
    for lower, upper in zip(order, order[1:]):
        for low_net, high_net in ((power_net, ground_net), (ground_net, power_net)):
            low = wires.get((low_net, lower), [])
            high = wires.get((high_net, upper), [])
            if not low or not high:
                continue
            unit = plate(stack, lower, upper)
            for box in boxes:
                lows = [clip(item, box) for item in low if size(clip(item, box)) > 0]
                for item in high:
                    top = clip(item, box)
                    if size(top) == 0:
                        continue
                    total += unit * sum(size(clip(part, top)) for part in lows)
    for layer in order[3:]:
        unit = plate(stack, None, layer)
        total += unit * sum(size(clip(item, box)) for item in wires.get((power_net, layer), []) for box in boxes)
    return total


def regions(layout):
    """Four engine quarters and the shared centre gap between the macros of engines 1 and 2, as boxes."""
    macros = {instance[0]: instance[2] for instance in layout.instances if instance[1].startswith("RM_")}
    def box(engine, macro):
        name = f"u_engine{engine}.u_{macro}.u_macro"
        if name not in macros:
            raise NeedError(f"no macro {name} in the layout")
        return macros[name]
    core = (min(b[0] for b in layout.row_boxes), min(b[1] for b in layout.row_boxes),
            max(b[2] for b in layout.row_boxes), max(b[3] for b in layout.row_boxes))
    quarter = (core[2] - core[0]) / 4
    south_top = max(box(1, "ctx_ram_b")[3], box(2, "ctx_ram_b")[3])
    south_gap = (box(1, "ctx_ram_b")[2], box(2, "ctx_ram_b")[0])
    north_gap = (max(box(1, "hunt_ram")[2], box(1, "sig_ram")[2]), min(box(2, "hunt_ram")[0], box(2, "sig_ram")[0]))
    shared = [(south_gap[0], core[1], south_gap[1], south_top), (north_gap[0], south_top, north_gap[1], core[3])]
    result = {}
    for engine in range(4):
        x0, x1 = core[0] + engine * quarter, core[0] + (engine + 1) * quarter
        if engine == 1:
            parts = [(x0, core[1], south_gap[0], south_top), (x0, south_top, north_gap[0], core[3])]
        elif engine == 2:
            parts = [(south_gap[1], core[1], x1, south_top), (north_gap[1], south_top, x1, core[3])]
        else:
            parts = [(x0, core[1], x1, core[3])]
        result[f"Engine {engine}"] = parts
    result["Shared"] = shared
    return result


def region_of(areas, x, y):
    for name, boxes in areas.items():
        if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Decoupling need and supply of each region at peak load.")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
    parser.add_argument("--def", dest="layout", required=True, help="final layout")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2",
                                                           "lef", "sg13g2_tech.lef"),
                        help="technology LEF, with the cell LEF beside it")
    parser.add_argument("--power", required=True, help="instance power at peak from sign-off's power check")
    parser.add_argument("--activity", required=True, help="pin activity of the peak workload from sign-off")
    parser.add_argument("--shapes", required=True, help="supply shapes written by supply_shapes.tcl")
    parser.add_argument("--itf", default=os.path.join(kit, "libs.tech", "parasitics", "itf", "sg13g2_typ.itf"),
                        help="the kit's interconnect stack")
    parser.add_argument("--spef", required=True, help="sign-off's extraction at the typical corner")
    parser.add_argument("--spice", default=os.path.join(kit, "libs.ref", "sg13g2_stdcell", "spice",
                                                        "sg13g2_stdcell.spice"), help="the kit's cell netlist")
    parser.add_argument("--figures", default="scripts/decap_figures.sh", help="the ngspice decks' runner")
    parser.add_argument("--volts", type=float, default=1.08)
    parser.add_argument("--frequency", type=float, default=103.68e6)
    parser.add_argument("--droop", type=float, default=0.031, help="supply droop the timing margin allows, V")
    arguments = parser.parse_args()

    try:
        decaps, states = run_figures(arguments.figures)
        share = clock_share(arguments.spice, FLOP)
        layout = em_trace.Layout(arguments.layout, em_trace.cell_lefs(arguments.tech_lef), em_trace.macro_dir())
        power = em_trace.read_power(arguments.power)
        outputs, clocks, pins = read_activity(arguments.activity, arguments.frequency)
        held = read_held_nets(arguments.spef, pins)
        stack = read_stack(arguments.itf)
        wires = read_supply(arguments.shapes)
    except (NeedError, em_trace.TraceError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL decap_need - - could not run: {error}")
        sys.exit(2)

    # CELL CAPACITANCE
    # Each measured cell counts at the mean of its states. Other logic cells count at the mean capacitance per um2
    # of the measured combinational cells (estimate).
    mean = {cell: sum(values) / len(values) for cell, values in states.items()}
    cell_areas = {cell: layout.macros[cell]["size"][0] * layout.macros[cell]["size"][1] for cell in mean}
    combinational = [cell for cell in mean if cell != FLOP]
    density = sum(mean[cell] for cell in combinational) / sum(cell_areas[cell] for cell in combinational)
    print(f"decap_need: decap_8 {decaps['c8'] * 1e15:.2f} fF, decap_4 {decaps['c4'] * 1e15:.2f} fF, flop "
          f"{mean[FLOP] * 1e15:.2f} fF ({min(states[FLOP]) * 1e15:.2f} to {max(states[FLOP]) * 1e15:.2f}) with "
          f"{share:.1%} of its gate width on the clock, other measured cells {density * 1e15:.3f} fF/um2")

    # REGIONS
    areas_by_region = regions(layout)
    table = {name: {"watts": 0.0, "macro_watts": 0.0, "intrinsic": 0.0, "estimated": 0.0, "decap": 0.0,
                    "grid": 0.0, "cells": 0, "idle": 0.0, "fill": 0.0, "nets": 0.0} for name in areas_by_region}
    decap_width = layout.macros["sg13g2_decap_8"]["size"][0]
    missing = set()
    for name, cell, box, _ in layout.instances:
        region = region_of(areas_by_region, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if region is None:
            print(f"FAIL decap_need - - could not run: {name} lies in no region")
            sys.exit(2)
        entry = table[region]
        entry["watts"] += power.get(name, 0.0)
        entry["nets"] += held.pop(name, 0.0)
        if cell.startswith("RM_"):
            entry["macro_watts"] += power.get(name, 0.0)
            continue
        if cell in DECAPS:
            entry["decap"] += decaps[DECAPS[cell]]
            continue
        if cell.startswith(NO_DEVICES):
            entry["fill"] += decaps["c8"] * (box[2] - box[0]) / decap_width
            continue
        if name not in outputs:
            missing.add(name)
            continue
        idle = max(0.0, 1.0 - outputs[name])
        if cell == FLOP:
            idle *= 1.0 - share * min(1.0, clocks.get(name, 1.0))
        entry["cells"] += 1
        entry["idle"] += idle
        if cell in mean:
            entry["intrinsic"] += idle * mean[cell]
        else:
            capacitance = idle * density * layout.macros[cell]["size"][0] * layout.macros[cell]["size"][1]
            entry["intrinsic"] += capacitance
            entry["estimated"] += capacitance
    if held:
        print(f"FAIL decap_need - - could not run: {len(held)} net drivers are not in the layout, such as "
              f"{sorted(held)[0]}")
        sys.exit(2)
    if missing:
        print(f"FAIL decap_need - - could not run: {len(missing)} logic cells have no output activity, such as "
              f"{sorted(missing)[0]}")
        sys.exit(2)
    for region, boxes in areas_by_region.items():
        table[region]["grid"] = grid_capacitance(wires, stack, boxes, "VDD", "VSS")

    # NEED AND SUPPLY
    rows = [("Region", "Charge (nC)", "Need (nF)", "Idle cells (nF)", "Held nets (nF)", "Decap (nF)", "Grid (nF)",
             "Supply (nF)", "Supply / need", "Short (nF)", "Fill as decap (nF)")]
    totals = {key: 0.0 for key in ("charge", "need", "intrinsic", "nets", "decap", "grid", "fill")}
    for region in ["Engine 0", "Engine 1", "Shared", "Engine 2", "Engine 3"]:
        entry = table[region]
        charge = entry["watts"] / arguments.volts / arguments.frequency
        need = charge / arguments.droop
        supply = entry["intrinsic"] + entry["nets"] + entry["decap"] + entry["grid"]
        for key in ("intrinsic", "nets", "decap", "grid", "fill"):
            totals[key] += entry[key]
        totals["charge"] += charge
        totals["need"] += need
        rows.append((region, f"{charge * 1e9:.4f}", f"{need * 1e9:.2f}", f"{entry['intrinsic'] * 1e9:.3f}",
                     f"{entry['nets'] * 1e9:.3f}", f"{entry['decap'] * 1e9:.3f}", f"{entry['grid'] * 1e9:.4f}",
                     f"{supply * 1e9:.3f}", f"{supply / need:.1%}", f"{max(0.0, need - supply) * 1e9:.2f}",
                     f"{entry['fill'] * 1e9:.3f}"))
        print(f"decap_need: {region}: {entry['watts'] * 1e3:.2f} mW ({entry['macro_watts'] * 1e3:.2f} mW in "
              f"macros), {entry['cells']} logic cells idle for {entry['idle'] / max(entry['cells'], 1):.1%} of "
              f"them on average, {entry['estimated'] * 1e9:.4f} nF of the idle cells' capacitance by area, boxes "
              + ", ".join(em_trace.format_box(box) for box in areas_by_region[region]))
    supply = totals["intrinsic"] + totals["nets"] + totals["decap"] + totals["grid"]
    rows.append(("Block", f"{totals['charge'] * 1e9:.4f}", f"{totals['need'] * 1e9:.2f}",
                 f"{totals['intrinsic'] * 1e9:.3f}", f"{totals['nets'] * 1e9:.3f}", f"{totals['decap'] * 1e9:.3f}",
                 f"{totals['grid'] * 1e9:.4f}",
                 f"{supply * 1e9:.3f}", f"{supply / totals['need']:.1%}",
                 f"{max(0.0, totals['need'] - supply) * 1e9:.2f}", f"{totals['fill'] * 1e9:.3f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for number, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()

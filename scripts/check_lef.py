#!/usr/bin/env python3
"""Holds the LEF abstract to the interface: every port of the interface's port table as a pin of its direction,
on the edge and in the stretch of edge that the table gives, on a routing layer that runs across that edge; VDD
and VSS on TopMetal1 at the supply taps of the sign-off configuration; obstructions on every routed layer; the
die's size; and nothing on TopMetal2. Exits 1 on a fault and 2 when the check cannot run."""
import argparse
import re
import sys
import tomllib
from pathlib import Path

ROUTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_ONLY = ["TopMetal2", "TopVia2"]
ENGINES = 4


def interface_ports(path):
    """{bit name: (direction, edge text)} from the first list-table of the Ports section."""
    lines = Path(path).read_text().splitlines()
    start = next(index for index, line in enumerate(lines) if line == "Ports" and lines[index + 1].startswith("==="))
    rows, row = [], None
    for line in lines[start + 2:]:
        if re.match(r"^\S", line) and rows:
            break
        if re.match(r"^   \* -( |$)", line):
            row = [line[7:].strip()]
            rows.append(row)
        elif re.match(r"^     -( |$)", line) and row is not None:
            row.append(line[7:].strip())
        elif line.strip() and row is not None and not line.lstrip().startswith((":", "..")):
            row[-1] += " " + line.strip()
    header, body = rows[0], rows[1:]
    if header[:5] != ["Name", "Width", "Dir", "Clock", "Edge"]:
        raise RuntimeError(f"unexpected port table header {header} in {path}")
    ports = {}
    for name, width, direction, _clock, edge, *_ in body:
        for lane in range(ENGINES) if "<n>" in name else [None]:
            base = name.replace("<n>", str(lane)) if lane is not None else name
            where = edge.replace("engine n", f"engine {lane}") if lane is not None else edge
            bits = [base] if int(width) == 1 else [f"{base}[{bit}]" for bit in range(int(width))]
            for bit in bits:
                ports[bit] = ({"in": "INPUT", "out": "OUTPUT"}[direction], where)
    return ports


def parse_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise RuntimeError(f"no SIZE in {path}")
    pins, obstructions, layers_used = {}, {}, set()
    section, layer = None, None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = ("pin", words[1])
            pins[words[1]] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "OBS":
            section = ("obs", None)
        elif words[0] == "END" and len(words) > 1 and section and section[0] == "pin" and words[1] == section[1]:
            section = None
        elif words[0] == "END" and len(words) == 1 and section and section[0] == "obs":
            section = None
        elif section and words[0] == "DIRECTION":
            pins[section[1]]["direction"] = words[1]
        elif section and words[0] == "USE":
            pins[section[1]]["use"] = words[1]
        elif section and words[0] == "LAYER":
            layer = words[1]
        elif section and words[0] in ("RECT", "POLYGON"):
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
            layers_used.add(layer)
            if section[0] == "pin":
                pins[section[1]]["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif words[0] == "VIA" and section:
            layers_used.add(words[-2] if len(words) > 2 else words[-1])
    # Antenna figures name layers as well, of the nets' reach and not of any shape, so only LAYER statements count.
    named = set(re.findall(r"^\s*LAYER\s+(\w+)\s*;", text, re.M))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions, layers_used | named


def directions(tech_lef):
    found, layer = {}, None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
            found[layer] = words[1]
    return found


def die_size(def_path):
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                dbu = int(match.group(1))
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                return (x1 - x0) / dbu, (y1 - y0) / dbu
    raise RuntimeError(f"no DIEAREA in {def_path}")


def report(passed, name, figure, limit, note):
    print(f"{'PASS' if passed else 'FAIL'} {name} {figure} {limit} {note}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_path", help="the layout, for the die's size")
    args = parser.parse_args()

    expected = interface_ports(args.interface)
    (width, height), pins, obstructions, layers = parse_lef(args.lef)
    running = directions(args.tech_lef)
    config = tomllib.loads(Path(args.config).read_text())
    power = dict(config.get("power", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        power.update(tomllib.loads(Path(include).read_text()).get("power", {}))
    if "sources" not in power:
        raise ValueError(f"{args.config} and its includes give no power.sources")
    sources = power["sources"]
    results = []

    # SIZE
    if args.def_path:
        die = die_size(args.def_path)
        gap = max(abs(width - die[0]), abs(height - die[1]))
        results.append(report(gap < 0.001, "lef_size", f"{width}x{height}", f"{die[0]}x{die[1]}",
                              "um, abstract against the layout's die"))

    # SIGNAL PINS
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(expected) - set(signal))
    extra = sorted(set(signal) - set(expected))
    wrong_direction = sorted(name for name in set(expected) & set(signal) if signal[name]["direction"] != expected[name][0])
    faults = len(missing) + len(extra) + len(wrong_direction)
    results.append(report(faults == 0, "lef_pins", faults, 0,
                          f"faults in {len(signal)} signal pins against {len(expected)} ports of the interface"
                          + (f"; missing {missing[:5]}" if missing else "") + (f"; not in the interface {extra[:5]}" if extra else "")
                          + (f"; wrong direction {wrong_direction[:5]}" if wrong_direction else "")))

    # EDGES
    quarter = width / ENGINES
    misplaced = []
    for name in sorted(set(expected) & set(signal)):
        edge_text = expected[name][1]
        side = edge_text.split(",")[0].strip()
        shapes = signal[name]["shapes"]
        if not shapes:
            misplaced.append(f"{name} has no shape")
            continue
        touches = {"north": lambda box: abs(box[3] - height) < 0.001, "south": lambda box: abs(box[1]) < 0.001,
                   "east": lambda box: abs(box[2] - width) < 0.001, "west": lambda box: abs(box[0]) < 0.001}[side]
        across = "VERTICAL" if side in ("north", "south") else "HORIZONTAL"
        for layer, box in shapes:
            centre = (box[0] + box[2]) / 2
            engine = re.search(r"engine (\d)", edge_text)
            if not touches(box):
                misplaced.append(f"{name} not on the {side} edge")
            elif running.get(layer) != across or layer in CHIP_ONLY:
                misplaced.append(f"{name} on {layer}, which does not run across the {side} edge")
            elif "centre" in edge_text and abs(centre - width / 2) > width / 8:
                misplaced.append(f"{name} at x {centre:.2f}, outside the middle quarter")
            elif engine and not int(engine.group(1)) * quarter <= centre <= (int(engine.group(1)) + 1) * quarter:
                misplaced.append(f"{name} at x {centre:.2f}, outside engine {engine.group(1)}'s quarter")
    results.append(report(not misplaced, "lef_edges", len(misplaced), 0,
                          "pins off the edge, layer or stretch that the interface gives" + (f": {misplaced[:5]}" if misplaced else "")))

    # SUPPLY PINS
    supply_faults = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        taps = sources.get(net, [])
        if pin is None:
            supply_faults.append(f"no pin {net}")
            continue
        if pin["use"] != use:
            supply_faults.append(f"{net} has USE {pin['use']}")
        off_layer = [layer for layer, _ in pin["shapes"] if layer != "TopMetal1"]
        if off_layer:
            supply_faults.append(f"{net} has shapes on {sorted(set(off_layer))}")
        stripes = [box for layer, box in pin["shapes"] if layer == "TopMetal1"]
        if len(stripes) != len(taps) or not taps:
            supply_faults.append(f"{net} has {len(stripes)} TopMetal1 shapes for {len(taps)} taps")
        for layer, x, y in taps:
            holding = [box for box in stripes if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if layer != "TopMetal1" or len(holding) != 1:
                supply_faults.append(f"{net} tap {layer} ({x}, {y}) lies on {len(holding)} pin shapes")
    results.append(report(not supply_faults, "lef_supply", len(supply_faults), 0,
                          "faults of VDD and VSS against the tap stripes" + (f": {supply_faults[:5]}" if supply_faults else "")))

    # LAYERS
    chip = sorted(layers & set(CHIP_ONLY))
    results.append(report(not chip, "lef_topmetal2", len(chip), 0,
                          "layers of the chip named in the abstract" + (f": {chip}" if chip else "")))
    bare = [layer for layer in ROUTED if not obstructions.get(layer)]
    results.append(report(not bare, "lef_obstructions", len(bare), 0,
                          f"routed layers without obstruction ({sum(len(boxes) for boxes in obstructions.values())} boxes)"
                          + (f": {bare}" if bare else "")))
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL lef - - could not run: {error}")
        sys.exit(2)

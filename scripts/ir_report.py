import argparse
import csv
import hashlib
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

from check_em import CheckError, read_lef_limits, rst_table

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                   "Node1 Y location", "Current"]
# Half side of the square around each feed point. It holds grid wires and vias but no load, so the current that
# leaves it is the current of that feed point.
TAP_REGION = 15.0
# Cells stand in rows 3.78 um tall with their supply pins on the row edges, so a pin is drawn over the rows on
# both sides of its rail. Otherwise pixels between the rails would show no data.
ROW_REACH = 3.78
NO_DATA = (72, 72, 72)
TAP_MARK = (255, 255, 255)
WORST_MARK = (0, 0, 0)


def read_config(path):
    """Feed points by net and the power corner, from the sign-off configuration and the files it includes."""
    if not os.path.isfile(path):
        raise CheckError(f"missing sign-off configuration {path}")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    includes = config.get("include", [])
    power = dict(config.get("power", {}))
    for include in [includes] if isinstance(includes, str) else includes:
        if not os.path.isfile(include):
            raise CheckError(f"missing {include}, which {path} includes")
        with open(include, "rb") as stream:
            power.update(tomllib.load(stream).get("power", {}))
    sources = power.get("sources")
    corner = power.get("corner")
    if not sources or not corner:
        raise CheckError(f"{path} and its includes give no power.sources or power.corner")
    match = re.search(r"_(\d+)p(\d+)V_", corner)
    if not match:
        raise CheckError(f"no supply voltage in the power corner name {corner}")
    return sources, corner, float(f"{match.group(1)}.{match.group(2)}")


def read_run(run, layout):
    """Sign-off's power and ir figures, from a run that read this layout."""
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"missing sign-off report {path}")
    with open(path) as stream:
        report = json.load(stream)
    for check in ("power", "ir"):
        if report.get("checks", {}).get(check, {}).get("status") not in ("pass", "fail"):
            raise CheckError(f"sign-off's {check} check did not run in {path}")
    figures = report.get("figures", {})
    for figure in ("power_mw", "macro_power_mw", "ir_drop_mv", "ir_drop_pct"):
        if not isinstance(figures.get(figure), (int, float)):
            raise CheckError(f"{path} has no figure {figure}")
    # The run may have read the layout under another name, so it is found by its content.
    with open(layout, "rb") as stream:
        digest = hashlib.file_digest(stream, "sha256").hexdigest()
    if digest not in report.get("inputs", {}).values():
        raise CheckError(f"the sign-off run in {run} did not read the layout {layout}, or read another version")
    return report, path


def newer(path, layout):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    if os.path.getmtime(path) < os.path.getmtime(layout):
        raise CheckError(f"{path} is older than the layout {layout}")
    return path


def read_die(layout):
    """Die width and height in um from the DEF header."""
    units = None
    with open(layout) as text:
        for number, line in enumerate(text):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:1] == ["DIEAREA"] and units:
                values = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(values) == 4:
                    return (values[2] - values[0]) / units, (values[3] - values[1]) / units
            if number > 200:
                break
    raise CheckError(f"no UNITS and rectangular DIEAREA in the header of {layout}")


def read_voltages(path, supply):
    """Each cell and macro supply pin's drop from its rail, in V, with the name of its rail's kind."""
    points = []
    with open(path) as text:
        rows = csv.reader(text)
        if next(rows, None) != VOLTAGE_COLUMNS:
            raise CheckError(f"{path} does not start with the columns {','.join(VOLTAGE_COLUMNS)}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(VOLTAGE_COLUMNS):
                    raise ValueError
                points.append((row[0], row[1], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise CheckError(f"{path} line {number} is not understood: {','.join(row)}")
    if not points:
        raise CheckError(f"{path} holds no pin voltages")
    voltages = sorted(point[4] for point in points)
    ground = voltages[len(voltages) // 2] < supply / 2
    return [(name, pin, x, y, voltage if ground else supply - voltage) for name, pin, x, y, voltage in points], \
        "ground" if ground else "power"


def tap_currents(path, sources):
    """Current in mA into the grid at each feed point: the sum over the resistors that leave the square around it."""
    totals = [0.0] * len(sources)
    rows = 0
    with open(path) as text:
        reader = csv.reader(text)
        if next(reader, None) != CURRENT_COLUMNS:
            raise CheckError(f"{path} does not start with the columns {','.join(CURRENT_COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                first, x0, y0, second, x1, y1, amperes = row[0], float(row[1]), float(row[2]), row[3], \
                    float(row[4]), float(row[5]), float(row[6])
            except (ValueError, IndexError):
                raise CheckError(f"{path} line {number} is not understood: {','.join(row)}")
            rows += 1
            for index, (layer, x, y) in enumerate(sources):
                inside0 = first == layer and abs(x0 - x) <= TAP_REGION and abs(y0 - y) <= TAP_REGION
                inside1 = second == layer and abs(x1 - x) <= TAP_REGION and abs(y1 - y) <= TAP_REGION
                if inside0 != inside1:
                    totals[index] += abs(amperes) * 1000.0
    if rows == 0:
        raise CheckError(f"{path} holds no resistors")
    return totals


def colour(fraction):
    """Blue through cyan, green and yellow to red."""
    stops = [(0, 0, 160), (0, 160, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    part = position - low
    return tuple(round(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def mark_square(pixels, width, height, column, row, half, mark):
    for step in range(-half, half + 1):
        for mark_column, mark_row in ((column + step, row - half), (column + step, row + half),
                                      (column - half, row + step), (column + half, row + step)):
            if 0 <= mark_column < width and 0 <= mark_row < height:
                offset = (mark_row * width + mark_column) * 3
                pixels[offset:offset + 3] = bytes(mark)


def drop_map(path, points, die, pixel, scale, feeds):
    """Worst drop in each pixel, north up, with the feed points and the worst pin marked, and a colour bar from 0
    to scale below."""
    width = math.ceil(die[0] / pixel)
    height = math.ceil(die[1] / pixel)
    worst = [None] * (width * height)
    for _, _, x, y, drop in points:
        column = min(max(int(x / pixel), 0), width - 1)
        for row in range(height - 1 - int((y + ROW_REACH) / pixel), height - int((y - ROW_REACH) / pixel)):
            if 0 <= row < height and (worst[row * width + column] is None or drop > worst[row * width + column]):
                worst[row * width + column] = drop
    pixels = bytearray()
    for value in worst:
        pixels += bytes(NO_DATA if value is None else colour(value / scale))
    for x, y in feeds:
        mark_square(pixels, width, height, int(x / pixel), height - 1 - int(y / pixel),
                    max(1, round(TAP_REGION / pixel)), TAP_MARK)
    _, _, x, y, _ = max(points, key=lambda point: point[4])
    mark_square(pixels, width, height, int(x / pixel), height - 1 - int(y / pixel), 4, WORST_MARK)
    bar = max(6, height // 20)
    gap = 3
    pixels += bytes(width * 3 * gap)
    for _ in range(bar):
        for column in range(width):
            pixels += bytes(colour(column / (width - 1)))
    write_png(path, width, height + gap + bar, pixels)


def main():
    parser = argparse.ArgumentParser(description="Static drop and feed currents at peak load, with a drop map per rail.")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--run", required=True, help="folder of the sign-off run with the power and ir checks")
    parser.add_argument("--layout", required=True, help="DEF that the run judged")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--out", required=True, help="folder for ir_report.rst and the drop maps")
    parser.add_argument("--scale", type=float, default=1.25, help="load of the target, times peak")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="static drop allowed at that load")
    parser.add_argument("--derate", type=float, default=0.6, help="lifetime derating of the LEF limit")
    parser.add_argument("--share", type=float, default=0.7, help="part of the derated limit allowed")
    parser.add_argument("--pixel", type=float, default=4.0, help="side of a map pixel in um")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.layout):
            raise CheckError(f"missing layout {arguments.layout}")
        sources, corner, supply = read_config(arguments.config)
        report, report_path = read_run(arguments.run, arguments.layout)
        newer(report_path, arguments.layout)
        die = read_die(arguments.layout)
        layers = read_lef_limits(arguments.lef)
        figures = report["figures"]
        power = figures["power_mw"]
        current = power / supply
        limit_mv = arguments.limit_pct * supply * 10
        os.makedirs(arguments.out, exist_ok=True)

        rails = {}
        for net, feeds in sources.items():
            feed_layers = {feed[0] for feed in feeds}
            if len(feed_layers) != 1:
                raise CheckError(f"the feed points of {net} lie on more than one layer")
            layer = feed_layers.pop()
            order = [item["name"] for item in layers]
            if layer not in order or order.index(layer) + 1 >= len(order):
                raise CheckError(f"no cut layer above {layer} in {arguments.lef}")
            cut = layers[order.index(layer) + 1]
            if cut["type"] != "CUT" or cut["limit"] is None:
                raise CheckError(f"{cut['name']} is no cut layer with a DCCURRENTDENSITY")
            voltages = newer(os.path.join(arguments.run, "ir", f"{net}.voltage.csv"), arguments.layout)
            currents = newer(os.path.join(arguments.run, "ir", f"{net}.current.csv"), arguments.layout)
            points, kind = read_voltages(voltages, supply)
            taps = tap_currents(currents, feeds)
            if abs(sum(taps) - current) > 0.02 * current:
                raise CheckError(f"the feed currents of {net} add up to {sum(taps):.2f} mA, not the "
                                 f"{current:.2f} mA of {power:.2f} mW at {supply} V")
            worst = max(points, key=lambda point: point[4])
            mean = sum(point[4] for point in points) / len(points)
            picture = os.path.join(arguments.out, f"ir_drop_{net}.png")
            drop_map(picture, points, die, arguments.pixel, worst[4], [(feed[1], feed[2]) for feed in feeds])
            rails[net] = dict(kind=kind, worst=worst, mean=mean, points=len(points), taps=taps, feeds=feeds,
                              cut=cut, picture=os.path.basename(picture), voltages=voltages, currents=currents)
    except CheckError as error:
        print(f"FAIL ir_report - - could not run: {error}", flush=True)
        sys.exit(2)
    except Exception as error:
        print(f"FAIL ir_report - - crashed: {type(error).__name__}: {error}", flush=True)
        sys.exit(2)

    # DROP BY RAIL
    scale = arguments.scale
    lines = ["Static IR drop at peak load", "=" * 27, ""]
    lines += [f"Layout {arguments.layout}, judged by the sign-off run in {arguments.run} at the peak workload: "
              f"{power:.2f} mW at the corner {corner} ({figures['macro_power_mw']:.2f} mW of it in the macros), "
              f"{current:.2f} mA per rail at {supply} V. Each rail is fed at its points of power.sources in "
              f"{arguments.config}, held at the ideal rail voltage.", ""]
    notes = [note for check in ("power", "ir") for note in report["checks"][check].get("notes", [])]
    if notes:
        lines += ["Sign-off's notes on its power and ir checks:", ""] + [f"- {note}" for note in notes] + [""]
    lines += [f"Drops are given against {supply} V, the supply of the power corner, which is also what sign-off's "
              f"ir_drop_pct is relative to (its {figures['ir_drop_mv']:.3f} mV is {figures['ir_drop_pct']:.3f}%). "
              f"The limit is {arguments.limit_pct:g}% of {supply} V, {limit_mv:.1f} mV, at {scale:g} times peak. "
              f"{arguments.limit_pct:g}% of the nominal 1.2 V would allow {arguments.limit_pct * 12:.0f} mV, so the corner's "
              f"supply gives the tighter bound. The static drop scales linearly with the load current, because the grid is a network of fixed resistors fed at fixed "
              f"voltages, so the column at {scale:g} times peak is the peak figure times {scale:g}.", ""]
    table = [("Rail", "Worst drop at peak", "Mean drop", f"At {scale:g} x peak", "Limit", "Of the limit",
              "Worst pin", "x, y (um)")]
    for net, rail in rails.items():
        name, pin, x, y, drop = rail["worst"]
        drop_mv = drop * 1000
        table.append((net, f"{drop_mv:.2f} mV, {drop_mv / supply / 10:.3f}%", f"{rail['mean'] * 1000:.2f} mV",
                      f"{drop_mv * scale:.2f} mV, {drop_mv * scale / supply / 10:.3f}%",
                      f"{limit_mv:.1f} mV, {arguments.limit_pct:g}%", f"{drop_mv * scale / limit_mv * 100:.1f}%",
                      f"{name}/{pin}", f"{x:.2f}, {y:.2f}"))
    lines += rst_table(table)
    lines += ["", "Drops are read at every cell and macro supply pin in the voltage files of sign-off's ir check "
              f"({', '.join(rail['voltages'] for rail in rails.values())}). A ground rail's drop is its rise "
              "above 0 V.", ""]

    # FEED POINTS
    lines += ["Current at the feed points", "-" * 26, ""]
    cut = next(iter(rails.values()))["cut"]
    cut_limit = cut["limit"] * arguments.derate * arguments.share
    lines += [f"The current of each feed point is the sum over the resistors that leave a {2 * TAP_REGION:g} um square "
              f"around it in the current files of the ir check, and the points of a rail add up to its "
              f"{current:.2f} mA. A {cut['name']} cut may carry {cut_limit:.2f} mA at peak, which is "
              f"{arguments.share:.0%} of the LEF's {cut['limit']:g} mA derated to {arguments.derate:.0%}.", ""]
    table = [("Rail", "Tap", "Layer", "x (um)", "y (um)", "At peak (mA)", f"At {scale:g} x (mA)",
              f"{cut['name']} cuts at peak", f"At {scale:g} x")]
    for net, rail in rails.items():
        for index, ((layer, x, y), milliamperes) in enumerate(zip(rail["feeds"], rail["taps"])):
            table.append((net, str(index), layer, f"{x:.2f}", f"{y:.2f}", f"{milliamperes:.2f}",
                          f"{milliamperes * scale:.2f}", str(math.ceil(milliamperes / cut_limit)),
                          str(math.ceil(milliamperes * scale / cut_limit))))
    lines += rst_table(table)

    # DROP MAPS
    lines += ["", "Drop maps", "-" * 9, ""]
    lines += [f"Each pixel of ir_drop_RAIL.png is {arguments.pixel:g} um square and shows the worst drop of the "
              "supply pins in it, north up, from dark blue at 0 mV through cyan, green and yellow to red at the "
              "rail's worst drop, as the bar under the map shows. Each pin colours the cell rows on both sides of its "
              "rail. Grey pixels hold no supply pin (macro interiors and halos). White squares mark the feed "
              "points and a black square the worst pin.", ""]
    for net, rail in rails.items():
        lines += [f"- {rail['picture']}: {net}, red at {rail['worst'][4] * 1000:.2f} mV, {rail['points']} pins."]
    lines.append("")
    path = os.path.join(arguments.out, "ir_report.rst")
    with open(path, "w") as text:
        text.write("\n".join(lines))

    for net, rail in rails.items():
        drop_mv = rail["worst"][4] * 1000
        print(f"ir_report: {net} worst drop {drop_mv:.2f} mV at peak, {drop_mv * scale:.2f} mV at {scale:g} x, "
              f"limit {limit_mv:.1f} mV; feed points {', '.join(f'{value:.2f}' for value in rail['taps'])} mA")
    print(f"ir_report: report {path}")


if __name__ == "__main__":
    main()

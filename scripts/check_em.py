import argparse
import csv
import math
import os
import sys

import em_trace

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                   "Node1 Y location", "Current"]
SHAPE_COLUMNS = ["kind", "net", "layer", "top_layer", "x0", "y0", "x1", "y1", "cuts"]
BIN = 20.0  # um, side of the search grid
SLACK = 0.01  # um, how far a node may lie outside its shape
# The grid solver joins a via to the nearest node of each layer, which can lie a few um outside the via.
VIA_REACH = 3.0


class CheckError(Exception):
    pass


def read_lef_limits(path):
    """Routing and cut layers in order, with their DC current limits (mA/um or mA per cut)."""
    if not os.path.isfile(path):
        raise CheckError(f"missing technology LEF {path}")
    layers = []
    current = None
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = {"name": words[1], "type": None, "limit": None}
            elif current is not None and words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
                if current["type"] in ("ROUTING", "CUT"):
                    layers.append(current)
                current = None
            elif current is not None and words[0] == "TYPE":
                current["type"] = words[1].rstrip(";")
            elif current is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise CheckError(f"{path} line {number}: only a single DCCURRENTDENSITY AVERAGE value is understood")
                current["limit"] = float(words[2])
    if not layers:
        raise CheckError(f"no routing layers in {path}")
    return layers


def read_shapes(path):
    """Supply wires and pins by (net, layer), and vias by (net, bottom, top), binned and as lists."""
    if not os.path.isfile(path):
        raise CheckError(f"missing supply shapes {path}")
    wires = {}
    vias = {}
    with open(path) as text:
        rows = csv.reader(text, delimiter="\t")
        if next(rows, None) != SHAPE_COLUMNS:
            raise CheckError(f"{path} does not start with the columns {' '.join(SHAPE_COLUMNS)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(SHAPE_COLUMNS) or row[0] not in ("wire", "pin", "via"):
                raise CheckError(f"{path} line {number} is not understood")
            box = tuple(float(value) for value in row[4:8])
            if row[0] == "via":
                vias.setdefault((row[1], row[2], row[3]), []).append((box, int(row[8])))
            else:
                wires.setdefault((row[1], row[2]), []).append((*box, row[0]))
    shapes = {key: [(item[4], item[:4]) for item in items] for key, items in wires.items()}
    return index(wires), index(vias), shapes, vias


def index(shapes):
    """Each group of shapes binned on a grid, so that a point finds its shapes quickly."""
    grids = {}
    for key, items in shapes.items():
        grid = {}
        for item in items:
            box = item[0] if isinstance(item[0], tuple) else item
            for column in range(int(math.floor(box[0] / BIN)), int(math.floor(box[2] / BIN)) + 1):
                for row in range(int(math.floor(box[1] / BIN)), int(math.floor(box[3] / BIN)) + 1):
                    grid.setdefault((column, row), []).append(item)
        grids[key] = grid
    return grids


def inside(box, x, y):
    return box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK


def near(grid, x, y):
    return grid.get((int(math.floor(x / BIN)), int(math.floor(y / BIN))), [])


def wire_width(grid, x0, y0, x1, y1):
    """Width across the current of the widest shape that holds the resistor, with that shape, or None."""
    holding = [box for box in near(grid, x0, y0) if inside(box, x0, y0) and inside(box, x1, y1)]
    if not holding:
        holding = [box for box in near(grid, x0, y0) + near(grid, x1, y1)
                   if inside(box, x0, y0) or inside(box, x1, y1)]
    if not holding:
        return None
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    if x0 == x1 and y0 == y1:
        return max((min(box[2] - box[0], box[3] - box[1]), box) for box in holding)
    return max(((box[3] - box[1]) if along_x else (box[2] - box[0]), box) for box in holding)


def box_distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def via_cuts(grid, x0, y0, x1, y1):
    """The via nearest to a node of the resistor, within VIA_REACH of it, as its box and cuts."""
    candidates = []
    for column in range(-1, 2):
        for row in range(-1, 2):
            for x, y in ((x0, y0), (x1, y1)):
                candidates += near(grid, x + column * BIN, y + row * BIN)
    best = None
    for via in candidates:
        box, cuts = via
        distance = min(box_distance(box, x0, y0), box_distance(box, x1, y1))
        if distance <= VIA_REACH and (best is None or distance < best[0]):
            best = (distance, via)
    return best[1] if best else None


def judge(worst, limits, layer, load, unit, where, x, y, record):
    if limits[layer] is None:
        raise CheckError(f"the LEF gives no DCCURRENTDENSITY for {layer}")
    ratio = load / limits[layer]
    if layer not in worst or ratio > worst[layer][0]:
        worst[layer] = (ratio, load, unit, where, x, y, record)


def check_net(net, path, layers, wires, vias, derate, share, layout):
    if not os.path.isfile(path):
        raise CheckError(f"missing current file {path}")
    if layout and os.path.getmtime(path) < os.path.getmtime(layout):
        raise CheckError(f"{path} is older than the layout {layout}")
    order = [layer["name"] for layer in layers]
    kinds = {layer["name"]: layer["type"] for layer in layers}
    limits = {layer["name"]: layer["limit"] for layer in layers}
    worst = {}
    unmatched = []
    rows = 0
    # The grid solver splits a wide via array into several resistors, each standing for an equal part of its cuts,
    # so a via resistor is judged only once all resistors of its via are counted.
    via_resistors = {}
    via_loads = []
    with open(path) as text:
        reader = csv.reader(text)
        if next(reader, None) != CURRENT_COLUMNS:
            raise CheckError(f"{path} does not start with the columns {','.join(CURRENT_COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                first, x0, y0, second, x1, y1, amperes = row[0], *map(float, row[1:3]), row[3], *map(float, row[4:7])
            except (ValueError, IndexError):
                raise CheckError(f"{path} line {number} is not understood: {','.join(row)}")
            if first not in kinds or second not in kinds:
                raise CheckError(f"{path} line {number} names a layer the LEF does not define")
            rows += 1
            milliamperes = abs(amperes) * 1000.0
            where = f"{first} ({x0:.2f}, {y0:.2f})"
            if first == second:
                width, box = wire_width(wires.get((net, first), {}), x0, y0, x1, y1) or (None, None)
                if width is None or width <= 0:
                    unmatched.append(f"line {number} {where}")
                    continue
                layer, load, unit = first, milliamperes / width, f"mA/um on {width:.2f} um"
                record = {"nodes": (x0, y0, x1, y1), "shape": (box[4], box[:4]), "milliamperes": milliamperes}
            else:
                low, high = sorted((first, second), key=order.index)
                between = [name for name in order[order.index(low) + 1:order.index(high)] if kinds[name] == "CUT"]
                via = via_cuts(vias.get((net, low, high), {}), x0, y0, x1, y1)
                if len(between) != 1 or not via or not via[1]:
                    unmatched.append(f"line {number} {where} to {second}")
                    continue
                key = (low, high, via[0])
                via_resistors[key] = via_resistors.get(key, 0) + 1
                via_loads.append((between[0], key, via, milliamperes, where, (x0, y0, x1, y1), (low, high)))
                continue
            judge(worst, limits, layer, load, unit, where, x0, y0, record)
    for layer, key, via, milliamperes, where, nodes, pair in via_loads:
        share_cuts = via[1] / via_resistors[key]
        record = {"nodes": nodes, "via": via, "layers": pair, "share": share_cuts, "milliamperes": milliamperes}
        judge(worst, limits, layer, milliamperes / share_cuts, f"mA per cut over {share_cuts:.3g} of {via[1]} cuts",
              where, nodes[0], nodes[1], record)
    if rows == 0:
        raise CheckError(f"{path} holds no resistors")
    if unmatched:
        raise CheckError(f"{len(unmatched)} of {rows} resistors in {path} match no supply shape, "
                         f"such as {'; '.join(unmatched[:3])}")
    bound = derate * share
    ratio, layer = max((values[0], name) for name, values in worst.items())
    passed = ratio <= bound
    _, load, unit, where, _, _, _ = worst[layer]
    layers_text = ", ".join(f"{name} {values[0] * 100:.1f}" for name, values in sorted(worst.items(),
                                                                                    key=lambda item: order.index(item[0])))
    print(f"{'PASS' if passed else 'FAIL'} em_{net} {ratio * 100:.1f} {bound * 100:.1f} "
          f"% of the LEF DC limit, worst {load:.4g} {unit} against {limits[layer] * bound:.4g} on {layer} at {where}; "
          f"by layer: {layers_text}; {rows} resistors", flush=True)
    return passed, worst, rows


def trace_worst(results, order, arguments, shapes, vias):
    """Shape, cell and current path of the worst resistor of each rail on each layer."""
    first = arguments.current[0].partition("=")[2]
    power = arguments.power or os.path.normpath(os.path.join(os.path.dirname(first), os.pardir, "power",
                                                             "instances.tsv"))
    lefs = arguments.cell_lef or em_trace.cell_lefs(arguments.lef)
    print(f"check_em: tracing the worst shapes in {arguments.layout} with the cells of {', '.join(lefs)} and the "
          f"instance power of {power}", flush=True)
    layout = em_trace.Layout(arguments.layout, lefs, em_trace.macro_dir())
    tracer = em_trace.Tracer(layout, em_trace.read_power(power), arguments.volts, shapes, vias)
    traces = {}
    for net, (worst, _) in results.items():
        for layer in sorted(worst, key=order.index):
            record = worst[layer][6]
            traces[net, layer] = tracer.trace(net, layer, record)
            x0, y0, x1, y1 = record["nodes"]
            print(f"check_em: worst {net} {layer} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}): "
                  f"{'; '.join(traces[net, layer])}", flush=True)
    return traces, power


def write_report(path, results, layers, derate, share, sources, layout, traces, power, volts):
    """Worst load of each rail on each layer, as a share of the derated limit, with its shape, in reStructuredText."""
    order = [layer["name"] for layer in layers]
    kinds = {layer["name"]: layer["type"] for layer in layers}
    limits = {layer["name"]: layer["limit"] for layer in layers}
    lines = ["Supply electromigration at peak load", "=" * 36, ""]
    lines += [f"Layout {layout or 'not named'}, with the currents of sign-off's ir check at the peak workload "
              f"({', '.join(sources)}). The limit of each layer is the technology LEF's DCCURRENTDENSITY derated to "
              f"{derate:.0%} for a 20-year life at 125 C, and every supply wire and via must stay below {share:.0%} "
              f"of that derated limit at peak. Wires are judged per um of width across the current, vias per cut. "
              f"The location is the first node of the worst resistor.", ""]
    for net, (worst, rows) in results.items():
        lines += [net, "-" * len(net), ""]
        table = [("Layer", "Kind", "Worst load", "Derated limit", "Of derated limit", "Limit", "x (um)", "y (um)",
                  "Verdict")]
        for name in sorted(worst, key=order.index):
            ratio, load, unit, _, x, y, _ = worst[name]
            wire = kinds[name] == "ROUTING"
            table.append((name, "wire" if wire else "via", f"{load:.4g} {unit}",
                          f"{limits[name] * derate:.4g} {'mA/um' if wire else 'mA per cut'}",
                          f"{ratio / derate * 100:.1f}%", f"{share:.0%}", f"{x:.2f}", f"{y:.2f}",
                          "within" if ratio <= derate * share else "over"))
        lines += rst_table(table)
        routing = [name for name in order if kinds[name] == "ROUTING"]
        span = order[order.index(routing[0]):order.index(max(worst, key=order.index)) + 1]
        bare = [name for name in span if name not in worst]
        lines += ["", f"{rows} resistors, cell and macro supply pins included."
                  + (f" No resistor of the solver's model lies on {', '.join(bare)}." if bare else ""), ""]
        table = [("Layer", "From (um)", "To (um)", "Shape", "Cell", "Current path")]
        for name in sorted(worst, key=order.index):
            x0, y0, x1, y1 = worst[name][6]["nodes"]
            table.append((name, f"{x0:.2f}, {y0:.2f}", f"{x1:.2f}, {y1:.2f}", *traces[net, name]))
        lines += [f"Worst shape of each layer on {net}:", ""] + rst_table(table) + [""]
    lines += [f"A shape is the supply wire, pin or via of the layout that holds the worst resistor, and a pin is "
              f"named by its instance. A cell's current is its power at peak in {power} over {volts} V. The grid "
              f"solver joins all shapes of one cell pin through the pin's terminal, so a resistor inside a pin can "
              f"carry rail current that passes through the pin, and the draw of the rail segment is given beside it "
              f"for comparison.", ""]
    with open(path, "w") as text:
        text.write("\n".join(lines))


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, body[0], rule] + body[1:] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Current density of every supply wire and via against the EM limit.")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--shapes", required=True, help="supply shapes written by supply_shapes.tcl")
    parser.add_argument("--current", action="append", required=True, metavar="NET=FILE",
                        help="current of each resistor of a net, in amperes")
    parser.add_argument("--layout", help="layout that the currents must be newer than")
    parser.add_argument("--derate", type=float, default=0.6, help="lifetime derating of the LEF limit")
    parser.add_argument("--share", type=float, default=0.7, help="part of the derated limit allowed")
    parser.add_argument("--report", help="table of the worst load by rail and layer, in reStructuredText")
    parser.add_argument("--power", help="instance power at peak (default: the power folder of the currents' run)")
    parser.add_argument("--cell-lef", action="append", help="cell LEF (default: the kit's, beside the technology LEF)")
    parser.add_argument("--volts", type=float, default=1.08, help="supply voltage of the instance power")
    arguments = parser.parse_args()

    status = 0
    try:
        layers = read_lef_limits(arguments.lef)
        print("check_em: limits " + ", ".join(
            f"{layer['name']} {layer['limit'] * arguments.derate * arguments.share:.4g}" for layer in layers
            if layer["limit"] is not None) + " (mA/um, or mA per cut), at "
            f"{arguments.share:.0%} of {arguments.derate:.0%} of the LEF's DCCURRENTDENSITY", flush=True)
        wires, vias, shape_lists, via_lists = read_shapes(arguments.shapes)
    except CheckError as error:
        for item in arguments.current:
            print(f"FAIL em_{item.split('=')[0]} - - could not run: {error}")
        sys.exit(2)
    results = {}
    for item in arguments.current:
        net, _, path = item.partition("=")
        try:
            passed, worst, rows = check_net(net, path, layers, wires, vias, arguments.derate, arguments.share,
                                            arguments.layout)
            results[net] = (worst, rows)
            if not passed:
                status = max(status, 1)
        except CheckError as error:
            print(f"FAIL em_{net} - - could not run: {error}", flush=True)
            status = 2
        except Exception as error:
            print(f"FAIL em_{net} - - crashed: {type(error).__name__}: {error}", flush=True)
            status = 2

    # The worst shapes are traced in the layout, which the self-test does not give.
    traces = power = None
    if arguments.layout and status < 2:
        try:
            traces, power = trace_worst(results, [layer["name"] for layer in layers], arguments, shape_lists, via_lists)
        except em_trace.TraceError as error:
            print(f"FAIL em_trace - - could not run: {error}", flush=True)
            status = 2
        except Exception as error:
            print(f"FAIL em_trace - - crashed: {type(error).__name__}: {error}", flush=True)
            status = 2
    elif status < 2:
        print("check_em: no layout given, so the worst shapes are not traced", flush=True)

    # A report is written only when every rail could be judged and traced, so that a partial table never stands as
    # complete.
    if arguments.report and status < 2:
        if traces is None:
            print("FAIL em_trace - - could not run: a report needs the layout to trace its worst shapes", flush=True)
            sys.exit(2)
        write_report(arguments.report, results, layers, arguments.derate, arguments.share,
                     [item.partition("=")[2] for item in arguments.current], arguments.layout, traces, power,
                     arguments.volts)
        print(f"check_em: report {arguments.report}", flush=True)
    sys.exit(status)


if __name__ == "__main__":
    main()

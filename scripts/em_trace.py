import csv
import math
import os
import re

BIN = 20.0  # um, side of the search grid
SLACK = 0.005  # um
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class TraceError(Exception):
    pass


def read_macros(paths):
    """Size and supply pin rectangles (by USE, then layer) of every macro and the size of every site in the LEF
    files."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise TraceError(f"missing cell LEF {path}")
        macro = name = pin = layer = None
        section = None
        with open(path) as text:
            for line in text:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    section = words[0]
                elif section and words == ["END", section]:
                    section = None
                elif section:
                    continue
                elif words[0] in ("MACRO", "SITE") and len(words) == 2 and macro is None:
                    name = words[1]
                    macro = macros.setdefault(name, {"size": None, "POWER": [], "GROUND": []})
                elif macro is None:
                    continue
                elif words == ["END", name]:
                    macro = name = None
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin, layer = {"use": None, "rects": []}, None
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["rects"].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] not in ("PORT",):
                    if pin["use"] in ("POWER", "GROUND"):
                        macro[pin["use"]] += pin["rects"]
                    pin = None
    return macros


def transform(orientation, width, height, x, y):
    """Maps a point of a macro onto the die for a DEF orientation, the placed corner being at the origin."""
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(a * px + b * py, c * px + d * py) for px, py in ((0, 0), (width, 0), (0, height), (width, height))]
    left, bottom = min(p[0] for p in corners), min(p[1] for p in corners)
    return a * x + b * y - left, c * x + d * y - bottom


class Layout:
    """Placed instances of a DEF with their supply pin rectangles, found by location."""

    def __init__(self, def_path, lef_paths, macro_dir):
        if not os.path.isfile(def_path):
            raise TraceError(f"missing layout {def_path}")
        self.macros = read_macros(lef_paths)
        self.uses = {}
        self.instances = []
        self.row_boxes = []
        self.grid = {}
        units = None
        section = None
        placed = []
        rows = []
        with open(def_path) as text:
            for line in text:
                if section is None:
                    words = line.split()
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = float(words[3])
                    elif words[:1] == ["ROW"]:
                        rows.append(words)
                    elif words[:1] in (["COMPONENTS"], ["SPECIALNETS"]):
                        section = words[0]
                    continue
                if line.startswith("END " + section):
                    section = None
                    continue
                if section == "COMPONENTS":
                    match = COMPONENT.match(line)
                    if match:
                        placed.append(match.groups())
                    elif line.lstrip().startswith("-"):
                        raise TraceError(f"unplaced or unparsed component in {def_path}: {line.strip()}")
                elif section == "SPECIALNETS":
                    words = line.split()
                    if words[:1] == ["-"]:
                        net = words[1]
                    if "USE" in words:
                        self.uses[net] = words[words.index("USE") + 1]
        if units is None or not placed:
            raise TraceError(f"no units or no placed components in {def_path}")
        missing = {cell for _, cell, _, _, _ in placed if cell not in self.macros}
        if missing:
            self.macros.update(read_macros([os.path.join(macro_dir, f"{cell}.lef") for cell in sorted(missing)]))
        for words in rows:
            site = self.macros.get(words[2], {}).get("size")
            if site is None or units is None or len(words) < 12 or words[9] != "1":
                raise TraceError(f"row {words[1]} of {def_path} is not a horizontal row of a known site")
            x, y, count, step = float(words[3]) / units, float(words[4]) / units, int(words[7]), float(words[11]) / units
            self.row_boxes.append((x, y, x + (count - 1) * step + site[0], y + site[1]))
        for name, cell, x, y, orientation in placed:
            size = self.macros[cell]["size"]
            if size is None or orientation not in ORIENTATIONS:
                raise TraceError(f"no size or orientation for {name} ({cell} {orientation})")
            width, height = size if orientation in ("N", "S", "FN", "FS") else size[::-1]
            x0, y0 = float(x) / units, float(y) / units
            instance = (name.replace("\\", ""), cell, (x0, y0, x0 + width, y0 + height), orientation)
            self.instances.append(instance)
            for column in range(int(math.floor(x0 / BIN)), int(math.floor((x0 + width) / BIN)) + 1):
                for row in range(int(math.floor(y0 / BIN)), int(math.floor((y0 + height) / BIN)) + 1):
                    self.grid.setdefault((column, row), []).append(instance)

    def near(self, box):
        found = {}
        for column in range(int(math.floor(box[0] / BIN)), int(math.floor(box[2] / BIN)) + 1):
            for row in range(int(math.floor(box[1] / BIN)), int(math.floor(box[3] / BIN)) + 1):
                for instance in self.grid.get((column, row), []):
                    found[instance[0]] = instance
        return list(found.values())

    def pin_rects(self, instance, net):
        """Rectangles of the instance's pins on the net, on the die, as (layer, box)."""
        name, cell, box, orientation = instance
        width, height = self.macros[cell]["size"]
        if self.uses.get(net) not in ("POWER", "GROUND"):
            raise TraceError(f"{net} is no power or ground net of the layout")
        rects = []
        for layer, x0, y0, x1, y1 in self.macros[cell][self.uses[net]]:
            (ax, ay), (bx, by) = (transform(orientation, width, height, x, y) for x, y in ((x0, y0), (x1, y1)))
            rects.append((layer, (box[0] + min(ax, bx), box[1] + min(ay, by), box[0] + max(ax, bx),
                                  box[1] + max(ay, by))))
        return rects

    def owner(self, net, layer, shape):
        """The instance whose supply pin on the net is exactly this shape."""
        for instance in self.near(shape):
            for pin_layer, rect in self.pin_rects(instance, net):
                if pin_layer == layer and all(abs(p - q) <= SLACK for p, q in zip(rect, shape)):
                    return instance
        return None

    def fed(self, net, layer, box):
        """Instances with a pin on the net that overlaps the box on the layer."""
        found = []
        for instance in self.near(box):
            for pin_layer, rect in self.pin_rects(instance, net):
                if pin_layer == layer and overlap(rect, box) > 0:
                    found.append(instance)
                    break
        return found


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def read_power(path):
    if not os.path.isfile(path):
        raise TraceError(f"missing instance power {path}")
    power = {}
    with open(path) as text:
        rows = csv.reader(text, delimiter="\t")
        header = next(rows, None)
        if not header or header[0] != "instance" or "total_w" not in header:
            raise TraceError(f"{path} does not start with the columns instance ... total_w")
        column = header.index("total_w")
        for number, row in enumerate(rows, start=2):
            try:
                power[row[0].replace("\\", "")] = float(row[column])
            except (ValueError, IndexError):
                raise TraceError(f"{path} line {number} is not understood")
    return power


def cell_lefs(tech_lef):
    return [os.path.join(os.path.dirname(tech_lef), "sg13g2_stdcell.lef")]


def macro_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise TraceError("PDK_ROOT is not set, so the SRAM LEFs cannot be found")
    return os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")


class Tracer:
    """Names the shape, the cell and the current path of a worst resistor of the supply grid."""

    def __init__(self, layout, power, volts, shapes, vias):
        self.layout = layout
        self.power = power
        self.volts = volts
        self.shapes = shapes
        self.vias = vias
        row_height = max(box[3] - box[1] for box in layout.row_boxes)
        self.macros = [instance for instance in layout.instances if instance[2][3] - instance[2][1] > row_height]

    def microamperes(self, instances):
        return sum(self.power.get(instance[0], 0.0) for instance in instances) / self.volts * 1e6

    def cells_text(self, cells):
        drawing = sorted((self.power.get(cell[0], 0.0), cell) for cell in cells if self.power.get(cell[0], 0.0) > 0)
        text = f"{len(cells)} cells, {len(drawing)} of them drawing {self.microamperes(cells):.1f} uA"
        if drawing:
            watts, top = drawing[-1]
            text += f", most {top[0]} ({top[1]}, {watts / self.volts * 1e6:.1f} uA)"
        return text

    def holding(self, net, layer, x, y, kind=None):
        return [box for shape_kind, box in self.shapes.get((net, layer), [])
                if (kind is None or shape_kind == kind)
                and box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK]

    def rail(self, net, points):
        for x, y in points:
            rails = self.holding(net, "Metal1", x, y, "wire")
            if rails:
                return max(rails, key=lambda box: box[2] - box[0])
        return None

    def stacks(self, net, rail):
        middle = (rail[1] + rail[3]) / 2
        return sorted((box[0] + box[2]) / 2 for box, _ in self.vias.get((net, "Metal1", "Metal2"), [])
                      if box[1] < middle < box[3] and rail[0] <= box[0] and box[2] <= rail[2])

    def neighbours(self, net, rail, x):
        stacks = self.stacks(net, rail)
        west = max([s for s in stacks if s < x - SLACK], default=rail[0])
        east = min([s for s in stacks if s > x + SLACK], default=rail[2])
        return west, east

    def macro_text(self, x, y):
        """The macro under the point, or the nearest one within 50 um."""
        distances = [(math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])), name)
                     for name, _, box, _ in self.macros]
        distance, name = min(distances, default=(None, None))
        if distance is None or distance > 50:
            return ""
        return f", over {name}" if distance == 0 else f", {distance:.0f} um from {name}"

    def tap(self, net, x):
        taps = sorted(box for kind, box in self.shapes.get((net, "TopMetal1"), []) if kind == "wire")
        if not taps:
            raise TraceError(f"no {net} TopMetal1 stripe")
        number, box = min(enumerate(taps), key=lambda item: abs((item[1][0] + item[1][2]) / 2 - x))
        return number, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def across(self, net, x):
        number, middle, _ = self.tap(net, x)
        side = "east" if x >= middle else "west"
        return f"{abs(x - middle):.0f} um {side} of tap stripe {number} (x {middle:.1f})"

    def along(self, net, x, y):
        number, middle, height = self.tap(net, x)
        side = "north" if y >= height else "south"
        return f"tap stripe {number} (x {middle:.1f}), {abs(y - height):.0f} um {side} of its middle"

    def trace(self, net, layer, record):
        """Shape, cell and current path of a worst resistor, as three short texts."""
        microamperes = record["milliamperes"] * 1000
        if "via" in record:
            return self.trace_via(net, record, microamperes)
        kind, box = record["shape"]
        x0, y0, x1, y1 = record["nodes"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        owner = self.layout.owner(net, layer, box) if kind == "pin" else None
        if kind == "pin" and owner is None:
            raise TraceError(f"no instance has the {net} pin {format_box(box)} on {layer}")
        cell = f"{owner[0]} ({owner[1]})" if owner else "-"
        shape = f"{'pin' if owner else 'wire'} {format_box(box)}"
        if layer == "Metal1":
            rail = self.rail(net, ((x0, y0), (x1, y1)))
            if rail is None:
                raise TraceError(f"no {net} rail under the Metal1 resistor at ({x0:.2f}, {y0:.2f})")
            west, east = self.neighbours(net, rail, x)
            cells = self.layout.fed(net, "Metal1", (west, rail[1], east, rail[3]))
            return shape, cell, (f"rail at y {(rail[1] + rail[3]) / 2:.2f} between the via stacks at x {west:.2f} "
                                 f"and {east:.2f}, which feeds {self.cells_text(cells)}; {microamperes:.1f} uA "
                                 f"in the resistor")
        if owner:
            return shape, cell, (f"the macro's own pin, the macro drawing {self.microamperes([owner]) / 1000:.2f} "
                                 f"mA, {self.across(net, x)}; {microamperes / 1000:.3f} mA in the resistor")
        if layer == "TopMetal1":
            return shape, cell, f"{self.along(net, x, y)}; {microamperes / 1000:.3f} mA in the resistor"
        direction = "north-south" if box[3] - box[1] > box[2] - box[0] else "east-west"
        return shape, cell, (f"{direction} stripe, {self.across(net, x)}{self.macro_text(x, y)}; "
                             f"{microamperes / 1000:.3f} mA in the resistor")

    def trace_via(self, net, record, microamperes):
        box, cuts = record["via"]
        low, high = record["layers"]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        shape = f"via {format_box(box)}, {record['share']:.3g} of its {cuts} cuts in the resistor"
        if low in ("Metal1", "Metal2", "Metal3"):
            rail = self.rail(net, ((x, y),))
            if rail is None:
                raise TraceError(f"no {net} rail under the via stack at ({x:.2f}, {y:.2f})")
            west, east = self.neighbours(net, rail, x)
            cells = self.layout.fed(net, "Metal1", ((west + x) / 2, rail[1], (x + east) / 2, rail[3]))
            return shape, "-", (f"stack onto the rail at y {(rail[1] + rail[3]) / 2:.2f}, which feeds "
                                f"{self.cells_text(cells)} from x {(west + x) / 2:.2f} to {(x + east) / 2:.2f}; "
                                f"{microamperes:.1f} uA in the resistor")
        owner = None
        for pin in self.holding(net, low, x, y, "pin"):
            owner = self.layout.owner(net, low, pin)
            if owner:
                break
        cell = f"{owner[0]} ({owner[1]})" if owner else "-"
        if owner:
            landing = f"onto the macro's pin, the macro drawing {self.microamperes([owner]) / 1000:.2f} mA"
        else:
            landing = f"onto a {low} stripe{self.macro_text(x, y)}"
        place = self.along(net, x, y) if high == "TopMetal1" else self.across(net, x)
        return shape, cell, f"from {high} {landing}, {place}; {microamperes / 1000:.4f} mA in the resistor"


def format_box(box):
    return f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"

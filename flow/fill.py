"""Fill stage of release 1.4 (specification, Fill).

Reads the routed layout's GDS and the keep-outs that flow/fill_keepouts.tcl found in its database, draws the fill of
Activ, GatPoly, Metal1 to Metal5 and TopMetal1 window by window, and writes the tile list and the GDS with the fill
in the design's top cell on the filler data type. Grids start at the die origin, the tiles of each layer are drawn in
a fixed order, and the output does not depend on the number of processes.

    python3 flow/fill.py --gds IN.gds --keepouts KEEPOUTS --top TOP --out-gds OUT.gds --tiles TILES [--processes N]
                         [--def IN.def --out-def OUT.def]

With --def, the routed DEF is written again with the metal tiles as its FILLS (Activ and GatPoly are not layers of
the technology LEF and stay in the GDS alone).
"""
import argparse
import hashlib
import multiprocessing
import sys
import time

import klayout.db as db

FILLER = 22

# Layer, GDS number, the shapes that the fill keeps its spacing from (GDS layer/data type, spacing um), the tiles
# in the order drawn (width, height, grid origin: "die" or "fit"), fill to fill spacing
CONTEXT_FEOL = [((1, 0), 0.42), ((5, 0), 1.1), ((6, 0), 1.1), ((31, 0), 1.1), ((14, 0), 1.1), ((7, 21), 1.1),
                ((28, 0), 1.1), ((26, 0), 1.1), ((46, 21), 1.5)]


def metal(number):
    return {"gds": number, "context": [((number, 0), 1.0), ((number, 2), 1.0), ((number, 23), 0.0)],
            "tiles": [(5.0, 5.0, "die"), (5.0, 2.0, "fit"), (2.0, 5.0, "fit"), (2.0, 2.0, "fit"), (1.2, 1.2, "fit")],
            "gap": 0.6, "cells": None}


LAYERS = {
    "Activ": {"gds": 1, "context": CONTEXT_FEOL + [((1, 23), 0.0)],
              "tiles": [(5.0, 5.0, "die"), (2.0, 2.0, "fit"), (1.2, 1.2, "fit")], "gap": 0.6, "cells": 0.5},
    "GatPoly": {"gds": 5, "context": CONTEXT_FEOL + [((5, 23), 0.0)], "after": ("Activ", 1.1),
                "tiles": [(5.0, 1.4, "fit")], "gap": 3.6, "cells": 0.5},
    "Metal1": metal(8),
    "Metal2": metal(10),
    "Metal3": metal(30),
    "Metal4": metal(50),
    "Metal5": metal(67),
    "TopMetal1": {"gds": 126, "context": [((126, 0), 3.0), ((126, 2), 3.0), ((126, 23), 0.0)],
                  "tiles": [(8.0, 8.0, "die"), (5.0, 5.0, "fit")], "gap": 3.0, "cells": None},
}
ORDER = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

STATE = {}


class FillError(Exception):
    pass


def um(value):
    return int(round(value * 1000))


def read_keepouts(path, die):
    """Keep-out boxes per layer, and their count per kind."""
    boxes = {name: [] for name in LAYERS}
    kinds = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or words[0] not in LAYERS:
                raise FillError(f"{path} line {number} not understood: {line.strip()}")
            try:
                x0, y0, x1, y1 = (int(word) for word in words[1:5])
            except ValueError:
                raise FillError(f"{path} line {number}: box is not in database units: {line.strip()}")
            boxes[words[0]].append(db.Box(x0, y0, x1, y1))
            kinds[words[5]] = kinds.get(words[5], 0) + 1
    for kind in ("edge", "macro", "pin", "trunk", "kept"):
        if not kinds.get(kind):
            raise FillError(f"{path} has no keep-out of kind {kind}")
    regions = {}
    for name, items in boxes.items():
        region = db.Region(items)
        region.merge()
        regions[name] = region
    return regions, kinds


def window_fill(index):
    """Tiles of every layer in one window, as (layer, x0, y0, x1, y1) in database units."""
    layout = STATE["layout"]
    top = STATE["top"]
    window = STATE["windows"][index]
    search = window.enlarged(db.Vector(um(8), um(8)))
    result = []
    drawn = {}
    for name in ORDER:
        spec = LAYERS[name]
        gap = um(spec["gap"])
        inner = db.Region(window.enlarged(db.Vector(-gap // 2, -gap // 2)))
        blocked = db.Region()
        for (layer, datatype), spacing in spec["context"]:
            found = layout.find_layer(layer, datatype)
            if found is None:
                continue
            shapes = db.Region(top.begin_shapes_rec_touching(found, search))
            if not shapes.is_empty():
                blocked += shapes.sized(um(spacing)) if spacing > 0 else shapes
        if spec["cells"] is not None:
            outlines = db.Region([inst.bbox() for inst in top.each_touching_inst(search)])
            blocked += outlines.sized(um(spec["cells"]))
        if "after" in spec:
            other, spacing = spec["after"]
            blocked += drawn[other].sized(um(spacing))
        blocked += STATE["keepouts"][name] & db.Region(search)
        free = inner - blocked
        tiles = db.Region()
        kept = Spacing(gap)
        for width, height, origin in spec["tiles"]:
            if free.is_empty():
                break
            placed = place(free, um(width), um(height), gap, origin)
            # Tiles fitted to neighbouring gaps can come closer than the fill spacing across a narrow keep-out:
            # each is kept only where it clears every tile kept before it.
            placed = db.Region([box for box in sorted((polygon.bbox() for polygon in placed.each()),
                                                       key=lambda box: (box.bottom, box.left)) if kept.add(box)])
            if not placed.is_empty():
                tiles += placed
                free -= placed.sized(gap)
        drawn[name] = tiles
        for polygon in tiles.each():
            box = polygon.bbox()
            result.append((name, box.left, box.bottom, box.right, box.top))
    return index, result


class Spacing:
    """Boxes kept so far, in buckets, and the test that a new box clears each of them by the gap (euclidean)."""

    def __init__(self, gap):
        self.gap = gap
        self.size = 10000
        self.buckets = {}

    def keys(self, box):
        low_x, low_y = (box.left - self.gap) // self.size, (box.bottom - self.gap) // self.size
        high_x, high_y = (box.right + self.gap) // self.size, (box.top + self.gap) // self.size
        return [(x, y) for x in range(low_x, high_x + 1) for y in range(low_y, high_y + 1)]

    def add(self, box):
        limit = self.gap * self.gap
        for key in self.keys(box):
            for other in self.buckets.get(key, ()):
                dx = max(other.left - box.right, box.left - other.right, 0)
                dy = max(other.bottom - box.top, box.bottom - other.top, 0)
                if dx * dx + dy * dy < limit:
                    return False
        for key in self.keys(box):
            self.buckets.setdefault(key, []).append(box)
        return True


def place(free, width, height, gap, origin):
    """Tiles of width x height spaced by gap that fit inside free: on the die grid, or fitted to each polygon."""
    layout = db.Layout()
    layout.dbu = 0.001
    target = layout.create_cell("target")
    tile = layout.create_cell("tile")
    mark = layout.layer(0, 0)
    tile.shapes(mark).insert(db.Box(0, 0, width, height))
    step_x = db.Vector(width + gap, 0)
    step_y = db.Vector(0, height + gap)
    fixed = db.Point(0, 0) if origin == "die" else None
    target.fill_region(free, tile.cell_index(), db.Box(0, 0, width, height), step_x, step_y, fixed, None,
                       db.Vector(0, 0), None)
    target.flatten(True)
    return db.Region(target.shapes(mark))


def write_def(source, target, tiles):
    """The DEF with a FILLS section of the metal tiles ahead of its end."""
    if not target:
        raise FillError("--def needs --out-def")
    metal = [tile for tile in tiles if tile[0] not in ("Activ", "GatPoly")]
    with open(source) as text:
        body = text.read()
    if "\nFILLS " in body:
        raise FillError(f"{source} already has fill")
    end = body.rfind("\nEND DESIGN")
    if end < 0:
        raise FillError(f"{source} has no END DESIGN")
    with open(target, "w") as out:
        out.write(body[:end + 1])
        out.write(f"FILLS {len(metal)} ;\n")
        for name, x0, y0, x1, y1 in metal:
            out.write(f"    - LAYER {name} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;\n")
        out.write("END FILLS\n")
        out.write(body[end + 1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--keepouts", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out-gds", required=True)
    parser.add_argument("--tiles", required=True)
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--window", type=float, default=250.0, help="window edge in um")
    parser.add_argument("--def", dest="def_in", help="the routed DEF, to be written again with the fill")
    parser.add_argument("--out-def", help="the DEF with the metal fill as FILLS")
    args = parser.parse_args()
    started = time.time()
    try:
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            raise FillError(f"{args.gds} has no cell {args.top}")
        if abs(layout.dbu - 0.001) > 1e-12:
            raise FillError(f"{args.gds} has a database unit of {layout.dbu} um, expected 0.001")
        for name in LAYERS:
            existing = layout.find_layer(LAYERS[name]["gds"], FILLER)
            if existing is not None and not top.begin_shapes_rec(existing).at_end():
                raise FillError(f"{args.gds} already holds {name} fill")
        die = top.bbox()
        keepouts, kinds = read_keepouts(args.keepouts, die)
        step = um(args.window)
        windows = []
        y = die.bottom
        while y < die.top:
            x = die.left
            while x < die.right:
                windows.append(db.Box(x, y, min(x + step, die.right), min(y + step, die.top)))
                x += step
            y += step
        STATE.update({"layout": layout, "top": top, "windows": windows, "keepouts": keepouts})
        print(f"fill: {args.gds} read, {len(windows)} windows of {args.window:g} um, keep-outs "
              + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
              + f", {time.time() - started:.0f} s", flush=True)
        with multiprocessing.get_context("fork").Pool(args.processes) as pool:
            parts = dict(pool.imap_unordered(window_fill, range(len(windows))))
        tiles = [tile for index in range(len(windows)) for tile in parts[index]]
        tiles.sort(key=lambda tile: (ORDER.index(tile[0]), tile[2], tile[1]))
        print(f"fill: {len(tiles)} tiles drawn, {time.time() - started:.0f} s", flush=True)

        # FILL TO FILL SPACING
        # Every layer's tiles against its fill spacing over the whole die, across windows and passes alike
        for name in ORDER:
            region = db.Region([db.Box(*tile[1:]) for tile in tiles if tile[0] == name])
            close = region.isolated_check(um(LAYERS[name]["gap"]), False, db.Metrics.Euclidian)
            if not close.is_empty():
                pair = next(close.each())
                raise FillError(f"{close.count()} {name} tile pairs closer than {LAYERS[name]['gap']} um, such as "
                                f"{pair.first.p1} to {pair.second.p1}")
        print(f"fill: every layer's tiles keep their fill spacing, {time.time() - started:.0f} s", flush=True)

        # TILES AND GDS
        digest = hashlib.sha256()
        with open(args.tiles, "w") as text:
            text.write("# Generated by flow/fill.py from " + args.gds + ": layer and box of each fill tile, database units\n")
            for tile in tiles:
                line = " ".join(str(value) for value in tile) + "\n"
                text.write(line)
                digest.update(line.encode())
        area = {name: 0 for name in LAYERS}
        for name, x0, y0, x1, y1 in tiles:
            area[name] += (x1 - x0) * (y1 - y0)
            top.shapes(layout.layer(LAYERS[name]["gds"], FILLER)).insert(db.Box(x0, y0, x1, y1))
        die_area = die.area()
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(args.out_gds, options)
        if args.def_in:
            write_def(args.def_in, args.out_def, tiles)
        for name in ORDER:
            count = sum(1 for tile in tiles if tile[0] == name)
            print(f"fill: {name} {count} tiles, {area[name] / die_area * 100:.2f}% of the die", flush=True)
        print(f"fill: tile list sha256 {digest.hexdigest()[:16]}, {time.time() - started:.0f} s")
    except (FillError, OSError, RuntimeError) as error:
        print(f"FAIL fill - - could not run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Density of each filled layer over the die and in every window of the kit's density rules.

Windows of 800 um, stepped by 400 um from the die's lower left corner, with a last row and column anchored at the
die's top and right edges where the steps do not reach them, as the kit's density deck places them. Drawn and
filler shapes count together, slits are not drawn in this block.

    python3 scripts/fill_density.py --gds GDS --top TOP [--processes N] [--out TSV]
"""
import argparse
import multiprocessing
import sys

import klayout.db as db

LAYERS = {"Activ": [(1, 0), (1, 20), (1, 22)], "GatPoly": [(5, 0), (5, 22)], "Metal1": [(8, 0), (8, 22)],
          "Metal2": [(10, 0), (10, 22)], "Metal3": [(30, 0), (30, 22)], "Metal4": [(50, 0), (50, 22)],
          "Metal5": [(67, 0), (67, 22)], "TopMetal1": [(126, 0), (126, 22)]}
STATE = {}


def windows(die, size=800000, step=400000):
    def starts(low, high):
        found = [low]
        while found[-1] + size < high:
            found.append(found[-1] + step)
        if found[-1] + size > high:
            found[-1] = high - size
        return sorted(set(found))
    return [db.Box(x, y, x + size, y + size) for y in starts(die.bottom, die.top) for x in starts(die.left, die.right)]


def measure(job):
    name, index = job
    layout = STATE["layout"]
    top = STATE["top"]
    box = STATE["windows"][index] if index >= 0 else top.bbox()
    region = db.Region()
    for layer, datatype in LAYERS[name]:
        found = layout.find_layer(layer, datatype)
        if found is not None:
            region += db.Region(top.begin_shapes_rec_overlapping(found, box)) & db.Region(box)
    region.merge()
    return name, index, region.area() / box.area()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--out")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"fill_density: no cell {args.top} in {args.gds}", file=sys.stderr)
        return 2
    STATE.update({"layout": layout, "top": top, "windows": windows(top.bbox())})
    jobs = [(name, index) for name in LAYERS for index in [-1] + list(range(len(STATE["windows"])))]
    with multiprocessing.get_context("fork").Pool(args.processes) as pool:
        results = pool.map(measure, jobs)
    out = open(args.out, "w") if args.out else None
    if out:
        out.write("layer\twindow\tx0_um\ty0_um\tdensity\n")
    print("layer      global   lowest window (x0, y0 um)    highest window")
    for name in LAYERS:
        rows = [(value, index) for layer, index, value in results if layer == name]
        overall = next(value for value, index in rows if index < 0)
        local = sorted((value, index) for value, index in rows if index >= 0)
        low, high = local[0], local[-1]
        corner = lambda index: (STATE["windows"][index].left / 1000, STATE["windows"][index].bottom / 1000)
        print(f"{name:<10} {overall * 100:6.2f}%  {low[0] * 100:6.2f}% at {corner(low[1])}  {high[0] * 100:6.2f}% at "
              f"{corner(high[1])}")
        if out:
            for value, index in sorted(rows, key=lambda row: row[1]):
                x, y = corner(index) if index >= 0 else ("die", "die")
                out.write(f"{name}\t{index}\t{x}\t{y}\t{value:.4f}\n")
    print(f"fill_density: {len(STATE['windows'])} windows of 800 um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

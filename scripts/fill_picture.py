"""Pictures of the fill in the hand-off GDS: one window at a macro edge and one in a channel between macros.

    python3 scripts/fill_picture.py --gds GDS --out PREFIX --box NAME=X0,Y0,X1,Y1 [--box ...] [--layers Metal2,Metal3]

Each box (um) becomes its own picture, PREFIX_NAME.png. Drawn shapes are shown solid and fill hatched,
in one colour per layer; cell outlines are drawn as frames.
"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"Activ": 0x2ca02c, "GatPoly": 0xd62728, "Metal1": 0x1f77b4, "Metal2": 0xff7f0e, "Metal3": 0x9467bd,
           "Metal4": 0x8c564b, "Metal5": 0xe377c2, "TopMetal1": 0x7f7f7f}
NUMBERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
           "TopMetal1": 126}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--box", action="append", required=True)
    parser.add_argument("--layers", default="Metal2,Metal3")
    parser.add_argument("--size", type=int, default=900)
    args = parser.parse_args()
    layers = args.layers.split(",")
    for name in layers:
        if name not in NUMBERS:
            print(f"fill_picture: unknown layer {name}", file=sys.stderr)
            return 2
    panels = []
    for text in args.box:
        try:
            label, numbers = text.split("=")
            x0, y0, x1, y1 = (float(value) for value in numbers.split(","))
        except ValueError:
            print(f"fill_picture: box {text} is not NAME=X0,Y0,X1,Y1", file=sys.stderr)
            return 2
        view = lay.LayoutView()
        view.load_layout(args.gds, True)
        view.max_hier()
        view.clear_layers()
        for name in layers:
            for datatype, stipple in ((0, 0), (22, 5)):
                props = lay.LayerPropertiesNode()
                props.source = f"{NUMBERS[name]}/{datatype}@1"
                props.fill_color = COLOURS[name]
                props.frame_color = COLOURS[name]
                props.dither_pattern = stipple
                props.name = f"{name}{' fill' if datatype else ''}"
                view.insert_layer(view.end_layers(), props)
        outline = lay.LayerPropertiesNode()
        outline.source = "189/4@1"
        outline.frame_color = 0x000000
        outline.dither_pattern = 1
        view.insert_layer(view.end_layers(), outline)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.zoom_box(db.DBox(x0, y0, x1, y1))
        height = int(args.size * (y1 - y0) / (x1 - x0))
        path = f"{args.out}_{label}.png"
        view.save_image(path, args.size, max(height, 100))
        panels.append(path)
        print(f"fill_picture: {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

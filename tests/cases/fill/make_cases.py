"""Writes the small layouts of the fill cases (specification, Fill in timing) into a folder.

Five Metal2 wires of 100 um: a with Metal2 tiles of 2.0 x 5.0 um 1.0 um beside it on both sides, b under Metal3
tiles of 5.0 x 2.0 um, c bare, and d and e on neighbouring tracks under Metal3 tiles that cover both. Each case is
written three ways: without fill, with the fill as DEF fill shapes, and with the tiles listed for the fill model.

    python3 tests/cases/fill/make_cases.py FOLDER
"""
import os
import sys

LENGTH = 100000
Y0 = 10000
WIRES = {"a": 10000, "b": 40000, "c": 70000, "d": 55000, "e": 55480}


def tiles():
    boxes = []
    for k in range(16):
        y = Y0 + k * 6200
        if y + 5000 > Y0 + LENGTH:
            break
        x = WIRES["a"]
        boxes.append(("Metal2", x - 100 - 1000 - 2000, y, x - 100 - 1000, y + 5000))
        boxes.append(("Metal2", x + 100 + 1000, y, x + 100 + 1000 + 2000, y + 5000))
    for k in range(32):
        y = Y0 + k * 3200
        if y + 2000 > Y0 + LENGTH:
            break
        boxes.append(("Metal3", WIRES["b"] - 2500, y, WIRES["b"] + 2500, y + 2000))
        middle = (WIRES["d"] + WIRES["e"]) // 2
        boxes.append(("Metal3", middle - 2500, y, middle + 2500, y + 2000))
    return boxes


def layout(fills):
    lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN fill_cases ;',
             'UNITS DISTANCE MICRONS 1000 ;', 'DIEAREA ( 0 0 ) ( 90000 120000 ) ;', f'PINS {2 * len(WIRES)} ;']
    for net, x in WIRES.items():
        for end, y, direction in (("bottom", Y0, "INPUT"), ("top", Y0 + LENGTH, "OUTPUT")):
            lines.append(f"    - {net}_{end} + NET {net} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(WIRES)} ;")
    for net, x in WIRES.items():
        lines.append(f"    - {net} ( PIN {net}_bottom ) ( PIN {net}_top ) + USE SIGNAL")
        lines.append(f"      + ROUTED Metal2 ( {x} {Y0} ) ( * {Y0 + LENGTH} ) ;")
    lines.append("END NETS")
    if fills:
        lines.append(f"FILLS {len(fills)} ;")
        for layer, x0, y0, x1, y1 in fills:
            lines.append(f"    - LAYER {layer} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;")
        lines.append("END FILLS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    boxes = tiles()
    with open(os.path.join(folder, "cases.def"), "w") as text:
        text.write(layout([]))
    with open(os.path.join(folder, "cases_fills.def"), "w") as text:
        text.write(layout(boxes))
    with open(os.path.join(folder, "tiles.txt"), "w") as text:
        text.write("# fill tiles of the cases: layer and box in database units\n")
        for box in boxes:
            text.write(" ".join(str(value) for value in box) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

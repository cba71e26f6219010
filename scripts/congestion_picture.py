#!/usr/bin/env python3
"""Tracks covered by the global route's guides over the track capacity of each gcell, as a picture.

Guides are wider than the wires that follow them near pins, so the share reads high there; the router's
own overflow report is the measure of congestion, and this picture shows where the demand lies."""
import argparse
import os
import sys
from collections import defaultdict

import klayout.db as db

from check_floorplan import LEF_FILES, Lef, ReadError, read_def, read_lef
from floorplan_picture import Picture, box_of

# preferred direction and pitch in um of each routing layer
LAYERS = {"M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048), "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064)}
# layers that the macros block
MACRO_LAYERS = ("M2", "M3", "M4")
BINS = [(0.5, 0xE8F1FA), (0.6, 0xB9D3EE), (0.7, 0x7FB2E0), (0.8, 0x8CCB6F), (0.9, 0xF2D544), (1.0, 0xF08A24), (None, 0xD7191C)]


def fail(message):
    print(f"FAIL congestion_picture: {message}")
    sys.exit(1)


def read_guides(path):
    guides = []
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    index = 0
    while index < len(lines):
        if lines[index] != ["("] and len(lines) > index + 1 and lines[index + 1] == ["("]:
            index += 2
            while lines[index] != [")"]:
                x1, y1, x2, y2, layer = lines[index]
                guides.append((int(x1), int(y1), int(x2), int(y2), layer))
                index += 1
        index += 1
    if not guides:
        raise ReadError(f"{path}: no guides")
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--gcell", type=float, default=0.57, help="um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lef = Lef()
        for name in LEF_FILES:
            read_lef(os.path.join(args.lef_dir, name), lef)
        design = read_def(args.def_path)
        guides = read_guides(args.guides)
    except (OSError, ReadError, ValueError, IndexError) as error:
        fail(error)

    gcell = round(args.gcell * 1000)
    die = design.die
    columns, rows = -(-(die[2] - die[0]) // gcell), -(-(die[3] - die[1]) // gcell)

    # demand: one track of the guide's layer in every gcell that the guide covers
    demand = defaultdict(float)
    per_layer = defaultdict(float)
    for x1, y1, x2, y2, layer in guides:
        if layer not in LAYERS:
            continue
        for column in range(max(0, x1 // gcell), min(columns, -(-x2 // gcell))):
            for row in range(max(0, y1 // gcell), min(rows, -(-y2 // gcell))):
                demand[column, row] += 1
                per_layer[layer, column, row] += 1

    # capacity: the tracks of every layer, without the macros' layers over a macro and the m7 bands
    macros = [box_of(component, lef) for component in design.components.values() if lef.masters[component["master"]]["class"].startswith("BLOCK")]
    bands = [box for layer, box in design.blockages if layer == "M7"]
    tracks = {layer: args.gcell / pitch for layer, (_, pitch) in LAYERS.items()}

    def covered(boxes, x1, y1, x2, y2):
        area = 0
        for bx1, by1, bx2, by2 in boxes:
            w, h = min(x2, bx2) - max(x1, bx1), min(y2, by2) - max(y1, by1)
            if w > 0 and h > 0:
                area += w * h
        return min(1.0, area / ((x2 - x1) * (y2 - y1)))

    ratio = {}
    worst_layer = defaultdict(float)
    for column in range(columns):
        for row in range(rows):
            x1, y1 = die[0] + column * gcell, die[1] + row * gcell
            x2, y2 = min(x1 + gcell, die[2]), min(y1 + gcell, die[3])
            on_macro = covered(macros, x1, y1, x2, y2)
            on_band = covered(bands, x1, y1, x2, y2)
            capacity = 0.0
            for layer, count in tracks.items():
                open_share = 1 - on_macro if layer in MACRO_LAYERS else 1 - on_band if layer == "M7" else 1.0
                capacity += count * open_share
                if count * open_share >= 1:
                    worst_layer[layer] = max(worst_layer[layer], per_layer[layer, column, row] / (count * open_share))
            ratio[column, row] = demand[column, row] / capacity if capacity else 0.0

    values = sorted(ratio.values())
    over = [value for value in values if value > 0.9]
    print(f"gcells {len(values)} of {args.gcell:g} um, guide coverage over track capacity on M2 to M7: "
          f"mean {sum(values) / len(values):.2f}, 99th percentile {values[int(0.99 * len(values))]:.2f}, "
          f"highest {values[-1]:.2f}, {len(over)} above 0.9")
    print("highest by layer: " + ", ".join(f"{layer} {worst_layer[layer]:.2f}" for layer in LAYERS))

    picture = Picture()
    shapes = [picture.layer(colour) for _, colour in BINS]
    for (column, row), value in ratio.items():
        for index, (top, _) in enumerate(BINS):
            if top is None or value < top:
                break
        if index == 0:
            continue
        x1, y1 = die[0] + column * gcell, die[1] + row * gcell
        shapes[index].insert(db.Box(x1, y1, min(x1 + gcell, die[2]), min(y1 + gcell, die[3])))
    frames = picture.layer(0x000000)
    for box in macros:
        picture.outline(frames, tuple(value / 1000 for value in box), 0.3)
    picture.outline(frames, tuple(value / 1000 for value in die), 0.5)

    text = picture.layer(0x000000)
    legend_y = die[1] / 1000 - 6
    x = die[0] / 1000
    low = 0.0
    for (top, colour), layer_shapes in zip(BINS, shapes):
        layer_shapes.insert(db.DBox(x, legend_y - 1.5, x + 3, legend_y + 1.5))
        label = f"{low:.1f}-{top:.1f}" if top is not None else f"above {low:.1f}"
        picture.text(text, label if top != BINS[0][0] else f"below {top:.1f}", x + 4, legend_y)
        x += 24
        low = top if top is not None else low
    picture.text(text, "route guides over tracks, M2 to M7, per 0.57 um gcell", die[0] / 1000, legend_y - 6)
    box = db.DBox(die[0] / 1000 - 4, die[1] / 1000 - 16, die[2] / 1000 + 4, die[3] / 1000 + 4)
    picture.save(args.out, box)
    picture.sign(args.out, f"generated by scripts/congestion_picture.py from {os.path.basename(args.guides)}")


if __name__ == "__main__":
    main()

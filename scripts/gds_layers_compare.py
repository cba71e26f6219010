#!/usr/bin/env python3
"""Merged shapes of the given GDS layers, flattened from the top cell, in a stepping against its base.

A layer passes when the exclusive-or of the two is empty, so a via landing inside an existing pin leaves
that pin's layer unchanged, while any new, moved or missing shape fails it."""
import argparse
import sys

import klayout.db as db


def shapes(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("stepping")
    parser.add_argument("--layers", required=True, help="NAME=LAYER/DATATYPE,...")
    args = parser.parse_args()
    layouts = []
    for path in (args.base, args.stepping):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"FAIL gds_layers: {path}: {error}")
        layouts.append(layout)
    failed = 0
    for item in args.layers.split(","):
        name, numbers = item.split("=")
        layer, datatype = (int(number) for number in numbers.split("/"))
        base, stepping = (shapes(layout, layer, datatype) for layout in layouts)
        if base.is_empty():
            print(f"FAIL {name}: layer {layer}/{datatype} is empty in the base")
            failed += 1
            continue
        difference = base ^ stepping
        dbu = layouts[0].dbu
        if difference.is_empty():
            print(f"PASS {name}: {base.count()} merged shapes unchanged")
        else:
            box = difference.bbox().transformed(db.CplxTrans(dbu))
            print(f"FAIL {name}: {difference.count()} shapes differ, {difference.area() * dbu * dbu:.4f} um2, within {box}")
            failed += 1
    print(f"{len(args.layers.split(',')) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy of a stream with the first shape of one layer in its top cell moved, for the layer comparison's fault."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--layer", required=True, help="LAYER/DATATYPE")
    parser.add_argument("--dx", type=float, required=True, help="um")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.source)
    number, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"FAIL gds_move_shape: no layer {args.layer} in {args.source}")
    top = layout.top_cell()
    shape = next(iter(top.shapes(index).each()), None)
    if shape is None:
        sys.exit(f"FAIL gds_move_shape: the top cell has no shape on {args.layer}")
    before = shape.bbox()
    shape.transform(db.Trans(round(args.dx / layout.dbu), 0))
    layout.write(args.copy)
    print(f"moved one shape on {args.layer} from {before} to {shape.bbox()}")


if __name__ == "__main__":
    main()

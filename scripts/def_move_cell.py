#!/usr/bin/env python3
"""Copy of a DEF with one component moved, for the checks' bad inputs."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", help="component to move")
    parser.add_argument("--port", help="or the one component on this port's net")
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    args = parser.parse_args()

    text = open(args.source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cell = args.cell
    if args.port:
        match = re.search(rf"^    - {re.escape(args.port)} \( PIN {re.escape(args.port)} \) \( (\S+) \S+ \)", text, re.M)
        if not match:
            sys.exit(f"def_move_cell: no net of port {args.port} with one cell")
        cell = match.group(1)
    pattern = re.compile(rf"^(    - {re.escape(cell)} \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.M)
    moved, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + round(args.dx * units)} "
                                          f"{int(m.group(3)) + round(args.dy * units)}{m.group(4)}", text, count=1)
    if count != 1:
        sys.exit(f"def_move_cell: no placed component {cell}")
    open(args.target, "w").write(moved)
    print(f"moved {cell} by {args.dx:g}, {args.dy:g} um")


if __name__ == "__main__":
    main()

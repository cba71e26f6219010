#!/usr/bin/env python3
"""SLVT share of a placed or routed DEF by unit, gates taking the unit of the cells they drive."""
import argparse
import os
import re
import sys
from collections import Counter

from check_floorplan import LEF_FILES, Lef, ReadError, read_def, read_lef
from floorplan_picture import UNITS, attribute_gates, classify

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lef = Lef()
        for name in LEF_FILES:
            read_lef(os.path.join(args.lef_dir, name), lef)
        design = read_def(args.def_path)
    except (OSError, ReadError, ValueError, IndexError) as error:
        sys.exit(f"FAIL vt_units: {error}")
    cells, macros = classify(design, lef)
    units_of = attribute_gates(design, lef, cells, macros)

    counts = Counter()
    slvt = Counter()
    for name, unit in units_of.items():
        match = FLAVOUR.search(design.components[name]["master"])
        if match is None:
            sys.exit(f"FAIL vt_units: {name} is a {design.components[name]['master']}, of no known flavour")
        group = "buffers" if unit == "buffer" else "no unit" if unit is None else UNITS[unit][0]
        counts[group] += 1
        slvt[group] += match.group(1) == "SL"
    if not counts:
        sys.exit(f"FAIL vt_units: no standard cells in {args.def_path}")

    total = sum(counts.values())
    lines = ["unit | cells | slvt | slvt share of the unit | slvt share of all cells"]
    for group in sorted(counts, key=lambda g: -slvt[g]):
        lines.append(f"{group} | {counts[group]} | {slvt[group]} | {100 * slvt[group] / counts[group]:.1f}% | "
                     f"{100 * slvt[group] / total:.2f}%")
    lines.append(f"all | {total} | {sum(slvt.values())} | {100 * sum(slvt.values()) / total:.2f}% | "
                 f"{100 * sum(slvt.values()) / total:.2f}%")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

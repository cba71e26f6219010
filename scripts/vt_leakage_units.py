#!/usr/bin/env python3
"""Standard-cell leakage by unit and by class, before and after a threshold swap, from two leakage readings."""
import argparse
import os
import re
import sys
from collections import defaultdict

from check_floorplan import LEF_FILES, Lef, ReadError, read_def, read_lef
import floorplan_picture
from floorplan_picture import UNITS, attribute_gates, classify

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def fail(message):
    sys.exit(f"FAIL vt_leakage_units: {message}")


def read_instances(path):
    leakage = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                continue
            try:
                value = float(fields[2])
            except ValueError:
                continue
            leakage[fields[4].replace("\\", "")] = value * 1e6
    if len(leakage) < 1000:
        fail(f"{path} has {len(leakage)} instance rows")
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--classes", required=True, help="kept instances and their class, from the dry run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lef = Lef()
        for name in LEF_FILES:
            read_lef(os.path.join(args.lef_dir, name), lef)
        before_design = read_def(args.before_def)
        after_design = read_def(args.after_def)
    except (OSError, ReadError, ValueError, IndexError) as error:
        fail(error)
    before, after = read_instances(args.before), read_instances(args.after)
    kept = dict(line.split() for line in open(args.classes) if line.strip())
    # release 1.1's eco stage names its gates eco_N
    floorplan_picture.GATE_NAME = re.compile(r"(_\d+_|remap\d+|eco_\d+)$")
    cells, macros = classify(before_design, lef)
    units_of = attribute_gates(before_design, lef, cells, macros)

    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0])
    by_class = defaultdict(lambda: [0, 0.0, 0.0])
    held = defaultdict(lambda: [0, 0.0])
    for name, unit in units_of.items():
        if name not in before or name not in after:
            fail(f"{name} is missing from a leakage reading")
        old, new = before_design.components[name]["master"], after_design.components[name]["master"]
        group = "buffers" if unit == "buffer" else "no unit" if unit is None else UNITS[unit][0]
        row = by_unit[group]
        row[0] += 1
        row[1] += before[name]
        row[2] += after[name]
        row[3] += old != new
        if old != new:
            kind = "swapped registers" if old.startswith(("SDF", "DFF")) else "swapped logic"
        elif name in kept:
            kind = f"kept: {kept[name]}"
        elif FLAVOUR.search(old).group(1) == "R":
            kind = "rvt already (hold cells)"
        else:
            kind = "lvt held by setup"
            held[group][0] += 1
            held[group][1] += after[name]
        by_class[kind][0] += 1
        by_class[kind][1] += before[name]
        by_class[kind][2] += after[name]

    lines = ["unit | cells | swapped | leakage before uW | after uW | saved"]
    for group in sorted(by_unit, key=lambda g: -by_unit[g][1]):
        count, old, new, swapped = by_unit[group]
        lines.append(f"{group} | {count} | {swapped} | {old:.2f} | {new:.2f} | {100 * (1 - new / old):.1f}%")
    total_old = sum(row[1] for row in by_unit.values())
    total_new = sum(row[2] for row in by_unit.values())
    lines.append(f"all | {sum(row[0] for row in by_unit.values())} | {sum(row[3] for row in by_unit.values())} | "
                 f"{total_old:.2f} | {total_new:.2f} | {100 * (1 - total_new / total_old):.1f}%")
    lines.append("")
    lines.append("class | cells | leakage before uW | after uW")
    for kind in sorted(by_class, key=lambda k: -by_class[k][1]):
        count, old, new = by_class[kind]
        lines.append(f"{kind} | {count} | {old:.2f} | {new:.2f}")
    lines.append("")
    lines.append("unit | lvt cells held by setup | their leakage uW")
    for group in sorted(held, key=lambda g: -held[g][1]):
        lines.append(f"{group} | {held[group][0]} | {held[group][1]:.2f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Port arcs of two timing models of one block compared table by table: the largest change of each kind."""
import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?;')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w*)\)\s*\{")
TEMPLATE = re.compile(r"^\s*lu_table_template\((\w+)\)\s*\{")
CAPACITANCE = re.compile(r"^\s*capacitance\s*:\s*([-\d.eE]+);")
VALUES = re.compile(r'"([^"]*)"')
INDEX = re.compile(r'index_(\d)\("([^"]*)"\)')


def read(path):
    arcs = {}
    capacitance = {}
    pin = None
    timing = None
    table = None
    values = ""
    counts = defaultdict(int)
    templates = {}
    template = None
    with open(path) as handle:
        for line in handle:
            if (match := TEMPLATE.match(line)):
                template = match.group(1)
                templates[template] = {}
                continue
            if template is not None:
                for number, text in INDEX.findall(line):
                    templates[template][int(number)] = [float(value) for value in text.split(",")]
                if "}" in line:
                    template = None
                continue
            if (match := PIN.match(line)):
                pin, timing = match.group(1), None
                continue
            if pin is None:
                continue
            if TIMING.match(line):
                timing = {}
                continue
            if timing is None:
                if (match := CAPACITANCE.match(line)):
                    capacitance[pin] = float(match.group(1))
                continue
            if (match := ATTRIBUTE.match(line)):
                timing[match.group(1)] = match.group(2).strip()
                continue
            if (match := TABLE.match(line)):
                table, values = match.group(1), ""
                table_template = templates.get(match.group(2), {})
                continue
            if table is not None:
                values += line
                if "}" in line:
                    indices = dict(table_template)
                    indices.update({int(number): [float(value) for value in text.split(",")] for number, text in INDEX.findall(values)})
                    body = values[values.find("values"):]
                    rows = [[float(value) for value in row.split(",")] for row in VALUES.findall(body)]
                    key = (pin, timing.get("related_pin"), timing.get("timing_type", "combinational"), table)
                    counts[key] += 1
                    arcs[key + (counts[key],)] = (indices, rows)
                    table = None
    if not arcs:
        sys.exit(f"FAIL lib_arc_compare: no timing tables in {path}")
    return arcs, capacitance


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    point = min(max(point, axis[0]), axis[-1])
    for low in range(len(axis) - 1):
        if point <= axis[low + 1]:
            break
    span = axis[low + 1] - axis[low]
    weight = 0.0 if span == 0 else (point - axis[low]) / span
    return values[low] + weight * (values[low + 1] - values[low])


def lookup(table, first, second):
    indices, rows = table
    if len(rows) == 1:
        return interpolate(indices.get(1, [0.0]), rows[0], first)
    column = [interpolate(indices[2], row, second) for row in rows]
    return interpolate(indices[1], column, first)


def grid(table):
    indices, rows = table
    if len(rows) == 1:
        return [(point, 0.0) for point in indices.get(1, [0.0])]
    return [(first, second) for first in indices[1] for second in indices[2]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--both-ways", action="store_true", help="also the largest rise and fall of each port group, candidate less reference")
    args = parser.parse_args()
    reference, reference_caps = read(args.reference)
    candidate, candidate_caps = read(args.candidate)
    if set(reference) != set(candidate):
        missing = sorted(set(reference) ^ set(candidate))
        sys.exit(f"FAIL lib_arc_compare: {len(missing)} arcs in one model only, first {missing[0]}")
    largest = {}
    by_port = {}
    rises, falls = {}, {}
    for key, table in reference.items():
        other = candidate[key]
        changes = [lookup(other, *point) - lookup(table, *point) for point in grid(table)]
        change = max(abs(value) for value in changes)
        kind = "delay" if key[3].startswith("cell") else "transition" if key[3].endswith("transition") else "constraint"
        if kind not in largest or change > largest[kind][0]:
            largest[kind] = (change, key)
        group = "clock pins" if key[2] == "minimum_period" or key[2].startswith("min_pulse") else re.sub(r"(_.*|\[\d+\])$", "", key[0])
        if group not in by_port or change > by_port[group][0]:
            by_port[group] = (change, key)
        if group not in rises or max(changes) > rises[group][0]:
            rises[group] = (max(changes), key)
        if group not in falls or min(changes) < falls[group][0]:
            falls[group] = (min(changes), key)
    for kind, (change, key) in sorted(largest.items()):
        pin, related, timing_type, table, _ = key
        print(f"{kind}: largest change {change:.2f} ps, {table} of {pin} from {related} ({timing_type})")
    for group, (change, key) in sorted(by_port.items(), key=lambda item: -item[1][0]):
        print(f"  {group}: {change:.2f} ps, {key[3]} of {key[0]} from {key[1]} ({key[2]})")
    if args.both_ways:
        for group in sorted(by_port, key=lambda name: -by_port[name][0]):
            (rise, up), (fall, down) = rises[group], falls[group]
            print(f"  {group}: up {rise:.2f} ps ({up[3]} of {up[0]}, {up[2]}), down {-fall:.2f} ps ({down[3]} of {down[0]}, {down[2]})")
    cap_change = max(abs(reference_caps[pin] - candidate_caps.get(pin, 0.0)) for pin in reference_caps)
    print(f"pin capacitance: largest change {cap_change:.4f} fF over {len(reference_caps)} pins")
    print(f"arcs compared: {len(reference)} tables")


if __name__ == "__main__":
    main()

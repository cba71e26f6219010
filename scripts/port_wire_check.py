#!/usr/bin/env python3
"""Each signal port of a routed DEF on one cell, placed and wired within the reach of its pin."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"FAIL port_wire: {message}")
    sys.exit(1)


def sections(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            fail(f"{path}: no {name} section")
        found[name] = [entry.strip() for entry in match.group(1).split(";") if entry.strip()]
    return int(units.group(1)), found


def wire_length(routing):
    """Length of the routed segments; vias and patches add nothing."""
    total = 0
    for piece in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b", routing):
        points = POINT.findall(piece.split("RECT")[0])
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(here[0] - last[0]) + abs(here[1] - last[1])
            last = here
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from pin to cell and of wire")
    parser.add_argument("--clocks", default="clk,pclk", help="ports that the clock tree serves, reported only")
    args = parser.parse_args()

    dbu, found = sections(args.def_path)
    places = {}
    for entry in found["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    pins = {}
    for entry in found["PINS"]:
        if "+ SPECIAL" in entry:
            continue
        name = re.match(r"-\s+(\S+)", entry).group(1)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not place:
            fail(f"port {name} is not placed")
        pins[name] = (int(place.group(1)), int(place.group(2)))
    if not pins:
        fail("no signal ports")

    clocks = set(args.clocks.split(","))
    reach = args.reach * dbu
    rows = []
    problems = []
    for entry in found["NETS"]:
        head = entry.split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        ports = [pin for kind, pin in connections if kind == "PIN"]
        if not ports:
            continue
        cells = [(kind, pin) for kind, pin in connections if kind != "PIN"]
        length = wire_length(entry.split("+", 1)[1]) if "+ ROUTED" in entry else None
        for port in ports:
            if port not in pins:
                problems.append(f"net of port {port} names no placed pin")
                continue
            if port in clocks:
                continue
            if len(cells) != 1 or len(ports) != 1:
                problems.append(f"port {port} meets {len(cells)} cells and {len(ports)} ports where one cell is planned")
                continue
            instance = cells[0][0]
            if instance not in places:
                problems.append(f"port {port}: cell {instance} is not placed")
                continue
            if length is None:
                problems.append(f"port {port} is not routed")
                continue
            distance = abs(places[instance][0] - pins[port][0]) + abs(places[instance][1] - pins[port][1])
            rows.append((length, distance, port, instance))
    missing = set(pins) - clocks - {row[2] for row in rows} - {p.split()[1] for p in problems if p.startswith("port ")}
    for port in sorted(missing)[:5]:
        problems.append(f"port {port} has no net")

    for length, distance, port, instance in rows:
        if length > reach or distance > reach:
            problems.append(f"port {port}: cell {instance} at {distance / dbu:.2f} um with {length / dbu:.2f} um of wire")
    if rows:
        longest = max(rows)
        farthest = max(rows, key=lambda row: row[1])
        print(f"longest pin-to-cell wire {longest[0] / dbu:.2f} um ({longest[2]} to {longest[3]}), "
              f"farthest cell {farthest[1] / dbu:.2f} um from its pin ({farthest[2]}), over {len(rows)} ports")
    for problem in problems[:10]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} of {len(pins) - len(clocks)} signal ports beyond {args.reach:g} um or not on one cell")
    print(f"PASS port_wire: {len(rows)} signal ports, each on one cell within {args.reach:g} um of its pin")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""List the scan flops whose data pin a macro output reaches through combinational cells."""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
MODULE = re.compile(r"^module\s+(\w+)\b(.*?)^endmodule", re.M | re.S)
OUTPUT = re.compile(r"\boutput\b(?:\s+(?:reg|wire|logic))?(?:\s*\[[^]]*\])?\s*(\w+(?:\s*,\s*\w+)*)")
KEYWORDS = {"input", "output", "inout"}
MACROS = ("fakeram7_64x256", "fakeram7_256x256", "fakeregfile_32x46", "fakeregfile_128x64")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "ASYNC")


def output_pins(paths):
    pins = {}
    for path in paths:
        for name, body in MODULE.findall(Path(path).read_text()):
            pins[name] = {pin.strip() for group in OUTPUT.findall(body) for pin in group.split(",")} - KEYWORDS
    return pins


def nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [net.strip() for net in expression.split(",") if net.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="chain list; the mask list then gives each flop's chain and position from scan_in")
    parser.add_argument("--mask", help="the mask list for the tester, one line a flop: chain, position, instance")
    parser.add_argument("--planted-gate", action="store_true", help="planted fault: the first clock gate's enable reads a macro output")
    args = parser.parse_args()

    outputs = output_pins(args.models)
    text = Path(args.netlist).read_text()
    for macro in MACROS:
        if re.search(rf"^\s*{macro}\s", text, re.M) and macro not in outputs:
            sys.exit(f"macro_cone: no model of {macro}")
    readers = {}
    sources = []
    flops = []
    gates = []
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign") or not pins.strip():
            continue
        name = name[1:] if name.startswith("\\") else name
        if master not in outputs:
            sys.exit(f"macro_cone: no model of {master} ({name})")
        connections = PIN.findall(pins)
        driven = [net for pin, expression in connections if pin in outputs[master] for net in nets(expression)]
        if master in MACROS:
            sources.extend(driven)
        elif master.startswith("SDF"):
            flops.append((name, [net for pin, expression in connections if pin == "D" for net in nets(expression)]))
        elif master.startswith("ICG"):
            gates.append((name, [net for pin, expression in connections if pin == "ENA" for net in nets(expression)]))
        if master.startswith(SEQUENTIAL) or master in MACROS:
            continue
        for pin, expression in connections:
            if pin not in outputs[master]:
                for net in nets(expression):
                    readers.setdefault(net, []).append(driven)

    if args.planted_gate and gates and sources:
        gates[0] = (gates[0][0], [sources[0]])

    # forward from the macro outputs, through combinational cells only
    reached_nets = set(sources)
    queue = deque(sources)
    while queue:
        for driven in readers.get(queue.popleft(), []):
            for net in driven:
                if net not in reached_nets:
                    reached_nets.add(net)
                    queue.append(net)
    reached = [name for name, data in flops if any(net in reached_nets for net in data)]

    # a clock gate whose enable follows read data would make every flop behind it unknown as well,
    # which this list does not follow, so such a gate stops the run
    gated = [name for name, enable in gates if any(net in reached_nets for net in enable)]
    if not gates:
        sys.exit("macro_cone: no clock gate found")
    if gated:
        sys.exit(f"macro_cone: {len(gated)} clock gates have an enable behind a macro output, {gated[0]} first")

    Path(args.out).write_text("".join(name + "\n" for name in sorted(reached)))
    print(f"macro cone: {len(reached)} of {len(flops)} scan flops read a macro output through logic alone, "
          f"no enable of the {len(gates)} clock gates does")

    if args.mask:
        if not args.chains:
            sys.exit("macro_cone: --mask needs --chains")
        place = {}
        length = {}
        for number, line in enumerate(Path(args.chains).read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                sys.exit(f"{args.chains}:{number}: expected 'chain instance', got '{line}'")
            chain = int(fields[0])
            name = fields[1].replace("\\[", "[").replace("\\]", "]")
            length[chain] = length.get(chain, 0) + 1
            place[name] = (chain, length[chain])
        missing = [name for name in reached if name not in place]
        if missing:
            sys.exit(f"macro_cone: {len(missing)} masked flops are on no chain, {missing[0]} first")
        rows = sorted((place[name][0], place[name][1], name) for name in reached)
        Path(args.mask).write_text("".join(f"{chain} {position} {name}\n" for chain, position, name in rows))
        print(f"macro cone: mask list of {len(rows)} flops by chain and position from scan_in in {args.mask}")


if __name__ == "__main__":
    main()

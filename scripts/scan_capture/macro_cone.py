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
MACROS = ("fakeram7_64x256", "fakeregfile_32x46", "fakeregfile_128x64")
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
    args = parser.parse_args()

    outputs = output_pins(args.models)
    for macro in MACROS:
        if macro not in outputs:
            sys.exit(f"macro_cone: no model of {macro}")
    text = Path(args.netlist).read_text()
    readers = {}
    sources = []
    flops = []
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
        if master.startswith(SEQUENTIAL) or master in MACROS:
            continue
        for pin, expression in connections:
            if pin not in outputs[master]:
                for net in nets(expression):
                    readers.setdefault(net, []).append(driven)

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

    Path(args.out).write_text("".join(name + "\n" for name in sorted(reached)))
    print(f"macro cone: {len(reached)} of {len(flops)} scan flops read a macro output through logic alone")


if __name__ == "__main__":
    main()

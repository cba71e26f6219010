#!/usr/bin/env python3
"""Copy a chain list with two flops exchanged: a bad input for the capture bench."""

import argparse
import re
import sys
from pathlib import Path


def register(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\[", "[").replace("\\]", "]"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("first", help="register, as the synthesis names it, or instance")
    parser.add_argument("second")
    parser.add_argument("--names", help="write the two registers, as the capture bench names them, to this file")
    args = parser.parse_args()

    lines = Path(args.source).read_text().splitlines()
    rows = {}
    stages = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) != 2:
            continue
        chain = int(fields[0])
        stages[chain] = stages.get(chain, 0) + 1
        rows[register(fields[1])] = (number, chain, stages[chain])
    names = [register(name) for name in (args.first, args.second)]
    for name in names:
        if name not in rows:
            sys.exit(f"swap_chain: {name} is on no chain of {args.source}")
    first, second = rows[names[0]], rows[names[1]]
    first_line, second_line = lines[first[0]].split(), lines[second[0]].split()
    lines[first[0]] = f"{first_line[0]} {second_line[1]}"
    lines[second[0]] = f"{second_line[0]} {first_line[1]}"
    Path(args.target).write_text("\n".join(lines) + "\n")

    if args.names:
        Path(args.names).write_text("\n".join(names) + "\n")
    print(f"swap_chain: {names[0]} (chain {first[1]} stage {first[2]}) and "
          f"{names[1]} (chain {second[1]} stage {second[2]}) exchanged")


if __name__ == "__main__":
    main()

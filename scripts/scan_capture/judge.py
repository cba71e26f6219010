#!/usr/bin/env python3
"""Judge a scan capture run: the netlist's unloaded values against the rtl's next state."""

import argparse
import json
import sys
from pathlib import Path

SHOWN = 8


def read_rows(path, fields):
    rows = {}
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != fields:
            continue
        rows[tuple(parts[:-1])] = parts[-1]
    return rows


def bit_of(text, index):
    # %b prints the highest bit first
    return text[len(text) - 1 - index]


def decode(plan, strobes, pattern):
    # a stage n - j of a chain of n comes out before edge j, through j inversions and its own QN
    captured = []
    for flop in plan["flops"]:
        edge = flop["length"] - flop["stage"]
        row = strobes.get((str(pattern), str(edge)))
        if row is None:
            captured.append("?")
            continue
        value = bit_of(row, flop["chain"])
        if value not in "01":
            captured.append(value)
            continue
        stored = int(value) ^ 1 ^ (edge % 2)
        captured.append(str(stored ^ flop["inverted"]))
    return captured


def describe(items):
    shown = ", ".join(items[:SHOWN])
    return shown + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="the bench folder")
    parser.add_argument("--gate-status", type=int, required=True)
    parser.add_argument("--rtl-status", type=int, required=True)
    parser.add_argument("--watch", help="a file of registers that are named first where they fail")
    args = parser.parse_args()

    out = Path(args.out)
    plan = json.loads((out / "plan.json").read_text())
    for position, flop in enumerate(plan["flops"]):
        flop["position"] = position
    flops = plan["flops"]
    watched = set(Path(args.watch).read_text().split()) if args.watch else set()
    if watched:
        flops = sorted(flops, key=lambda flop: flop["source"] not in watched)
    strobes = read_rows(out / "gate/unload.txt", 3)
    loaded = read_rows(out / "gate/loaded.txt", 2)
    nexts = read_rows(out / "rtl/next.txt", 3)
    gate_log = out / "gate/run.log"
    rtl_log = out / "rtl/run.log"
    gate_text = gate_log.read_text() if gate_log.exists() else ""
    rtl_text = rtl_log.read_text() if rtl_log.exists() else ""

    # run-wide faults fail every pattern
    faults = []
    if args.gate_status != 0:
        faults.append(f"the gate run ended with status {args.gate_status}")
    if args.rtl_status != 0:
        faults.append(f"the rtl run ended with status {args.rtl_status}")
    for name, rows in (("gate/unload.txt", strobes), ("gate/loaded.txt", loaded), ("rtl/next.txt", nexts)):
        if rows is None:
            faults.append(f"{name} is missing")
    protocol = [line for line in gate_text.splitlines() if line.startswith("FAIL protocol")]
    if protocol:
        faults.append(f"{len(protocol)} protocol violations, the first: {protocol[0][len('FAIL protocol '):]}")
    widths = [line for line in rtl_text.splitlines() if line.startswith("FAIL rtl")]
    if widths:
        faults.append(widths[0][len("FAIL "):])
    if "gate run:" not in gate_text:
        faults.append("the gate run did not finish")
    if "rtl run:" not in rtl_text:
        faults.append("the rtl run did not finish")
    for fault in faults:
        print(f"FAIL run: {fault}")

    passed = 0
    failed = 0
    macro_cone = set()
    cone_file = out / "macro_cone.txt"
    if cone_file.exists():
        macro_cone = set(cone_file.read_text().split())
    for pattern in plan["patterns"]:
        index = pattern["index"]
        title = f"{pattern['kind']} pattern {index} (seed {pattern['seed']})"
        problems = []
        if faults:
            problems.append("the run failed")
        else:
            # the loaded state, peeked once for the chain map and the shift
            peek = loaded.get((str(index),))
            wrong_load = []
            if peek is None or len(peek) != len(flops):
                problems.append("no peek of the loaded state")
            else:
                for flop in flops:
                    expected = "0" if pattern["loaded"][flop["position"]] else "1"
                    if bit_of(peek, flop["position"]) != expected:
                        wrong_load.append(flop["source"])
            if wrong_load:
                problems.append(f"{len(wrong_load)} flops loaded other than the chain map says: {describe(wrong_load)}")

            # captured against the rtl's next state
            start = nexts.get((str(index), "start"))
            other = nexts.get((str(index), "other"))
            if start is None or other is None:
                problems.append("no rtl next state")
            else:
                captured = decode(plan, strobes, index)
                unknown = []
                differ = []
                unsteady = []
                for flop in flops:
                    value = captured[flop["position"]]
                    expected = bit_of(start, flop["state_bit"])
                    if value not in "01" or expected not in "01":
                        unknown.append(f"{flop['source']} (netlist {value}, rtl {expected})")
                    elif value != expected:
                        differ.append(f"{flop['source']} (netlist {value}, rtl {expected})")
                    if bit_of(other, flop["state_bit"]) != expected:
                        unsteady.append(flop["source"])
                if unknown:
                    problems.append(f"{len(unknown)} flops unknown: {describe(unknown)}")
                if differ:
                    problems.append(f"{len(differ)} of {len(flops)} flops differ: {describe(differ)}")
                if unsteady:
                    problems.append(f"{len(unsteady)} flops change with the registers that have no flop: "
                                    f"{describe(unsteady)}")
        if problems:
            print(f"FAIL {title}: " + "; ".join(problems))
            failed += 1
        else:
            reached = sum(1 for flop in flops if flop["instance"] in macro_cone)
            note = f", {reached} behind a macro output" if macro_cone else ""
            print(f"PASS {title}: {len(flops)} flops compared{note}")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or faults else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""The swap's guard bands against sign-off: each endpoint's slack in the flow's timer and at sign-off.

Sign-off may read an endpoint lower than the flow by at most the difference between the flow's guard and
the sign-off guard; otherwise a swap that stops at the flow's guard could end below the sign-off guard."""
import argparse
import sys


def fail(message):
    print(f"FAIL vt_guard_check: {message}")
    sys.exit(1)


def read_flow(path):
    slack = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            delay, pin, value = line.rstrip("\n").split("\t")
            pin = pin.replace("\\", "")
            slack[delay][pin] = min(float(value), slack[delay].get(pin, float("inf")))
    return slack


def read_signoff(path):
    slack = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] not in ("setup", "hold"):
                continue
            pin = fields[5].replace("\\", "")
            value = float(fields[4]) * 1000
            slack[fields[1]][pin] = min(value, slack[fields[1]].get(pin, float("inf")))
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the flow's slack by endpoint")
    parser.add_argument("--signoff", required=True, help="sign-off's timing table of the same mode and corner")
    parser.add_argument("--delay", choices=("max", "min"), required=True)
    parser.add_argument("--within", type=float, required=True, help="endpoints up to this flow slack, in ps")
    parser.add_argument("--allowed", type=float, required=True, help="how much lower sign-off may read, in ps")
    args = parser.parse_args()
    try:
        flow = read_flow(args.flow)[args.delay]
        signoff = read_signoff(args.signoff)[args.delay]
    except (OSError, ValueError) as error:
        fail(error)
    # output ports are judged by sign-off against the port budgets, not the constraints' output delays
    near = {pin: value for pin, value in flow.items() if value <= args.within and "/" in pin}
    if len(near) < 10:
        fail(f"{len(near)} endpoints within {args.within} ps in {args.flow}")
    missing = [pin for pin in near if pin not in signoff]
    if len(missing) > len(near) // 100:
        fail(f"{len(missing)} of {len(near)} endpoints have no sign-off slack, first {missing[:3]}")
    spread = sorted((signoff[pin] - value, pin, value, signoff[pin]) for pin, value in near.items() if pin in signoff)
    low, pin, mine, theirs = spread[0]
    print(f"{args.delay}: {len(spread)} endpoints within {args.within} ps, sign-off minus flow from {low:.2f} to {spread[-1][0]:.2f} ps; "
          f"lowest at {pin}, flow {mine:.2f}, sign-off {theirs:.2f}")
    if low < -args.allowed:
        fail(f"sign-off reads {-low:.2f} ps below the flow, more than the {args.allowed} ps that the guard allows")
    print(f"PASS vt_guard_check: sign-off reads no endpoint more than {args.allowed} ps below the flow")


if __name__ == "__main__":
    main()

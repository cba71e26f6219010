#!/usr/bin/env python3
"""A metal-only stepping's DEF against its base: the same cells in the same places, fill included, the same
supply wiring, clock nets, and no more than the given signal nets routed again, all of them from the
edit list's nets where a list is given."""
import re
import sys


def sections(path):
    text = open(path).read()
    parts = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        start, end = text.find(f"\n{name} "), text.find(f"\nEND {name}")
        if start < 0 or end < 0:
            sys.exit(f"FAIL stepping_compare: no {name} section in {path}")
        parts[name] = [re.sub(r"\s+", " ", item.strip()) for item in text[start:end].split(";")[1:] if item.strip()]
    nets = {item.split()[1]: item for item in parts["NETS"]}
    return sorted(parts["COMPONENTS"]), parts["SPECIALNETS"], nets


def main():
    base_path, stepping_path, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    base, stepping = sections(base_path), sections(stepping_path)
    failed = 0
    moved = len(set(base[0]) ^ set(stepping[0]))
    if moved:
        print(f"FAIL cells: {moved} component lines differ, so a base layer changes")
        failed += 1
    else:
        print(f"PASS cells: {len(base[0])} components, fill included, in the same places")
    if base[1] != stepping[1]:
        print("FAIL supply: the special nets differ")
        failed += 1
    else:
        print(f"PASS supply: {len(base[1])} special nets unchanged")
    changed = sorted(name for name in set(base[2]) | set(stepping[2]) if base[2].get(name) != stepping[2].get(name))
    clocks = [name for name in changed if "+ USE CLOCK" in (base[2].get(name) or "") + (stepping[2].get(name) or "")]
    if clocks:
        print(f"FAIL clock: {len(clocks)} clock nets differ: {', '.join(clocks[:8])}")
        failed += 1
    else:
        print(f"PASS clock: {sum('+ USE CLOCK' in item for item in base[2].values())} clock nets unchanged")
    if len(sys.argv) > 4:
        listed = set(open(sys.argv[4]).read().split())
        outside = [name for name in changed if name not in listed]
        if outside:
            print(f"FAIL listed: {len(outside)} nets routed again outside the edit list's {len(listed)}: {', '.join(outside[:8])}")
            failed += 1
        else:
            print(f"PASS listed: every net routed again is one of the edit list's {len(listed)}")
    if len(changed) > limit:
        print(f"FAIL nets: {len(changed)} nets routed again, limit {limit}: {', '.join(changed[:8])}")
        failed += 1
    else:
        print(f"PASS nets: {len(changed)} nets routed again ({', '.join(changed)}), limit {limit}")
    checks = 5 if len(sys.argv) > 4 else 4
    print(f"{checks - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

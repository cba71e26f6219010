#!/usr/bin/env python3
"""Threshold swap list of a leakage-recovery release, checked against its start layout and, when given, the
swapped layout: lvt to rvt of the same cell and drive only, never in a kept class, and nothing else changed."""
import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict, deque

from check_floorplan import LEF_FILES, Lef, ReadError, read_def, read_lef

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")
REGISTER_PORTS = re.compile(r"^(vtx_|tri_|ret_|ps_|apb_|scan_in|scan_out)")
CLOCK_PORTS = ("clk", "pclk")
SYNCHRONIZERS = re.compile(r"^\s*(tsu_sync|tsu_reset_sync)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M)


def fail(message):
    print(f"FAIL vt_swap_check: {message}")
    sys.exit(1)


def read_list(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}:{number}: {len(fields)} fields where instance, two masters and a batch are expected")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], fields[2])
    if not rows:
        fail(f"{path} lists no swap")
    return rows


class Netlist:
    """Pins of the start layout by net and by instance, with each pin's direction from the LEF."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.pins_of = defaultdict(list)
        self.net_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.pins_of[instance].append((pin, net))
                self.net_of[(instance, pin)] = net
        self.nets = design.nets

    def master(self, instance):
        return self.design.components[instance]["master"]

    def direction(self, instance, pin):
        master = self.lef.masters.get(self.master(instance))
        if master is None or pin not in master["pins"]:
            fail(f"no LEF pin {pin} on {instance} ({self.master(instance)})")
        return master["pins"][pin]["direction"]

    def sequential(self, instance):
        master = self.master(instance)
        return bool(SEQUENTIAL.match(master)) or self.lef.masters[master]["class"].startswith("BLOCK")

    def outputs(self, instance):
        return [net for pin, net in self.pins_of[instance] if self.direction(instance, pin) == "OUTPUT"]

    def inputs(self, instance):
        return [net for pin, net in self.pins_of[instance] if self.direction(instance, pin) == "INPUT"]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if instance != "PIN" and self.direction(instance, pin) == "INPUT"]

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if instance != "PIN" and self.direction(instance, pin) == "OUTPUT"]


def clock_tree(netlist):
    """Cells reached from the clock ports through buffers, inverters and clock gates."""
    cells = set()
    queue = deque(netlist.design.pins[port]["net"] for port in CLOCK_PORTS)
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for instance, pin in netlist.loads(net):
            master = netlist.master(instance)
            if master.startswith("ICG") and pin != "CLK":
                continue
            if netlist.sequential(instance) and not master.startswith("ICG"):
                continue
            cells.add(instance)
            for out in netlist.outputs(instance):
                if out not in seen:
                    seen.add(out)
                    queue.append(out)
    return cells


def port_boundary(netlist):
    """Logic between each port and its first or last register, with those registers for functional ports."""
    cells = set()
    for port, pin in netlist.design.pins.items():
        if port in CLOCK_PORTS or pin["net"] is None:
            continue
        functional = bool(REGISTER_PORTS.match(port))
        queue = deque([pin["net"]])
        seen = set(queue)
        while queue:
            net = queue.popleft()
            if pin["direction"] == "INPUT":
                reached = [instance for instance, _ in netlist.loads(net)]
            else:
                reached = [instance for instance, _ in netlist.drivers(net)]
            for instance in reached:
                if netlist.sequential(instance):
                    if functional and not netlist.lef.masters[netlist.master(instance)]["class"].startswith("BLOCK"):
                        cells.add(instance)
                    continue
                cells.add(instance)
                for follow in (netlist.outputs(instance) if pin["direction"] == "INPUT" else netlist.inputs(instance)):
                    if follow not in seen:
                        seen.add(follow)
                        queue.append(follow)
    return cells


def synchronizers(netlist, rtl_dir):
    """Every cell of a synchronizer's instance, the logic from a first stage to the next stage, and the logic
    into a reset synchronizer's merge cell."""
    names = set()
    for path in glob.glob(os.path.join(rtl_dir, "*.sv")):
        with open(path) as handle:
            names.update(match.group(2) for match in SYNCHRONIZERS.finditer(handle.read()))
    if not names:
        fail(f"no synchronizer instance in {rtl_dir}")
    cells = set()
    for instance in netlist.design.components:
        if any(part in names for part in instance.split(".")[:-1]):
            cells.add(instance)
    for instance in sorted(cells):
        last = instance.split(".")[-1]
        if last.startswith("meta") and netlist.sequential(instance):
            queue = deque(netlist.outputs(instance))
            follow = "forward"
        elif last == "u_merge":
            queue = deque(netlist.inputs(instance))
            follow = "back"
        else:
            continue
        seen = set(queue)
        while queue:
            net = queue.popleft()
            reached = netlist.loads(net) if follow == "forward" else netlist.drivers(net)
            for other, _ in reached:
                if netlist.sequential(other):
                    continue
                cells.add(other)
                for next_net in (netlist.outputs(other) if follow == "forward" else netlist.inputs(other)):
                    if next_net not in seen:
                        seen.add(next_net)
                        queue.append(next_net)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--rtl-dir", required=True)
    args = parser.parse_args()
    try:
        lef = Lef()
        for name in LEF_FILES:
            read_lef(os.path.join(args.lef_dir, name), lef)
        start = read_def(args.start_def)
        final = read_def(args.final_def) if args.final_def else None
    except (OSError, ReadError, ValueError, IndexError) as error:
        fail(error)
    try:
        rows = read_list(args.list)
    except OSError as error:
        fail(error)
    netlist = Netlist(start, lef)

    kept = {}
    for instance, component in start.components.items():
        if PHYSICAL.match(component["master"]):
            kept[instance] = "tie, tap, fill or decap"
        elif instance.startswith("spare_"):
            kept[instance] = "spare"
        elif lef.masters[component["master"]]["class"].startswith("BLOCK"):
            kept[instance] = "macro"
    for name, cells in (("synchronizer", synchronizers(netlist, args.rtl_dir)), ("clock tree", clock_tree(netlist)),
                        ("port boundary", port_boundary(netlist))):
        if not cells:
            fail(f"no {name} cell found")
        for instance in cells:
            kept.setdefault(instance, name)

    problems = []
    classes = Counter()
    for instance, (old, new) in rows.items():
        if instance not in start.components:
            problems.append(f"{instance} is not in the start layout")
            continue
        if start.components[instance]["master"] != old:
            problems.append(f"{instance} is a {start.components[instance]['master']}, not the listed {old}")
        if instance in kept:
            problems.append(f"{instance} ({old}) is in a kept class: {kept[instance]}")
        match_old, match_new = FLAVOUR.match(old), FLAVOUR.match(new)
        if not match_old or not match_new or match_old.group(2) != "L" or match_new.group(2) != "R" \
                or match_old.group(1) != match_new.group(1):
            problems.append(f"{instance}: {old} to {new} is not lvt to rvt of one cell and drive")
            continue
        if new not in lef.masters:
            problems.append(f"{instance}: no LEF macro {new}")
            continue
        a, b = lef.masters[old], lef.masters[new]
        if a["size"] != b["size"] or {p: v["shapes"] for p, v in a["pins"].items()} != {p: v["shapes"] for p, v in b["pins"].items()}:
            problems.append(f"{instance}: {new} differs from {old} in size or pin shapes")
        classes["sequential" if netlist.sequential(instance) else "combinational"] += 1

    if final is not None:
        if set(final.components) != set(start.components):
            problems.append(f"the swapped layout has {len(set(final.components) ^ set(start.components))} cells added or removed")
        for instance, component in final.components.items():
            before = start.components.get(instance)
            if before is None:
                continue
            expected = rows[instance][1] if instance in rows else before["master"]
            if component["master"] != expected:
                problems.append(f"{instance} is a {component['master']} in the swapped layout, where {expected} is expected")
            if (component["location"], component["orient"], component["status"]) != (before["location"], before["orient"], before["status"]):
                problems.append(f"{instance} moved or changed its placement status")
        if final.nets != start.nets:
            changed = [net for net in set(final.nets) | set(start.nets) if final.nets.get(net) != start.nets.get(net)]
            problems.append(f"{len(changed)} nets changed connections, first {sorted(changed)[:3]}")

    for problem in problems[:20]:
        print(f"  {problem}")
    kinds = Counter(kept.values())
    print("kept: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print(f"swapped: {len(rows)} cells, {classes['sequential']} registers and {classes['combinational']} logic cells")
    if problems:
        fail(f"{len(problems)} problems in {args.list}")
    print(f"PASS vt_swap_check: {len(rows)} swaps, lvt to rvt of one cell and drive, none in a kept class"
          + (", the swapped layout changes only those masters" if final is not None else ""))


if __name__ == "__main__":
    main()

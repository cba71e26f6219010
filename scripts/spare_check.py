#!/usr/bin/env python3
"""Spare cells and revision ties of a routed DEF against the plan's figures.

With an edit list, the DEF is a stepping: the spares that the list uses must sit on its nets, every other
spare stays as the base holds it, and the reach is what the unused spares leave."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

from check_floorplan import LEF_FILES, Lef, ReadError, read_def, read_lef

EDIT = re.compile(r"\{(\S+) (\S+) (net|pin|new|loads) (\{[^}]*\}|\S+)\}")
GRID_SPARE = re.compile(r"^spare_(\d+)_(\d+)_\w+$")
REVISION_SPARE = re.compile(r"^spare_revision_(\d)_(hi|lo)$")
REVISION_TIE = re.compile(r"^u_config\.g_revision\[(\d)\]\.u_tie\.g_(low|high)\.u_cell$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def kind_of(master):
    return master.split("_ASAP7_75t_")[0]


def centre(design, lef, name):
    component = design.components[name]
    width, height = lef.masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x / design.dbu + width / 2, y / design.dbu + height / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--place-def", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--counts", required=True, help="KIND=COUNT,... of the grid spares")
    parser.add_argument("--reach", type=float, required=True, help="um, every kind")
    parser.add_argument("--tie-fanout", type=int, required=True)
    parser.add_argument("--revision", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--revision-reach", type=float, required=True, help="um from each tie to the bit's loads")
    parser.add_argument("--edits", help="a stepping's edit list")
    parser.add_argument("--base-def", help="the stepping's base, for the nets that the edit list names by pin")
    args = parser.parse_args()
    if bool(args.edits) != bool(args.base_def):
        sys.exit("FAIL spare_check: --edits and --base-def go together")
    try:
        lef = Lef()
        for name in LEF_FILES:
            read_lef(os.path.join(args.lef_dir, name), lef)
        design = read_def(args.def_path)
        floorplan = read_def(args.floorplan_def)
        placed = read_def(args.place_def)
        expected = {kind: int(count) for kind, count in (item.split("=") for item in args.counts.split(","))}
    except (OSError, ReadError, ValueError, IndexError) as error:
        sys.exit(f"FAIL spare_check: {error}")

    # the stepping's pins and the nets they must sit on
    wanted = {}
    if args.edits:
        try:
            base = read_def(args.base_def)
            text = open(args.edits).read()
        except (OSError, ReadError) as error:
            sys.exit(f"FAIL spare_check: {error}")
        block = re.search(r"set meco_edits \{(.*?)\n\}", text, re.S)
        if block is None:
            sys.exit(f"FAIL spare_check: no edit list in {args.edits}")
        base_net = {connection: net for net, connections in base.nets.items() for connection in connections}
        for line in block.group(1).splitlines():
            line = line.strip()
            if not line:
                continue
            found = EDIT.fullmatch(line)
            if found is None:
                sys.exit(f"FAIL spare_check: unparsed edit {line}")
            inst, pin, kind, reference = (part.strip("{}") for part in found.groups())
            if kind in ("net", "new"):
                wanted[(inst, pin)] = reference
            elif kind == "pin":
                wanted[(inst, pin)] = base_net.get(tuple(reference.split()))
            else:
                source = base_net.get((inst, pin))
                for connection in base.nets.get(source, []):
                    if connection != (inst, pin):
                        wanted[connection] = reference
        if not wanted:
            sys.exit("FAIL spare_check: the edit list is empty")
    used = {inst for inst, pin in wanted if GRID_SPARE.match(inst) or REVISION_SPARE.match(inst)}

    results = []

    def report(check, problems, figure):
        verdict = "FAIL" if problems else "PASS"
        results.append(verdict)
        print(f"{verdict} {check}: {figure}")
        for problem in problems[:12]:
            print(f"  {problem}")
        if len(problems) > 12:
            print(f"  and {len(problems) - 12} more")

    components = design.components
    for name, component in components.items():
        if component["master"] not in lef.masters:
            sys.exit(f"FAIL spare_check: {name} is a {component['master']}, which no LEF holds")
    grid = sorted(name for name in components if GRID_SPARE.match(name))
    revision_spares = sorted(name for name in components if REVISION_SPARE.match(name))
    revision_ties = sorted(name for name in components if REVISION_TIE.match(name))
    spares = grid + revision_spares

    # pins of each net, and the net of each pin
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        pins = lef.masters[components[inst]["master"]]["pins"]
        return pins[pin]["direction"] if pin in pins else None

    def drivers(net):
        return [c for c in design.nets[net] if direction(*c) == "OUTPUT"]

    def loads(net):
        return [c for c in design.nets[net] if direction(*c) != "OUTPUT"]

    # the port at the root of a clock net, through the tree's buffers and no clock gate
    def clock_root(net):
        for _ in range(64):
            if ("PIN", "clk") in design.nets[net] or ("PIN", "pclk") in design.nets[net]:
                return "clk" if ("PIN", "clk") in design.nets[net] else "pclk"
            driving = drivers(net)
            if len(driving) != 1 or not components[driving[0][0]]["master"].startswith(("BUF", "CKINV")):
                return None
            net = net_of.get((driving[0][0], "A"))
            if net is None:
                return None
        return None

    # counts by kind, all in lvt
    counts = Counter(kind_of(components[name]["master"]) for name in grid)
    problems = [f"{kind}: {counts.get(kind, 0)} where the plan has {count}" for kind, count in sorted(expected.items())
                if counts.get(kind, 0) != count]
    problems += [f"{kind}: {count} not in the plan" for kind, count in sorted(counts.items()) if kind not in expected]
    problems += [f"{name} is not lvt" for name in spares if not components[name]["master"].endswith("_ASAP7_75t_L")]
    report("counts", problems, f"{len(grid)} grid spares ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))}), "
           f"{len(revision_spares)} revision spares")

    # reach of every kind from every standard cell
    cells = [name for name, component in components.items()
             if name not in spares and lef.masters[component["master"]]["class"].startswith("CORE")
             and not component["master"].startswith(PHYSICAL)]
    if not cells:
        sys.exit("FAIL spare_check: no standard cells in the DEF")
    cell_xy = numpy.array([centre(design, lef, name) for name in cells])
    problems = []
    worst = {}
    for kind in sorted(expected):
        members = [name for name in grid if kind_of(components[name]["master"]) == kind and name not in used]
        if not members:
            problems.append(f"{kind}: no spare of this kind")
            continue
        spare_xy = numpy.array([centre(design, lef, name) for name in members])
        nearest = numpy.full(len(cells), numpy.inf)
        for start in range(0, len(cells), 4096):
            block = cell_xy[start:start + 4096]
            distance = numpy.abs(block[:, None, :] - spare_xy[None, :, :]).sum(axis=2).min(axis=1)
            nearest[start:start + 4096] = distance
        far = int(nearest.argmax())
        worst[kind] = float(nearest[far])
        # a kind that the stepping used may leave a longer reach, which is reported
        used_kinds = {kind_of(components[name]["master"]) for name in used}
        if worst[kind] > args.reach and kind not in used_kinds:
            problems.append(f"{kind}: {worst[kind]:.1f} um from {cells[far]}")
    report("reach", problems, ("reach left by the unused spares: " if used else "") + f"largest distance to the nearest spare of each kind {max(worst.values(), default=0):.1f} um "
           f"over {len(cells)} cells (plan {args.reach:g} um): " + ", ".join(f"{k} {v:.1f}" for k, v in sorted(worst.items())))

    # the stepping's pins on the edit list's nets
    if wanted:
        problems = [f"{inst}/{pin} is on {net_of.get((inst, pin))}, the edit list has {net}"
                    for (inst, pin), net in sorted(wanted.items()) if net_of.get((inst, pin)) != net]
        report("used", problems, f"{len(used)} spares used ({', '.join(sorted(used))}), {len(wanted)} pins on the edit list's nets")

    # inputs tied, clocks on clk, outputs open, no function net driven by a spare
    problems = []
    tie_nets = {}
    for name in spares:
        if name in used:
            continue
        master = components[name]["master"]
        for pin, attributes in lef.masters[master]["pins"].items():
            if attributes["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if attributes["direction"] == "INPUT":
                if net is None:
                    problems.append(f"{name}/{pin} is open")
                    continue
                driving = drivers(net)
                tie = len(driving) == 1 and driving[0][0] in spares and kind_of(components[driving[0][0]]["master"]).startswith("TIE")
                if kind_of(master).startswith("SDFH") and pin == "CLK":
                    if clock_root(net) != "clk":
                        problems.append(f"{name}/CLK is on {net}, which is not clk through the tree's buffers")
                elif not tie:
                    problems.append(f"{name}/{pin} is on {net}, which no spare tie drives")
            elif attributes["direction"] == "OUTPUT" and net is not None:
                if kind_of(master).startswith("TIE") and name in grid:
                    tie_nets[net] = name
                    foreign = [c for c in loads(net) if c[0] not in grid or GRID_SPARE.match(c[0]).groups() != GRID_SPARE.match(name).groups()]
                    if foreign:
                        problems.append(f"{name} drives {foreign[0][0]}/{foreign[0][1]} outside its cluster")
                elif loads(net):
                    problems.append(f"{name}/{pin} drives {loads(net)[0][0]}/{loads(net)[0][1]}")
    report("connections", problems, f"{len(spares) - len(used)} unused spares, inputs on {len(tie_nets)} cluster ties, other outputs open")

    # tie nets: fanout and extent within the cluster
    problems = []
    fanouts = []
    for net, tie in sorted(tie_nets.items()):
        members = [c[0] for c in loads(net)]
        fanouts.append(len(members))
        if len(members) > args.tie_fanout:
            problems.append(f"{net}: {len(members)} inputs")
        prefix = GRID_SPARE.match(tie).groups()
        cluster = [name for name in grid if GRID_SPARE.match(name).groups() == prefix]
        points = [centre(design, lef, name) for name in cluster]
        span = (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
        for member in members:
            x, y = centre(design, lef, member)
            tx, ty = centre(design, lef, tie)
            if abs(x - tx) + abs(y - ty) > span:
                problems.append(f"{net}: {member} lies outside the cluster")
    report("ties", problems, f"{len(tie_nets)} tie nets, at most {max(fanouts, default=0)} inputs (limit {args.tie_fanout})")

    # every spare fixed where its step put it
    problems = []
    for name in spares + revision_ties:
        component = components[name]
        start = (floorplan if name in grid else placed).components.get(name)
        if component["status"] != "FIXED":
            problems.append(f"{name} is {component['status']}")
        if start is None:
            problems.append(f"{name} is not in the DEF of its step")
        elif (start["location"], start["orient"]) != (component["location"], component["orient"]) or start["master"] != component["master"]:
            problems.append(f"{name} is at {component['location']} {component['orient']}, its step put it at {start['location']} {start['orient']}")
    for name in floorplan.components:
        if GRID_SPARE.match(name) and name not in components:
            problems.append(f"{name} of the floorplan is gone")
    report("places", problems, f"{len(spares) + len(revision_ties)} spares and revision ties fixed, each where its step placed it")

    # revision ties: value, the spare tie of the other value beside each, and both near the bit's loads
    problems = []
    bits = {int(REVISION_TIE.match(name).group(1)): name for name in revision_ties}
    if sorted(bits) != list(range(8)):
        problems.append(f"revision ties for bits {sorted(bits)}, where eight are expected")
    value = 0
    for bit, name in sorted(bits.items()):
        master = kind_of(components[name]["master"])
        high = master == "TIEHIx1"
        other = f"spare_revision_{bit}_{'lo' if high else 'hi'}"
        if other not in components or kind_of(components[other]["master"]) != ("TIELOx1" if high else "TIEHIx1"):
            problems.append(f"bit {bit} has no spare tie of the other value")
            continue
        # the bit reads the tie that drives its loads, the spare one after a stepping
        driving = []
        for tie in (name, other):
            net = net_of.get((tie, "H" if kind_of(components[tie]["master"]) == "TIEHIx1" else "L"))
            if net is not None and loads(net) and len(drivers(net)) == 1:
                driving.append((tie, net))
        if len(driving) != 1:
            problems.append(f"bit {bit}: {len(driving)} of its ties drive loads, where one must")
            continue
        tie, net = driving[0]
        high = kind_of(components[tie]["master"]) == "TIEHIx1"
        value |= high << bit
        if high != bool(args.revision >> bit & 1):
            problems.append(f"bit {bit} reads {tie}, a {kind_of(components[tie]['master'])}; the revision asks {args.revision >> bit & 1}")
        for near in (name, other):
            tx, ty = centre(design, lef, near)
            for inst, pin in loads(net):
                x, y = centre(design, lef, inst)
                if abs(x - tx) + abs(y - ty) > args.revision_reach:
                    problems.append(f"bit {bit}: {near} is {abs(x - tx) + abs(y - ty):.1f} um from {inst}/{pin}")
    report("revision", problems, f"revision ties read 0x{value:02X} (0x{args.revision:02X} expected), each beside a spare "
           f"tie of the other value within {args.revision_reach:g} um of its loads")

    print(f"{results.count('PASS')} passed, {results.count('FAIL')} failed")
    sys.exit(1 if "FAIL" in results else 0)


if __name__ == "__main__":
    main()

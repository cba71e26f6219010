#!/usr/bin/env python3
"""Functional patch for a routed database: the fan-in cones of the registers whose logic changed.

The patch names the registers whose next state it changes. Their fan-in cones in the new synthesized
netlist, down to registers, ports and macros, are written as a Tcl edit list for the layout: cells,
nets, their connections, and the register inputs to move onto them. Synthesis maps the whole design
afresh, so gate and net names do not match, but register names do. The layout netlist of the start
database gives the estimate of the gates that the patch leaves without loads.
"""

import argparse
import glob
import gzip
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def read_lef_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def split_net_list(text):
    text = text.strip()
    if text.startswith("{"):
        items = [item.strip() for item in text[1:-1].split(",")]
        return [item for item in items if item]
    return [text] if text else []


def bus_width(directions, master, pin):
    return sum(1 for name in directions.get(master, {}) if name.startswith(pin + "["))


def read_netlist(path, directions):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for match in DECLARATION.finditer(body):
        kind, msb, lsb, names = match.group(1), match.group(3), match.group(4), match.group(5)
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                ports[name] = kind
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = kind
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins_text = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        if master not in directions:
            sys.exit(f"FAIL no lef pin directions for {master} ({name})")
        pins = {}
        for pin_match in PIN.finditer(pins_text):
            pin, nets = pin_match.group(1), split_net_list(pin_match.group(2))
            if len(nets) == 1 and pin in directions[master]:
                pins[pin] = nets[0].strip()
                continue
            width = bus_width(directions, master, pin)
            if width != len(nets):
                sys.exit(f"FAIL {name}.{pin}: {len(nets)} nets for a bus of {width}")
            for index, net in enumerate(nets):
                pins[f"{pin}[{width - 1 - index}]"] = net.strip()
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.ports, self.instances = read_netlist(path, directions)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, kind in self.ports.items():
            if kind == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"FAIL {master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"FAIL net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def inputs(self, name):
        master, pins = self.instances[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if self.directions[master][pin] != "OUTPUT"]

    def endpoints(self):
        ends = {}
        for name in self.instances:
            if self.is_sequential(name):
                for pin, net in self.inputs(name):
                    ends[(name, pin)] = net
        for name, kind in self.ports.items():
            if kind == "output":
                ends[("port", name)] = name
        return ends


GENERATED = re.compile(r"^\\?_\d+_$")


def is_leaf(netlist, layout, name):
    """Registers, macros and named cells that the start layout holds under the same name."""
    if netlist.is_sequential(name):
        return True
    return not GENERATED.match(name) and name in layout.instances


def cone(netlist, layout, nets):
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port" or is_leaf(netlist, layout, source[0]):
            continue
        cells.add(source[0])
        stack.extend(input_net for _, input_net in netlist.inputs(source[0]))
    return cells


def sweep(netlist, ends):
    """Cells of the start layout left without loads once the changed endpoints leave their nets."""
    loads = {net: set(items) for net, items in netlist.loads.items()}
    work = []
    for (name, pin), _ in ends.items():
        net = netlist.instances[name][1][pin] if name != "port" else pin
        loads[net].discard((name, pin) if name != "port" else ("port", pin))
        work.append(net)
    removed = set()
    while work:
        net = work.pop()
        if loads.get(net):
            continue
        source = netlist.driver.get(net)
        if source is None or source[0] == "port" or source[0] in removed or netlist.is_sequential(source[0]):
            continue
        name = source[0]
        master, pins = netlist.instances[name]
        outputs = [n for p, n in pins.items() if netlist.directions[master][p] == "OUTPUT"]
        if any(loads.get(n) for n in outputs):
            continue
        removed.add(name)
        for pin, input_net in netlist.inputs(name):
            loads[input_net].discard((name, pin))
            work.append(input_net)
    return removed


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the start layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched rtl")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="file of patterns of the registers whose logic the patch changes")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--removed", required=True, help="the start layout's cells that the patch leaves without loads")
    args = parser.parse_args()

    lef_files = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    directions = read_lef_pins(lef_files)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)

    patterns = [re.compile(line.split("#")[0].strip()) for line in open(args.registers) if line.split("#")[0].strip()]
    new_ends = new.endpoints()
    changed = sorted(end for end in new_ends if end[0] != "port" and end[1] == "D"
                     and any(pattern.search(end[0].lstrip(chr(92))) for pattern in patterns))
    for pattern in patterns:
        if not any(pattern.search(name.lstrip(chr(92))) for name, _ in changed):
            sys.exit(f"FAIL register pattern {pattern.pattern} matches no register")
    old_registers = {name for name in old.instances if old.is_sequential(name)}
    new_registers = {name for name in new.instances if new.is_sequential(name)}
    if old_registers != new_registers:
        only = sorted(old_registers ^ new_registers)[:10]
        sys.exit(f"FAIL the two synthesized netlists differ in their registers, for example {only}")
    for name, pin in changed:
        if name == "port":
            sys.exit(f"FAIL output port {pin} changed; the edit list moves register and macro inputs only")
        if name not in layout.instances:
            sys.exit(f"FAIL {name} is not in the start layout")

    cells = cone(new, layout, [new_ends[end] for end in changed])
    nets = set()
    for name in cells:
        master, pins = new.instances[name]
        nets.update(net for pin, net in pins.items() if directions[master][pin] == "OUTPUT")

    def reference(net):
        if net in nets:
            return f"new {tcl_word('eco_' + net.strip(chr(92)).strip('_'))}"
        name, pin = new.driver[net]
        if name == "port":
            return f"port {tcl_word(pin)}"
        if name not in layout.instances:
            sys.exit(f"FAIL leaf {name} is not in the start layout")
        return f"pin {tcl_word(name.lstrip(chr(92)))} {pin}"

    removed = sweep(layout, {end: None for end in changed})
    freed_nets = set()
    for name in removed:
        freed_nets.update(net for _, net in layout.inputs(name))
    for name, pin in changed:
        freed_nets.add(layout.instances[name][1][pin])
    removed_outputs = set()
    for name in removed:
        master, pins = layout.instances[name]
        removed_outputs.update(net for pin, net in pins.items() if directions[master][pin] == "OUTPUT")
    freed_nets -= removed_outputs
    masters = defaultdict(int)
    for name in cells:
        masters[new.instances[name][0]] += 1
    leaves = set()
    with open(args.tcl, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.new}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            out.write(f"  {{{tcl_word('eco_' + name.strip(chr(92)).strip('_'))} {new.instances[name][0]}}}\n")
        out.write("}\nset eco_pins {\n")
        for name in sorted(cells):
            master, pins = new.instances[name]
            for pin, net in sorted(pins.items()):
                target = reference(net)
                if not target.startswith("new"):
                    leaves.add(target)
                out.write(f"  {{{tcl_word('eco_' + name.strip(chr(92)).strip('_'))} {pin} {target}}}\n")
        out.write("}\nset eco_ends {\n")
        for name, pin in changed:
            target = reference(new_ends[(name, pin)])
            out.write(f"  {{{tcl_word(name.lstrip(chr(92)))} {pin} {target}}}\n")
        out.write("}\n")

    leaf_nets = set()
    for name in cells:
        for pin, net in new.instances[name][1].items():
            if net in nets:
                continue
            source, source_pin = new.driver[net]
            leaf_nets.add(source_pin if source == "port" else layout.instances[source][1][source_pin])
    with open(args.report, "w") as out:
        out.write(f"changed_endpoints {len(changed)}\n")
        out.write(f"cells_added {len(cells)}\n")
        out.write(f"nets_added {len(nets)}\n")
        out.write(f"leaf_nets {len(leaves)}\n")
        out.write(f"cells_removed_estimate {len(removed)}\n")
        out.write(f"nets_losing_loads {len(freed_nets)}\n")
        out.write(f"nets_touched_estimate {len(nets) + len(leaf_nets | freed_nets)}\n")
        for master in sorted(masters):
            out.write(f"master {master} {masters[master]}\n")
        groups = defaultdict(int)
        for name, pin in changed:
            groups[re.sub(r"\[\d+\]", "[*]", name) + "/" + pin] += 1
        for group in sorted(groups):
            out.write(f"endpoints {group} {groups[group]}\n")
    with open(args.removed, "w") as out:
        out.write("".join(f"{name.lstrip(chr(92))}\n" for name in sorted(removed)))
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Dry run of a metal-only edit list on the base's routed netlist.

The edit list only connects pins of cells that the base already holds, so the change adds, removes,
resizes and moves no cell. The edited netlist and the patched copy's synthesis are simulated from the
same register states, registers paired by name, and every register input, clock-gate enable and output
port must agree. The existing nets that the list names are also held to their functions on the base.
"""

import argparse
import glob
import gzip
import re
import sys
import zlib
from collections import defaultdict

import numpy as np

from eco_cones import Netlist, read_lef_pins

EDIT = re.compile(r"\{(\S+) (\S+) (net|pin|new|loads) (\{[^}]*\}|\S+)\}")
FUNCTION = re.compile(r"\{(\{[^}]*\}|\S+) (\w+)\}")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)")
ALL_ONES = np.uint64(2**64 - 1)


def fail(message):
    print(f"FAIL meco_edits: {message}")
    sys.exit(1)


def read_functions(lib_dir):
    functions = {}
    paths = glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_nldm_*.lib*")
    if not paths:
        fail(f"no liberty files in {lib_dir}")
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        cells = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*?)\bfunction\s*:\s*\"([^\"]+)\"",
                                   text[cell.end():end]):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(3)
    return functions


def parse_tcl_list(path, variable, pattern):
    text = open(path).read()
    match = re.search(r"set " + variable + r" \{(.*?)\n\}", text, re.S)
    if not match:
        fail(f"no {variable} in {path}")
    items = []
    for line in match.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        found = pattern.fullmatch(line)
        if not found:
            fail(f"unparsed line in {path}: {line}")
        items.append(tuple(part.strip("{}") for part in found.groups()))
    return items


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance.lstrip("\\"))


def instance_key(netlist, name):
    for candidate in (name, "\\" + name):
        if candidate in netlist.instances:
            return candidate
    fail(f"no cell {name} in the netlist")


class Simulation:
    """Bit-parallel simulation from given register states; other registers and ports are random."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.code = {}

    def run(self, states, ports):
        netlist = self.netlist
        words = len(next(iter(states.values())))
        values = {}
        for name, kind in netlist.ports.items():
            if kind == "input":
                values[name] = ports[name]
        for instance, (master, pins) in netlist.instances.items():
            if not SEQUENTIAL.match(master):
                continue
            register = register_name(instance)
            if register not in states:
                seeded = np.random.default_rng(zlib.crc32(register.encode()))
                states[register] = seeded.integers(0, 2**64, words, dtype=np.uint64)
            for pin, net in pins.items():
                if netlist.directions[master].get(pin) == "OUTPUT":
                    values[net] = ~states[register] if pin == "QN" else states[register]
        pending = {}
        users = defaultdict(list)
        ready = []
        for instance, (master, pins) in netlist.instances.items():
            if SEQUENTIAL.match(master):
                continue
            if not any(netlist.directions[master].get(pin) == "OUTPUT" for pin in pins):
                continue
            inputs = {net for pin, net in pins.items() if netlist.directions[master].get(pin) != "OUTPUT"}
            missing = [net for net in inputs if net not in values]
            pending[instance] = len(missing)
            for net in missing:
                users[net].append(instance)
            if not missing:
                ready.append(instance)
        while ready:
            instance = ready.pop()
            master, pins = netlist.instances[instance]
            if master not in self.functions:
                fail(f"no function for {master}")
            scope = {pin: values[net] for pin, net in pins.items() if netlist.directions[master].get(pin) != "OUTPUT"}
            for pin, net in pins.items():
                if netlist.directions[master].get(pin) != "OUTPUT":
                    continue
                text = self.functions[master].get(pin)
                if text is None:
                    fail(f"no function for {master} {pin}")
                if text in ("0", "1"):
                    result = np.full(words, ALL_ONES if text == "1" else np.uint64(0))
                else:
                    code = self.code.get(text)
                    if code is None:
                        code = compile(text.replace("!", "~").replace("*", "&").replace("+", "|"), text, "eval")
                        self.code[text] = code
                    result = eval(code, {}, scope)
                values[net] = result
                for user in users.get(net, []):
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
        stuck = [instance for instance, count in pending.items() if count > 0]
        if stuck:
            fail(f"{len(stuck)} cells never evaluated, a loop or an undriven net: {stuck[:3]}")
        return values


def pack(bits):
    bits = np.asarray(bits, dtype=np.uint64).reshape(-1, 64)
    return (bits << np.arange(64, dtype=np.uint64)).sum(axis=1, dtype=np.uint64)


# addresses near the control registers, so that their decodes are hit often
ADDRESSES = [0x100, 0x100, 0x100, 0x104, 0x104, 0x104, 0x108, 0x10C, 0x101, 0x102, 0x103, 0x105, 0x106, 0x107,
             0x10E, 0x110, 0x114, 0x124, 0x140, 0x144, 0x15C, 0x184, 0x204, 0x304, 0x504, 0x904, 0x000, 0x004,
             0x018, 0x080, 0x084, 0x0C4]


def config_states(words, random_state):
    """Register states of the configuration unit, with the fields that its decodes read."""
    count = 64 * words
    address = np.where(random_state.random(count) < 0.7, random_state.choice(ADDRESSES, count),
                       random_state.integers(0, 4096, count))
    state = np.where(random_state.random(count) < 0.5, 1, random_state.integers(0, 8, count))
    fields = {"address": address, "state": state, "write": random_state.integers(0, 2, count),
              "wdata0": random_state.integers(0, 2, count), "held": (random_state.random(count) < 0.85).astype(int)}
    states = {f"u_config.addr_q[{bit}]": pack((address >> bit) & 1) for bit in range(12)}
    states.update({f"u_config.state_q[{bit}]": pack((state >> bit) & 1) for bit in range(3)})
    states["u_config.write_q"] = pack(fields["write"])
    states["u_config.wdata_q[0]"] = pack(fields["wdata0"])
    states["u_core_reset.held"] = pack(fields["held"])
    return fields, states


def reference_functions(fields, reset):
    """The rtl's decodes of the configuration unit, over the register fields."""
    address = fields["address"]
    write = fields["write"].astype(bool)

    def bits(high, low):
        return (address >> low) & ((1 << (high - low + 1)) - 1)

    aligned = (address & 3) == 0
    in_quad = (bits(11, 7) == 0) & (bits(4, 2) < 6)
    is_lens = bits(11, 3) == 0x010
    is_control = bits(11, 2) == 0x040
    is_status = bits(11, 2) == 0x041
    is_params = bits(11, 2) == 0x042
    is_id = bits(11, 2) == 0x043
    is_counter = bits(11, 5) == 0x0A
    mapped = in_quad | is_lens | is_control | is_status | is_params | is_id | is_counter
    read_only = is_status | is_params | is_id | is_counter
    error = ~aligned | ~mapped | (write & read_only) | (~write & is_control)
    decode = fields["state"] == 1
    clear = decode & write & is_control & aligned & fields["wdata0"].astype(bool)
    functions = {"not_decode": pack(~decode), "error": pack(error), "write_or_error": pack(write | error),
                 "is_status": pack(is_status)}
    functions["reset"] = reset
    functions["reset_or_clear"] = reset | pack(clear)
    return functions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's routed netlist")
    parser.add_argument("--synth", required=True, help="the patched copy's synthesized netlist")
    parser.add_argument("--edits", required=True, help="the edit list, flow/meco_edits.tcl")
    parser.add_argument("--base-def", required=True, help="the base's final DEF, for places")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--register", nargs=2, action="append", default=[], metavar=("SPARE", "REGISTER"),
                        help="a spare flop that takes the place of a register of the synthesis")
    parser.add_argument("--words", type=int, default=64, help="64 patterns a word")
    parser.add_argument("--nets-out", required=True, help="the nets whose pins change, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_pins([path for pattern in args.lef for path in glob.glob(pattern)])
    functions = read_functions(args.lib_dir)
    edits = parse_tcl_list(args.edits, "meco_edits", EDIT)
    checks = parse_tcl_list(args.edits, "meco_functions", FUNCTION)
    base = Netlist(args.base, directions)
    synth = Netlist(args.synth, directions)
    report = []

    # references resolve on the base, before any edit
    def net_of(kind, reference):
        if kind == "net":
            if reference not in base.driver and reference not in base.loads:
                fail(f"no net {reference} in the base")
            return reference
        instance, pin = reference.split()
        key = instance_key(base, instance)
        net = base.instances[key][1].get(pin)
        if net is None:
            fail(f"{instance} {pin} is unconnected in the base")
        return net

    check_nets = []
    for reference, function in checks:
        check_nets.append((net_of("net" if " " not in reference else "pin", reference), function))
    reset_net = net_of("pin", "u_core_reset.u_merge Y")

    count_before = len(base.instances)
    masters_before = {name: master for name, (master, pins) in base.instances.items()}
    changed = set()
    new_nets = set()
    used = defaultdict(set)
    resolved = []
    for instance, pin, kind, reference in edits:
        key = instance_key(base, instance)
        if kind == "new":
            new_nets.add(reference)
            resolved.append((key, pin, reference))
        elif kind == "loads":
            source = net_of("pin", f"{instance} {pin}")
            loads = [(name, load_pin) for name, load_pin in base.loads.get(source, []) if name != "port"]
            if not loads:
                fail(f"the net on {instance} {pin} has no loads to move")
            for load, load_pin in loads:
                resolved.append((load, load_pin, reference))
            new_nets.add(reference)
            changed.add(source)
        else:
            resolved.append((key, pin, net_of(kind, reference)))
        if instance.startswith("spare_"):
            used[instance].add(pin)

    # the pins of spares that the list takes must stand on spare ties, or be open
    for instance, touched_pins in used.items():
        master, pins = base.instances[instance_key(base, instance)]
        for pin in touched_pins:
            net = pins.get(pin)
            if net is None:
                continue
            direction = directions[master].get(pin)
            if direction == "OUTPUT":
                loads = [item for item in base.loads.get(net, []) if item[0] != "port"]
                if loads:
                    fail(f"{instance} {pin} already drives {loads[:2]}")
            else:
                driver = base.driver.get(net, ("", ""))[0]
                if not (driver.startswith("spare_") and base.instances[driver][0].startswith("TIE")):
                    fail(f"{instance} {pin} is on {net}, not on a spare tie")

    # apply
    for key, pin, net in resolved:
        master, pins = base.instances[key]
        old = pins.get(pin)
        if old is not None:
            changed.add(old)
        pins[pin] = net
        changed.add(net)
    reindex(base)
    cells_changed = sum(1 for name, (master, pins) in base.instances.items() if masters_before.get(name) != master)
    cells_changed += abs(len(base.instances) - count_before)
    report.append(f"cells added 0, removed 0, resized 0, moved 0 (masters or count changed: {cells_changed})")
    if cells_changed:
        fail(f"{cells_changed} cells changed master or count")
    changed |= new_nets
    for net in sorted(changed):
        if net not in base.driver:
            if any(item[0] != "port" for item in base.loads.get(net, [])):
                fail(f"net {net} has loads and no driver after the edits")
    with open(args.nets_out, "w") as handle:
        handle.write("\n".join(sorted(changed)) + "\n")
    report.append(f"nets with changed pins: {len(changed)} ({len(new_nets)} new)")
    report.append(f"spares used: {len(used)}: " + ", ".join(sorted(used)))

    # the same states and port values on both netlists
    random_state = np.random.default_rng(7)
    fields, states = config_states(args.words, random_state)
    for spare, register in args.register:
        states[register] = random_state.integers(0, 2**64, args.words, dtype=np.uint64)
        states[register_name(spare)] = states[register]
    ports = {name: random_state.integers(0, 2**64, args.words, dtype=np.uint64)
             for name, kind in synth.ports.items() if kind == "input"}
    ports["scan_en"] = np.zeros(args.words, dtype=np.uint64)
    ports["scan_mode"] = np.zeros(args.words, dtype=np.uint64)
    for name, kind in base.ports.items():
        if kind == "input" and name not in ports:
            ports[name] = random_state.integers(0, 2**64, args.words, dtype=np.uint64)
    base_values = Simulation(base, functions).run(dict(states), ports)
    synth_values = Simulation(synth, functions).run(dict(states), ports)

    # the named nets of the base against the rtl's decodes
    references = reference_functions(fields, base_values[reset_net])
    for net, function in check_nets:
        if function not in references:
            fail(f"no reference function {function}")
        if not np.array_equal(base_values[net], references[function]):
            fail(f"net {net} is not {function}")
        report.append(f"PASS net {net} is {function}")

    # every register input, clock-gate enable and output of the edited base against the synthesis
    pairs = {register: spare for spare, register in args.register}
    base_registers = {register_name(name): name for name, (master, pins) in base.instances.items() if SEQUENTIAL.match(master)}
    compared = 0
    differ = []
    for instance, (master, pins) in synth.instances.items():
        if not SEQUENTIAL.match(master) or master.startswith("fake"):
            continue
        register = register_name(instance)
        key = base_registers.get(register_name(pairs.get(register, register)))
        if key is None:
            differ.append(f"{register} is not in the base")
            continue
        for pin in ("D", "ENA"):
            if pin in pins:
                compared += 1
                if not np.array_equal(synth_values[pins[pin]], base_values[base.instances[key][1][pin]]):
                    differ.append(f"{register} {pin}")
    for name, kind in synth.ports.items():
        if kind == "output" and not name.startswith("scan_out"):
            compared += 1
            if not np.array_equal(synth_values[name], base_values[name]):
                differ.append(f"port {name}")
    if differ:
        fail(f"{len(differ)} of {compared} register inputs, enables and outputs differ from the synthesis: {differ[:6]}")
    report.append(f"PASS {compared} register inputs, enables and outputs equal the synthesis over {64 * args.words} patterns")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print("PASS meco_edits")


def reindex(netlist):
    netlist.driver = {}
    netlist.loads = defaultdict(list)
    for name, kind in netlist.ports.items():
        if kind == "input":
            netlist.driver[name] = ("port", name)
        else:
            netlist.loads[name].append(("port", name))
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if netlist.directions[master].get(pin) == "OUTPUT":
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))


if __name__ == "__main__":
    main()

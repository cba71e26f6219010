#!/usr/bin/env python3
"""Write the scan capture benches of a layout netlist: the gate run, the rtl run and their data."""

import argparse
import importlib.util
import json
import random
import re
import sys
from pathlib import Path

# the shift bench's readers of netlists and chain lists
SHIFT_BENCH = Path(__file__).resolve().parent.parent / "scan_shift/make_bench.py"
spec = importlib.util.spec_from_file_location("scan_shift_bench", SHIFT_BENCH)
shift_bench = importlib.util.module_from_spec(spec)
spec.loader.exec_module(shift_bench)
CHAIN_PORTS = shift_bench.CHAIN_PORTS
TOP = shift_bench.TOP
PIN = shift_bench.PIN
physical_masters = shift_bench.physical_masters
read_chains = shift_bench.read_chains
read_netlist = shift_bench.read_netlist

CLOCKS = ("clk", "pclk")
HELD = {"rst_n": "1'b1", "presetn": "1'b1", "scan_mode": "1'b1"}
SCAN_PORTS = ("scan_en", "scan_in", "scan_out")
MACROS = {"fakeram7_64x256": (64, 256), "fakeram7_256x256": (256, 256), "fakeregfile_32x46": (32, 46), "fakeregfile_128x64": (128, 64)}
MACRO_WORD = 256
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_[A-Z]+)\b")


def read_ladder(path):
    record = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) != 6:
            continue
        source, fate, instance, pin, polarity, detail = fields
        record[source] = (fate, instance, pin, polarity, detail)
    if not record:
        sys.exit(f"{path}: no register lines")
    return record


def source_name(instance, renames):
    instance = renames.get(instance, instance)
    return SUFFIX.sub("", instance)


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def variables(record):
    # a variable is every bit that shares the name up to its last index
    bits = {}
    for source in record:
        var, index = split_bit(source)
        bits.setdefault(var, set()).add(index)
    table = []
    for var in sorted(bits):
        indexes = bits[var]
        if None in indexes:
            if len(indexes) != 1:
                sys.exit(f"ladder: {var} is named both with and without an index")
            table.append((var, None, 1))
            continue
        low, high = min(indexes), max(indexes)
        if len(indexes) != high - low + 1:
            sys.exit(f"ladder: {var} has bits {low} to {high} with gaps")
        table.append((var, low, high - low + 1))
    return table


def chain_flops(chains, instances, record, renames):
    flops = []
    problems = []
    for chain, names in enumerate(chains):
        for stage, name in enumerate(names, 1):
            master = instances.get(name, ("",))[0]
            if not master.startswith("SDFH"):
                problems.append(f"chain {chain} stage {stage}: {name} is {master or 'not in the netlist'}")
                continue
            source = source_name(name, renames)
            fate = record.get(source)
            if fate is None:
                problems.append(f"chain {chain} stage {stage}: {name} has no register {source} in the synthesis record")
                continue
            if fate[0] != "kept" or fate[1] != renames.get(name, name) or fate[2] != "QN":
                problems.append(f"chain {chain} stage {stage}: {name} is recorded as {' '.join(fate[:3])}")
                continue
            # the record gives the polarity of the pin, and the cell stores the complement of its QN
            inverted = {"inverted": False, "same": True}.get(fate[3])
            if inverted is None:
                problems.append(f"chain {chain} stage {stage}: {name} has polarity {fate[3]}")
                continue
            flops.append({"chain": chain, "stage": stage, "length": len(names), "instance": name,
                          "source": source, "inverted": inverted})
    seen = {}
    for flop in flops:
        if flop["source"] in seen:
            problems.append(f"{flop['source']} is held by {seen[flop['source']]} and {flop['instance']}")
        seen[flop["source"]] = flop["instance"]
    if problems:
        sys.exit("\n".join(["FAIL chain map: " + line for line in problems[:40]]))
    return flops


def left_out(instances, flops, record, renames):
    on_chain = {flop["instance"] for flop in flops}
    spares = []
    problems = []
    for name, (master, *_rest) in sorted(instances.items()):
        if not master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")) or name in on_chain:
            continue
        if re.match(r"spare_\d+_\d+_flop_\d+$", name) and name not in renames:
            spares.append(name)
        else:
            problems.append(f"{name} ({master}) is on no chain")
    if problems:
        sys.exit("\n".join(["FAIL netlist: " + line for line in problems[:40]]))
    held = {flop["source"] for flop in flops}
    unheld = []
    for source, (fate, instance, pin, polarity, detail) in sorted(record.items()):
        if source in held:
            continue
        if fate == "removed" and detail == "unused":
            unheld.append(source)
        else:
            problems.append(f"{source} is recorded as {fate} {instance} ({detail}) and no chain flop holds it")
    if problems:
        sys.exit("\n".join(["FAIL synthesis record: " + line for line in problems[:40]]))
    return spares, unheld


def unread_outputs(text, instances, names):
    # a spare's output net must reach no other pin
    problems = []
    for name in names:
        pins = dict(PIN.findall(instances[name][3]))
        net = pins.get("QN", "").strip()
        if net and len(re.findall(rf"\(\s*{re.escape(net)}\s*\)", text)) > 1:
            problems.append(f"{name} is on no chain and {net} has readers")
    if problems:
        sys.exit("\n".join("FAIL netlist: " + line for line in problems[:40]))


def not_compared(spares, unheld, ranges, macros, netlist):
    lines = [f"Not compared in {netlist}", ""]
    lines.append(f"Spare flops on no chain: {len(spares)}")
    if spares:
        lines.append("  No pattern loads or unloads them, and their outputs reach no pin.")
    lines += [f"  {name}" for name in spares]
    lines.append("")
    lines.append(f"RTL register bits without a flop: {len(unheld)}")
    if unheld:
        lines.append("  The synthesis record gives them as removed and unused. Each pattern is captured twice in the")
        lines.append("  RTL, with these bits at 0 and then at random, and every compared flop must agree between the two.")
    lines += [f"  {name}" for name in unheld]
    lines.append("")
    lines.append(f"Registers loaded within a range: {len(ranges)}")
    lines += [f"  {var} {low} to {high}: {reason}" for var, low, high, _positions, reason in ranges]
    lines.append("")
    lines.append(f"Macro contents, deposited and not scanned: {len(macros)} macros")
    lines += [f"  {name} ({master}, {depth} x {width})" for name, master, depth, width in macros]
    return "\n".join(lines) + "\n"


def macro_instances(instances):
    found = []
    for name, (master, *_rest) in sorted(instances.items()):
        if master in MACROS:
            depth, width = MACROS[master]
            found.append((name, master, depth, width))
    if len(found) != 7:
        sys.exit(f"netlist: {len(found)} macros, seven expected")
    return found


def input_ports(ports):
    table = []
    offset = 0
    for kind, name, width in ports:
        if kind != "input" or name in CLOCKS or name in HELD or name in SCAN_PORTS:
            continue
        table.append((name, offset, max(width, 1)))
        offset += max(width, 1)
    return table, offset


def read_ranges(path, flops):
    ranges = []
    if not path:
        return ranges
    held = {}
    for position, flop in enumerate(flops):
        var, index = split_bit(flop["source"])
        held.setdefault(var, {})[index] = position
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        var, values, reason = line.split(None, 2)
        low, high = (int(value) for value in values.split("-"))
        if var not in held or None in held[var]:
            sys.exit(f"{path}: {var} is no vector that chain flops hold")
        width = max(held[var]) + 1
        if sorted(held[var]) != list(range(width)):
            sys.exit(f"{path}: chain flops hold only some bits of {var}")
        ranges.append((var, low, high, [held[var][bit] for bit in range(width)], reason))
    return ranges


def draw_patterns(count_clk, count_pclk, seed, flops, input_bits, macros, ranges):
    patterns = []
    kinds = []
    for index in range(max(count_clk, count_pclk) * 2):
        kind = "pclk" if index % 2 else "clk"
        if kinds.count(kind) < (count_pclk if kind == "pclk" else count_clk):
            kinds.append(kind)
    for index, kind in enumerate(kinds):
        pattern_seed = seed + index
        draw = random.Random(pattern_seed)
        loaded = [draw.getrandbits(1) for _ in flops]
        for _var, low, high, positions, _reason in ranges:
            value = draw.randint(low, high)
            for bit, position in enumerate(positions):
                loaded[position] = ((value >> bit) & 1) ^ flops[position]["inverted"]
        inputs = draw.getrandbits(input_bits)
        contents = [([draw.getrandbits(width) for _ in range(depth)], draw.getrandbits(width))
                    for _name, _master, depth, width in macros]
        unheld = draw.getrandbits(64)
        patterns.append({"index": index, "kind": kind, "seed": pattern_seed, "loaded": loaded,
                         "inputs": inputs, "macros": contents, "unheld": unheld})
    return patterns


def load_words(chains, flops, patterns, shifts):
    # the bit shifted in at edge j settles in stage shifts - j, and every stage inverts once
    by_chain = [[None] * len(names) for names in chains]
    for position, flop in enumerate(flops):
        by_chain[flop["chain"]][flop["stage"] - 1] = position
    words = []
    for pattern in patterns + [None]:
        rows = [0] * shifts
        for chain, positions in enumerate(by_chain):
            length = len(positions)
            for edge in range(shifts - length, shifts):
                stage = shifts - edge
                value = pattern["loaded"][positions[stage - 1]] if pattern else 0
                bit = value ^ ((stage - 1) % 2)
                rows[edge] |= bit << chain
        words.extend(rows)
    return words


def state_vectors(table, flops, pattern, alternate):
    values = {flop["source"]: bit ^ flop["inverted"] for flop, bit in zip(flops, pattern["loaded"])}
    draw = random.Random(pattern["unheld"])
    vector = 0
    offset = 0
    for var, low, width in table:
        for bit in range(width):
            name = var if low is None else f"{var}[{low + bit}]"
            if name in values:
                value = values[name]
            else:
                value = draw.getrandbits(1) if alternate else 0
            vector |= value << (offset + bit)
        offset += width
    return vector


def sv_path(name):
    return "dut." + name


def escaped(name):
    return f"dut.\\{name} "


def port_list(ports, inputs, rtl):
    by_name = {name: (offset, width) for name, offset, width in inputs}
    rows = []
    for kind, name, width in ports:
        if name in CLOCKS:
            value = name
        elif name in HELD:
            value = HELD[name]
        elif name == "scan_en":
            value = "1'b0" if rtl else "scan_en"
        elif name == "scan_in":
            value = f"{CHAIN_PORTS}'d0" if rtl else "scan_in"
        elif name == "scan_out":
            value = "" if rtl else "scan_out"
        elif name in by_name:
            offset, size = by_name[name]
            value = f"inputs[{offset + size - 1}:{offset}]" if width else f"inputs[{offset}]"
        else:
            value = ""
        rows.append(f"    .{name}({value})")
    return ",\n".join(rows)


def macro_tasks(macros, path):
    lines = ["  task automatic deposit_macros(input int pattern);",
             "    int base;",
             "    base = pattern * MACRO_ROWS;"]
    row = 0
    for name, _master, depth, width in macros:
        scope = path(name)
        lines.append(f"    for (int word = 0; word < {depth}; word++)")
        lines.append(f"      {scope}.array[word] = macro_rows[base + {row} + word][{width - 1}:0];")
        lines.append(f"    {scope}.read_data = macro_rows[base + {row + depth}][{width - 1}:0];")
        row += depth + 1
    lines.append("  endtask")
    return "\n".join(lines), row


def protocol_module(input_bits):
    return f"""module capture_protocol (
  input logic clk,
  input logic pclk,
  input logic scan_en,
  input logic [{CHAIN_PORTS - 1}:0] scan_in,
  input logic [{input_bits - 1}:0] inputs
);
  int clk_edges;
  int pclk_edges;
  int changes;
  int violations;
  bit enabled;

  function automatic real offset();
    return $realtime - 10.0 * $floor($realtime / 10.0);
  endfunction

  task automatic violation(input string what);
    violations++;
    $display("FAIL protocol at %0t ps: %s", $time, what);
    $error("scan capture protocol");
  endtask

  always @(posedge clk) begin
    clk_edges++;
    if (offset() != 0.0) violation("clk rises off the cycle start");
  end

  always @(posedge pclk) begin
    pclk_edges++;
    if (offset() != 0.0) violation("pclk rises off the cycle start");
  end

  always @(inputs or scan_en) begin
    if (enabled) begin
      changes++;
      if (offset() == 0.0 || offset() > 3.0) violation("scan_en or an input changes outside 0 to 3 ns");
    end
  end

  always @(scan_in) begin
    if (enabled && (offset() == 0.0 || offset() > 3.0)) violation("scan_in changes outside 0 to 3 ns");
  end

  // judged half a nanosecond before each cycle ends
  initial begin
    #0.5 enabled = 1;
    #9;
    forever begin
      if (clk_edges > 1 || pclk_edges > 1) violation("a clock pulses twice in a cycle");
      if ((clk_edges != 0 || pclk_edges != 0) && changes != 0)
        violation("scan_en or an input changes in a cycle with a pulse");
      if (!scan_en && (clk_edges != 0 || pclk_edges != 0) && clk_edges + pclk_edges != 1)
        violation("a capture cycle pulses both clocks");
      if (scan_en && clk_edges + pclk_edges == 1) violation("a shift cycle pulses one clock");
      clk_edges = 0;
      pclk_edges = 0;
      changes = 0;
      #10;
    end
  end
endmodule
"""


def gate_bench(ports, inputs, input_bits, flops, macros, patterns, shifts, out, late_input):
    macro_code, macro_rows = macro_tasks(macros, escaped)
    pclk_capture = "".join("1" if pattern["kind"] == "pclk" else "0" for pattern in reversed(patterns))
    peeks = "\n".join(f"    loaded[{position}] = {escaped(flop['instance'])}.QN;"
                      for position, flop in enumerate(flops))
    late = "1'b1" if late_input else "1'b0"
    return f"""`timescale 1ns/1ps
module scan_capture_tb;
  localparam int PATTERNS = {len(patterns)};
  localparam int SHIFTS = {shifts};
  localparam int FLOPS = {len(flops)};
  localparam int INPUT_BITS = {input_bits};
  localparam int MACRO_ROWS = {macro_rows};
  localparam bit [PATTERNS-1:0] PCLK_CAPTURE = {len(patterns)}'b{pclk_capture};
  localparam bit LATE_INPUT = {late};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b0;
  logic [{CHAIN_PORTS - 1}:0] scan_in = '0;
  wire [{CHAIN_PORTS - 1}:0] scan_out;
  logic [INPUT_BITS-1:0] inputs = '0;
  logic [{CHAIN_PORTS - 1}:0] load_rows [(PATTERNS+1)*SHIFTS];
  logic [INPUT_BITS-1:0] input_rows [PATTERNS];
  logic [{MACRO_WORD - 1}:0] macro_rows [PATTERNS*MACRO_ROWS];
  logic [FLOPS-1:0] loaded;
  int unload_file;
  int loaded_file;

  {TOP} dut (
{port_list(ports, inputs, False)}
  );

  capture_protocol u_protocol (
    .clk     (clk),
    .pclk    (pclk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .inputs  (inputs)
  );

{macro_code}

  task automatic peek(input int pattern);
{peeks}
    $fwrite(loaded_file, "%0d %b\\n", pattern, loaded);
  endtask

  task automatic strobe(input int pattern, input int bit_index);
    $fwrite(unload_file, "%0d %0d %b\\n", pattern, bit_index, scan_out);
  endtask

  initial begin
    $readmemh("{out}/load.hex", load_rows);
    $readmemh("{out}/inputs.hex", input_rows);
    $readmemh("{out}/macros.hex", macro_rows);
    unload_file = $fopen("{out}/gate/unload.txt", "w");
    loaded_file = $fopen("{out}/gate/loaded.txt", "w");

    // lead-in cycle
    #1 scan_en = 1'b1;
    scan_in = load_rows[0];
    #9;

    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      // shift: unload of the last pattern, load of this one
      for (int edge_index = 0; edge_index < SHIFTS; edge_index++) begin
        clk = 1'b1;
        pclk = 1'b1;
        #1 if (edge_index + 1 < SHIFTS) scan_in = load_rows[pattern*SHIFTS + edge_index + 1];
        #4 clk = 1'b0;
        pclk = 1'b0;
        #4 if (pattern > 0 && edge_index + 1 < SHIFTS) strobe(pattern - 1, edge_index + 1);
        #1;
      end
      if (pattern == PATTERNS) break;

      // dead cycle: functional inputs and macro contents
      #1 scan_en = 1'b0;
      inputs = input_rows[pattern];
      #1 deposit_macros(pattern);
      #1 peek(pattern);
      #7;

      // capture
      if (PCLK_CAPTURE[pattern]) pclk = 1'b1;
      else clk = 1'b1;
      if (LATE_INPUT && pattern == 0) inputs = ~inputs;
      #5 clk = 1'b0;
      pclk = 1'b0;
      #5;

      // dead cycle: scan_en rises
      #1 scan_en = 1'b1;
      scan_in = load_rows[(pattern + 1)*SHIFTS];
      #8 strobe(pattern, 0);
      #1;
    end

    $fclose(unload_file);
    $fclose(loaded_file);
    $display("gate run: %0d patterns, %0d protocol violations", PATTERNS, u_protocol.violations);
    $finish;
  end
endmodule

{protocol_module(input_bits)}"""


def rtl_bench(ports, inputs, input_bits, table, shapes, macros, patterns, out):
    macro_code, macro_rows = macro_tasks(macros, lambda name: sv_path(name))
    state_bits = sum(width for _var, _low, width in table)
    pclk_capture = "".join("1" if pattern["kind"] == "pclk" else "0" for pattern in reversed(patterns))
    deposits = []
    samples = []
    checks = []
    offset = 0
    for var, low, width in table:
        if width == shapes[var][0]:
            # the cast serves enumerated state registers, which take no plain vector
            deposits.append(f"    {sv_path(var)} = type({sv_path(var)})'(state[{offset + width - 1}:{offset}]);")
            samples.append(f"    state[{offset + width - 1}:{offset}] = {sv_path(var)};")
        else:
            # vectors that are partly wires take their register bits one by one
            for bit in range(width):
                path = bit_path(var, low + bit, shapes[var])
                deposits.append(f"    {path} = state[{offset + bit}];")
                samples.append(f"    state[{offset + bit}] = {path};")
        checks.append(f"    if ($bits({sv_path(var)}) != {shapes[var][0]}) begin\n"
                      f"      $display(\"FAIL rtl: {var} has %0d bits, the shape run found {shapes[var][0]}\", "
                      f"$bits({sv_path(var)}));\n      mismatched++;\n    end")
        offset += width
    for name, _master, depth, width in macros:
        scope = sv_path(name)
        checks.append(f"    if ($size({scope}.array) != {depth} || $bits({scope}.read_data) != {width}) begin\n"
                      f"      $display(\"FAIL rtl: macro {name} is not {depth} x {width}\");\n"
                      f"      mismatched++;\n    end")
    newline = "\n"
    return f"""`timescale 1ns/1ps
module scan_capture_rtl_tb;
  localparam int PATTERNS = {len(patterns)};
  localparam int STATE_BITS = {state_bits};
  localparam int INPUT_BITS = {input_bits};
  localparam int MACRO_ROWS = {macro_rows};
  localparam bit [PATTERNS-1:0] PCLK_CAPTURE = {len(patterns)}'b{pclk_capture};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [INPUT_BITS-1:0] inputs = '0;
  logic [INPUT_BITS-1:0] input_rows [PATTERNS];
  logic [{MACRO_WORD - 1}:0] macro_rows [PATTERNS*MACRO_ROWS];
  logic [STATE_BITS-1:0] start_rows [PATTERNS];
  logic [STATE_BITS-1:0] other_rows [PATTERNS];
  logic [STATE_BITS-1:0] next_state;
  int next_file;
  int mismatched;

  {TOP} dut (
{port_list(ports, inputs, True)}
  );

{macro_code}

  task automatic deposit(input logic [STATE_BITS-1:0] state);
{newline.join(deposits)}
  endtask

  task automatic sample(output logic [STATE_BITS-1:0] state);
{newline.join(samples)}
  endtask

  task automatic capture(input int pattern, input logic [STATE_BITS-1:0] start, input string label);
    #1 inputs = input_rows[pattern];
    deposit(start);
    deposit_macros(pattern);
    #4 if (PCLK_CAPTURE[pattern]) pclk = 1'b1;
    else clk = 1'b1;
    #1 sample(next_state);
    $fwrite(next_file, "%0d %s %b\\n", pattern, label, next_state);
    #4 clk = 1'b0;
    pclk = 1'b0;
  endtask

  initial begin
    $readmemh("{out}/inputs.hex", input_rows);
    $readmemh("{out}/macros.hex", macro_rows);
    $readmemh("{out}/state.hex", start_rows);
    $readmemh("{out}/state_other.hex", other_rows);
    next_file = $fopen("{out}/rtl/next.txt", "w");

{newline.join(checks)}

    // each start twice: the registers without a flop at 0, then at random values
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      capture(pattern, start_rows[pattern], "start");
      capture(pattern, other_rows[pattern], "other");
    end

    $fclose(next_file);
    $display("rtl run: %0d patterns, %0d width mismatches", PATTERNS, mismatched);
    $finish;
  end
endmodule
"""


def shape_bench(ports, inputs, input_bits, table, out):
    rows = []
    for var, _low, _width in table:
        path = sv_path(var)
        rows.append(f'    $fwrite(file, "{var} %0d %0d %0d %0d %0d %0d\\n", $bits({path}), $dimensions({path}), '
                    f'$left({path}, 1), $right({path}, 1), $left({path}, $dimensions({path})), '
                    f'$right({path}, $dimensions({path})));')
    newline = "\n"
    return f"""`timescale 1ns/1ps
module scan_capture_shape_tb;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [{input_bits - 1}:0] inputs = '0;
  int file;

  {TOP} dut (
{port_list(ports, inputs, True)}
  );

  initial begin
    file = $fopen("{out}/rtl/shapes.txt", "w");
{newline.join(rows)}
    $fclose(file);
    $finish;
  end
endmodule
"""


def read_shapes(path, table, record):
    shapes = {}
    for line in Path(path).read_text().splitlines():
        var, *numbers = line.split()
        shapes[var] = tuple(int(number) for number in numbers)
    problems = []
    for var, low, width in table:
        if var not in shapes:
            problems.append(f"{var}: no shape from the rtl")
            continue
        bits, dimensions, left, right, inner_left, inner_right = shapes[var]
        if dimensions > 2:
            problems.append(f"{var}: {dimensions} dimensions")
        elif low is None and bits != 1:
            problems.append(f"{var}: {bits} bits, the synthesis record names one")
        elif low is not None and dimensions == 1 and not min(left, right) <= low <= low + width - 1 <= max(left, right):
            problems.append(f"{var}: bits {low} to {low + width - 1} outside [{left}:{right}]")
        elif low is not None and dimensions == 2 and low + width > bits:
            problems.append(f"{var}: bits {low} to {low + width - 1} beyond its {bits}")
    if problems:
        sys.exit("\n".join("FAIL rtl: " + line for line in problems[:40]))
    return shapes


def bit_path(var, index, shape):
    # one-dimensional vectors are named by their declared index, packed arrays by the flat one
    bits, dimensions, left, right, inner_left, inner_right = shape
    if dimensions == 1:
        return f"{sv_path(var)}[{index}]"
    inner = abs(inner_left - inner_right) + 1
    outer, offset = divmod(index, inner)
    element = right + outer if left >= right else right - outer
    bit = inner_right + offset if inner_left >= inner_right else inner_right - offset
    return f"{sv_path(var)}[{element}][{bit}]"


def kit_cells(rtl_files, modelled, cell_models):
    wanted = set()
    for path in rtl_files:
        wanted |= set(KIT_CELL.findall(Path(path).read_text()))
    wanted -= modelled
    text = Path(cell_models).read_text()
    modules = []
    for name in sorted(wanted):
        match = re.search(rf"^module {re.escape(name)}\b.*?^endmodule\n", text, re.M | re.S)
        if not match:
            sys.exit(f"{cell_models}: no model of {name}, which the rtl instantiates")
        modules.append(match.group(0))
    return "".join(modules)


def hex_row(value, bits):
    return f"{value:0{(bits + 3) // 4}x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--record", required=True, help="ladder.txt of the level's synthesis")
    parser.add_argument("--rtl", required=True, help="folder with the level's rtl/files.f and tb/")
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clk-patterns", type=int, default=20)
    parser.add_argument("--pclk-patterns", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1000)
    parser.add_argument("--rename", default="", help="SPARE=REGISTER pairs, the register as the synthesis names it")
    parser.add_argument("--late-input", action="store_true", help="change the inputs at the first capture edge")
    parser.add_argument("--ranges", help="registers whose loaded values are held to a range")
    parser.add_argument("--shapes", help="the shape run's output; without it only the shape bench is written")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    for folder in (out, out / "gate", out / "rtl"):
        folder.mkdir(parents=True, exist_ok=True)
    renames = dict(pair.split("=", 1) for pair in args.rename.split())

    # netlist, chains and synthesis record
    text = Path(args.netlist).read_text()
    chains = read_chains(args.chains)
    ports, instances = read_netlist(text)
    record = read_ladder(args.record)
    flops = chain_flops(chains, instances, record, renames)
    spares, unheld = left_out(instances, flops, record, renames)
    unread_outputs(text, instances, spares)
    macros = macro_instances(instances)
    inputs, input_bits = input_ports(ports)
    table = variables(record)
    shifts = max(len(chain) for chain in chains)

    # rtl sources
    rtl_root = Path(args.rtl).resolve()
    rtl_files = [str(rtl_root / line.strip()) for line in (rtl_root / "rtl/files.f").read_text().splitlines()
                 if line.strip() and not line.strip().startswith(("#", "//"))]
    models = sorted(str(path) for path in (rtl_root / "tb/models").glob("*.sv"))
    cells = sorted(str(path) for path in (rtl_root / "tb/cells").glob("*.v"))
    modelled = {Path(path).stem for path in cells}
    (out / "rtl/kit_cells.v").write_text(kit_cells(rtl_files, modelled, args.cells))
    sources = rtl_files + models + cells + [str(out / "rtl/kit_cells.v")]
    (out / "rtl/sources.txt").write_text("\n".join(sources) + "\n")

    # the declared shape of every register variable comes from a run of the rtl
    if not args.shapes:
        (out / "rtl/scan_capture_shape_tb.sv").write_text(shape_bench(ports, inputs, input_bits, table, out))
        print(f"scan capture shape bench: {len(table)} register variables")
        return
    shapes = read_shapes(args.shapes, table, record)

    # patterns
    if args.clk_patterns < 1 or args.pclk_patterns < 1:
        sys.exit("at least one pattern of each clock")
    ranges = read_ranges(args.ranges, flops)
    patterns = draw_patterns(args.clk_patterns, args.pclk_patterns, args.seed, flops, input_bits, macros, ranges)
    (out / "load.hex").write_text("".join(hex_row(word, CHAIN_PORTS) + "\n"
                                          for word in load_words(chains, flops, patterns, shifts)))
    (out / "inputs.hex").write_text("".join(hex_row(pattern["inputs"], input_bits) + "\n" for pattern in patterns))
    with open(out / "macros.hex", "w") as handle:
        for pattern in patterns:
            for words, read_data in pattern["macros"]:
                for word in words + [read_data]:
                    handle.write(hex_row(word, MACRO_WORD) + "\n")
    state_bits = sum(width for _var, _low, width in table)
    for name, alternate in (("state.hex", False), ("state_other.hex", True)):
        (out / name).write_text("".join(hex_row(state_vectors(table, flops, pattern, alternate), state_bits) + "\n"
                                        for pattern in patterns))

    # benches
    (out / "gate/scan_capture_tb.sv").write_text(
        gate_bench(ports, inputs, input_bits, flops, macros, patterns, shifts, out, args.late_input))
    (out / "gate/physical_cells.v").write_text("".join(f"module {name};\nendmodule\n" for name in physical_masters(text)))
    netlist = out / "gate/netlist.v"
    netlist.unlink(missing_ok=True)
    netlist.symlink_to(Path(args.netlist).resolve())
    (out / "rtl/scan_capture_rtl_tb.sv").write_text(rtl_bench(ports, inputs, input_bits, table, shapes, macros, patterns, out))

    # what the judge needs
    offsets = {}
    offset = 0
    for var, low, width in table:
        for bit in range(width):
            offsets[var if low is None else f"{var}[{low + bit}]"] = offset + bit
        offset += width
    for flop in flops:
        flop["state_bit"] = offsets[flop["source"]]
    plan = {"netlist": str(Path(args.netlist).resolve()), "chains": str(Path(args.chains).resolve()),
            "shifts": shifts, "state_bits": state_bits, "flops": flops,
            "patterns": [{key: pattern[key] for key in ("index", "kind", "seed", "loaded")} for pattern in patterns],
            "spares": spares, "unheld": [(name, offsets[name]) for name in unheld],
            "macros": [name for name, *_rest in macros]}
    (out / "plan.json").write_text(json.dumps(plan))
    (out / "not_compared.txt").write_text(not_compared(spares, unheld, ranges, macros, args.netlist))

    print(f"scan capture bench: {len(flops)} chain flops, {len(spares)} spare flops on no chain, "
          f"{len(unheld)} register bits without a flop, {len(macros)} macros, {input_bits} input bits, "
          f"{len(patterns)} patterns ({args.clk_patterns} clk, {args.pclk_patterns} pclk), {shifts} shifts")


if __name__ == "__main__":
    main()

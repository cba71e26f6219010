#!/usr/bin/env python3
"""Write the scan shift testbench for a layout netlist and its chain list."""

import argparse
import re
import sys
from pathlib import Path

CHAIN_PORTS = 16
TOP = "tsu"
HELD_HIGH = ("rst_n", "presetn", "scan_mode", "scan_en")
CLOCKS = ("clk", "pclk")
ZERO_RUN = 32
ONE_RUN = 32

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            sys.exit(f"{path}:{number}: expected 'chain instance', got '{line}'")
        # the chain list keeps the database's escaped brackets, the netlist does not
        name = fields[1].replace("\\[", "[").replace("\\]", "]")
        chains.setdefault(int(fields[0]), []).append(name)
    if sorted(chains) != list(range(CHAIN_PORTS)):
        sys.exit(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_PORTS - 1}")
    return [chains[index] for index in range(CHAIN_PORTS)]


def netlist_name(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(text):
    module = re.search(rf"^module\s+{TOP}\b.*?^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"netlist: no module {TOP}")
    body = module.group(0)
    ports = [(kind, name, int(high) + 1 if high else 0)
             for kind, high, low, name in PORT.findall(body)]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        start = module.start() + match.start(3)
        instances[netlist_name(name)] = (master, start, start + len(pins), pins)
    return ports, instances


def physical_masters(text):
    # fillers, decaps and taps are written without pins and have no function in the libraries
    empty = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\);", text, re.M))
    wired = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\.", text, re.M))
    return sorted(empty - wired)


def prbs23(seed, count):
    state = seed & 0x7FFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def pattern(chain, length, margin):
    total = length + margin
    bits = [0] * ZERO_RUN + [1] * ONE_RUN
    bits += prbs23(0x5A5A5 + 7919 * chain, total - len(bits))
    return bits[:total]


def check_chains(chains, instances):
    problems = []
    for index, chain in enumerate(chains):
        for name in chain:
            if name not in instances:
                problems.append(f"chain {index}: {name} is not in the netlist")
            elif not instances[name][0].startswith("SDFH"):
                problems.append(f"chain {index}: {name} is a {instances[name][0]}, not a scan flop")
    if problems:
        sys.exit("\n".join(problems[:20]))


def break_chain(text, chains, instances, index):
    # bypass the middle stage: its successor takes the stage's own scan input
    chain = chains[index]
    if len(chain) < 3:
        sys.exit(f"chain {index} is too short to break")
    stage = len(chain) // 2
    skipped = instances[chain[stage - 1]]
    victim = instances[chain[stage]]
    scan_input = dict(PIN.findall(skipped[3]))["SI"]
    pins, count = re.subn(r"\.SI\(\s*.*?\s*\)", f".SI({scan_input})", victim[3], count=1, flags=re.S)
    if count != 1:
        sys.exit(f"chain {index}: {chain[stage]} has no SI pin")
    start, end = victim[1], victim[2]
    note = f"chain {index}: stage {stage + 1} ({chain[stage]}) takes SI from {scan_input}, stage {stage} is bypassed"
    return text[:start] + pins + text[end:], note


def sv_bits(bits):
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def testbench(ports, chains, margin):
    lengths = [len(chain) for chain in chains]
    patterns = [pattern(index, length, margin) for index, length in enumerate(lengths)]
    cycles = max(length + len(bits) for length, bits in zip(lengths, patterns))
    widest = max(len(bits) for bits in patterns)

    connections = []
    for kind, name, width in ports:
        if name in CLOCKS:
            value = name
        elif name in HELD_HIGH:
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif kind == "input":
            value = f"{max(width, 1)}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")

    port_list = ",\n".join(connections)
    pattern_rows = ",\n".join(f"    {widest}'({sv_bits(bits)})" for bits in patterns)
    length_list = ", ".join(str(length) for length in lengths)
    pattern_lengths = ", ".join(str(len(bits)) for bits in patterns)

    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {CHAIN_PORTS};
  localparam int CYCLES = {cycles};
  localparam int WIDEST = {widest};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam int PATTERN_LENGTH [CHAINS] = '{{{pattern_lengths}}};
  localparam bit [WIDEST-1:0] PATTERN [CHAINS] = '{{
{pattern_rows}
  }};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic observed [CHAINS][CYCLES+1];

  {TOP} dut (
{port_list}
  );

  always #10 clk = ~clk;
  always #10 pclk = ~pclk;

  function automatic bit shows_pattern(int chain, int delay, bit invert);
    for (int bit_index = 0; bit_index < PATTERN_LENGTH[chain]; bit_index++)
      if (observed[chain][delay + bit_index] !== (PATTERN[chain][bit_index] ^ invert))
        return 0;
    return 1;
  endfunction

  initial begin
    int passed;
    int failed;

    // shift
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = PATTERN[chain][0];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN_LENGTH[chain] ? PATTERN[chain][cycle] : 1'b0;
      end
    end

    // compare
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first;
      bit invert;
      invert = LENGTH[chain] % 2;
      wrong = 0;
      first = -1;
      for (int bit_index = 0; bit_index < PATTERN_LENGTH[chain]; bit_index++)
        if (observed[chain][LENGTH[chain] + bit_index] !== (PATTERN[chain][bit_index] ^ invert)) begin
          if (first < 0) first = LENGTH[chain] + bit_index;
          wrong++;
        end
      if (wrong == 0) begin
        string polarity;
        polarity = invert ? "inverted" : "as shifted in";
        $display("PASS chain %0d length %0d, pattern of %0d bits out after %0d cycles, %s",
                 chain, LENGTH[chain], PATTERN_LENGTH[chain], LENGTH[chain], polarity);
        passed++;
      end else begin
        string found;
        bit seen;
        found = "no shift of the pattern is seen";
        seen = 0;
        for (int delay = 1; delay + PATTERN_LENGTH[chain] - 1 <= CYCLES; delay++)
          for (int flip = 0; flip < 2; flip++)
            if (!seen && shows_pattern(chain, delay, flip[0])) begin
              found = $sformatf("the pattern comes out after %0d cycles, %s", delay,
                                flip ? "inverted" : "as shifted in");
              seen = 1;
            end
        $display("FAIL chain %0d length %0d, %0d of %0d bits wrong from cycle %0d, %s",
                 chain, LENGTH[chain], wrong, PATTERN_LENGTH[chain], first, found);
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "scan shift failed");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="also write netlist.v, a copy with one stage of CHAIN bypassed")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    chains = read_chains(args.chains)
    ports, instances = read_netlist(text)
    port_names = {name for _, name, _ in ports}
    missing = [name for name in CLOCKS + HELD_HIGH + ("scan_in", "scan_out") if name not in port_names]
    if missing:
        sys.exit(f"netlist: {TOP} has no port {', '.join(missing)}")
    check_chains(chains, instances)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.sv").write_text(testbench(ports, chains, args.margin))
    stubs = "".join(f"module {name};\nendmodule\n" for name in physical_masters(text))
    (out / "physical_cells.v").write_text(stubs)

    if args.break_chain is not None:
        if not 0 <= args.break_chain < CHAIN_PORTS:
            sys.exit(f"--break-chain {args.break_chain}: no such chain")
        broken, note = break_chain(text, chains, instances, args.break_chain)
        (out / "netlist.v").write_text(broken)
        (out / "broken.txt").write_text(f"{args.break_chain}\n")
        print(note)
    else:
        netlist = out / "netlist.v"
        netlist.unlink(missing_ok=True)
        netlist.symlink_to(Path(args.netlist).resolve())

    lengths = " ".join(str(len(chain)) for chain in chains)
    print(f"scan shift bench: {len(chains)} chains, {sum(len(c) for c in chains)} flops, lengths {lengths}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# writes broken copies of a placed DEF, its floorplan report and the flow settings, one fault each, for make check-floorplan-bad
import argparse
import os
import re


def die_area(text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    return tuple(int(value) for value in match.groups())


def units(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"make_bad: {what} not found")
    return result


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        raise SystemExit(f"make_bad: no {name} section")
    return start.end(), end.start()


def statements(text, name):
    begin, end = section(text, name)
    body = text[begin:end]
    for match in re.finditer(r"^\s*- .*?;\s*$", body, re.M | re.S):
        yield begin + match.start(), begin + match.end(), match.group(0)


def net_with(text, item):
    for begin, end, statement in statements(text, "NETS"):
        if item in statement:
            return begin, end, statement
    raise SystemExit(f"make_bad: no net with {item}")


# the flop whose SI a port or pin reaches, through buffers
def first_flop(text, port, start=None):
    _, _, statement = net_with(text, start or f"( PIN {port} )")
    for _ in range(8):
        flop = re.search(r"\( (\S+) SI \)", statement)
        if flop:
            return flop.group(1)
        buffer = re.search(r"\( (\S+) A \)", statement)
        if not buffer:
            break
        _, _, statement = net_with(text, f"( {buffer.group(1)} Y )")
    raise SystemExit(f"make_bad: {port} reaches no SI pin")


# vertex buffer bank without its mirror, so its pins face the west edge
def macro_rotated(text):
    return replace_once(text, r"^(\s*- \S+ fakeregfile_32x46 \+ (?:FIXED|PLACED|COVER) \( -?\d+ -?\d+ \) )FN ;",
                        r"\1N ;", "a mirrored fakeregfile_32x46")


# a west pin moved to the mirror position on the east edge
def pin_wrong_edge(text):
    die = die_area(text)
    for begin, end, statement in statements(text, "PINS"):
        if re.match(r"\s*- vtx_valid ", statement):
            moved = re.sub(r"(\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))",
                           lambda m: f"{m.group(1)}{die[2] - int(m.group(2))}{m.group(3)}", statement, count=1)
            return text[:begin] + moved + text[end:]
    raise SystemExit("make_bad: no vtx_valid pin")


# the first scan input of chain 3 taken off its net
def chain_broken(text):
    pin = f"( {first_flop(text, 'scan_in[3]')} SI )"
    begin, end, statement = net_with(text, pin)
    return text[:begin] + statement.replace(pin + " ", "").replace(pin, "") + text[end:]


# one m7 band in the middle of the die dropped
def m7_band_missing(text):
    begin, end = section(text, "BLOCKAGES")
    lines = text[begin:end].splitlines(keepends=True)
    bands = [index for index, line in enumerate(lines) if re.match(r"\s*- LAYER M7 RECT", line)]
    if len(bands) < 3:
        raise SystemExit("make_bad: fewer than three M7 blockages")
    del lines[bands[len(bands) // 2]]
    count = sum(1 for line in lines if line.lstrip().startswith("- "))
    head = re.sub(r"^BLOCKAGES \d+ ;", f"BLOCKAGES {count} ;", text[:begin], count=1, flags=re.M)
    return head + "".join(lines) + text[end:]


# one placed logic cell moved 1 um west of the first warped-vertex store macro, inside its halo
def cell_in_halo(text):
    dbu = units(text)
    macro = re.search(r"^\s*- \S+ fakeregfile_128x64 \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
    if not macro:
        raise SystemExit("make_bad: no fakeregfile_128x64")
    x = int(macro.group(1)) - dbu - 2 * dbu // 10
    y = int(macro.group(2)) + 10 * 270 * dbu // 1000
    return replace_once(text, r"^(\s*- \S+ (?!TAPCELL)\S+ \+ PLACED \( )-?\d+ -?\d+( \) \w+ ;)",
                        rf"\g<1>{x} {y}\g<2>", "a placed logic cell")


# a warped-vertex store bank pulled one row off the north edge
def macro_shifted(text):
    dbu = units(text)
    step = 270 * dbu // 1000
    return replace_once(text, r"^(\s*- \S+ fakeregfile_128x64 \+ \w+ \( -?\d+ )(-?\d+)",
                        lambda m: f"{m.group(1)}{int(m.group(2)) - step}", "a fakeregfile_128x64")


# one plane-set pin moved to M8
def pin_on_m8(text):
    for begin, end, statement in statements(text, "PINS"):
        if re.match(r"\s*- ps_valid ", statement):
            return text[:begin] + statement.replace("+ LAYER M6 ", "+ LAYER M8 ", 1) + text[end:]
    raise SystemExit("make_bad: no ps_valid pin")


# one supply via stack on m7 moved into the first band
def supply_in_band(text):
    band = re.search(r"^\s*- LAYER M7 RECT \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", text, re.M)
    if not band:
        raise SystemExit("make_bad: no M7 blockage")
    middle = (int(band.group(1)) + int(band.group(2))) // 2
    return replace_once(text, r"^(\s*(?:NEW|\+ ROUTED) M7 \d+ (?:\+ SHAPE \w+ )?\( )-?\d+( -?\d+ \) \w+)",
                        rf"\g<1>{middle}\g<2>", "an M7 supply via")


# a scan flop put back to its plain kind
def plain_flop(text):
    return replace_once(text, r"^(\s*- \S+ )SDFH(x\d)(_ASAP7_75t_\w+ )", r"\1DFFHQN\2\3", "a scan flop")


# the last flop of chain 0 renamed as a synchronizer's first stage
def sync_end(text):
    _, _, statement = net_with(text, "( PIN scan_out[0] )")
    last = re.search(r"\( (\S+) QN \)", statement)
    for _ in range(8):
        if last:
            break
        buffer = re.search(r"\( (\S+) Y \)", statement)
        if not buffer:
            break
        _, _, statement = net_with(text, f"( {buffer.group(1)} A )")
        last = re.search(r"\( (\S+) QN \)", statement)
    if not last:
        raise SystemExit("make_bad: scan_out[0] is not on a QN net")
    old = re.escape(last.group(1))
    text = replace_once(text, rf"^(\s*- ){old}( )", r"\1u_bad_sync.meta\2", "the last flop of chain 0")
    return re.sub(rf"\( {old} (\w+) \)", r"( u_bad_sync.meta \1 )", text)


# the first flop of chain 15 moved from its apb clock to the core clock
def wrong_clock(text):
    pin = f"( {first_flop(text, 'scan_in[15]')} CLK )"
    begin, end, statement = net_with(text, pin)
    text = text[:begin] + statement.replace(pin + " ", "").replace(pin, "") + text[end:]
    begin, end, statement = net_with(text, "( PIN clk )")
    return text[:begin] + statement.replace("( PIN clk )", f"( PIN clk ) {pin}", 1) + text[end:]


# the first flop of chain 0 given the scan_mode port as its scan enable
def enable_wrong(text):
    pin = f"( {first_flop(text, 'scan_in[0]')} SE )"
    begin, end, statement = net_with(text, pin)
    text = text[:begin] + statement.replace(pin + " ", "").replace(pin, "") + text[end:]
    begin, end, statement = net_with(text, "( PIN scan_mode )")
    return text[:begin] + statement.replace("( PIN scan_mode )", f"( PIN scan_mode ) {pin}", 1) + text[end:]


# a row piece laid under the first vertex buffer bank
def row_under_macro(text):
    macro = re.search(r"^\s*- \S+ fakeregfile_32x46 \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
    if not macro:
        raise SystemExit("make_bad: no fakeregfile_32x46")
    row = f"ROW ROW_under_macro asap7sc7p5t {macro.group(1)} {macro.group(2)} N DO 20 BY 1 STEP 54 0 ;\n"
    at = re.search(r"^ROW ", text, re.M).start()
    return text[:at] + row + text[at:]


# one plane-set buffer bank left out
def macro_missing(text):
    text = replace_once(text, r"^\s*- \S+ fakeram7_64x256 \+ [^;]*;\n", "", "a fakeram7_64x256")
    begin, end = section(text, "COMPONENTS")
    count = len(re.findall(r"^\s*- ", text[begin:end], re.M))
    return re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count} ;", text, count=1, flags=re.M)


# the core clock pin on m7
def clk_on_m7(text):
    for begin, end, statement in statements(text, "PINS"):
        if re.match(r"\s*- clk ", statement):
            return text[:begin] + re.sub(r"\+ LAYER M\d ", "+ LAYER M7 ", statement, count=1) + text[end:]
    raise SystemExit("make_bad: no clk pin")


# a triangle pin without a location
def pin_unplaced(text):
    for begin, end, statement in statements(text, "PINS"):
        if re.match(r"\s*- tri_valid ", statement):
            return text[:begin] + re.sub(r"\s*\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \w+", "", statement, count=1) + text[end:]
    raise SystemExit("make_bad: no tri_valid pin")


# the first flop of chain 0 moved to the head of chain 1
def chain_unbalanced(text):
    first = first_flop(text, "scan_in[0]")
    second = first_flop(text, "scan_in[0]", f"( {first} QN )")
    other = first_flop(text, "scan_in[1]")
    swaps = {first: second, second: other, other: first}
    for index, old in enumerate(swaps):
        text = text.replace(f"( {old} SI )", f"( @{index} SI )")
    for index, new in enumerate(swaps.values()):
        text = text.replace(f"( @{index} SI )", f"( {new} SI )")
    return text


# the def cut off inside NETS
def truncated(text):
    begin, end = section(text, "NETS")
    return text[:(begin + end) // 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(args.def_path) as handle:
        text = handle.read()
    with open(args.floorplan) as handle:
        floorplan = handle.read()
    with open(args.config) as handle:
        config = handle.read()

    good_def = os.path.abspath(args.def_path)
    good_floorplan = os.path.abspath(args.floorplan)
    good_config = os.path.abspath(args.config)
    cases = []

    def write(name, content):
        path = os.path.join(args.out, name)
        with open(path, "w") as handle:
            handle.write(content)
        return path

    # layout faults
    for name, edit, expected in (
        ("macro_rotated", macro_rotated, "macros.orientation"),
        ("pin_wrong_edge", pin_wrong_edge, "pins.west"),
        ("chain_broken", chain_broken, "scan.chains"),
        ("m7_band_missing", m7_band_missing, "layers.m7_bands"),
        ("cell_in_halo", cell_in_halo, "keepout.cells"),
        ("macro_shifted", macro_shifted, "macros.columns"),
        ("pin_on_m8", pin_on_m8, "pins.layers"),
        ("supply_in_band", supply_in_band, "layers.m7_supply"),
        ("plain_flop", plain_flop, "scan.plain_flops"),
        ("sync_end", sync_end, "scan.sync_ends"),
        ("wrong_clock", wrong_clock, "scan.clocks"),
        ("enable_wrong", enable_wrong, "scan.enable"),
        ("chain_unbalanced", chain_unbalanced, "scan.balance"),
        ("row_under_macro", row_under_macro, "keepout.rows"),
        ("macro_missing", macro_missing, "macros.count"),
        ("clk_on_m7", clk_on_m7, "pins.south"),
        ("pin_unplaced", pin_unplaced, "pins.placed"),
        ("truncated", truncated, "read"),
    ):
        cases.append((name, write(f"{name}.def", edit(text)), good_floorplan, good_config, expected))

    # floorplan report and settings faults
    report = replace_once(floorplan, r"^utilization \S+$", "utilization 0.5600", "utilization line")
    cases.append(("utilization_off", good_def, write("utilization_off.txt", report), good_config, "outline.utilization"))
    core = re.search(r"^core_um (\S+) (\S+)$", floorplan, re.M)
    if not core:
        raise SystemExit("make_bad: no core_um line")
    report = floorplan.replace(core.group(0), f"core_um {float(core.group(1)) + 0.54:.3f} {core.group(2)}")
    cases.append(("core_off", good_def, write("core_off.txt", report), good_config, "outline.core"))
    settings = replace_once(config, r"^set max_signal_layer M7$", "set max_signal_layer M8", "max_signal_layer")
    cases.append(("layer_setting", good_def, good_floorplan, write("layer_setting.tcl", settings), "layers.settings"))
    settings = replace_once(config, r"^set aspect \S+$", "set aspect 1.5", "aspect")
    cases.append(("aspect_setting", good_def, good_floorplan, write("aspect_setting.tcl", settings), "outline.aspect"))

    with open(os.path.join(args.out, "cases.txt"), "w") as handle:
        for case in cases:
            handle.write(" ".join(case) + "\n")
    print(f"{len(cases)} bad inputs in {args.out}")


if __name__ == "__main__":
    main()

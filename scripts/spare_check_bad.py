#!/usr/bin/env python3
"""The spare check on copies of a DEF with one fault each: every copy must fail its own check."""
import os
import re
import subprocess
import sys

SPARE = "spare_4_3"
STEPPING_NET = "meco_rdata_1"


def component_line(text, name):
    match = re.search(rf"^(\s*- {re.escape(name)} \S+ \+ FIXED \( )(\d+) (\d+)( \) \S+ ;)$", text, re.M)
    if match is None:
        raise ValueError(f"no fixed component {name}")
    return match


def moved(text):
    match = component_line(text, f"{SPARE}_nand2_0")
    return text[:match.start()] + f"{match.group(1)}{int(match.group(2)) + 270} {match.group(3)}{match.group(4)}" + text[match.end():]


def loaded(text):
    # the buffer's output joins a net of the design that a gate drives
    match = re.search(r"^(\s*- (_\d+_) \( \S+ Y \)(?: \( \S+ \w+ \))+)", text[text.find("\nNETS"):], re.M)
    if match is None:
        raise ValueError("no net driven at Y")
    start = text.find("\nNETS") + match.end()
    return text[:start] + f" ( {SPARE}_buf_0 Y )" + text[start:]


def counted(text):
    match = component_line(text, f"{SPARE}_xor2_0")
    return text[:match.start()] + match.group(0).replace("XOR2x1_ASAP7_75t_L", "XNOR2x1_ASAP7_75t_L") + text[match.end():]


def opened(text):
    pattern = f" ( {SPARE}_nand2_0 A )"
    if pattern not in text:
        raise ValueError(f"no pin {SPARE}_nand2_0 A")
    return text.replace(pattern, "", 1)


def flipped(text):
    # the tie that bit 0 reads turns to the other value: the base's own tie, or the spare after a stepping
    if STEPPING_NET in text:
        name, old, new = "spare_revision_0_hi", "TIEHIx1", "TIELOx1"
    else:
        name, old, new = r"u_config.g_revision\[0\].u_tie.g_low.u_cell", "TIELOx1", "TIEHIx1"
    match = re.search(rf"^\s*- {re.escape(name)} {old}_ASAP7_75t_L ", text, re.M)
    if match is None:
        raise ValueError(f"no {old} {name}")
    return text[:match.start()] + match.group(0).replace(old, new) + text[match.end():]


def move_pin(text, pin, net):
    # one pin leaves its net in the NETS section and joins another
    start = text.find("\nNETS")
    at = text.find(pin, start)
    match = re.search(rf"^(\s*- {re.escape(net)} )", text[start:], re.M)
    if at < 0 or match is None:
        raise ValueError(f"no{pin} or no net {net}")
    text = text[:at] + text[at + len(pin):]
    match = re.search(rf"^(\s*- {re.escape(net)} )", text[start:], re.M)
    return text[:start + match.end()] + pin.strip() + " " + text[start + match.end():]


def misrouted(text):
    # the status select of the stepping's multiplexer taken from the error decode
    return move_pin(text, " ( spare_2_0_mux_0 A1 )", "_040281_")


def kept(text):
    # revision bit 0's loads back on the base's low tie
    text = move_pin(text, " ( _105221_ A3 )", "_022064_")
    return move_pin(text, " ( _105221_ A2 )", "_022064_")


def untied(text):
    # an unused spare of the stepping's cluster taken onto a net of the design
    return move_pin(text, " ( spare_2_0_nand2_1 A )", "_040281_")


def unclocked(text):
    # a spare flop's clock pin leaves the tree for its cluster's tie
    pin = f" ( {SPARE}_flop_0 CLK )"
    start = text.find("\nNETS")
    at = text.find(pin, start)
    match = re.search(rf"^(\s*- {SPARE}_tie_3_net \( {SPARE}_tie_3 L \))", text[start:], re.M)
    if at < 0 or match is None:
        raise ValueError(f"no {SPARE}_flop_0 CLK or no net {SPARE}_tie_3_net")
    text = text[:at] + text[at + len(pin):]
    match = re.search(rf"^(\s*- {SPARE}_tie_3_net \( {SPARE}_tie_3 L \))", text[start:], re.M)
    return text[:start + match.end()] + pin + text[start + match.end():]


def spread(text):
    # a tie of one cluster also holds an input of a cluster across the core
    match = re.search(rf"^(\s*- {SPARE}_tie_0_net \( {SPARE}_tie_0 L \))", text, re.M)
    if match is None:
        raise ValueError(f"no net {SPARE}_tie_0_net")
    return text[:match.end()] + " ( spare_0_0_nand2_0 B )" + text[match.end():]


def unreached(text):
    # every inverter of the middle columns becomes a larger size, so the plan's kind is missing there
    return re.sub(r"^(\s*- spare_[3-6]_\d+_inv_\d) INVx2_ASAP7_75t_L", r"\1 INVx3_ASAP7_75t_L", text, flags=re.M)


FAULTS = [("moved", moved, "places"), ("loaded", loaded, "connections"), ("counted", counted, "counts"),
          ("opened", opened, "connections"), ("flipped", flipped, "revision"), ("unclocked", unclocked, "connections"), ("spread", spread, "ties"),
          ("unreached", unreached, "reach")]


STEPPING_FAULTS = [("misrouted", misrouted, "used"), ("kept", kept, "revision"), ("untied", untied, "connections")]


def main():
    def_path, out_dir, check = sys.argv[1], sys.argv[2], sys.argv[3:]
    os.makedirs(out_dir, exist_ok=True)
    text = open(def_path).read()
    faults = FAULTS + (STEPPING_FAULTS if STEPPING_NET in text else [])
    failures = 0
    for name, fault, check_name in faults:
        try:
            changed = fault(text)
        except ValueError as error:
            print(f"FAIL spare_check_bad {name}: {error}")
            failures += 1
            continue
        if changed == text:
            print(f"FAIL spare_check_bad {name}: the copy is unchanged")
            failures += 1
            continue
        bad_path = os.path.join(out_dir, f"{name}.def")
        with open(bad_path, "w") as handle:
            handle.write(changed)
        run = subprocess.run(check + ["--def", bad_path], capture_output=True, text=True)
        caught = run.returncode == 1 and re.search(rf"^FAIL {check_name}:", run.stdout, re.M)
        if caught:
            print(f"PASS spare_check_bad {name}: the check fails with FAIL {check_name}")
        else:
            print(f"FAIL spare_check_bad {name}: exit {run.returncode}, no FAIL {check_name}\n{run.stdout}{run.stderr}")
            failures += 1
    print(f"{len(faults) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

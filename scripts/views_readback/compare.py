"""Read-back of the hand-off views against the sign-off run: checks, worst slack by mode and corner, and port slack."""
import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--readback", required=True, type=pathlib.Path)
parser.add_argument("--signoff", required=True, type=pathlib.Path)
args = parser.parse_args()

MODES = ("func", "shift", "capture")
CORNERS = ("ss", "ff")
SESSIONS = ["lef", "gds"] + [f"model_{corner}" for corner in CORNERS] + [
    f"{kind}_{mode}_{corner}" for kind in ("netlist", "project") for mode in MODES for corner in CORNERS
]


def fail(message):
    print(f"FAIL views_readback: {message}")
    sys.exit(1)


# sessions of the read-back
checks, figures, ports = [], {}, {}
for session in SESSIONS:
    path = args.readback / f"{session}.txt"
    if not path.exists():
        fail(f"{path} is missing")
    ports[session] = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] in (["PASS"], ["FAIL"]):
            checks.append((words[0], words[1], " ".join(words[2:])))
        elif words[:1] == ["figure"]:
            figures[words[1]] = words[2:]
        elif words[:1] == ["port"] and len(words) == 4:
            ports[session][words[1]] = [None if value == "none" else float(value) for value in words[2:]]
        else:
            fail(f"unread line in {path}: {line}")

# sign-off figures, its port items and the port paths of its timing folder
if not args.signoff.exists():
    fail(f"{args.signoff} is missing: run the sign-off's slack group first")
report = json.loads(args.signoff.read_text())
items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
signoff = {}
for mode in MODES:
    for corner in CORNERS:
        key = f"{mode}_{corner}"
        upper = corner.upper()
        row = {
            "setup": 1000 * report["figures"][f"setup_slack_{mode}_{upper}_ns"],
            "hold": 1000 * report["figures"][f"hold_slack_{mode}_{upper}_ns"],
        }
        for check in ("setup", "hold"):
            text = items[f"output_{check}/{mode}/{upper}"]["text"]
            number = re.match(r"(-?[0-9.]+) ns", text)
            if not number:
                fail(f"unread sign-off item output_{check}/{mode}/{upper}: {text}")
            row[f"outputs_{check}"] = 1000 * float(number.group(1))
        facts = args.signoff.parent / "timing" / mode / upper / "sta.tsv"
        if not facts.exists():
            fail(f"{facts} is missing")
        lines = [line.split("\t") for line in facts.read_text().splitlines()]
        inputs = {words[1] for words in lines if words[0] == "port" and words[2] == "input"}
        worst = {"setup": None, "hold": None}
        for words in lines:
            if words[0] == "slack" and words[2] in worst and words[-1] in inputs:
                slack = 1000 * float(words[4])
                worst[words[2]] = slack if worst[words[2]] is None else min(worst[words[2]], slack)
        if not inputs:
            fail(f"no ports in {facts}")
        row["inputs_setup"], row["inputs_hold"] = worst["setup"], worst["hold"]
        signoff[key] = row


def figure(name):
    value = figures.get(name)
    if value is None or value[0] == "none":
        return None
    return float(value[0])


def show(value):
    return "-" if value is None else f"{value:+.1f}"


# worst slack, ps: sign-off, the hand-off constraints, the project's constraints, the timing model
columns = ("setup", "hold", "inputs_setup", "inputs_hold", "outputs_setup", "outputs_hold")
print(f"{'mode corner':12} {'slack':14} {'sign-off':>9} {'hand-off':>9} {'project':>9} {'model':>9}")
for mode in MODES:
    for corner in CORNERS:
        key = f"{mode}_{corner}"
        for column in columns:
            model = figure(f"model_{corner}_{column}_ps") if mode == "func" and column != "setup" and column != "hold" else None
            print(
                f"{mode + ' ' + corner.upper():12} {column:14} {show(signoff[key][column]):>9}"
                f" {show(figure(f'netlist_{key}_{column}_ps')):>9} {show(figure(f'project_{key}_{column}_ps')):>9} {show(model):>9}"
            )

# the timing model against the netlist, port by port, under the same constraints; the reset pins' bound
# ignores the clock latency, which a setup arc of the model can't do, so their gap is only reported
RESETS = ("rst_n", "presetn")
notes = []
for corner in CORNERS:
    model, netlist = ports[f"model_{corner}"], ports[f"netlist_func_{corner}"]
    if set(model) != set(netlist) or not model:
        fail(f"the model and the netlist time different ports at {corner.upper()}")
    for index, check in enumerate(("setup", "hold")):
        pairs = [(name, model[name][index], netlist[name][index]) for name in model if name not in RESETS]
        for name in RESETS:
            one, other = model[name][index], netlist[name][index]
            if one is not None and other is not None:
                notes.append(f"NOTE model_{name}_{check}_{corner} model {one:+.1f}, netlist {other:+.1f} ps, gap {one - other:+.1f} ps")
        untimed = [name for name, one, other in pairs if (one is None) != (other is None)]
        if untimed:
            fail(f"{check} at {corner.upper()}: timed in only one of model and netlist: {untimed[:4]}")
        gaps = sorted(((abs(one - other), name, one, other) for name, one, other in pairs if one is not None), reverse=True)
        gap, name, one, other = gaps[0]
        passed = gap <= 2.0
        checks.append(
            ("PASS" if passed else "FAIL", f"model_ports_{check}_{corner}",
             f"{len(gaps)} ports, largest gap {gap:.1f} ps at {name} (model {one:+.1f}, netlist {other:+.1f}), at most 2 ps")
        )

print()
for word, name, detail in checks:
    print(f"{word} {name} {detail}")
for note in notes:
    print(note)
failed = sum(word == "FAIL" for word, _, _ in checks)
print(f"{len(checks) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)

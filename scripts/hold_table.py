"""Hold cells of a census (scripts/hold_census.tcl) counted by unit and by path class."""
import collections
import csv
import re
import sys

FP_UNIT = re.compile(r"\.(u_mul\w*|u_add\w*|u_recip|u_convert\w*|u_fix\w*|u_area|u_seed)\.")
DELAY_LINE = re.compile(r"\.u_delay_\w+\.")
SYNCHRONIZER = re.compile(r"(\.meta\b|\.meta\$|_sync\.)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")

CLASSES = [
    "scan input",
    "SRAM data and address",
    "input port",
    "output port",
    "synchronizer",
    "warp-lane delay line",
    "FP unit pipeline",
    "register to register, no logic",
    "register to register, through logic",
]


def unit_of(name):
    name = name.split("/")[0]
    first = name.split(".")[0]
    return first if first.startswith("u_") else "top"


def classify(source, sink):
    sink_pin, _, sink_master = sink.partition(" ")
    source_pin, _, source_master = source.partition(" ")
    if sink_pin.startswith("port:"):
        return "output port"
    if sink_pin.endswith("/SI"):
        return "scan input"
    if sink_master.startswith("fake"):
        return "SRAM data and address"
    if source_pin.startswith("port:"):
        return "input port"
    if SYNCHRONIZER.search(sink_pin):
        return "synchronizer"
    if DELAY_LINE.search(sink_pin) or DELAY_LINE.search(source_pin):
        return "warp-lane delay line"
    if FP_UNIT.search(sink_pin):
        return "FP unit pipeline"
    if SEQUENTIAL.match(source_master):
        return "register to register, no logic"
    return "register to register, through logic"


def main():
    path = sys.argv[1]
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        sys.exit(f"hold table: no hold cells in {path}")
    by_class = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    masters = collections.Counter()
    for row in rows:
        sinks = [s for s in row["sinks"].split(",") if s]
        if not sinks or row["source"] == "-":
            sys.exit(f"hold table: {row['cell']} has no source or sink")
        # a cell that serves several ends counts for the worst kind among them, the first in CLASSES
        kinds = [classify(row["source"], sink) for sink in sinks]
        kind = min(kinds, key=CLASSES.index)
        sink = sinks[[CLASSES.index(k) for k in kinds].index(CLASSES.index(kind))]
        unit = unit_of(sink) if not sink.startswith("port:") else unit_of(row["source"])
        by_class[kind] += 1
        by_unit[unit][kind] += 1
        masters[row["master"]] += 1
    units = sorted(by_unit, key=lambda u: -sum(by_unit[u].values()))
    print("unit\t" + "\t".join(CLASSES) + "\ttotal")
    for unit in units:
        counts = [by_unit[unit][c] for c in CLASSES]
        print(unit + "\t" + "\t".join(str(n) for n in counts) + f"\t{sum(counts)}")
    print("total\t" + "\t".join(str(by_class[c]) for c in CLASSES) + f"\t{len(rows)}")
    print("cells\t" + ", ".join(f"{m} {n}" for m, n in masters.most_common()))


if __name__ == "__main__":
    main()

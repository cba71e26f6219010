"""The GDS as the top merges it: one top cell, the abstract's outline, and a label for every pin of the abstract."""
import pathlib
import re
import sys

import klayout.db as db

views, readback = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
lef = (views / "tsu.lef").read_text()
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef, re.M)
if not size:
    sys.exit("FAIL gds: no SIZE in tsu.lef")
pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))

layout = db.Layout()
layout.read(str(views / "tsu.gds"))
tops = [cell.name for cell in layout.top_cells()]
results = []
results.append((tops == ["tsu"], "gds_top", f"top cells {tops}"))
top = layout.top_cells()[0]
box = top.dbbox()
outline = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
wanted = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
results.append((outline == wanted, "gds_outline", f"{outline}, the abstract gives {wanted}"))

# pin labels by layer: M4 west, M5 south, M6 east, M9 supplies
labels, by_layer = set(), {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text_string)
        by_layer[info.layer] = by_layer.get(info.layer, 0) + 1
results.append((labels == pins, "gds_labels", f"{len(labels)} labels, {len(pins)} pins in the abstract, {len(labels ^ pins)} differ"))
results.append((by_layer == {40: 188, 50: 119, 60: 386, 90: 2}, "gds_label_layers", f"labels by layer {dict(sorted(by_layer.items()))}"))

with open(readback / "gds.txt", "w") as out:
    for passed, name, detail in results:
        line = f"{'PASS' if passed else 'FAIL'} {name} {detail}"
        print(line)
        out.write(line + "\n")
sys.exit(0 if all(passed for passed, _, _ in results) else 1)

"""Cells and area of each unit from a per-module cell report."""
import re
import sys

units = {
    "tsu_input_queue": "input queue",
    "tsu_vertex_buffer": "vertex buffer (3 macros)",
    "tsu_quadrant_sequencer": "quadrant sequencer",
    "tsu_scoreboard": "reuse scoreboard",
    "tsu_warp_lane": "warp lane",
    "tsu_plane_setup": "plane setup",
    "tsu_plane_buffer": "plane-set buffer (2 macros)",
    "tsu_config": "configuration",
    "tsu_apb_bridge": "APB bridge",
    "tsu": "top (2 WVS macros, reset synchronizers)",
}
text = open(sys.argv[1]).read()
found = {}
for block in re.split(r"^=== ", text, flags=re.M)[1:]:
    name = block.split(" ===", 1)[0].strip()
    match = re.search(r"^\s*(\d+)\s+([\d.]+) cells", block, re.M)
    if name in units and match:
        found[name] = (int(match.group(1)), float(match.group(2)))
missing = [name for name in units if name not in found]
if missing:
    sys.exit("unit counts: no figures for " + ", ".join(missing))
total_cells = sum(cells for cells, _ in found.values())
for name, label in units.items():
    cells, area = found[name]
    print(f"{label:44s} {cells:7d} {area:10.1f}")
print(f"{'total':44s} {total_cells:7d}")

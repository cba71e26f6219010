"""The LEF abstract keeps the M7 bands of the top open: no M7 obstruction or pin enters a band."""
import re
import sys

lef_path, config_path = sys.argv[1], sys.argv[2]
settings = dict(re.findall(r"^set\s+(\w+)\s+([0-9.]+)\s*$", open(config_path).read(), re.M))
try:
    period, band, start = (float(settings[name]) for name in ("m7_period", "m7_band", "m7_band_start"))
except KeyError as missing:
    sys.exit(f"FAIL lef_m7_open: {missing} is not set in {config_path}")

text = open(lef_path).read()
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M)
if not size:
    sys.exit(f"FAIL lef_m7_open: no SIZE in {lef_path}")
width = float(size.group(1))

rects, layer = [], None
for line in text.splitlines():
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and layer == "M7":
        rects.append(tuple(float(value) for value in words[1:5]))
if not rects:
    sys.exit(f"FAIL lef_m7_open: no M7 shapes in {lef_path}")


# in nanometres, the database unit, since obstructions may abut a band exactly
def nm(um):
    return round(um * 1000)


bands = []
index = 0
while nm(start + index * period) < nm(width):
    low = nm(start + index * period)
    bands.append((low, min(low + nm(band), nm(width))))
    index += 1
inside = [rect for rect in rects if any(nm(rect[0]) < high and low < nm(rect[2]) for low, high in bands)]
open_share = sum(high - low for low, high in bands) / nm(width)
figure = f"{len(bands)} bands, {100 * open_share:.2f}% of the width, {len(rects)} M7 shapes"
if inside:
    print(f"FAIL lef_m7_open {figure}: {len(inside)} M7 shapes inside a band, first at x={inside[0][0]:.3f}")
    print("0 passed, 1 failed")
    sys.exit(1)
print(f"PASS lef_m7_open {figure}, none inside a band")
print("1 passed, 0 failed")

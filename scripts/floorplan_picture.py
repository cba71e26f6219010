#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from check_floorplan import LEF_FILES, Lef, ReadError, read_def, read_lef, placed_size

# top-level instances of the rtl and their colours
UNITS = {
    "u_input_queue": ("input queue", 0x17BECF),
    "u_vertex_buffer": ("vertex buffer", 0x1F77B4),
    "u_sequencer": ("quadrant sequencer", 0x9467BD),
    "u_scoreboard": ("reuse scoreboard", 0xD62728),
    "u_warp_lane": ("warp lane", 0x2CA02C),
    "u_wvs": ("warped-vertex store", 0x8C564B),
    "u_plane_setup": ("plane setup", 0xFF7F0E),
    "u_plane_buffer": ("plane-set buffer", 0xE377C2),
    "u_config": ("configuration", 0xBCBD22),
    "u_apb_bridge": ("APB bridge", 0x393B79),
    "u_core_reset": ("reset synchronizers", 0xFFD92F),
    "u_apb_reset": ("reset synchronizers", 0xFFD92F),
}
BUFFERS = ("clock-tree, hold, repair and port buffers", 0xB4B4B4)
NO_UNIT = ("gates that reach no unit", 0x000000)
BUFFER_NAME = re.compile(r"(clkbuf_(leaf_)?|hold|rebuffer|input|output|load_slew)\d|sram_branch_|port_buffer_")
# spare cells are drawn grown by this much on every side, so a cluster shows at the picture's scale
SPARES = ("spare cells (drawn enlarged)", 0xFF0000)
SPARE_NAME = re.compile(r"spare_")
SPARE_GROW_UM = 0.6
GATE_NAME = re.compile(r"(_\d+_|remap\d+)$")
PHYSICAL_NAME = re.compile(r"(FILLER|TAP_TAPCELL_ROW|PHY_EDGE_ROW)_")

# macro roles: instance name, master, count
MACROS = {
    "VB": (re.compile(r"u_vertex_buffer\.u_sram\.u_macro(\d+)$"), "fakeregfile_32x46", 3),
    "WVS": (re.compile(r"u_wvs\.u_macro(\d+)$"), "fakeregfile_128x64", 2),
    "PSB": (re.compile(r"u_plane_buffer\.u_psb\.u_macro(\d+)$"), ("fakeram7_64x256", "fakeram7_256x256"), 2),
}
MACRO_ROLES = "VB vertex buffer, WVS warped-vertex store, PSB plane-set buffer"

WIDTH_PX = 800
TEXT_UM = 3.0
PIN_UM = 2.5
COVER_UM = 0.15
MACRO_FILL = 0xF2F2F2


def fail(message):
    sys.exit(f"floorplan picture: {message}")


def rtl_units(path):
    with open(path) as handle:
        text = handle.read()
    names = re.findall(r"^\s*tsu_\w+\s+(?:#\(.*?\)\s*)?(u_\w+)\s*\(", text, re.M)
    if not names:
        fail(f"{path}: no unit instances")
    return names


def unit_of(name):
    prefix = re.split(r"[./]", name, maxsplit=1)[0]
    return prefix if prefix != name else None


def classify(design, lef):
    cells = {}
    macros = {}
    for name, component in sorted(design.components.items()):
        master = lef.masters.get(component["master"])
        if master is None:
            fail(f"{name}: master {component['master']} is in no LEF")
        if component["location"] is None:
            fail(f"{name} is not placed")
        if master["class"].startswith("BLOCK"):
            macros[name] = component
            continue
        if PHYSICAL_NAME.match(name) or master["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        unit = unit_of(name)
        if unit is not None:
            if unit not in UNITS:
                fail(f"{name}: prefix {unit} is no unit of the rtl")
            cells[name] = unit
        elif GATE_NAME.match(name):
            cells[name] = None
        elif BUFFER_NAME.match(name):
            cells[name] = "buffer"
        elif SPARE_NAME.match(name):
            cells[name] = "spare"
        else:
            fail(f"{name}: no unit prefix and no buffer name")
    return cells, macros


def name_macros(macros):
    labels = {}
    for role, (pattern, master, count) in MACROS.items():
        found = {}
        for name, component in macros.items():
            match = pattern.match(name)
            if match:
                masters = master if isinstance(master, tuple) else (master,)
                if component["master"] not in masters:
                    fail(f"{name} is a {component['master']}, not a {' or '.join(masters)}")
                found[name] = f"{role}{match.group(1)}"
        if len(found) != count:
            fail(f"{len(found)} {role} macros found, {count} expected")
        labels.update(found)
    stray = sorted(set(macros) - set(labels))
    if stray:
        fail(f"macros of no role: {', '.join(stray)}")
    return labels


def vote(frontier, links, label, cells):
    order = list(UNITS)
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for other in links[name]:
                if other not in label and cells.get(other) is None:
                    votes[other][label[name]] += 1
        for name, counts in votes.items():
            label[name] = max(counts, key=lambda unit: (counts[unit], -order.index(unit)))
        frontier = sorted(votes)


def attribute_gates(design, lef, cells, macros):
    # synthesized gates lost their hierarchy; each takes the unit of the cells it drives,
    # and a gate that drives no unit that way takes the unit of the cells that drive it
    drives = defaultdict(list)
    driven_by = defaultdict(list)
    for net, connections in sorted(design.nets.items()):
        drivers, sinks = [], []
        for instance, pin in connections:
            if instance in cells or instance in macros:
                master = lef.masters[design.components[instance]["master"]]
                if pin not in master["pins"]:
                    fail(f"{instance} has no pin {pin}")
                (drivers if master["pins"][pin]["direction"] == "OUTPUT" else sinks).append(instance)
        for driver in drivers:
            drives[driver].extend(sinks)
            for sink in sinks:
                driven_by[sink].append(driver)
    label = {name: unit for name, unit in cells.items() if unit not in (None, "buffer", "spare")}
    label.update((name, unit_of(name)) for name in macros)
    vote(sorted(label), driven_by, label, cells)
    vote(sorted(label), drives, label, cells)
    return {name: label.get(name) if unit is None else unit for name, unit in cells.items()}


def box_of(component, lef):
    width, height = lef.masters[component["master"]]["size"]
    width, height = placed_size(component["orient"], width, height)
    x, y = component["location"]
    return x, y, x + round(width * 1000), y + round(height * 1000)


def pin_groups(design):
    x1, y1, x2, y2 = design.die
    groups = defaultdict(list)
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for port in pin["ports"]:
            if port["location"] is None or not port["shapes"]:
                fail(f"pin {name} is not placed")
            x, y = port["location"]
            layer, (left, bottom, right, top) = port["shapes"][0]
            box = (x + left, y + bottom, x + right, y + top)
            if box[0] == x1:
                edge = "west"
            elif box[2] == x2:
                edge = "east"
            elif box[1] == y1:
                edge = "south"
            else:
                fail(f"pin {name} is on none of the west, east and south edges")
            groups[edge].append((name, layer, box))
    for edge in ("west", "east", "south"):
        if not groups[edge]:
            fail(f"no pins on the {edge} edge")
    return groups


def pin_label(pins, along):
    prefixes = Counter(name.split("_")[0] for name, _, _ in pins)
    seen = []
    for name, _, box in sorted(pins, key=lambda pin: pin[2][along]):
        stem = name.split("_")[0]
        short = stem if prefixes[stem] > 1 else name
        if short not in seen:
            seen.append(short)
    layers = sorted({layer for _, layer, _ in pins})
    return f"{' '.join(seen)}  ({len(pins)} pins, {', '.join(layers)})"


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.layers = []
        self.origins = []

    # shapes are drawn in the order their layers were made, the last on top
    def layer(self, colour, frame=None, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, colour if frame is None else frame, width))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, vertical=False, centred=False, background=0xFFFFFF):
        text = db.DText(string, db.DTrans(1 if vertical else 0, False, x, y))
        text.size = TEXT_UM
        text.halign = 1 if centred else 0
        text.valign = 1
        shapes.insert(text)
        self.origins.append((background, x, y))

    def outline(self, shapes, box, width, dash=None):
        x1, y1, x2, y2 = box
        edges = [(x1, y1, x2, y1 + width), (x1, y2 - width, x2, y2), (x1, y1, x1 + width, y2), (x2 - width, y1, x2, y2)]
        for left, bottom, right, top in edges:
            if dash is None:
                shapes.insert(db.DBox(left, bottom, right, top))
                continue
            horizontal = right - left > top - bottom
            start, stop = (left, right) if horizontal else (bottom, top)
            while start < stop:
                end = min(start + dash, stop)
                shapes.insert(db.DBox(start, bottom, end, top) if horizontal else db.DBox(left, start, right, end))
                start += 2 * dash

    def save(self, path, box):
        # the viewer marks each text origin with a dot, which shows beside left-aligned text
        # and in the gaps of centred text, so each is painted over in the colour behind it
        covers = {}
        for background, x, y in self.origins:
            if background not in covers:
                covers[background] = self.layer(background)
            covers[background].insert(db.DBox(x - COVER_UM, y - COVER_UM, x + COVER_UM, y + COVER_UM))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        for index, colour, frame, width in self.layers:
            properties = lay.LayerProperties()
            properties.source_layer_index = index
            properties.fill_color = colour
            properties.frame_color = frame
            properties.dither_pattern = 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        height = round(WIDTH_PX * box.height() / box.width())
        view.save_image_with_options(path, WIDTH_PX, height, 0, 2, 0, box, False)

    # a text chunk straight after the header names the generator
    def sign(self, path, comment):
        with open(path, "rb") as handle:
            data = handle.read()
        if data[12:16] != b"IHDR":
            fail(f"{path} is no PNG")
        body = b"tEXt" + b"Comment\0" + comment.encode()
        chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
        with open(path, "wb") as handle:
            handle.write(data[:33] + chunk + data[33:])


def main():
    parser = argparse.ArgumentParser(description="floorplan picture of a placed or routed design")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lef = Lef()
        for name in LEF_FILES:
            read_lef(os.path.join(args.lef_dir, name), lef)
        design = read_def(args.def_path)
        units = rtl_units(args.rtl)
    except (OSError, ReadError, ValueError, IndexError) as error:
        fail(str(error))
    if design.dbu != 1000:
        fail(f"DEF units of {design.dbu} per um, 1000 expected")
    if not design.rows:
        fail("no rows")

    unknown = sorted(set(units) ^ set(UNITS))
    if unknown:
        fail(f"units of the rtl and of the picture differ: {', '.join(unknown)}")
    cells, macros = classify(design, lef)
    labels = name_macros(macros)
    named = Counter(unit for unit in cells.values() if unit in UNITS)
    found = named + Counter(unit_of(name) for name in labels)
    missing = [unit for unit in UNITS if not found[unit]]
    if missing:
        fail(f"no cells of {', '.join(missing)}")
    units_of = attribute_gates(design, lef, cells, macros)

    # rows give the core
    site_width, row_height = lef.sites[design.rows[0][2]]
    rows = []
    for row in design.rows:
        x, y, count = int(row[3]) / 1000, int(row[4]) / 1000, int(row[7])
        rows.append((x, y, x + count * site_width, y + row_height))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    die = tuple(value / 1000 for value in design.die)

    # cells by unit
    picture = Picture()
    legend = []
    unit_shapes = {}
    for unit, (name, colour) in UNITS.items():
        if name not in unit_shapes:
            unit_shapes[name] = picture.layer(colour)
            legend.append((name, colour))
    unit_shapes[BUFFERS[0]] = picture.layer(BUFFERS[1])
    legend.append(BUFFERS)
    no_unit = sum(1 for unit in units_of.values() if unit is None)
    if no_unit:
        unit_shapes[NO_UNIT[0]] = picture.layer(NO_UNIT[1])
        legend.append(NO_UNIT)
    if "spare" in units_of.values():
        unit_shapes[SPARES[0]] = picture.layer(SPARES[1])
        legend.append(SPARES)
    counts = Counter()
    grow = round(SPARE_GROW_UM * 1000)
    for name, unit in sorted(units_of.items()):
        if unit == "spare":
            x1, y1, x2, y2 = box_of(design.components[name], lef)
            unit_shapes[SPARES[0]].insert(db.Box(x1 - grow, y1 - grow, x2 + grow, y2 + grow))
            counts[unit] += 1
            continue
        group = BUFFERS[0] if unit == "buffer" else NO_UNIT[0] if unit is None else UNITS[unit][0]
        unit_shapes[group].insert(db.Box(*box_of(design.components[name], lef)))
        counts[unit] += 1

    # outlines
    frames = picture.layer(0x000000)
    picture.outline(frames, die, 0.5)
    picture.outline(picture.layer(0x404040), core, 0.3, dash=2.0)

    # macros
    macro_shapes = picture.layer(MACRO_FILL, frame=0x000000, width=2)
    text = picture.layer(0x000000)
    for name, label in sorted(labels.items()):
        x1, y1, x2, y2 = (value / 1000 for value in box_of(macros[name], lef))
        macro_shapes.insert(db.DBox(x1, y1, x2, y2))
        picture.text(text, label, (x1 + x2) / 2, (y1 + y2) / 2, vertical=x2 - x1 < 4 * TEXT_UM, centred=True, background=MACRO_FILL)

    # pins, drawn outward from their edge
    pin_shapes = picture.layer(0x202020)
    gap = PIN_UM + TEXT_UM
    for edge, pins in pin_groups(design).items():
        along = 1 if edge in ("west", "east") else 0
        for _, _, box in pins:
            low, high = box[along] / 1000, box[along + 2] / 1000
            if edge == "west":
                pin_shapes.insert(db.DBox(die[0] - PIN_UM, low, die[0], high))
            elif edge == "east":
                pin_shapes.insert(db.DBox(die[2], low, die[2] + PIN_UM, high))
            else:
                pin_shapes.insert(db.DBox(low, die[1] - PIN_UM, high, die[1]))
        middle = (min(box[along] for _, _, box in pins) + max(box[along + 2] for _, _, box in pins)) / 2000
        label = pin_label(pins, along)
        if edge == "west":
            picture.text(text, label, die[0] - gap, middle, vertical=True, centred=True)
        elif edge == "east":
            picture.text(text, label, die[2] + gap, middle, vertical=True, centred=True)
        else:
            picture.text(text, label, middle, die[1] - gap, centred=True)

    # legend below the south pins, three columns, long names over two
    left = die[0] - gap - TEXT_UM / 2
    right = die[2] + gap + TEXT_UM / 2
    column_um = (right - left) / 3
    line_um = 1.8 * TEXT_UM
    y = die[1] - gap - 2 * TEXT_UM
    column = 0
    for name, colour in legend:
        span = 2 if len(name) > 24 else 1
        if column + span > 3:
            column = 0
            y -= line_um
        x = left + column * column_um
        picture.layer(colour).insert(db.DBox(x, y - TEXT_UM / 2, x + TEXT_UM, y + TEXT_UM / 2))
        picture.text(text, name, x + 1.5 * TEXT_UM, y)
        column += span
    notes = [
        f"Macros: {MACRO_ROLES}.",
        "Synthesized gates carry no unit name and take the unit of the cells they drive.",
        f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core (dashed) {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um.",
    ]
    y -= 0.4 * line_um
    for note in notes:
        y -= line_um
        picture.text(text, note, left, y)
    picture.save(args.out, db.DBox(left - 1, y - TEXT_UM, right + 1, die[3] + 2))
    picture.sign(args.out, f"generated by scripts/floorplan_picture.py from {os.path.basename(args.def_path)}")

    print(f"{'unit':18s} {'named':>7s} {'gates':>7s}")
    for unit in UNITS:
        print(f"{unit:18s} {named[unit]:7d} {counts[unit] - named[unit]:7d}")
    print(f"{'buffers':18s} {counts['buffer']:7d}")
    if counts["spare"]:
        print(f"{'spares':18s} {counts['spare']:7d}")
    print(f"{'no unit':18s} {no_unit:7d}")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# targets of the specification
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.4
RELATIVE_TOLERANCE = 0.01
M7_SHARE = 1.0 / 3.0
MIN_SIGNAL_LAYER = "M2"
MAX_SIGNAL_LAYER = "M7"
CLK_CHAINS = 15
PIN_COUNTS = {"west": 188, "east": 386, "south": 119}

# macro columns: master, count, orientation, side its pins must face
MACROS = {
    "vb": ("fakeregfile_32x46", 3, "FN", "E"),
    "wvs": ("fakeregfile_128x64", 2, "N", "W"),
    "psb": ("fakeram7_64x256", 2, "N", "W"),
}

LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_32x46.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_64x256.lef",
    "fakeram7_256x256.lef",
]

SPECIAL_OPTIONS = ("USE", "SHAPE", "MASK", "STYLE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY")
VIA_KEYWORDS = ("DO", "BY", "STEP", "N", "S", "E", "W", "FN", "FS", "FE", "FW")

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


SPARE_FLOP = re.compile(r"^spare_\d+_\d+_flop_\d+$")


class ReadError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def transform_box(box, orient, width, height):
    # box in master coordinates, result relative to the placed lower-left corner
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    if orient == "N":
        points = corners
    elif orient == "S":
        points = [(width - x, height - y) for x, y in corners]
    elif orient == "FN":
        points = [(width - x, y) for x, y in corners]
    elif orient == "FS":
        points = [(x, height - y) for x, y in corners]
    elif orient == "W":
        points = [(height - y, x) for x, y in corners]
    elif orient == "E":
        points = [(y, width - x) for x, y in corners]
    elif orient == "FW":
        points = [(y, x) for x, y in corners]
    elif orient == "FE":
        points = [(height - y, width - x) for x, y in corners]
    else:
        raise ReadError(f"unknown orientation {orient}")
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def placed_size(orient, width, height):
    if orient in ("W", "E", "FW", "FE"):
        return height, width
    return width, height


# edges of the master that an orientation moves each edge to
SIDE_MAP = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
    "W": {"W": "S", "N": "W", "E": "N", "S": "E"},
    "E": {"W": "N", "N": "E", "E": "S", "S": "W"},
    "FW": {"W": "S", "N": "E", "E": "N", "S": "W"},
    "FE": {"W": "N", "N": "W", "E": "S", "S": "E"},
}


# settings
def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\S+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\" ")
    if not settings:
        raise ReadError(f"{path}: no settings")
    return settings


def setting_number(settings, name):
    if name not in settings:
        raise ReadError(f"config has no {name}")
    try:
        return float(settings[name])
    except ValueError:
        raise ReadError(f"config {name} is not a number: {settings[name]}")


def read_floorplan_report(path):
    report = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2:
                report[fields[0]] = [float(value) for value in fields[1:]]
    for key in ("cell_area_um2", "macro_area_um2", "core_um", "die_um", "utilization"):
        if key not in report:
            raise ReadError(f"{path}: no {key}")
    return report


# lef
class Lef:
    def __init__(self):
        self.layers = {}
        self.sites = {}
        self.masters = {}
        self.vias = {}


def read_lef(path, lef):
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        fields = lines[index].split()
        index += 1
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "LAYER" and len(fields) == 2:
            name = fields[1]
            layer = {"type": None, "direction": None}
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if inner[:1] == ["TYPE"] and layer["type"] is None:
                    layer["type"] = inner[1]
                if inner[:1] == ["DIRECTION"] and layer["direction"] is None:
                    layer["direction"] = inner[1]
            lef.layers[name] = layer
        elif keyword == "SITE":
            name = fields[1]
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if inner[:1] == ["SIZE"]:
                    lef.sites[name] = (float(inner[1]), float(inner[3]))
        elif keyword == "VIA" and len(fields) >= 2:
            name = fields[1]
            shapes = []
            layer = None
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if inner[:1] == ["LAYER"]:
                    layer = inner[1]
                elif inner[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in inner[1:5])))
            lef.vias[name] = ("um", shapes)
        elif keyword == "MACRO" and len(fields) == 2:
            name = fields[1]
            master = {"class": None, "size": None, "pins": {}}
            pin = None
            layer = None
            while index < len(lines):
                inner = lines[index].split()
                index += 1
                if not inner:
                    continue
                if inner[:2] == ["END", name]:
                    break
                if inner[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    master["pins"][inner[1]] = pin
                elif inner[0] == "OBS":
                    pin = None
                elif inner[0] == "CLASS" and pin is None and master["class"] is None:
                    master["class"] = " ".join(inner[1:]).rstrip(" ;")
                elif inner[0] == "SIZE" and master["size"] is None:
                    master["size"] = (float(inner[1]), float(inner[3]))
                elif pin is not None and inner[0] == "DIRECTION":
                    pin["direction"] = inner[1]
                elif pin is not None and inner[0] == "USE":
                    pin["use"] = inner[1]
                elif pin is not None and inner[0] == "LAYER":
                    layer = inner[1]
                elif pin is not None and inner[0] == "RECT":
                    pin["shapes"].append((layer, tuple(float(value) for value in inner[1:5])))
            if master["size"] is None or master["class"] is None:
                raise ReadError(f"{path}: macro {name} has no SIZE or CLASS")
            lef.masters[name] = master


# def
class Def:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_wires = []
        self.special_vias = []
        self.special_rects = []
        self.nets = {}
        self.declared = {}
        self.parsed = defaultdict(int)


def points_in(tokens):
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            points.append((tokens[index + 1], tokens[index + 2]))
            index = tokens.index(")", index) + 1
        else:
            index += 1
    return points


def parse_via(design, tokens):
    name = tokens[1]
    if "VIARULE" in tokens:
        def values(key, count):
            at = tokens.index(key)
            return [int(value) for value in tokens[at + 1:at + 1 + count]]
        cut_width, cut_height = values("CUTSIZE", 2)
        at = tokens.index("LAYERS")
        bottom, top = tokens[at + 1], tokens[at + 3]
        space_x, space_y = values("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
        rows, columns = values("ROWCOL", 2) if "ROWCOL" in tokens else (1, 1)
        origin_x, origin_y = values("ORIGIN", 2) if "ORIGIN" in tokens else (0, 0)
        offsets = values("OFFSET", 4) if "OFFSET" in tokens else (0, 0, 0, 0)
        array_width = columns * cut_width + (columns - 1) * space_x
        array_height = rows * cut_height + (rows - 1) * space_y
        half_x, half_y = array_width / 2, array_height / 2
        shapes = [
            (bottom, (origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
                      origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y)),
            (top, (origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
                   origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y)),
        ]
    else:
        shapes = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "RECT":
                layer = tokens[index + 1]
                (x1, y1), (x2, y2) = points_in(tokens[index + 2:index + 10])
                shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
                index += 10
            elif tokens[index] == "POLYGON":
                layer = tokens[index + 1]
                end = tokens.index("+", index + 2) if "+" in tokens[index + 2:] else len(tokens)
                corners = [(int(x), int(y)) for x, y in points_in(tokens[index + 2:end])]
                xs = [c[0] for c in corners]
                ys = [c[1] for c in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = end
            else:
                index += 1
    design.vias[name] = ("dbu", shapes)


def parse_component(design, tokens):
    name = unescape(tokens[1])
    component = {"master": tokens[2], "status": None, "location": None, "orient": None}
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER", "FIRM"):
            component["status"] = token
            component["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
            component["orient"] = tokens[index + 5]
        elif token == "UNPLACED":
            component["status"] = token
    design.components[name] = component


def parse_pin(design, tokens):
    name = unescape(tokens[1])
    pin = {"net": None, "use": "SIGNAL", "direction": None, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "NET":
            pin["net"] = unescape(tokens[index + 1])
        elif token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif token == "PORT" or (token == "LAYER" and port is None):
            port = {"shapes": [], "location": None, "orient": None, "status": None}
            pin["ports"].append(port)
            if token == "LAYER":
                continue
        elif token == "LAYER":
            layer = tokens[index + 1]
            at = tokens.index("(", index)
            (x1, y1), (x2, y2) = points_in(tokens[at:at + 8])
            port["shapes"].append((layer, (int(x1), int(y1), int(x2), int(y2))))
            index = at + 8
            continue
        elif token in ("PLACED", "FIXED", "COVER"):
            port["status"] = token
            port["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
            port["orient"] = tokens[index + 5]
            index += 6
            continue
        index += 1
    design.pins[name] = pin


def parse_blockage(design, tokens):
    if tokens[1] != "LAYER":
        return
    layer = tokens[2]
    index = 3
    while index < len(tokens):
        if tokens[index] == "RECT":
            (x1, y1), (x2, y2) = points_in(tokens[index + 1:index + 9])
            design.blockages.append((layer, (int(x1), int(y1), int(x2), int(y2))))
            index += 9
        elif tokens[index] == "POLYGON":
            corners = [(int(x), int(y)) for x, y in points_in(tokens[index + 1:])]
            xs = [c[0] for c in corners]
            ys = [c[1] for c in corners]
            design.blockages.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            break
        else:
            index += 1


def parse_special_net(design, tokens):
    net = unescape(tokens[1])
    index = 2
    layer = None
    width = 0
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            if token == "SHIELD":
                index += 1
            layer = tokens[index + 1]
            width = int(tokens[index + 2])
            previous = None
            index += 3
        elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
            shape_layer = tokens[index + 1]
            end = index + 2
            while end < len(tokens) and tokens[end] not in ("+", "NEW"):
                end += 1
            corners = [(int(x), int(y)) for x, y in points_in(tokens[index + 2:end])]
            xs = [c[0] for c in corners]
            ys = [c[1] for c in corners]
            design.special_rects.append((net, shape_layer, (min(xs), min(ys), max(xs), max(ys))))
            layer = None
            index = end
        elif token == "(" and layer is not None:
            x, y = tokens[index + 1], tokens[index + 2]
            close = tokens.index(")", index)
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                half = width // 2
                if previous[0] == x:
                    box = (x - half, min(y, previous[1]), x + half, max(y, previous[1]))
                else:
                    box = (min(x, previous[0]), y - half, max(x, previous[0]), y + half)
                design.special_wires.append((net, layer, box))
            previous = (x, y)
            index = close + 1
        elif token == "(":
            index = tokens.index(")", index) + 1
        elif token == "+":
            if tokens[index + 1] == "USE":
                layer = None
            index += 3 if tokens[index + 1] in SPECIAL_OPTIONS else 1
        elif layer is not None and previous is not None and token not in VIA_KEYWORDS and re.match(r"[A-Za-z_]", token):
            design.special_vias.append((net, token, previous))
            index += 1
        else:
            index += 1


def parse_net(design, tokens):
    name = unescape(tokens[1])
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        item = tokens[index + 1:close]
        if len(item) >= 2:
            connections.append((unescape(item[0]), unescape(item[1])))
        index = close + 1
    design.nets[name] = connections


def tokenize(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def read_def(path):
    design = Def()
    parsers = {
        "VIAS": parse_via,
        "COMPONENTS": parse_component,
        "PINS": parse_pin,
        "BLOCKAGES": parse_blockage,
        "SPECIALNETS": parse_special_net,
        "NETS": parse_net,
    }
    section = None
    statement = []
    ended = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                fields = tokenize(stripped)
                keyword = fields[0]
                if keyword in SECTIONS and len(fields) >= 3:
                    section = keyword
                    design.declared[section] = int(fields[1])
                    statement = []
                elif keyword == "UNITS":
                    design.dbu = int(fields[3])
                elif keyword == "DIEAREA":
                    corners = [(int(x), int(y)) for x, y in points_in(fields)]
                    xs = [c[0] for c in corners]
                    ys = [c[1] for c in corners]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif keyword == "ROW":
                    design.rows.append(fields)
                elif fields[:2] == ["END", "DESIGN"]:
                    ended = True
                elif keyword == "END" and len(fields) > 1 and fields[1] in SECTIONS:
                    raise ReadError(f"{path}: END {fields[1]} without its section")
                continue
            if stripped == f"END {section}":
                if statement:
                    raise ReadError(f"{path}: {section} ends inside a statement")
                section = None
                continue
            statement.extend(tokenize(stripped))
            if statement and statement[-1] == ";":
                if statement[0] != "-":
                    raise ReadError(f"{path}: {section} statement without a leading dash: {' '.join(statement[:6])}")
                parsers[section](design, statement[:-1])
                design.parsed[section] += 1
                statement = []
    if section is not None:
        raise ReadError(f"{path}: file ends inside {section}")
    if not ended:
        raise ReadError(f"{path}: no END DESIGN")
    if design.dbu is None or design.die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    for name, count in design.declared.items():
        if design.parsed[name] != count:
            raise ReadError(f"{path}: {name} declares {count} items, {design.parsed[name]} read")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if not design.parsed[name]:
            raise ReadError(f"{path}: no {name}")
    return design


class Context:
    def __init__(self, design, lef, settings, report, report_error):
        self.design = design
        self.lef = lef
        self.settings = settings
        self.report = report
        self.report_error = report_error
        self.dbu = design.dbu
        die = design.die
        margin = round(setting_number(settings, "core_margin") * self.dbu)
        self.core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
        self.macros = {}
        self.cells = {}
        for name, component in design.components.items():
            master = lef.masters.get(component["master"])
            if master is None:
                raise ReadError(f"master {component['master']} of {name} is in no LEF read")
            if component["status"] in (None, "UNPLACED"):
                raise ReadError(f"{name} is not placed")
            width, height = (round(value * self.dbu) for value in master["size"])
            placed_width, placed_height = placed_size(component["orient"], width, height)
            x, y = component["location"]
            entry = dict(component, name=name, box=(x, y, x + placed_width, y + placed_height),
                         width=width, height=height, lef=master)
            if master["class"].startswith("BLOCK"):
                self.macros[name] = entry
            else:
                self.cells[name] = entry

        # pins of instances and nets
        self.net_of = {}
        self.port_net = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(instance, pin)] = net

    def um(self, value):
        return value / self.dbu


def result(lines, status, name, figure, reason=""):
    lines.append((status, name, figure, reason))


# 1. outline
def check_outline(context, lines):
    design = context.design
    die = design.die
    core = context.core
    die_width = context.um(die[2] - die[0])
    die_height = context.um(die[3] - die[1])
    core_width = context.um(core[2] - core[0])
    core_height = context.um(core[3] - core[1])

    if not design.rows:
        raise ReadError("no ROW in the DEF")
    site = context.lef.sites.get(design.rows[0][2])
    if site is None:
        raise ReadError(f"site {design.rows[0][2]} is in no LEF read")
    site_width, row_height = site
    boxes = []
    for fields in design.rows:
        x, y = int(fields[3]), int(fields[4])
        count_x, count_y = int(fields[7]), int(fields[9])
        step_x = int(fields[11]) if len(fields) > 11 else 0
        step_y = int(fields[12]) if len(fields) > 12 else 0
        width = round(site_width * context.dbu)
        height = round(row_height * context.dbu)
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    context.row_boxes = boxes
    rows_box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    figure = f"die={die_width:.3f}x{die_height:.3f}um core={core_width:.3f}x{core_height:.3f}um"
    reported = context.report["core_um"] if context.report else (core_width, core_height)
    if rows_box != core:
        result(lines, "FAIL", "outline.core", figure,
               f"rows span {tuple(context.um(v) for v in rows_box)}, core_margin gives {tuple(context.um(v) for v in core)}")
    elif abs(reported[0] - core_width) > 0.001 or abs(reported[1] - core_height) > 0.001:
        result(lines, "FAIL", "outline.core", figure, f"floorplan report says core {reported[0]:.3f}x{reported[1]:.3f}um")
    else:
        result(lines, "PASS", "outline.core", figure)

    aspect = core_width / core_height
    aspect_setting = setting_number(context.settings, "aspect")
    figure = f"{aspect:.4f}"
    if abs(aspect_setting - ASPECT) > 1e-9:
        result(lines, "FAIL", "outline.aspect", figure, f"config aspect is {aspect_setting}, target {ASPECT}")
    elif abs(aspect / ASPECT - 1) > RELATIVE_TOLERANCE:
        result(lines, "FAIL", "outline.aspect", figure, f"core width/height is off {ASPECT} by more than 1%")
    else:
        result(lines, "PASS", "outline.aspect", figure)

    # starting utilization as the floorplan stage wrote it
    utilization_setting = setting_number(context.settings, "utilization")
    lef_macro_area = sum(m["lef"]["size"][0] * m["lef"]["size"][1] for m in context.macros.values())
    if context.report is None:
        result(lines, "FAIL", "outline.utilization", "-", context.report_error)
        report_cells = "no"
    else:
        report_cells = f"{check_report(context, lines, utilization_setting, lef_macro_area):.1f}"

    # placed utilization, for the record
    placed_area = 0.0
    counted = 0
    for cell in context.cells.values():
        master_class = cell["lef"]["class"]
        master_name = cell["master"]
        if "WELLTAP" in master_class or "ENDCAP" in master_class or "SPACER" in master_class:
            continue
        if master_name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        placed_area += cell["lef"]["size"][0] * cell["lef"]["size"][1]
        counted += 1
    placed = (placed_area + lef_macro_area) / (core_width * core_height)
    figure = f"{placed:.4f}"
    if counted == 0:
        result(lines, "FAIL", "outline.placed_utilization", figure, "no standard cells in the DEF")
    else:
        result(lines, "PASS", "outline.placed_utilization", figure,
               f"{counted} cells, {placed_area:.1f} um2 placed against {report_cells} um2 at floorplan")


def check_report(context, lines, utilization_setting, lef_macro_area):
    reported = context.report["core_um"]
    stated = context.report["utilization"][0]
    cell_area = context.report["cell_area_um2"][0]
    macro_area = context.report["macro_area_um2"][0]
    recomputed = (cell_area + macro_area) / (reported[0] * reported[1])
    figure = f"{stated:.4f}"
    target = context.utilization
    if abs(utilization_setting - target) > 1e-9:
        result(lines, "FAIL", "outline.utilization", figure, f"config utilization is {utilization_setting}, target {target}")
    elif abs(stated - target) > UTILIZATION_TOLERANCE + 1e-9:
        result(lines, "FAIL", "outline.utilization", figure, f"floorplan utilization outside {target} +- {UTILIZATION_TOLERANCE}")
    elif abs(recomputed - stated) > 0.0005:
        result(lines, "FAIL", "outline.utilization", figure, f"report areas give {recomputed:.4f}")
    elif abs(macro_area - lef_macro_area) > 0.5:
        result(lines, "FAIL", "outline.utilization", figure, f"report macro area {macro_area} um2, LEF sizes give {lef_macro_area:.1f} um2")
    else:
        result(lines, "PASS", "outline.utilization", figure)
    return cell_area


# 2. macros
def pin_side(master):
    width, height = master["size"]
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, (x1, y1, x2, y2) in pin["shapes"]:
            if x1 <= 1e-6:
                sides.add("W")
            elif x2 >= width - 1e-6:
                sides.add("E")
            elif y1 <= 1e-6:
                sides.add("S")
            elif y2 >= height - 1e-6:
                sides.add("N")
            else:
                sides.add("inside")
    return sides


def check_macros(context, lines):
    core = context.core
    by_master = defaultdict(list)
    for macro in context.macros.values():
        by_master[macro["master"]].append(macro)
    context.columns = {}
    problems = []

    planned = {master for master, _, _, _ in MACROS.values()}
    for master in by_master:
        if master not in planned:
            problems.append(f"unplanned macro master {master}")
    for column, (master, count, orient, facing) in MACROS.items():
        macros = sorted(by_master.get(master, []), key=lambda m: -m["box"][3])
        context.columns[column] = macros
        if len(macros) != count:
            problems.append(f"{len(macros)} {master}, {count} planned")
    counts = ",".join(f"{column}={len(context.columns[column])}" for column in MACROS)
    if problems:
        result(lines, "FAIL", "macros.count", counts, "; ".join(problems))
        return
    result(lines, "PASS", "macros.count", counts)

    # status and containment
    problems = []
    for macro in context.macros.values():
        if macro["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{macro['name']} is {macro['status']}")
        if not inside(macro["box"], core):
            problems.append(f"{macro['name']} leaves the core")
    names = sorted(context.macros)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlaps(context.macros[names[first]]["box"], context.macros[names[second]]["box"]):
                problems.append(f"{names[first]} overlaps {names[second]}")
    statuses = ",".join(sorted({m["status"] for m in context.macros.values()}))
    if problems:
        result(lines, "FAIL", "macros.placement", statuses, "; ".join(problems))
    else:
        result(lines, "PASS", "macros.placement", statuses)

    # columns flush with the planned core edges, stacked from the north; the macros' pins are put
    # on M4 tracks, so a macro may stand up to one M4 pitch inside the edge
    slack = round(0.048 * context.dbu)
    problems = []
    for column, macros in context.columns.items():
        if column == "psb" and context.psb_pair:
            for macro in macros:
                if not 0 <= core[3] - macro["box"][3] <= slack:
                    problems.append(f"{macro['name']} is {context.um(core[3] - macro['box'][3]):.3f}um below the north edge")
            continue
        xs = {m["box"][0] for m in macros}
        if len(xs) != 1:
            problems.append(f"{column} macros are not in one column")
        if not 0 <= core[3] - macros[0]["box"][3] <= slack:
            problems.append(f"{column} column is {context.um(core[3] - macros[0]['box'][3]):.3f}um below the north edge")
        gap = round(setting_number(context.settings, "macro_stack_gap") * context.dbu)
        for upper, lower in zip(macros, macros[1:]):
            if not 0 <= upper["box"][1] - lower["box"][3] <= gap + slack:
                problems.append(f"{lower['name']} is not flush under {upper['name']}")
    if not 0 <= context.columns["vb"][0]["box"][0] - core[0] <= slack:
        problems.append("vertex buffer is not flush with the west edge")
    psb_east = max(context.columns["psb"], key=lambda m: m["box"][2])
    channel = round(setting_number(context.settings, "psb_east_channel") * context.dbu)
    if not 0 <= core[2] - psb_east["box"][2] - channel <= slack:
        problems.append(f"plane-set buffer does not stand {context.um(channel):.3f}um inside the east edge")
    if context.psb_pair:
        psb_west = min(context.columns["psb"], key=lambda m: m["box"][0])
        middle = round(setting_number(context.settings, "psb_middle_channel") * context.dbu)
        if psb_west is psb_east or not 0 <= psb_east["box"][0] - psb_west["box"][2] - middle <= slack:
            problems.append(f"plane-set macros do not stand {context.um(middle):.3f}um apart")
    figure = " ".join(f"{column}@x={context.um(macros[0]['box'][0]):.3f}" for column, macros in context.columns.items())
    if problems:
        result(lines, "FAIL", "macros.columns", figure.replace(" ", ","), "; ".join(problems))
    else:
        result(lines, "PASS", "macros.columns", figure.replace(" ", ","))

    # orientation, so that each macro's pin edge faces its logic
    problems = []
    seen = []
    for column, (master, _, orient, facing) in MACROS.items():
        sides = pin_side(context.lef.masters[master])
        if len(sides) != 1 or "inside" in sides:
            problems.append(f"{master} pins are not on one edge in its LEF ({','.join(sorted(sides))})")
            continue
        side = next(iter(sides))
        west_x = min(m["box"][0] for m in context.columns[column])
        for macro in context.columns[column]:
            # a pair faces each other: the west macro mirrored with its pins east
            if column == "psb" and context.psb_pair and macro["box"][0] == west_x:
                orient, facing = "FN", "E"
            elif column == "psb" and context.psb_pair:
                orient, facing = "N", "W"
            faces = SIDE_MAP[macro["orient"]][side]
            seen.append(f"{column}:{macro['orient']}")
            if macro["orient"] != orient or faces != facing:
                problems.append(f"{macro['name']} is {macro['orient']} with pins facing {faces}, planned {orient} facing {facing}")
    figure = ",".join(sorted(set(seen)))
    if problems:
        result(lines, "FAIL", "macros.orientation", figure, "; ".join(problems))
    else:
        result(lines, "PASS", "macros.orientation", figure)


# 3. keep-outs
def check_keepouts(context, lines):
    halo = round(setting_number(context.settings, "macro_halo") * context.dbu)
    zones = [(macro["name"], grow(macro["box"], halo)) for macro in context.macros.values()]
    if not zones:
        raise ReadError("no macros to keep cells away from")
    offenders = []
    for cell in context.cells.values():
        for macro, zone in zones:
            if overlaps(cell["box"], zone):
                offenders.append(f"{cell['name']} near {macro}")
                break
    figure = f"{len(offenders)}/{len(context.cells)}"
    if not context.cells:
        result(lines, "FAIL", "keepout.cells", figure, "no standard cells in the DEF")
    elif offenders:
        result(lines, "FAIL", "keepout.cells", figure, f"cells inside a {context.um(halo):.2f}um macro halo: " + ", ".join(offenders[:5]))
    else:
        result(lines, "PASS", "keepout.cells", figure)

    rows = []
    for index, box in enumerate(context.row_boxes):
        for macro, zone in zones:
            if overlaps(box, zone):
                rows.append(f"{context.design.rows[index][1]} under {macro}")
                break
    figure = f"{len(rows)}/{len(context.row_boxes)}"
    if rows:
        result(lines, "FAIL", "keepout.rows", figure, "rows not cut at the halo: " + ", ".join(rows[:5]))
    else:
        result(lines, "PASS", "keepout.rows", figure)


# 4. pins
def check_pins(context, lines):
    design = context.design
    die = design.die
    psb = context.columns.get("psb") or []
    psb_span = (min(m["box"][1] for m in psb), max(m["box"][3] for m in psb)) if psb else None
    counts = defaultdict(int)
    problems = defaultdict(list)
    signal = 0
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        shapes = []
        for port in pin["ports"]:
            if port["location"] is None:
                continue
            x, y = port["location"]
            for layer, box in port["shapes"]:
                local = transform_box(box, port["orient"], 0, 0) if port["orient"] != "N" else box
                shapes.append((layer, (x + local[0], y + local[1], x + local[2], y + local[3])))
        if not shapes:
            problems["placed"].append(f"{name} is not placed")
            continue
        layers = {layer for layer, _ in shapes}
        for layer in layers:
            if layer in ("M8", "M9"):
                problems["layers"].append(f"{name} on {layer}")
            if layer not in context.lef.layers:
                problems["layers"].append(f"{name} on unknown layer {layer}")
        for layer, box in shapes:
            if layer == "M7" and any(overlaps(box, band) for band in context.bands):
                problems["layers"].append(f"{name} inside an M7 band")
        box = (min(s[1][0] for s in shapes), min(s[1][1] for s in shapes), max(s[1][2] for s in shapes), max(s[1][3] for s in shapes))
        directions = {context.lef.layers.get(layer, {}).get("direction") for layer in layers}

        if name.startswith(("vtx_", "tri_", "ret_")):
            edge = "west"
            if box[0] != die[0]:
                problems[edge].append(f"{name} not on the west edge")
            if directions != {"HORIZONTAL"}:
                problems[edge].append(f"{name} on {','.join(sorted(layers))}, not a horizontal layer")
        elif name.startswith("ps_"):
            edge = "east"
            if box[2] != die[2]:
                problems[edge].append(f"{name} not on the east edge")
            if layers != {"M6"}:
                problems[edge].append(f"{name} on {','.join(sorted(layers))}, not M6")
            if psb_span is None or box[1] < psb_span[0] or box[3] > psb_span[1]:
                problems[edge].append(f"{name} outside the plane-set buffer's span")
        elif name in ("clk", "rst_n", "pclk", "presetn") or name.startswith(("apb_", "scan_")):
            edge = "south"
            if box[1] != die[1]:
                problems[edge].append(f"{name} not on the south edge")
            if directions != {"VERTICAL"} or "M7" in layers:
                problems[edge].append(f"{name} on {','.join(sorted(layers))}, not a vertical layer below M7")
        else:
            problems["placed"].append(f"{name} belongs to no planned edge")
            continue
        counts[edge] += 1

    if signal == 0:
        raise ReadError("no signal pins in the DEF")
    for edge, expected in PIN_COUNTS.items():
        if counts[edge] != expected:
            problems[edge].append(f"{counts[edge]} pins, {expected} planned")
    for key in ("placed", "west", "east", "south", "layers"):
        figure = f"{sum(counts.values())}" if key in ("placed", "layers") else f"{counts[key]}"
        if problems[key]:
            shown = problems[key][:5] + ([f"and {len(problems[key]) - 5} more"] if len(problems[key]) > 5 else [])
            result(lines, "FAIL", f"pins.{key}", figure, "; ".join(shown))
        else:
            result(lines, "PASS", f"pins.{key}", figure)


# 5. routing layers and the m7 reservation
def find_bands(context):
    design = context.design
    bands = sorted(box for layer, box in design.blockages if layer == "M7")
    context.bands = bands
    return bands


def via_shapes(context, name):
    via = context.design.vias.get(name) or context.lef.vias.get(name)
    if via is None:
        return None
    unit, shapes = via
    if unit == "um":
        return [(layer, tuple(round(value * context.dbu) for value in box)) for layer, box in shapes]
    return shapes


def check_layers(context, lines):
    settings = context.settings
    low = settings.get("min_signal_layer")
    high = settings.get("max_signal_layer")
    figure = f"{low}-{high}"
    if low != MIN_SIGNAL_LAYER or high != MAX_SIGNAL_LAYER:
        result(lines, "FAIL", "layers.settings", figure, f"signal layers must be {MIN_SIGNAL_LAYER} to {MAX_SIGNAL_LAYER}")
    else:
        result(lines, "PASS", "layers.settings", figure)

    period_um = setting_number(settings, "m7_period")
    band_um = setting_number(settings, "m7_band")
    period = round(period_um * context.dbu)
    width = round(band_um * context.dbu)
    die = context.design.die
    bands = context.bands
    problems = []
    if abs(band_um / period_um / M7_SHARE - 1) > RELATIVE_TOLERANCE:
        problems.append(f"config band {band_um} of period {period_um} is not one third")
    if not bands:
        problems.append("no M7 blockages in the DEF")
    else:
        for box in bands:
            if box[1] > die[1] or box[3] < die[3]:
                problems.append(f"band at x={context.um(box[0]):.3f} does not span the die height")
                break
        for box in bands:
            if box[2] - box[0] != width and box[2] != die[2]:
                problems.append(f"band at x={context.um(box[0]):.3f} is {context.um(box[2] - box[0]):.3f}um wide")
                break
        if bands[0][0] - die[0] >= period:
            problems.append(f"first band starts at x={context.um(bands[0][0]):.3f}, past one period")
        for left, right in zip(bands, bands[1:]):
            if right[0] - left[0] != period:
                problems.append(f"bands at x={context.um(left[0]):.3f} and x={context.um(right[0]):.3f} are not one period apart")
                break
        if bands[-1][0] + period < die[2]:
            problems.append(f"no band after x={context.um(bands[-1][0]):.3f}")
    covered = 0
    edge = die[0]
    for box in bands:
        start = max(box[0], edge, die[0])
        end = min(box[2], die[2])
        if end > start:
            covered += end - start
            edge = end
    share = covered / (die[2] - die[0])
    figure = f"{share:.4f}({len(bands)}bands)"
    if abs(share / M7_SHARE - 1) > RELATIVE_TOLERANCE:
        problems.append(f"bands cover {share:.4f} of the die width, one third within 1% is needed")
    if problems:
        result(lines, "FAIL", "layers.m7_bands", figure, "; ".join(problems))
    else:
        result(lines, "PASS", "layers.m7_bands", figure)

    # supply shapes on m7
    design = context.design
    supply = {"VDD", "VSS"}
    shapes = [(net, box) for net, layer, box in design.special_wires + design.special_rects if layer == "M7" and net in supply]
    unknown = set()
    counted = len([1 for net, _, _ in design.special_wires + design.special_rects if net in supply])
    for net, via, (x, y) in design.special_vias:
        if net not in supply:
            continue
        counted += 1
        geometry = via_shapes(context, via)
        if geometry is None:
            unknown.add(via)
            continue
        for layer, box in geometry:
            if layer == "M7":
                shapes.append((net, (x + box[0], y + box[1], x + box[2], y + box[3])))
    inside_band = [box for _, box in shapes if any(overlaps(box, band) for band in bands)]
    figure = f"{len(inside_band)}/{len(shapes)}"
    if counted == 0:
        result(lines, "FAIL", "layers.m7_supply", figure, "no VDD or VSS shapes in SPECIALNETS")
    elif unknown:
        result(lines, "FAIL", "layers.m7_supply", figure, "supply vias of unknown shape: " + ", ".join(sorted(unknown)[:5]))
    elif inside_band:
        first = inside_band[0]
        result(lines, "FAIL", "layers.m7_supply", figure,
               f"supply shapes on M7 inside a band, first at ({context.um(first[0]):.3f}, {context.um(first[1]):.3f})")
    else:
        result(lines, "PASS", "layers.m7_supply", figure)


# 6. scan chains
def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF"))


def check_scan(context, lines):
    design = context.design
    components = design.components
    masters = {name: component["master"] for name, component in components.items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    plain = sorted(name for name, master in masters.items() if master.startswith("DFF"))
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        loads[net] = connections

    # spare flops stand outside the chains: only those named so, with D, SI and SE on a spare tie
    def spare_tied(net):
        return net is not None and any(instance.startswith("spare_") and masters.get(instance, "").startswith("TIELO")
                                       for instance, pin in loads.get(net, []))

    spares = {name for name in scan_flops if SPARE_FLOP.match(name)
              and all(spare_tied(context.net_of.get((name, pin))) for pin in ("D", "SI", "SE"))}
    scan_flops -= spares
    if spares:
        result(lines, "PASS", "scan.spares", f"{len(spares)}")

    if not scan_flops:
        raise ReadError("no scan flops (SDF*) in the DEF")
    figure = f"{len(plain)}"
    if plain:
        result(lines, "FAIL", "scan.plain_flops", figure, "flops without scan: " + ", ".join(plain[:5]))
    else:
        result(lines, "PASS", "scan.plain_flops", figure)

    # a net's scan inputs and ports, through buffers and inverters
    def reach(net):
        found_si = []
        found_ports = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    found_ports.append(pin)
                elif pin == "SI" and instance in scan_flops:
                    found_si.append(instance)
                elif pin == "A" and is_buffer(masters.get(instance, "")):
                    output = context.net_of.get((instance, "Y"))
                    if output:
                        pending.append(output)
        return found_si, found_ports

    # the port or output pin that drives a net
    def driver(net):
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                port = design.pins.get(pin)
                if port is None or port["direction"] != "OUTPUT":
                    return ("port", pin)
                continue
            master = context.lef.masters.get(masters.get(instance, ""))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (instance, pin)
        return None

    roots = {}

    def root(net, through):
        key = (net, through)
        if key in roots:
            return roots[key]
        trail = []
        answer = None
        for _ in range(64):
            trail.append(net)
            found = driver(net)
            if found is None:
                break
            instance, pin = found
            if instance == "port":
                answer = pin
                break
            master = masters[instance]
            follow = None
            if master.startswith("ICG") and pin == "GCLK" and through == "clock":
                follow = "CLK"
            elif is_buffer(master) and pin == "Y":
                follow = "A"
            if follow is None:
                break
            net = context.net_of.get((instance, follow))
            if net is None:
                break
        for visited in trail:
            roots[(visited, through)] = answer
        return answer

    chains = []
    problems = []
    chain_count = CLK_CHAINS + 1
    for index in range(chain_count):
        start = context.port_net.get(f"scan_in[{index}]")
        if start is None:
            problems.append(f"scan_in[{index}] has no net")
            chains.append(None)
            continue
        chain = []
        net = start
        broken = None
        while True:
            flops, ports = reach(net)
            if f"scan_out[{index}]" in ports:
                if flops:
                    broken = f"scan_out[{index}] taps the chain before {flops[0]}"
                break
            if len(flops) != 1:
                where = chain[-1] if chain else f"scan_in[{index}]"
                broken = f"after {where}: {len(flops)} scan inputs follow and no scan_out[{index}]"
                break
            flop = flops[0]
            if flop in chain:
                broken = f"loop at {flop}"
                break
            chain.append(flop)
            net = context.net_of.get((flop, "QN"))
            if net is None:
                broken = f"{flop} QN is unconnected"
                break
        if broken:
            problems.append(f"chain {index} broken {broken}")
            chains.append(None)
        elif not chain:
            problems.append(f"chain {index} is empty")
            chains.append(None)
        else:
            chains.append(chain)
    lengths = [len(chain) if chain else 0 for chain in chains]
    figure = ",".join(str(length) for length in lengths)
    if problems:
        result(lines, "FAIL", "scan.chains", figure, "; ".join(problems[:5]))
    else:
        result(lines, "PASS", "scan.chains", figure)

    # each scan flop on exactly one chain
    membership = defaultdict(int)
    for chain in chains:
        for flop in chain or []:
            membership[flop] += 1
    missing = sorted(scan_flops - set(membership))
    repeated = sorted(flop for flop, count in membership.items() if count > 1)
    figure = f"{len(membership)}/{len(scan_flops)}"
    if missing or repeated:
        result(lines, "FAIL", "scan.coverage", figure,
               f"{len(missing)} scan flops on no chain ({', '.join(missing[:3])}), {len(repeated)} on two")
    else:
        result(lines, "PASS", "scan.coverage", figure)

    clk_lengths = lengths[:CLK_CHAINS]
    figure = f"{min(clk_lengths)}-{max(clk_lengths)}"
    if max(clk_lengths) - min(clk_lengths) > 1 or min(clk_lengths) == 0:
        result(lines, "FAIL", "scan.balance", figure, "clk chains differ by more than one flop")
    else:
        result(lines, "PASS", "scan.balance", figure)

    # clock domain of every chain
    problems = []
    domains = defaultdict(int)
    for index, chain in enumerate(chains):
        wanted = "pclk" if index == CLK_CHAINS else "clk"
        for flop in chain or []:
            clock_net = context.net_of.get((flop, "CLK"))
            found = root(clock_net, "clock") if clock_net else None
            domains[found] += 1
            if found != wanted:
                problems.append(f"{flop} on chain {index} is clocked from {found}")
    figure = ",".join(f"{key}={value}" for key, value in sorted(domains.items(), key=lambda item: str(item[0])))
    if not domains:
        result(lines, "FAIL", "scan.clocks", "0", "no chain could be traced")
    elif problems:
        result(lines, "FAIL", "scan.clocks", figure, f"{len(problems)} flops in the wrong domain: " + "; ".join(problems[:3]))
    else:
        result(lines, "PASS", "scan.clocks", figure)

    # scan enable of every scan flop
    wrong = []
    for flop in scan_flops:
        enable_net = context.net_of.get((flop, "SE"))
        if (root(enable_net, "enable") if enable_net else None) != "scan_en":
            wrong.append(flop)
    figure = f"{len(scan_flops) - len(wrong)}/{len(scan_flops)}"
    if wrong:
        result(lines, "FAIL", "scan.enable", figure, "SE not driven from scan_en: " + ", ".join(sorted(wrong)[:5]))
    else:
        result(lines, "PASS", "scan.enable", figure)

    # synchronizer first stages never end a chain
    # synthesis may append a cell suffix to the register name (meta$_DFF_P_), so both forms are taken
    first_stages = {name for name in components if re.search(r"[./]meta(\$\w*)?$", name)}
    suffixed = sorted(name for name in first_stages if not name.endswith("meta"))
    ends = [chain[-1] for chain in chains if chain]
    bad_ends = [flop for flop in ends if flop in first_stages]
    figure = f"{len(bad_ends)}/{len(first_stages)}"
    note = f"{len(suffixed)} first stages carry a suffix that a *.meta match misses, e.g. {suffixed[0]}" if suffixed else ""
    if not first_stages:
        result(lines, "FAIL", "scan.sync_ends", figure, "no synchronizer first stage (meta) found to check")
    elif bad_ends:
        result(lines, "FAIL", "scan.sync_ends", figure, "chains end on " + ", ".join(bad_ends) + (f"; {note}" if note else ""))
    else:
        result(lines, "PASS", "scan.sync_ends", figure, note)


def main():
    parser = argparse.ArgumentParser(description="placed design against the floorplan and scan plan")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--config", required=True, nargs="+", help="the flow's settings, then a level's own, which replace them")
    parser.add_argument("--floorplan")
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="starting utilization of the level's outline")
    parser.add_argument("--psb-master", default=MACROS["psb"][0], help="the plane-set buffer's macro master")
    args = parser.parse_args()
    MACROS["psb"] = (args.psb_master,) + MACROS["psb"][1:]

    lines = []
    failed_read = False
    try:
        settings = {}
        for path in args.config:
            settings.update(read_config(path))
        lef = Lef()
        for name in LEF_FILES:
            read_lef(os.path.join(args.lef_dir, name), lef)
        report_path = args.floorplan or os.path.join(os.path.dirname(args.def_path), "floorplan.txt")
        try:
            report, report_error = read_floorplan_report(report_path), None
        except (OSError, ReadError, ValueError) as error:
            report, report_error = None, f"floorplan report unreadable: {error}"
        design = read_def(args.def_path)
        context = Context(design, lef, settings, report, report_error)
        context.utilization = args.utilization
        context.psb_pair = settings.get("psb_arrangement", "column") == "pair"
        find_bands(context)
    except (OSError, ReadError, ValueError, IndexError) as error:
        result(lines, "FAIL", "read", "-", str(error))
        failed_read = True

    if not failed_read:
        for check in (check_outline, check_macros, check_keepouts, check_pins, check_layers, check_scan):
            name = check.__name__.replace("check_", "")
            try:
                check(context, lines)
            except (ReadError, KeyError, ValueError, IndexError, AttributeError, TypeError) as error:
                result(lines, "FAIL", name, "-", f"could not run: {type(error).__name__} {error}")

    for status, name, figure, reason in lines:
        print(f"{status} {name} {figure}" + (f" {reason}" if status == "FAIL" or reason else ""))
    passed = sum(1 for line in lines if line[0] == "PASS")
    failed = len(lines) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

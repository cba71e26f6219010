"""Reference model of the TSU: classification, warp, plane setup and the block."""

from fp32 import (
    fmul, fadd, fsub, recip, i2f, fix,
    is_inf, is_zero, is_finite, is_positive, exponent_field,
)

import os
import re


def package_value(name):
    """A localparam of the RTL package, so the sizing parameter has one source."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tsu_pkg.sv")
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, open(path).read())
    if not match:
        raise ValueError("%s is not in the package" % name)
    return int(match.group(1))


N_SLOTS = 32
N_QUADS = 4
SETUP_CYCLES = package_value("SETUP_CYCLES")
N_TRI = package_value("N_TRI")
LOOKAHEAD = package_value("LOOKAHEAD")
BLOCK_ID = 0x54535501

PARAMS = SETUP_CYCLES | (N_TRI << 8) | (LOOKAHEAD << 16)

# configuration words
WORD_A, WORD_B, WORD_SCALE_X, WORD_SCALE_Y, WORD_OFFSET_X, WORD_OFFSET_Y = range(6)
WORD_RESET = (0, 0, 0x3F800000, 0x3F800000, 0, 0)

ADDR_LENS_CX = 0x080
ADDR_LENS_CY = 0x084
ADDR_CONTROL = 0x100
ADDR_STATUS = 0x104
ADDR_PARAMS = 0x108
ADDR_ID = 0x10C
ADDR_COUNTERS = 0x140

COUNTER_NAMES = (
    "triangles", "emissions", "zero_area", "backface",
    "err_unwritten", "err_wneg", "err_nonfinite", "err_range",
)
(CNT_TRIANGLES, CNT_EMISSIONS, CNT_ZERO_AREA, CNT_BACKFACE,
 CNT_ERR_UNWRITTEN, CNT_ERR_WNEG, CNT_ERR_NONFINITE, CNT_ERR_RANGE) = range(8)


def quad_address(quad, word):
    return 0x20 * quad + 4 * word


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# side classification

def near_split(d, a, p):
    if is_zero(d):
        return True
    return exponent_field(d) + 20 <= max(exponent_field(a), exponent_field(p))


def side_bits(x, y, z, w, cx, cy):
    """Side bits {y_hi, y_lo, x_hi, x_lo} of one vertex against the lens center."""
    bad = not is_positive(w) or not all(is_finite(v) for v in (x, y, z, w))
    px = fmul(cx, w)
    dx = fsub(x, px)
    py = fmul(cy, w)
    dy = fsub(y, py)
    if bad or not is_finite(dx) or not is_finite(dy):
        return 0xF

    bits = 0
    for axis, (d, a, p) in enumerate(((dx, x, px), (dy, y, py))):
        near = near_split(d, a, p)
        negative = not is_zero(d) and d >> 31
        positive = not is_zero(d) and not d >> 31
        low = near or negative
        high = near or positive
        bits |= (int(low) | (int(high) << 1)) << (2 * axis)
    return bits


def quadrant_mask(sides):
    """Covered quadrants (bit q) of a triangle from its three side-bit values."""
    merged = 0
    for side in sides:
        merged |= side
    x_lo, x_hi = merged & 1, (merged >> 1) & 1
    y_lo, y_hi = (merged >> 2) & 1, (merged >> 3) & 1
    mask = 0
    for quad in range(N_QUADS):
        x_bit = x_hi if quad & 1 else x_lo
        y_bit = y_hi if quad & 2 else y_lo
        if x_bit and y_bit:
            mask |= 1 << quad
    return mask


# warp of one vertex for one quadrant

def warp(position, coefficients):
    """WVS word of a vertex (x, y, z, w) with quadrant words (A, B, sx, sy, ox, oy)."""
    x, y, z, w = position
    a, b, scale_x, scale_y, offset_x, offset_y = coefficients

    p = fmul(a, x)
    t = fadd(w, p)
    r = fmul(b, y)
    wp = fadd(t, r)
    iw = recip(wp)

    sxf = fadd(fmul(fmul(x, iw), scale_x), offset_x)
    syf = fadd(fmul(fmul(y, iw), scale_y), offset_y)
    sx, sx_range = fix(sxf)
    sy, sy_range = fix(syf)
    zw = fmul(z, iw)

    flag_w = not is_positive(wp) or is_inf(wp)
    flag_nf = not is_finite(zw) or not is_finite(iw)
    flag_range = sx_range or sy_range

    word = sx & 0xFFFFFF
    word |= (sy & 0xFFFFFF) << 24
    word |= zw << 48
    word |= iw << 80
    word |= int(flag_w) << 112
    word |= int(flag_nf) << 113
    word |= int(flag_range) << 114
    return word


def unpack_wvs(word):
    return {
        "sx": to_signed(word, 24),
        "sy": to_signed(word >> 24, 24),
        "zw": (word >> 48) & 0xFFFFFFFF,
        "iw": (word >> 80) & 0xFFFFFFFF,
        "flag_w": (word >> 112) & 1,
        "flag_nf": (word >> 113) & 1,
        "flag_range": (word >> 114) & 1,
    }


# plane setup of one emission

def plane_setup(words, cull, tag, quad):
    """Return (outcome, plane set) where outcome is 'emit' or the counter of the cull."""
    v0, v1, v2 = (unpack_wvs(word) for word in words)
    vertices = (v0, v1, v2)
    if any(v["flag_w"] for v in vertices):
        return CNT_ERR_WNEG, None
    if any(v["flag_nf"] for v in vertices):
        return CNT_ERR_NONFINITE, None
    if any(v["flag_range"] for v in vertices):
        return CNT_ERR_RANGE, None

    e1x = v1["sx"] - v0["sx"]
    e1y = v1["sy"] - v0["sy"]
    e2x = v2["sx"] - v0["sx"]
    e2y = v2["sy"] - v0["sy"]
    area = e1x * e2y - e2x * e1y
    if area == 0:
        return CNT_ZERO_AREA, None
    if (cull & 1 and area < 0) or (cull & 2 and area > 0):
        return CNT_BACKFACE, None

    ra = recip(i2f(area, 16))
    edge1x = i2f(e1x, 8)
    edge1y = i2f(e1y, 8)
    edge2x = i2f(e2x, 8)
    edge2y = i2f(e2y, 8)

    planes = []
    for name in ("zw", "iw"):
        d1 = fsub(v1[name], v0[name])
        d2 = fsub(v2[name], v0[name])
        gx = fsub(fmul(d1, edge2y), fmul(d2, edge1y))
        gy = fsub(fmul(d2, edge1x), fmul(d1, edge2x))
        planes += [v0[name], fmul(gx, ra), fmul(gy, ra)]

    word = 0
    for index, value in enumerate(planes):
        word |= value << (32 * index)
    for index, v in enumerate(vertices):
        word |= (v["sx"] & 0xFFFFFF) << (192 + 48 * index)
        word |= (v["sy"] & 0xFFFFFF) << (216 + 48 * index)
    word |= (tag & 0xFFFF) << 336
    word |= quad << 352
    word |= int(area < 0) << 354
    return CNT_EMISSIONS, word


# block behaviour

class Tsu:
    """Sequential model of the block from reset, one operation at a time."""

    def __init__(self):
        self.quad_words = [list(WORD_RESET) for _ in range(N_QUADS)]
        self.cx = 0
        self.cy = 0
        self.positions = [None] * N_SLOTS
        self.counters = [0] * len(COUNTER_NAMES)
        self.plane_sets = []
        self.credits = []
        self.trace = []

    def count(self, index):
        self.counters[index] = (self.counters[index] + 1) & 0xFFFFFFFF

    def write_vertex(self, slot, position):
        self.positions[slot] = tuple(position)

    def triangle(self, slots, tag, cull):
        self.count(CNT_TRIANGLES)
        if any(self.positions[slot] is None for slot in slots):
            self.count(CNT_ERR_UNWRITTEN)
            self.credits.append(tag)
            self.trace.append((tag, None, CNT_ERR_UNWRITTEN))
            return

        positions = [self.positions[slot] for slot in slots]
        sides = [side_bits(*position, self.cx, self.cy) for position in positions]
        mask = quadrant_mask(sides)
        for quad in range(N_QUADS):
            if not mask >> quad & 1:
                continue
            words = [warp(position, self.quad_words[quad]) for position in positions]
            outcome, plane_set = plane_setup(words, cull, tag, quad)
            self.count(outcome)
            if plane_set is not None:
                self.plane_sets.append(plane_set)
            self.trace.append((tag, quad, outcome))
        self.credits.append(tag)

    def decode(self, address):
        """Return (kind, detail) of an APB address."""
        if address & 3:
            return "unmapped", None
        if address < 0x080:
            quad, word = address >> 5, (address & 0x1F) >> 2
            if word < 6:
                return "quad", (quad, word)
            return "unmapped", None
        if address == ADDR_LENS_CX:
            return "cx", None
        if address == ADDR_LENS_CY:
            return "cy", None
        if address == ADDR_CONTROL:
            return "control", None
        if address in (ADDR_STATUS, ADDR_PARAMS, ADDR_ID):
            return "readonly", address
        if ADDR_COUNTERS <= address < ADDR_COUNTERS + 4 * len(COUNTER_NAMES):
            return "counter", (address - ADDR_COUNTERS) >> 2
        return "unmapped", None

    def apb_write(self, address, data):
        """Return the expected pslverr."""
        kind, detail = self.decode(address)
        if kind == "quad":
            quad, word = detail
            self.quad_words[quad][word] = data
        elif kind == "cx":
            self.cx = data
        elif kind == "cy":
            self.cy = data
        elif kind == "control":
            if data & 1:
                self.counters = [0] * len(COUNTER_NAMES)
        else:
            return 1
        return 0

    def apb_read(self, address):
        """Return (data, pslverr). The block is idle whenever a read is made."""
        kind, detail = self.decode(address)
        if kind == "quad":
            quad, word = detail
            return self.quad_words[quad][word], 0
        if kind == "cx":
            return self.cx, 0
        if kind == "cy":
            return self.cy, 0
        if kind == "readonly":
            return {ADDR_STATUS: 0, ADDR_PARAMS: PARAMS, ADDR_ID: BLOCK_ID}[detail], 0
        if kind == "counter":
            return self.counters[detail], 0
        return 0, 1


def run(operations):
    """Apply operations in order and return the model with its expected outputs.

    Operations are tuples:
    ("write", address, data), ("vertex", slot, (x, y, z, w), at_once),
    ("triangle", (slot0, slot1, slot2), tag, cull, same_cycle),
    ("read", address), ("wait",).
    model.responses holds one entry per operation: (read data, pslverr) for
    writes and reads, None for the others.
    """
    model = Tsu()
    model.responses = []
    for operation in operations:
        kind = operation[0]
        if kind == "write":
            model.responses.append((0, model.apb_write(operation[1], operation[2])))
        elif kind == "read":
            model.responses.append(model.apb_read(operation[1]))
        elif kind == "vertex":
            model.write_vertex(operation[1], operation[2])
            model.responses.append(None)
        elif kind == "triangle":
            model.triangle(operation[1], operation[2], operation[3])
            model.responses.append(None)
        elif kind == "wait":
            model.responses.append(None)
        else:
            raise ValueError(f"unknown operation {kind}")
    return model

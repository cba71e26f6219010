"""FP32 operations of the datapath on 32-bit encodings (DAZ, RNE, FTZ, canonical NaN)."""

import struct

NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
TWO = 0x40000000

ZERO, NORMAL, INF, QNAN = range(4)


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def exponent_field(bits):
    return (bits >> 23) & 0xFF


def unpack(bits):
    """Return (kind, sign, mantissa, exponent) with value = mantissa * 2^exponent."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return (QNAN if fraction else INF), sign, 0, 0
    if exponent == 0:
        return ZERO, sign, 0, 0
    return NORMAL, sign, fraction | (1 << 23), exponent - 150


def is_inf(bits):
    return unpack(bits)[0] == INF


def is_zero(bits):
    return unpack(bits)[0] == ZERO


def is_finite(bits):
    return unpack(bits)[0] in (ZERO, NORMAL)


def is_positive(bits):
    """True when the value is greater than +0 (DAZ, NaN is not positive)."""
    kind, sign, _, _ = unpack(bits)
    return kind in (NORMAL, INF) and sign == 0


def round_shift(mantissa, shift):
    """mantissa / 2^shift rounded to an integer, ties to even (shift > 0)."""
    quotient = mantissa >> shift
    remainder = mantissa - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def pack(sign, mantissa, exponent):
    """Round sign * mantissa * 2^exponent (mantissa > 0) to FP32."""
    length = mantissa.bit_length()
    if length > 24:
        shift = length - 24
        significand = round_shift(mantissa, shift)
        exponent += shift
        if significand >> 24:
            significand >>= 1
            exponent += 1
    else:
        significand = mantissa << (24 - length)
        exponent -= 24 - length

    # flush and overflow act on the rounded magnitude
    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | POS_INF
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


def fmul(a, b):
    kind_a, sign_a, mant_a, exp_a = unpack(a)
    kind_b, sign_b, mant_b, exp_b = unpack(b)
    sign = sign_a ^ sign_b
    if kind_a == QNAN or kind_b == QNAN:
        return NAN
    if kind_a == INF or kind_b == INF:
        if kind_a == ZERO or kind_b == ZERO:
            return NAN
        return (sign << 31) | POS_INF
    if kind_a == ZERO or kind_b == ZERO:
        return sign << 31
    return pack(sign, mant_a * mant_b, exp_a + exp_b)


def fadd(a, b):
    kind_a, sign_a, mant_a, exp_a = unpack(a)
    kind_b, sign_b, mant_b, exp_b = unpack(b)
    if kind_a == QNAN or kind_b == QNAN:
        return NAN
    if kind_a == INF and kind_b == INF:
        return (sign_a << 31) | POS_INF if sign_a == sign_b else NAN
    if kind_a == INF:
        return (sign_a << 31) | POS_INF
    if kind_b == INF:
        return (sign_b << 31) | POS_INF
    if kind_a == ZERO and kind_b == ZERO:
        return NEG_ZERO if sign_a and sign_b else POS_ZERO
    if kind_a == ZERO:
        return pack(sign_b, mant_b, exp_b)
    if kind_b == ZERO:
        return pack(sign_a, mant_a, exp_a)

    # exact sum on a common exponent
    exponent = min(exp_a, exp_b)
    value_a = mant_a << (exp_a - exponent)
    value_b = mant_b << (exp_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return POS_ZERO
    return pack(1 if total < 0 else 0, abs(total), exponent)


def fsub(a, b):
    return fadd(a, b ^ 0x80000000)


def seed_entry(index):
    numerator = 512 * 256
    denominator = 256 + 2 * index + 1
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


SEED_TABLE = tuple(seed_entry(index) for index in range(128))


def recip_seed(x):
    kind, sign, _, _ = unpack(x)
    assert kind == NORMAL
    exponent = ((x >> 23) & 0xFF) - 127
    index = (x >> 16) & 0x7F
    scale = -exponent - 1
    if scale < -126:
        return sign << 31
    return pack(sign, SEED_TABLE[index], scale - 8)


def recip(x):
    kind, sign, _, _ = unpack(x)
    if kind == QNAN:
        return NAN
    if kind == ZERO:
        return (sign << 31) | POS_INF
    if kind == INF:
        return sign << 31
    r0 = recip_seed(x)
    t = fmul(x, r0)
    u = fsub(TWO, t)
    return fmul(r0, u)


def i2f(number, shift):
    """number * 2^-shift rounded to FP32."""
    if number == 0:
        return POS_ZERO
    return pack(1 if number < 0 else 0, abs(number), -shift)


def fix(v):
    """Signed 16.8 conversion: returns (value, out_of_range), value a Python int."""
    kind, sign, mantissa, exponent = unpack(v)
    if kind in (QNAN, INF):
        return 0, True
    if kind == ZERO:
        return 0, False
    exponent += 8
    if exponent >= 0:
        magnitude = mantissa << exponent
    else:
        magnitude = round_shift(mantissa, -exponent)
    value = -magnitude if sign else magnitude
    if value < -(1 << 23) or value > (1 << 23) - 1:
        return 0, True
    return value, False

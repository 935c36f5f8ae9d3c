import math
from fractions import Fraction
from functools import lru_cache

E4M3 = 0
E5M2 = 1
CONFIG_RESET = 0x0003
FP32_NAN = 0x7FC00000
FP32_INF = 0x7F800000
FP32_SIGN = 0x80000000

ROWS = 8
COLS = 8
BEATS = 32
SIZE = 16

NAN = math.nan
INF = math.inf


def pow2(exponent):
    return Fraction(1 << exponent) if exponent >= 0 else Fraction(1, 1 << -exponent)


def is_special(value):
    return isinstance(value, float)


# FP8 AND FP32 DECODE

@lru_cache(maxsize=None)
def fp8_decode(byte, fmt):
    sign = -1 if byte & 0x80 else 1
    if fmt == E4M3:
        exponent = (byte >> 3) & 0xF
        mantissa = byte & 0x7
        if exponent == 0xF and mantissa == 0x7:
            return NAN
        bias, mantissa_bits = 7, 3
    else:
        exponent = (byte >> 2) & 0x1F
        mantissa = byte & 0x3
        if exponent == 0x1F:
            return sign * INF if mantissa == 0 else NAN
        bias, mantissa_bits = 15, 2

    if exponent == 0:
        return sign * mantissa * pow2(1 - bias - mantissa_bits)
    return sign * ((1 << mantissa_bits) + mantissa) * pow2(exponent - bias - mantissa_bits)


def fp32_decode(bits):
    """Subnormals are flushed to zero, so the sign of a zero is only in bit 31."""
    sign = -1 if bits & FP32_SIGN else 1
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0xFF:
        return sign * INF if mantissa == 0 else NAN
    if exponent == 0:
        return Fraction(0)
    return sign * ((1 << 23) + mantissa) * pow2(exponent - 150)


# FP32 ROUNDING

def round_fp32(value):
    """Round a nonzero exact value to FP32 bits, flushing and saturating after rounding."""
    sign = FP32_SIGN if value < 0 else 0
    magnitude = abs(value)

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < pow2(exponent):
        exponent -= 1

    # Fraction rounds halfway cases to even
    significand = round(magnitude / pow2(exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    if exponent >= 128:
        return sign | FP32_INF
    if exponent < -126:
        return sign
    return sign | ((exponent + 127) << 23) | (significand - (1 << 23))


# ELEMENT BEAT

def beat_update(acc_bits, a_bytes, b_bytes, a_format, b_format):
    """One beat of one element: round(x + a0*b0 + a1*b1 + a2*b2 + a3*b3) to FP32 bits.

    acc_bits is the accumulator, or the C value at k-step 0. A subnormal here is
    taken as zero of its sign, which only matters for C.
    """
    x = fp32_decode(acc_bits)
    nan = is_special(x) and math.isnan(x)
    infinities = {x} if is_special(x) and math.isinf(x) else set()

    total = Fraction(0)
    total_negative_zero = True
    for a_byte, b_byte in zip(a_bytes, b_bytes):
        a = fp8_decode(a_byte, a_format)
        b = fp8_decode(b_byte, b_format)
        negative = (a_byte ^ b_byte) & 0x80
        if is_special(a) or is_special(b):
            if math.isnan(a) or math.isnan(b) or a == 0 or b == 0:
                nan = True
            else:
                infinities.add(-INF if negative else INF)
            continue
        term = a * b
        total += term
        if term != 0 or not negative:
            total_negative_zero = False

    if nan or len(infinities) == 2:
        return FP32_NAN
    if infinities:
        return FP32_INF | (FP32_SIGN if infinities.pop() < 0 else 0)

    value = x + total
    if value == 0:
        x_negative_zero = x == 0 and acc_bits & FP32_SIGN
        return FP32_SIGN if x_negative_zero and total == 0 and total_negative_zero else 0
    return round_fp32(value)


# OPERAND ROUTING

def broadcast_source(r, bcast_size, bcast_block):
    n = 8 >> bcast_size
    k = bcast_block % (8 // n)
    return n * k + r % n


def permute_source(c, b_pattern):
    if b_pattern == 0:
        return c
    if b_pattern == 1:
        return c % 4
    if b_pattern == 2:
        return 4 + c % 4
    if b_pattern == 3:
        return (c + 2) % 8
    return 2 * (b_pattern - 4) + c % 2


def lanes(beat):
    return [(beat >> (32 * lane)) & 0xFFFFFFFF for lane in range(8)]


def join_lanes(words):
    beat = 0
    for lane, word in enumerate(words):
        beat |= (word & 0xFFFFFFFF) << (32 * lane)
    return beat


def lane_bytes(word):
    return [(word >> (8 * j)) & 0xFF for j in range(4)]


# INSTRUCTION AND CONFIG

def decode_instr(instr, config=CONFIG_RESET):
    a_format = instr & 1
    b_format = (instr >> 1) & 1
    if config & 0x4:
        a_format = (config >> 3) & 1
        b_format = (config >> 4) & 1
    bcast_size = (instr >> 2) & 3 if config & 0x1 else 0
    bcast_block = (instr >> 4) & 7
    b_pattern = (instr >> 7) & 7 if config & 0x2 else 0
    return a_format, b_format, bcast_size, bcast_block, b_pattern


# PRODUCT

def product(instr, a_beats, b_beats, c_beats, config=CONFIG_RESET,
            a_mask=0xFFFFFFFF, b_mask=0xFFFFFFFF):
    """D beats of one 16x16x32 product, given its 32 A, B and C beats."""
    a_format, b_format, bcast_size, bcast_block, b_pattern = decode_instr(instr, config)
    acc = [[0] * SIZE for _ in range(SIZE)]

    # C beat j holds row j >> 1, columns 8*(j&1) to 8*(j&1)+7
    for j, beat in enumerate(c_beats):
        for c, word in enumerate(lanes(beat)):
            acc[j >> 1][8 * (j & 1) + c] = word

    for b in range(BEATS):
        p = b % 4
        a_lanes = lanes(a_beats[b]) if (a_mask >> b) & 1 else [0] * ROWS
        b_lanes = lanes(b_beats[b]) if (b_mask >> b) & 1 else [0] * COLS
        a_routed = [lane_bytes(a_lanes[broadcast_source(r, bcast_size, bcast_block)]) for r in range(ROWS)]
        b_routed = [lane_bytes(b_lanes[permute_source(c, b_pattern)]) for c in range(COLS)]

        for r in range(ROWS):
            row = 8 * (p >> 1) + r
            for c in range(COLS):
                column = 8 * (p & 1) + c
                acc[row][column] = beat_update(acc[row][column], a_routed[r], b_routed[c], a_format, b_format)

    return [join_lanes(acc[j >> 1][8 * (j & 1):8 * (j & 1) + 8]) for j in range(BEATS)]


# MATRIX PACKING

def pack_a(matrix):
    """32 A beats from a 16x32 matrix of FP8 bytes, without broadcast."""
    beats = []
    for b in range(BEATS):
        p, s = b % 4, b // 4
        words = []
        for r in range(ROWS):
            row = matrix[8 * (p >> 1) + r]
            words.append(sum(row[4 * s + j] << (8 * j) for j in range(4)))
        beats.append(join_lanes(words))
    return beats


def pack_b(matrix):
    """32 B beats from a 32x16 matrix of FP8 bytes, without permutation."""
    beats = []
    for b in range(BEATS):
        p, s = b % 4, b // 4
        words = []
        for c in range(COLS):
            column = 8 * (p & 1) + c
            words.append(sum(matrix[4 * s + j][column] << (8 * j) for j in range(4)))
        beats.append(join_lanes(words))
    return beats


def pack_c(matrix):
    """32 C (or D) beats from a 16x16 matrix of FP32 bits, in row-major order."""
    return [join_lanes(matrix[j >> 1][8 * (j & 1):8 * (j & 1) + 8]) for j in range(BEATS)]


def unpack_d(beats):
    matrix = [[0] * SIZE for _ in range(SIZE)]
    for j, beat in enumerate(beats):
        for c, word in enumerate(lanes(beat)):
            matrix[j >> 1][8 * (j & 1) + c] = word
    return matrix

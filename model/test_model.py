#!/usr/bin/env python3
import math
import sys
import traceback
from fractions import Fraction as F
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from mxu_model import (CONFIG_RESET, E4M3, E5M2, FP32_NAN, beat_update, broadcast_source, decode_instr, fp8_decode,
                       join_lanes, lanes, pack_a, pack_b, pack_c, permute_source, product, round_fp32, unpack_d)

failures = []


def check(name, got, expected):
    if got == expected or (isinstance(expected, float) and math.isnan(expected)
                           and isinstance(got, float) and math.isnan(got)):
        print(f'PASS  {name}')
    else:
        print(f'FAIL  {name}: {difference(got, expected)}')
        failures.append(name)


def show(value):
    return hex(value) if isinstance(value, int) and not isinstance(value, bool) else repr(value)


def difference(got, expected):
    if isinstance(got, list) and isinstance(expected, list) and len(got) == len(expected):
        flat = lambda rows: [value for row in rows for value in (row if isinstance(row, list) else [row])]
        pairs = [(index, g, e) for index, (g, e) in enumerate(zip(flat(got), flat(expected))) if g != e]
        if pairs:
            index, g, e = pairs[0]
            return f'{len(pairs)} entries differ, first at flat index {index}: got {show(g)}, expected {show(e)}'
    return f'got {show(got)}, expected {show(expected)}'


def group(function):
    try:
        function()
    except Exception:
        print(f'FAIL  {function.__name__} raised')
        traceback.print_exc(file=sys.stdout)
        failures.append(function.__name__)
    return function


MAX_FP32 = (2 - F(1, 2 ** 23)) * F(2) ** 127


# FP8 DECODE

@group
def fp8_specials():
    check('E4M3 0x7F is NaN', fp8_decode(0x7F, E4M3), math.nan)
    check('E4M3 0xFF is NaN', fp8_decode(0xFF, E4M3), math.nan)
    check('E4M3 0x78 is 256, not infinity', fp8_decode(0x78, E4M3), F(256))
    check('E4M3 0x7E is 448', fp8_decode(0x7E, E4M3), F(448))               # 1.75 * 2^(15-7)
    check('E4M3 0xFE is -448', fp8_decode(0xFE, E4M3), F(-448))
    check('E5M2 0x7C is +inf', fp8_decode(0x7C, E5M2), math.inf)
    check('E5M2 0xFC is -inf', fp8_decode(0xFC, E5M2), -math.inf)
    for byte in (0x7D, 0x7E, 0x7F, 0xFD, 0xFE, 0xFF):
        check(f'E5M2 {byte:#04x} is NaN', fp8_decode(byte, E5M2), math.nan)
    check('E5M2 0x7B is 57344', fp8_decode(0x7B, E5M2), F(57344))           # 1.75 * 2^(30-15)
    check('E4M3 0x38 is 1.0', fp8_decode(0x38, E4M3), F(1))
    check('E5M2 0x3C is 1.0', fp8_decode(0x3C, E5M2), F(1))
    check('E4M3 0x80 is zero', fp8_decode(0x80, E4M3), F(0))
    check('E5M2 0x80 is zero', fp8_decode(0x80, E5M2), F(0))


@group
def fp8_subnormals():
    check('E4M3 0x01 is 2^-9', fp8_decode(0x01, E4M3), F(1, 2 ** 9))        # 0.001 * 2^(1-7)
    check('E4M3 0x05 is 5 * 2^-9', fp8_decode(0x05, E4M3), F(5, 2 ** 9))
    check('E4M3 0x87 is -7 * 2^-9', fp8_decode(0x87, E4M3), F(-7, 2 ** 9))
    check('E4M3 0x08 is 2^-6', fp8_decode(0x08, E4M3), F(1, 2 ** 6))        # smallest normal
    check('E5M2 0x01 is 2^-16', fp8_decode(0x01, E5M2), F(1, 2 ** 16))      # 0.01 * 2^(1-15)
    check('E5M2 0x02 is 2^-15', fp8_decode(0x02, E5M2), F(1, 2 ** 15))
    check('E5M2 0x83 is -3 * 2^-16', fp8_decode(0x83, E5M2), F(-3, 2 ** 16))
    check('E5M2 0x04 is 2^-14', fp8_decode(0x04, E5M2), F(1, 2 ** 14))

    for fmt, top in ((E4M3, 0x7E), (E5M2, 0x7B)):
        values = [fp8_decode(byte, fmt) for byte in range(top + 1)]
        check(f'format {fmt} finite values rise with the byte', values == sorted(set(values)), True)


# BEAT UPDATE

@group
def single_rounding():
    # 64 + 2^-18 + 2^-18 = 64 + 2^-17, exactly one ulp above 64
    check('64 + two 2^-18 products, one rounding',
          beat_update(0x42800000, [0x01, 0x00, 0x01, 0x00], [0x01, 0x00, 0x01, 0x00], E4M3, E4M3), 0x42800001)

    # each 64 + 2^-18 is a tie that rounds to even 64
    half = beat_update(0x42800000, [0x01, 0, 0, 0], [0x01, 0, 0, 0], E4M3, E4M3)
    check('64 + 2^-18 rounds to 64', half, 0x42800000)
    check('two separate roundings lose the sum',
          beat_update(half, [0x01, 0, 0, 0], [0x01, 0, 0, 0], E4M3, E4M3), 0x42800000)


@group
def largest_products():
    # 4 * 57344^2 = 4 * 3.0625 * 2^30 = 1.53125 * 2^33, exponent field 160, mantissa .10001
    check('four 0x7B x 0x7B products', beat_update(0, [0x7B] * 4, [0x7B] * 4, E5M2, E5M2), 0x50440000)

    # 2 * 57344^2 = 1.53125 * 2^32
    check('mixed signs, 3 - 1 products',
          beat_update(0, [0x7B, 0xFB, 0x7B, 0x7B], [0x7B] * 4, E5M2, E5M2), 0x4FC40000)
    check('mixed signs, 2 - 2 products give +0',
          beat_update(0, [0x7B, 0xFB, 0xFB, 0x7B], [0x7B] * 4, E5M2, E5M2), 0x00000000)


@group
def cancellation():
    # 1 - (1.0 * 0.9375 + 0.0625 * 0.9375) = 1 - (1 - 2^-8) = 2^-8
    check('1.0 - (1 - 2^-8) is exactly 2^-8',
          beat_update(0x3F800000, [0x38, 0x18, 0, 0], [0xB7, 0xB7, 0, 0], E4M3, E4M3), 0x3B800000)
    check('1.0 - 1.0 is +0', beat_update(0x3F800000, [0x38, 0, 0, 0], [0xB8, 0, 0, 0], E4M3, E4M3), 0x00000000)
    check('-1.0 + 1.0 is +0', beat_update(0xBF800000, [0x38, 0, 0, 0], [0x38, 0, 0, 0], E4M3, E4M3), 0x00000000)

    # small C against a sum of nearly the same size keeps its lowest bits
    check('(2^-23 + 2^-46) - 2^-24 is 2^-24 + 2^-46',
          beat_update(gen_cases.fp32(2.0 ** -23 + 2.0 ** -46), [0x8C, 0, 0, 0], [0x0C, 0, 0, 0], E5M2, E5M2),
          0x33800002)
    check('2^-60 - 2^-24 rounds to -2^-24',
          beat_update(gen_cases.fp32(2.0 ** -60), [0x0C, 0, 0, 0], [0x8C, 0, 0, 0], E5M2, E5M2), 0xB3800000)


@group
def rounding_ties():
    # (1 + 2^-23) + 2^-24 lies halfway, the even neighbour is 1 + 2^-22
    check('odd + half ulp rounds up', beat_update(0x3F800001, [0x0C, 0, 0, 0], [0x0C, 0, 0, 0], E5M2, E5M2),
          0x3F800002)
    check('even + half ulp stays', beat_update(0x3F800000, [0x0C, 0, 0, 0], [0x0C, 0, 0, 0], E5M2, E5M2),
          0x3F800000)

    # 1 + 2^-24 + 2^-32 is above the tie
    check('even + half ulp + 2^-32 rounds up',
          beat_update(0x3F800000, [0x0C, 0x01, 0, 0], [0x0C, 0x01, 0, 0], E5M2, E5M2), 0x3F800001)

    # ties of the sum alone: 1 + 2^-24 stays 1.0, 1 + 3 * 2^-24 goes up to 1 + 2^-22
    check('+0 C and a sum of 1 + 2^-24', beat_update(0, [0x3C, 0x0C, 0, 0], [0x3C, 0x0C, 0, 0], E5M2, E5M2),
          0x3F800000)
    check('-0 C and a sum of -(1 + 3 * 2^-24)',
          beat_update(0x80000000, [0x3C, 0x0C, 0x10, 0], [0xBC, 0x8C, 0x8C, 0], E5M2, E5M2), 0xBF800002)
    check('negative subnormal C and a sum of 1 + 3 * 2^-24',
          beat_update(0x80400001, [0x3C, 0x0C, 0x10, 0], [0x3C, 0x0C, 0x0C, 0], E5M2, E5M2), 0x3F800002)


@group
def large_c_ties():
    # 2^35 - 2^10 is halfway between 2^35 - 2^11 and 2^35, and the 2^-32 product decides
    check('2^35 - (2^10 + 2^-32) rounds down',
          beat_update(0x51000000, [0x50, 0x01, 0, 0], [0xD0, 0x81, 0, 0], E5M2, E5M2), 0x50FFFFFF)
    check('2^35 - (2^10 - 2^-32) rounds up',
          beat_update(0x51000000, [0x50, 0x01, 0, 0], [0xD0, 0x01, 0, 0], E5M2, E5M2), 0x51000000)

    # 2^36 - 2^11 is halfway at an ulp of 2^12
    check('-2^36 + (2^11 + 2^-31) rounds to -(2^36 - 2^12)',
          beat_update(0xD1800000, [0, 0, 0x54, 0x01], [0, 0, 0x50, 0x02], E5M2, E5M2), 0xD17FFFFF)


@group
def overflow():
    check('2^128 is +inf', round_fp32(F(2) ** 128), 0x7F800000)
    check('-2^129 is -inf', round_fp32(-F(2) ** 129), 0xFF800000)

    # halfway between the largest value (odd significand) and 2^128 rounds to even 2^128
    check('max + 2^103 is +inf', round_fp32(MAX_FP32 + F(2) ** 103), 0x7F800000)
    check('max + 2^103 - 2^-10 is max', round_fp32(MAX_FP32 + F(2) ** 103 - F(1, 1024)), 0x7F7FFFFF)

    # products reach 2^34 at most, far below half an ulp of the largest value
    check('max plus the largest beat stays max', beat_update(0x7F7FFFFF, [0x7B] * 4, [0x7B] * 4, E5M2, E5M2),
          0x7F7FFFFF)


@group
def flush_after_rounding():
    # 2^-126 - 2^-151 is 2^-127 * (2^24 - 0.5) / 2^23, a tie that rounds to 2^24, so up to 2^-126
    check('2^-126 - 2^-151 rounds up to 2^-126', round_fp32(F(2) ** -126 - F(2) ** -151), 0x00800000)

    # 2^-126 - 2^-150 has 24 bits at exponent -127, so it stays below 2^-126 and flushes
    check('2^-126 - 2^-150 flushes to +0', round_fp32(F(2) ** -126 - F(2) ** -150), 0x00000000)
    check('-(2^-126 - 2^-150) flushes to -0', round_fp32(-(F(2) ** -126 - F(2) ** -150)), 0x80000000)
    check('2^-149 flushes to +0', round_fp32(F(2) ** -149), 0x00000000)
    check('2^-126 stays', round_fp32(F(2) ** -126), 0x00800000)


@group
def nan_and_infinity():
    one, zero = [0x38, 0, 0, 0], [0, 0, 0, 0]
    check('NaN C with payload', beat_update(0x7F800001, zero, zero, E4M3, E4M3), FP32_NAN)
    check('negative NaN C', beat_update(0xFFFFFFFF, one, one, E4M3, E4M3), FP32_NAN)
    check('E4M3 NaN input', beat_update(0x3F800000, [0x38, 0xFF, 0, 0], [0x38, 0x38, 0, 0], E4M3, E4M3),
          FP32_NAN)
    check('E5M2 NaN input', beat_update(0, [0x3C, 0, 0, 0], [0x7D, 0, 0, 0], E5M2, E5M2), FP32_NAN)
    check('infinity times zero', beat_update(0, [0x7C, 0, 0, 0], [0x00, 0, 0, 0], E5M2, E5M2), FP32_NAN)
    check('opposite infinities in one beat',
          beat_update(0, [0x7C, 0x7C, 0, 0], [0x3C, 0xBC, 0, 0], E5M2, E5M2), FP32_NAN)
    check('+inf C and -inf product', beat_update(0x7F800000, [0xFC, 0, 0, 0], [0x3C, 0, 0, 0], E5M2, E5M2),
          FP32_NAN)
    check('-inf C and finite products', beat_update(0xFF800000, [0x7B] * 4, [0x7B] * 4, E5M2, E5M2),
          0xFF800000)
    check('-inf times -inf', beat_update(0x3F800000, [0xFC, 0, 0, 0], [0xFC, 0, 0, 0], E5M2, E5M2),
          0x7F800000)
    check('infinity times E4M3 value', beat_update(0, [0x38, 0, 0, 0], [0xFC, 0, 0, 0], E4M3, E5M2),
          0xFF800000)
    check('two +inf products and +inf C', beat_update(0x7F800000, [0x7C, 0x7C, 0, 0], [0x3C, 0x3C, 0, 0],
                                                    E5M2, E5M2), 0x7F800000)


@group
def zero_signs():
    negative_zeros, positive_zeros = [0x80] * 4, [0x00] * 4
    check('-0 C and four -0 products give -0',
          beat_update(0x80000000, negative_zeros, positive_zeros, E4M3, E4M3), 0x80000000)
    check('-0 C and four +0 products give +0',
          beat_update(0x80000000, negative_zeros, negative_zeros, E4M3, E4M3), 0x00000000)
    check('+0 C and four -0 products give +0',
          beat_update(0x00000000, positive_zeros, negative_zeros, E4M3, E4M3), 0x00000000)
    check('-0 C and one +0 product give +0',
          beat_update(0x80000000, [0x80, 0x80, 0x80, 0x00], positive_zeros, E4M3, E4M3), 0x00000000)
    check('-0 C, +0 products in lanes 0 and 1, -0 in lanes 2 and 3 give +0',
          beat_update(0x80000000, [0x00, 0x00, 0x80, 0x80], [0x38] * 4, E4M3, E4M3), 0x00000000)
    check('-0 C, -0 products in lanes 0 and 1, a cancelling pair in lanes 2 and 3 give +0',
          beat_update(0x80000000, [0x80, 0x80, 0x38, 0xB8], [0x38] * 4, E4M3, E4M3), 0x00000000)
    check('negative subnormal C is -0',
          beat_update(0x80000001, negative_zeros, positive_zeros, E5M2, E5M2), 0x80000000)
    check('positive subnormal C is +0',
          beat_update(0x007FFFFF, negative_zeros, positive_zeros, E5M2, E5M2), 0x00000000)
    check('subnormal C adds nothing', beat_update(0x00400000, [0x38, 0, 0, 0], [0x38, 0, 0, 0], E4M3, E4M3),
          0x3F800000)


# PRODUCT LEVEL

def matrix(beats):
    return unpack_d(beats)


def words(beats):
    return {word for beat in beats for word in lanes(beat)}


@group
def c_and_d_order():
    # C beat j lane c is row j >> 1, column 8*(j&1) + c, here given the value 16*row + column + 1
    c_beats = []
    for j in range(32):
        row, half = j >> 1, j & 1
        c_beats.append(join_lanes([gen_cases.fp32(16 * row + 8 * half + c + 1) for c in range(8)]))
    d_beats = product(0, [0] * 32, [0] * 32, c_beats)
    check('zero operands return C in the same order', d_beats, c_beats)
    check('D beat 5 lane 3 is row 2 column 11', lanes(d_beats[5])[3], gen_cases.fp32(16 * 2 + 11 + 1))
    check('D beat 30 lane 7 is row 15 column 7', lanes(d_beats[30])[7], gen_cases.fp32(16 * 15 + 7 + 1))


@group
def operand_order():
    ones_a = [join_lanes([0x38383838] * 8)] * 32
    ones_b = [join_lanes([0x38383838] * 8)] * 32

    # A[9][13]: rows 8-15 are passes 2 and 3, k 13 is k-step 3 byte 1, lane 1, so beats 14 and 15
    a_beats = [0] * 32
    a_beats[14] = 0x40 << (32 * 1 + 8 * 1)
    expected = [[0] * 16 for _ in range(16)]
    expected[9][0:8] = [0x40000000] * 8
    check('A beat 14 lane 1 byte 1 reaches row 9, columns 0-7',
          matrix(product(0, a_beats, ones_b, [0] * 32)), expected)

    # beat 7 is pass 3 k-step 1, lane 5 byte 2 is B[6][13]
    b_beats = [0] * 32
    b_beats[7] = 0x40 << (32 * 5 + 8 * 2)
    expected = [[0] * 16 for _ in range(16)]
    for row in range(8, 16):
        expected[row][13] = 0x40000000
    check('B beat 7 lane 5 byte 2 reaches column 13, rows 8-15',
          matrix(product(0, ones_a, b_beats, [0] * 32)), expected)


def lane_values(values):
    return join_lanes([gen_cases.fp8(value, E4M3) for value in values])


@group
def broadcast():
    # bcast_size 2 is blocks of 2, bcast_block 5 selects block 5 mod 4 = 1, lanes 2 and 3
    a_beats = [lane_values(range(1, 9))] * 32
    b_beats = [lane_values([1] * 8)] * 32
    instr = 2 << 2 | 5 << 4
    expected = [[gen_cases.fp32(8 * (3 if row % 2 == 0 else 4))] * 16 for row in range(16)]
    check('blocks of 2, block 1: rows take 8 * 3.0 and 8 * 4.0',
          matrix(product(instr, a_beats, b_beats, [0] * 32)), expected)

    expected = [[gen_cases.fp32(8 * (row % 8 + 1))] * 16 for row in range(16)]
    check('broadcast disabled by CONFIG', matrix(product(instr, a_beats, b_beats, [0] * 32, config=0x0002)),
          expected)


@group
def permutation():
    a_beats = [lane_values([1] * 8)] * 32
    b_beats = [lane_values(range(1, 9))] * 32

    # pattern 3: column lane c takes lane (c + 2) mod 8
    expected = [[gen_cases.fp32(8 * ((column % 8 + 2) % 8 + 1)) for column in range(16)] for _ in range(16)]
    check('pattern 3 rotates groups', matrix(product(3 << 7, a_beats, b_beats, [0] * 32)), expected)

    # pattern 5: every lane takes lane 2 + c mod 2
    expected = [[gen_cases.fp32(8 * (3 + column % 2)) for column in range(16)] for _ in range(16)]
    check('pattern 5 copies group 1', matrix(product(5 << 7, a_beats, b_beats, [0] * 32)), expected)


# ROUTING TABLES OF THE INTERFACE NOTE

# bcast_size, the bcast_block values of the row, source of row lanes 0 to 7
BROADCAST_TABLE = (
    (0, (0, 1, 2, 3, 4, 5, 6, 7), (0, 1, 2, 3, 4, 5, 6, 7)),
    (1, (0, 2, 4, 6), (0, 1, 2, 3, 0, 1, 2, 3)),
    (1, (1, 3, 5, 7), (4, 5, 6, 7, 4, 5, 6, 7)),
    (2, (0, 4), (0, 1, 0, 1, 0, 1, 0, 1)),
    (2, (1, 5), (2, 3, 2, 3, 2, 3, 2, 3)),
    (2, (2, 6), (4, 5, 4, 5, 4, 5, 4, 5)),
    (2, (3, 7), (6, 7, 6, 7, 6, 7, 6, 7)),
    (3, (0,), (0, 0, 0, 0, 0, 0, 0, 0)),
    (3, (1,), (1, 1, 1, 1, 1, 1, 1, 1)),
    (3, (2,), (2, 2, 2, 2, 2, 2, 2, 2)),
    (3, (3,), (3, 3, 3, 3, 3, 3, 3, 3)),
    (3, (4,), (4, 4, 4, 4, 4, 4, 4, 4)),
    (3, (5,), (5, 5, 5, 5, 5, 5, 5, 5)),
    (3, (6,), (6, 6, 6, 6, 6, 6, 6, 6)),
    (3, (7,), (7, 7, 7, 7, 7, 7, 7, 7)),
)

# b_pattern, source of column lanes 0 to 7
PERMUTE_TABLE = (
    (0, (0, 1, 2, 3, 4, 5, 6, 7)),
    (1, (0, 1, 2, 3, 0, 1, 2, 3)),
    (2, (4, 5, 6, 7, 4, 5, 6, 7)),
    (3, (2, 3, 4, 5, 6, 7, 0, 1)),
    (4, (0, 1, 0, 1, 0, 1, 0, 1)),
    (5, (2, 3, 2, 3, 2, 3, 2, 3)),
    (6, (4, 5, 4, 5, 4, 5, 4, 5)),
    (7, (6, 7, 6, 7, 6, 7, 6, 7)),
)

# pass, its beats, first output row and first output column of its quadrant
PASS_TABLE = (
    (0, (0, 4, 8, 12, 16, 20, 24, 28), 0, 0),
    (1, (1, 5, 9, 13, 17, 21, 25, 29), 0, 8),
    (2, (2, 6, 10, 14, 18, 22, 26, 30), 8, 0),
    (3, (3, 7, 11, 15, 19, 23, 27, 31), 8, 8),
)


@group
def broadcast_table():
    rows = sorted((size, block) for size, blocks, _ in BROADCAST_TABLE for block in blocks)
    check('broadcast table holds every size with every block once',
          rows, [(size, block) for size in range(4) for block in range(8)])
    for size, blocks, sources in BROADCAST_TABLE:
        for block in blocks:
            check(f'broadcast size {size} block {block}', tuple(broadcast_source(r, size, block) for r in range(8)),
                  sources)


@group
def permute_table():
    check('permutation table holds every pattern once', [pattern for pattern, _ in PERMUTE_TABLE], list(range(8)))
    for pattern, sources in PERMUTE_TABLE:
        check(f'B pattern {pattern}', tuple(permute_source(c, pattern) for c in range(8)), sources)


@group
def routing_through_instruction():
    # Byte 0 of A lane r holds r + 1 and of B lane c holds c + 1, against ones on the other side
    numbered = [lane_values(range(1, 9))] * 32
    ones = [lane_values([1] * 8)] * 32
    for size, blocks, sources in BROADCAST_TABLE:
        block = blocks[-1]
        expected = [[gen_cases.fp32(8 * (sources[row % 8] + 1))] * 16 for row in range(16)]
        check(f'instruction bits 3:2 = {size}, 6:4 = {block} route A rows',
              matrix(product(size << 2 | block << 4, numbered, ones, [0] * 32)), expected)
    for pattern, sources in PERMUTE_TABLE:
        expected = [[gen_cases.fp32(8 * (sources[column % 8] + 1)) for column in range(16)] for _ in range(16)]
        check(f'instruction bits 9:7 = {pattern} route B columns',
              matrix(product(pattern << 7, ones, numbered, [0] * 32)), expected)


@group
def pass_quadrants():
    # Byte 0 of every A lane of a pass holds one value per pass, so each quadrant of D sums 8 times its own value
    values = (1, 2, 4, 8)
    a_beats = [0] * 32
    for p, beats, _, _ in PASS_TABLE:
        for b in beats:
            a_beats[b] = lane_values([values[p]] * 8)
    ones = [lane_values([1] * 8)] * 32
    expected = [[None] * 16 for _ in range(16)]
    for p, _, first_row, first_column in PASS_TABLE:
        for row in range(first_row, first_row + 8):
            for column in range(first_column, first_column + 8):
                expected[row][column] = gen_cases.fp32(8 * values[p])
    check('pass table covers the output once', sum(value is None for row in expected for value in row), 0)
    check('each pass fills its own quadrant', matrix(product(0, a_beats, ones, [0] * 32)), expected)


@group
def missing_beats():
    ones = [join_lanes([0x38383838] * 8)] * 32

    # beat 5 is pass 1 (rows 0-7, columns 8-15), which then sums 7 k-steps of 4 ones
    expected = [[28 if row < 8 and column >= 8 else 32 for column in range(16)] for row in range(16)]
    expected = [[gen_cases.fp32(value) for value in row] for row in expected]
    check('A beat 5 missing', matrix(product(0, ones, ones, [0] * 32, a_mask=0xFFFFFFDF)), expected)

    expected = [[gen_cases.fp32(28 if row < 8 and column < 8 else 32) for column in range(16)] for row in range(16)]
    check('B beat 0 missing', matrix(product(0, ones, ones, [0] * 32, b_mask=0xFFFFFFFE)), expected)

    c_beats = [join_lanes([0x80000000] * 8)] * 32
    check('missing beats turn -0 into +0', words(product(0, ones, ones, c_beats, a_mask=1, b_mask=0)), {0})


@group
def format_override():
    ones = [join_lanes([0x38383838] * 8)] * 32

    # 0x38 read as E5M2 is 2^(14-15) = 0.5, so every element sums 32 * 0.25 = 8.0
    check('override to E5M2 and E5M2', words(product(0, ones, ones, [0] * 32, config=0x001C)), {0x41000000})

    # A as E4M3 1.0 and B as E5M2 0.5 give 16.0
    check('override to E4M3 and E5M2', words(product(3, ones, ones, [0] * 32, config=0x0014)), {0x41800000})


@group
def pack_round_trip():
    c_rows = [[16 * i + j for j in range(16)] for i in range(16)]
    check('pack_c then unpack_d', unpack_d(pack_c(c_rows)), c_rows)

    a_matrix = [[(i * 32 + k) & 0x77 for k in range(32)] for i in range(16)]
    beat = pack_a(a_matrix)[4 * 5 + 3]
    check('pack_a beat 23 lane 6 byte 2 is A[14][22]', (lanes(beat)[6] >> 16) & 0xFF, a_matrix[14][22])

    b_matrix = [[(k * 16 + j) & 0x77 for j in range(16)] for k in range(32)]
    beat = pack_b(b_matrix)[4 * 2 + 1]
    check('pack_b beat 9 lane 4 byte 3 is B[11][12]', (lanes(beat)[4] >> 24) & 0xFF, b_matrix[11][12])


# CASE FILES

@group
def case_files():
    generated = gen_cases.generate()
    for name, text in generated.items():
        path = gen_cases.CASES_DIR / name
        on_disk = path.read_text() if path.exists() else None
        check(f'{name} on disk equals the generator output', on_disk == text, True)

        lines = text.splitlines()
        count = int(lines[0], 16)
        check(f'{name} has 1 + 1288 * {count} words', len(lines), 1 + gen_cases.BLOCK_WORDS * count)
        check(f'{name} lines are 8 hex digits',
              all(len(word) == 8 and all(digit in '0123456789abcdef' for digit in word) for word in lines), True)
        a_masks = [int(lines[1 + gen_cases.BLOCK_WORDS * index + 1], 16) for index in range(count)]
        check(f'{name} products start with a valid A beat', all(mask & 1 for mask in a_masks), True)


@group
def bcast_coverage():
    cases = gen_cases.bcast_cases()
    fields = [decode_instr(case.instr, config=CONFIG_RESET)[2:] for case in cases]
    check('bcast.hex holds every size with every block',
          sorted({(size, block) for size, block, _ in fields}),
          [(size, block) for size in range(4) for block in range(8)])
    check('bcast.hex holds every B pattern', sorted({pattern for _, _, pattern in fields}), list(range(8)))
    for size in range(1, 4):
        check(f'bcast.hex holds every B pattern with size {size}',
              sorted({pattern for s, _, pattern in fields if s == size}), list(range(8)))
    check('bcast.hex runs with both enables on', {case.config0 & 0x3 for case in cases}, {CONFIG_RESET & 0x3})
    check('bcast.hex runs with both enables off', {case.config1 & 0x3 for case in cases}, {0x0})


if failures:
    print(f'{len(failures)} check(s) failed')
    sys.exit(1)
print('all checks passed')

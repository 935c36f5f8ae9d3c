#!/usr/bin/env python3
import random
import struct
import sys
from dataclasses import dataclass
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mxu_model import (BEATS, CONFIG_RESET, E4M3, E5M2, SIZE, broadcast_source, fp8_decode, is_special, lanes,
                       pack_a, pack_b, pack_c, product, unpack_d)

CASES_DIR = Path(__file__).resolve().parent.parent / 'tests' / 'cases'
BLOCK_WORDS = 1288
ALL_BEATS = 0xFFFFFFFF


@dataclass
class Case:
    instr: int
    a_beats: list
    b_beats: list
    c_beats: list
    a_mask: int = ALL_BEATS
    b_mask: int = ALL_BEATS
    config0: int = CONFIG_RESET
    config1: int = CONFIG_RESET

    def expected(self, config):
        return product(self.instr, self.a_beats, self.b_beats, self.c_beats, config,
                       self.a_mask, self.b_mask)


# VALUE HELPERS

def fp32(value):
    return struct.unpack('>I', struct.pack('>f', value))[0]


def fp8(value, fmt):
    """Byte of an exactly representable FP8 value, +0 for zero."""
    for byte in range(256):
        if not is_special(fp8_decode(byte, fmt)) and fp8_decode(byte, fmt) == Fraction(value):
            return byte
    raise ValueError(f'{value} is not exact in format {fmt}')


def fp32_exact(value):
    return Fraction(struct.unpack('>f', struct.pack('>f', float(value)))[0]) == value


def zeros(rows, columns):
    return [[0] * columns for _ in range(rows)]


def filled(rows, columns, value):
    return [[value] * columns for _ in range(rows)]


def matrix_case(instr, a_matrix, b_matrix, c_matrix, **fields):
    return Case(instr, pack_a(a_matrix), pack_b(b_matrix), pack_c(c_matrix), **fields)


def random_fp8(rng, fmt, spread=2.5, zero_rate=0.05, subnormal_rate=0.02):
    """Finite FP8 byte, exponent spread around 1.0, no NaN or infinity."""
    sign = rng.getrandbits(1) << 7
    draw = rng.random()
    if draw < zero_rate:
        return sign
    mantissa_bits = 3 if fmt == E4M3 else 2
    top = 15 if fmt == E4M3 else 30
    bias = 7 if fmt == E4M3 else 15
    mantissa = rng.getrandbits(mantissa_bits)
    if draw < zero_rate + subnormal_rate:
        exponent = 0
        mantissa = mantissa or 1
    else:
        exponent = min(top, max(1, round(rng.gauss(bias, spread))))
    if fmt == E4M3 and exponent == 15 and mantissa == 7:
        mantissa = 6
    return sign | (exponent << mantissa_bits) | mantissa


def random_fp32(rng, spread=6.0):
    value = rng.gauss(0, 1) * 2.0 ** round(rng.gauss(0, spread))
    return fp32(value)


def random_matrix(rng, rows, columns, fmt, **options):
    return [[random_fp8(rng, fmt, **options) for _ in range(columns)] for _ in range(rows)]


def random_c(rng, **options):
    return [[random_fp32(rng, **options) for _ in range(SIZE)] for _ in range(SIZE)]


def instr_word(a_format=E4M3, b_format=E4M3, bcast_size=0, bcast_block=0, b_pattern=0, reserved=0):
    return (a_format | b_format << 1 | bcast_size << 2 | bcast_block << 4 | b_pattern << 7
            | reserved << 10)


# ARITHMETIC CASES

def arith_cases():
    rng = random.Random(0x41524954)
    cases = []
    e4m3_both = instr_word(E4M3, E4M3)
    e5m2_both = instr_word(E5M2, E5M2)

    # All ones, 32 products of 1.0
    one = fp8(1, E4M3)
    cases.append(matrix_case(e4m3_both, filled(16, 32, one), filled(32, 16, one), zeros(16, 16)))

    # Single rounding per beat: 64 + 2^-18 + 2^-18 must give 64 + 2^-17
    step0 = [0x01, 0x00, 0x01, 0x00]
    a_matrix = [step0 + [0] * 28 for _ in range(16)]
    b_matrix = [[step0[k]] * 16 if k < 4 else [0] * 16 for k in range(32)]
    cases.append(matrix_case(e4m3_both, a_matrix, b_matrix, filled(16, 16, fp32(64.0))))

    # Largest E5M2 products, 4 * 57344^2 exactly
    a_matrix = [[0x7B] * 4 + [0] * 28 for _ in range(16)]
    b_matrix = [[0x7B] * 16 if k < 4 else [0] * 16 for k in range(32)]
    cases.append(matrix_case(e5m2_both, a_matrix, b_matrix, zeros(16, 16)))

    # Same with signs from row and column bits, sums of -4 to +4 times 57344^2
    a_matrix = [[0x7B | ((i >> k) & 1) << 7 for k in range(4)] + [0] * 28 for i in range(16)]
    b_matrix = [[0x7B | ((j >> k) & 1) << 7 for j in range(16)] if k < 4 else [0] * 16
                for k in range(32)]
    cases.append(matrix_case(e5m2_both, a_matrix, b_matrix, zeros(16, 16)))

    # FP8 subnormals in each format and mixed
    for a_format, b_format, subnormal_rate in ((E4M3, E4M3, 0.5), (E5M2, E5M2, 0.5), (E4M3, E5M2, 0.3)):
        a_matrix = random_matrix(rng, 16, 32, a_format, spread=3.0, zero_rate=0.15, subnormal_rate=subnormal_rate)
        b_matrix = random_matrix(rng, 32, 16, b_format, spread=3.0, zero_rate=0.15, subnormal_rate=subnormal_rate)
        c_matrix = [[fp32(rng.choice((1, -1)) * 2.0 ** rng.randint(-30, -8)) if rng.random() < 0.5 else 0
                     for _ in range(16)] for _ in range(16)]
        cases.append(matrix_case(instr_word(a_format, b_format), a_matrix, b_matrix, c_matrix))

    cases.append(specials_in_a_and_c(rng))
    cases.append(specials_in_b(rng))
    cases.append(fp32_limits(rng))
    cases.append(c_subnormal_flush(rng))
    cases.append(signed_zeros())
    cases.append(cancellation(rng))

    # C passes through zero operands
    cases.append(matrix_case(e4m3_both, zeros(16, 32), zeros(32, 16), filled(16, 16, fp32(1.0))))

    # Distinct C per element, so D shows any row, column or pass swap
    c_matrix = [[fp32(16 * i + j + 1 + (j + 1) / 64) for j in range(16)] for i in range(16)]
    cases.append(matrix_case(e5m2_both, zeros(16, 32), zeros(32, 16), c_matrix))

    cases.append(rounding_ties())

    cases.append(signed_zero_halves(b_sign=0, zero_pair_first=False))
    cases.append(signed_zero_halves(b_sign=1, zero_pair_first=True))
    cases.append(zero_accumulator_ties())
    cases.append(small_differences())
    cases.append(large_c_ties())
    cases.append(dense_b_specials(rng))
    cases.append(dense_a_specials(rng))
    cases.append(frame_positions())
    cases.append(frame_runs())
    cases.append(frame_sweep(0))
    cases.append(frame_sweep(1))
    cases.append(frame_top())
    for part in range(6):
        cases.append(frame_tails(part))
    for offset in (0, 2):
        cases.append(positive_zero_lanes(a_side=True, offset=offset))
        cases.append(positive_zero_lanes(a_side=False, offset=offset))
        cases.append(special_lanes(rng, a_side=False, offset=offset))
        cases.append(special_lanes(rng, a_side=True, offset=offset))
        cases.append(special_lanes(rng, a_side=False, offset=offset, fmt=E4M3))
    cases.append(special_lanes(rng, a_side=True, offset=0, fmt=E4M3))
    cases.append(negative_zeros())
    return cases


def specials_in_a_and_c(rng):
    """E5M2 infinities and NaNs from A and C, one behaviour per row."""
    a_matrix = random_matrix(rng, 16, 32, E5M2, zero_rate=0.0)
    b_matrix = random_matrix(rng, 32, 16, E5M2, zero_rate=0.0)
    c_matrix = random_c(rng)

    def positive():
        return rng.choice((0x38, 0x3C, 0x41, 0x46))

    # row 0: infinity times finite values of either sign
    a_matrix[0][3] = 0x7C

    # row 1: NaN input
    a_matrix[1][5] = 0x7E

    # row 2: infinity times zero in even columns
    a_matrix[2][7] = 0xFC
    for j in range(0, 16, 2):
        b_matrix[7][j] = 0x80 if j % 4 else 0x00

    # row 3: opposite infinities in one beat for columns 0 to 7
    a_matrix[3][9] = 0x7C
    a_matrix[3][10] = 0xFC
    for j in range(16):
        b_matrix[9][j] = positive()
        b_matrix[10][j] = positive() | (0x80 if j >= 8 else 0)

    # row 4: opposite infinities in k-steps 3 and 5 where B[21] is negative
    a_matrix[4][12] = 0x7C
    a_matrix[4][21] = 0x7C
    for j in range(16):
        b_matrix[12][j] = positive()
        b_matrix[21][j] = positive() | (0x80 if j % 3 == 0 else 0)

    # row 5: C infinities meet an infinite product in k-step 7
    a_matrix[5][30] = 0x7C
    for j in range(16):
        c_matrix[5][j] = 0xFF800000 if j % 2 else 0x7F800000
        b_matrix[30][j] = positive() | (0x80 if j >= 8 else 0)

    # row 6: C NaNs of any payload, and C infinities with finite products
    nan_payloads = (0x7F800001, 0xFFC00000, 0x7FFFFFFF, 0xFF800001, 0x7FC00000, 0xFFFFFFFF)
    for j in range(16):
        c_matrix[6][j] = nan_payloads[j % 6] if j < 12 else (0x7F800000 if j % 2 else 0xFF800000)

    # row 9: negative NaN in the last beat of its pass
    a_matrix[9][31] = 0xFF

    # rows 12 and 13: scattered C infinities
    for j in range(0, 16, 5):
        c_matrix[12][j] = 0x7F800000
        c_matrix[13][j + 1 if j < 15 else 0] = 0xFF800000
    return matrix_case(instr_word(E5M2, E5M2), a_matrix, b_matrix, c_matrix)


def specials_in_b(rng):
    """E5M2 B specials by column, and E4M3 A NaNs by row."""
    a_matrix = random_matrix(rng, 16, 32, E4M3, zero_rate=0.0)
    b_matrix = random_matrix(rng, 32, 16, E5M2, zero_rate=0.0)

    # E4M3 NaN of both signs
    a_matrix[10][0] = 0x7F
    a_matrix[11][20] = 0xFF

    # column 4: infinity times zero in rows 0 to 3
    b_matrix[2][4] = 0x7C
    for i in range(4):
        a_matrix[i][2] = 0x80 if i % 2 else 0x00

    # column 9: NaN, column 13: negative infinity
    b_matrix[17][9] = 0x7D
    b_matrix[6][13] = 0xFC

    # column 14: infinities of both signs in k-steps 2 and 6
    b_matrix[8][14] = 0x7C
    b_matrix[24][14] = 0xFC

    # column 15: two infinities in one beat, signs from A
    b_matrix[28][15] = 0x7C
    b_matrix[29][15] = 0x7C
    return matrix_case(instr_word(E4M3, E5M2), a_matrix, b_matrix, random_c(rng))


def fp32_limits(rng):
    """C at the ends of the FP32 range, with zero operands in rows 0 to 7."""
    # A beat adds less than 2^34, so no sum can reach FP32 overflow or a result below
    # 2^-126. These values check that the largest and smallest normals pass unchanged.
    extremes = (0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x7F000000, 0xFF000001, 0x00800000,
                0x80800000, 0x00800001, 0x01000000, 0x80FFFFFF, 0x3F800000, 0x4F800000)
    a_matrix = zeros(8, 32) + random_matrix(rng, 8, 32, E5M2, spread=6.0, zero_rate=0.0)
    b_matrix = random_matrix(rng, 32, 16, E5M2, spread=6.0, zero_rate=0.0)
    for i in range(8, 16):
        a_matrix[i][i] = 0x7B
        b_matrix[i][i] = 0x7B | (0x80 if i % 2 else 0)
    c_matrix = [[extremes[(i + 5 * j) % len(extremes)] for j in range(16)] for i in range(16)]
    return matrix_case(instr_word(E5M2, E5M2), a_matrix, b_matrix, c_matrix)


def c_subnormal_flush(rng):
    """FP32 subnormal C values, taken as zeros of their sign."""
    subnormals = (0x00000001, 0x007FFFFF, 0x80000001, 0x80400000, 0x00400000, 0x807FFFFF,
                  0x00000100, 0x80000002)
    c_matrix = [[subnormals[(3 * i + j) % len(subnormals)] for j in range(16)] for i in range(16)]

    # rows 0-7: -0 operands, rows 8-15: +0 in k 0-15 and values after
    a_matrix = filled(8, 32, 0x80) + [[0x00] * 16 + [random_fp8(rng, E4M3, zero_rate=0.0) for _ in range(16)]
                                      for _ in range(8)]

    # columns 0-7: +0, columns 8-15: values
    b_matrix = [[0x00] * 8 + [random_fp8(rng, E4M3, zero_rate=0.0) for _ in range(8)] for _ in range(32)]
    return matrix_case(instr_word(E4M3, E4M3), a_matrix, b_matrix, c_matrix)


def signed_zeros():
    """Zero sums of -0 and +0 products against C of both zero signs."""
    negative_rows = [i % 2 == 0 for i in range(16)]
    negative_columns = [j % 2 == 1 for j in range(16)]
    a_matrix = []
    for i in range(16):
        if i < 8:
            a_matrix.append([0x80 if negative_rows[i] else 0x00] * 32)
        else:
            # one +0 product in k-step 5 spoils the -0 sum
            row = [0x80 if negative_rows[i] else 0x00] * 32
            row[20 + i % 4] ^= 0x80
            a_matrix.append(row)
    b_matrix = [[0x80 if negative_columns[j] else 0x00 for j in range(16)] for _ in range(32)]
    c_matrix = [[0x80000000 if (i // 2 + j // 2) % 2 else 0x00000000 for j in range(16)] for i in range(16)]
    return matrix_case(instr_word(E4M3, E4M3), a_matrix, b_matrix, c_matrix)


def cancellation(rng):
    """C set to minus the k-step 0 sum, exactly or off by a small amount."""
    a_matrix = [[random_fp8(rng, E4M3, spread=1.0, zero_rate=0.0) for _ in range(4)] + [0] * 28
                for _ in range(16)]
    b_matrix = [[random_fp8(rng, E4M3, spread=1.0, zero_rate=0.0) for _ in range(16)] if k < 4
                else [0] * 16 for k in range(32)]

    # later k-steps add to rows 8-15 after the cancellation
    for i in range(8, 16):
        a_matrix[i][16 + i % 4] = random_fp8(rng, E4M3, zero_rate=0.0)
    for k in range(16, 20):
        b_matrix[k] = [random_fp8(rng, E4M3, zero_rate=0.0) for _ in range(16)]

    c_matrix = zeros(16, 16)
    for i in range(16):
        for j in range(16):
            total = sum(fp8_decode(a_matrix[i][k], E4M3) * fp8_decode(b_matrix[k][j], E4M3) for k in range(4))
            offset = (0, Fraction(1, 1 << 12), -Fraction(1, 1 << 20), Fraction(3, 1 << 16))[(i + j) % 4]
            if not fp32_exact(-total + offset):
                offset = 0
            assert fp32_exact(-total + offset)
            c_matrix[i][j] = fp32(float(-total + offset))
    return matrix_case(instr_word(E4M3, E4M3), a_matrix, b_matrix, c_matrix)


def rounding_ties():
    """The same small sum in every k-step against C near 1.0, so each beat rounds a tie or near tie."""
    # products are A times 2^-12, ulp of 1.0 is 2^-23
    row_products = (
        [0x00, 0x00, 0x00, 0x00],  # 0
        [0x08, 0x00, 0x00, 0x00],  # 2^-25
        [0x0C, 0x00, 0x00, 0x00],  # 2^-24, half an ulp
        [0x0C, 0x01, 0x00, 0x00],  # 2^-24 + 2^-28
        [0x0C, 0x81, 0x00, 0x00],  # 2^-24 - 2^-28
        [0x10, 0x0C, 0x00, 0x00],  # 1.5 ulp
        [0x8C, 0x00, 0x00, 0x00],  # -2^-24
        [0x8C, 0x88, 0x00, 0x00],  # -0.75 ulp
        [0x0C, 0x0C, 0x8C, 0x00],  # 2^-24 from three products
        [0x0C, 0x08, 0x04, 0x01],
        [0x0C, 0x0C, 0x0C, 0x0C],  # 2 ulp
        [0x8C, 0x8C, 0x8C, 0x0C],  # -1 ulp
        [0x3C, 0x0C, 0x00, 0x00],  # 2^-12 + 2^-24
        [0x01, 0x00, 0x00, 0x00],  # 2^-28
        [0x0D, 0x00, 0x00, 0x00],  # 1.25 * 2^-24
        [0x0E, 0x8D, 0x00, 0x00],  # 0.25 * 2^-24
    )
    a_matrix = [products * 8 for products in row_products]
    b_matrix = filled(32, 16, 0x0C)
    c_matrix = [[fp32((1 if i < 8 else -1) * (1 + j * 2.0 ** -23)) for j in range(16)] for i in range(16)]
    return matrix_case(instr_word(E5M2, E5M2), a_matrix, b_matrix, c_matrix)


def event_step(i, stride, offset):
    """k-step of the one beat that a row's case happens in, spread over rows and passes."""
    return (stride * i + offset + 3 * (i // 8)) % 8


def signed_zero_halves(b_sign, zero_pair_first):
    """C = -0 kept by all -0 sums, then one zero sum that is +0 because of a single half of the beat."""
    # B is 1.0 or -1.0, so the zero products take their signs from A
    b_matrix = filled(32, 16, fp8(1, E4M3) | b_sign << 7)
    negative = 0x80 ^ b_sign << 7
    positive = negative ^ 0x80
    one = fp8(1, E4M3)

    # the other half: two +0, a cancelling pair, or one +0
    other_halves = ((positive, positive), (one, one ^ 0x80), (negative, positive), (positive, negative))
    a_matrix = []
    for i in range(16):
        event = event_step(i, 1, 0)
        row = []
        for s in range(8):
            if s < event:
                row += [negative] * 4
            elif s == event:
                other = list(other_halves[(i + i // 8) % 4])
                row += [negative, negative] + other if zero_pair_first else other + [negative, negative]
            else:
                row += [negative if (s + k + i) % 3 else positive for k in range(4)]
        a_matrix.append(row)
    return matrix_case(instr_word(E4M3, E4M3), a_matrix, b_matrix, filled(16, 16, 0x80000000))


def zero_accumulator_ties():
    """Ties against a zero C, then an exact cancellation to +0 and a tie against that accumulator."""
    one, small, smaller = fp8(1, E5M2), fp8(2.0 ** -11, E5M2), fp8(2.0 ** -12, E5M2)
    a_matrix = zeros(16, 32)
    b_matrix = zeros(32, 16)
    c_matrix = zeros(16, 16)

    # k-step 0: 1 + 2^-24 (rounds down to even) or 1 + 3 * 2^-24 (rounds up), signs from row and column
    b_sign = [(j >> 1 & 1) << 7 for j in range(16)]
    for j in range(16):
        b_matrix[0][j], b_matrix[1][j], b_matrix[2][j] = (byte | b_sign[j] for byte in (one, smaller, smaller))
    for i in range(16):
        a_sign = (i % 2) << 7
        odd = i >> 1 & 1
        a_matrix[i][0:3] = [one | a_sign, smaller | a_sign, (small if odd else 0) | a_sign]

        # C sign that makes the zero matter: the sum's own sign for the even tie, the other for the odd one
        for j in range(16):
            sum_negative = (a_sign ^ b_sign[j]) >> 7
            c_negative = sum_negative ^ odd
            subnormal = 0x00400001 if (i + j) % 3 == 0 else 0
            c_matrix[i][j] = c_negative << 31 | subnormal

    # k-step 1: minus the rounded k-step 0 result, 1 or 1 + 2^-22, so the accumulator becomes +0
    for j in range(16):
        b_matrix[4][j], b_matrix[5][j] = one | b_sign[j], small | b_sign[j]
    for i in range(16):
        flipped = ((i + 1) % 2) << 7
        a_matrix[i][4:6] = [one | flipped, (small if i >> 1 & 1 else 0) | flipped]

    # k-step 2: positive ties on even rows, negative odd ties on odd rows, against the +0 accumulator
    for j in range(16):
        b_matrix[8][j], b_matrix[9][j], b_matrix[10][j] = one, smaller, smaller
    for i in range(16):
        sign = (i % 2) << 7
        a_matrix[i][8:11] = [one | sign, smaller | sign, (small if i % 2 else 0) | sign]
    return matrix_case(instr_word(E5M2, E5M2), a_matrix, b_matrix, c_matrix)


def small_differences():
    """C below 2^-22 with bits down to 2^-47 or only a sticky bit, minus a sum of nearly the same size."""
    c_magnitudes = (2.0 ** -23 + 2.0 ** -46, 2.0 ** -24 + 2.0 ** -46, 2.0 ** -24 + 2.0 ** -47, 2.0 ** -60,
                    1.5 * 2.0 ** -23 + 2.0 ** -46, 2.0 ** -30 + 2.0 ** -53)
    smaller, small = fp8(2.0 ** -12, E5M2), fp8(2.0 ** -11, E5M2)

    # sums of 2^-24, 2^-23 or 3 * 2^-24 at one k-step per row
    a_lanes = ((smaller, 0), (0, smaller), (smaller, smaller))
    a_matrix = zeros(16, 32)
    b_matrix = zeros(32, 16)
    for s in range(8):
        for j in range(16):
            b_sign = (j >> 1 & 1) << 7
            b_matrix[4 * s][j], b_matrix[4 * s + 1][j] = smaller | b_sign, small | b_sign
    c_matrix = zeros(16, 16)
    for i in range(16):
        event = event_step(i, 3, 1)
        a_sign = (i >> 2 & 1) << 7
        a_matrix[i][4 * event:4 * event + 2] = [byte | a_sign for byte in a_lanes[i % 3]]
        for j in range(16):
            sum_negative = (a_sign >> 7) ^ (j >> 1 & 1)
            magnitude = c_magnitudes[(i + j) % len(c_magnitudes)]
            assert fp32_exact(magnitude)
            c_matrix[i][j] = fp32(-magnitude if not sum_negative else magnitude)
    return matrix_case(instr_word(E5M2, E5M2), a_matrix, b_matrix, c_matrix)


def large_c_ties():
    """C of 2^35 or more, so the sum is the aligned operand, and C - S lands one sum LSB from a tie."""
    # per row type: A lanes against B lanes (32, 2^-16, 64, 2^-15), and the C magnitude
    kinds = (
        ((32, 2.0 ** -16, 0, 0), 2.0 ** 35),          # 2^10 + 2^-32 from 2^35
        ((0, 2.0 ** -16, 32, 0), 1.5 * 2.0 ** 35),    # 2^11 + 2^-32 from 1.5 * 2^35
        ((0, 0, 32, 2.0 ** -16), 2.0 ** 36),          # 2^11 + 2^-31 from 2^36
        ((32, -2.0 ** -16, 0, 0), 2.0 ** 35),         # 2^10 - 2^-32 from 2^35
    )
    b_lanes = [fp8(value, E5M2) for value in (32, 2.0 ** -16, 64, 2.0 ** -15)]
    a_matrix = zeros(16, 32)
    b_matrix = zeros(32, 16)
    for s in range(8):
        for j in range(16):
            for lane in range(4):
                b_matrix[4 * s + lane][j] = b_lanes[lane] | (j % 2) << 7
    c_matrix = zeros(16, 16)
    for i in range(16):
        lanes_a, c_magnitude = kinds[i % 4]
        event = event_step(i, 5, 2)
        a_sign = (i >> 2 & 1) << 7
        a_matrix[i][4 * event:4 * event + 4] = [fp8(abs(value), E5M2) ^ (0x80 if value < 0 else 0) ^ a_sign
                                                if value else 0 for value in lanes_a]
        for j in range(16):
            sum_negative = (a_sign >> 7) ^ (j % 2)
            c_matrix[i][j] = fp32(-c_magnitude if not sum_negative else c_magnitude)
    return matrix_case(instr_word(E5M2, E5M2), a_matrix, b_matrix, c_matrix)


def dense_b_specials(rng):
    """B infinities and NaNs in every lane of four k-steps, against finite, zero and NaN A values."""
    a_matrix = random_matrix(rng, 16, 32, E5M2, spread=2.0, zero_rate=0.0)
    b_matrix = random_matrix(rng, 32, 16, E5M2, spread=2.0, zero_rate=0.0)
    specials = (0x7C, 0xFC, 0x7D, 0xFF)
    for j in range(16):
        for index, s in enumerate((1, 3, 5, 7)):
            lane = (index + j) % 4
            b_matrix[4 * s + lane][j] = specials[(index + j // 4) % 4] if index == 0 else specials[(j + index) % 2]

    # partners in the first special lane: zero of either sign, finite, or NaN, by row
    for i in range(16):
        for j_lane in range(4):
            partner = (0x00, 0x80, None, 0x7E)[(i + j_lane) % 4]
            if partner is not None:
                a_matrix[i][4 + j_lane] = partner
    return matrix_case(instr_word(E5M2, E5M2), a_matrix, b_matrix, random_c(rng))


def dense_a_specials(rng):
    """A infinities and NaNs in every lane of four k-steps, against finite and zero B values."""
    a_matrix = random_matrix(rng, 16, 32, E5M2, spread=2.0, zero_rate=0.0)
    b_matrix = random_matrix(rng, 32, 16, E5M2, spread=2.0, zero_rate=0.0)
    specials = (0x7C, 0xFC, 0x7F, 0xFD)
    for i in range(16):
        for index, s in enumerate((0, 2, 4, 6)):
            lane = (index + i) % 4
            a_matrix[i][4 * s + lane] = specials[(index + i // 4) % 4] if index == 0 else specials[(i + index) % 2]

    # zero B values in the first special k-step for every other column
    for j in range(0, 16, 2):
        for lane in range(4):
            b_matrix[lane][j] = 0x80 if (j // 2 + lane) % 2 else 0x00
    return matrix_case(instr_word(E5M2, E5M2), a_matrix, b_matrix, random_c(rng))


# While the sum is on top of the loop's 95-bit frame, frame bit f weighs 2^(f - 59). A result of 2^e
# therefore has its leading one at bit e + 59, from bit 3 (2^-56) to bit 94 (2^35).
FRAME_BIT_EXPONENT = -59
FRAME_BITS = range(3, 95)


def power_operands():
    """E5M2 A and B of one power-of-two product per element in lane 0 of k-step 0, zeros elsewhere."""
    a_exponents = [-16, -16, -15, -13, -11, -9, -7, -5, -3, -1, 1, 3, 5, 8, 11, 15]
    b_exponents = [-16, -16, -15, -14, -12, -10, -8, -6, -4, -2, 0, 2, 4, 7, 11, 15]
    a_signs = [(i >> 1) & 1 for i in range(16)]
    b_signs = [(j >> 2) & 1 for j in range(16)]
    a_matrix = zeros(16, 32)
    b_matrix = zeros(32, 16)
    for i in range(16):
        a_matrix[i][0] = fp8(2.0 ** a_exponents[i], E5M2) | a_signs[i] << 7
    for j in range(16):
        b_matrix[0][j] = fp8(2.0 ** b_exponents[j], E5M2) | b_signs[j] << 7

    def product_of(i, j):
        sign = -1 if a_signs[i] ^ b_signs[j] else 1
        return sign, a_exponents[i] + b_exponents[j]
    return a_matrix, b_matrix, product_of


def c_for(result, total):
    """C that turns the sum into the result in one exact beat with the sum on top, or None."""
    c_value = result - total
    if c_value != 0 and (abs(c_value) >= 2 ** 35 or abs(c_value) < Fraction(1, 2 ** 126)):
        return None
    return c_value if fp32_exact(c_value) else None


def frame_positions():
    """C plus one product gives exactly +-2^e, with the leading one of every element at a chosen frame bit.

    Frame bits that few elements can reach are given out first, so that every bit is the leading one
    somewhere, and the other elements spread over the frame.
    """
    a_matrix, b_matrix, product_of = power_operands()
    options = {}
    for i in range(16):
        for j in range(16):
            sign, exponent = product_of(i, j)
            total = sign * pow2_fraction(exponent)
            for result_sign in (1, -1) if (i + j) % 2 else (-1, 1):
                for bit in FRAME_BITS:
                    c_value = c_for(result_sign * pow2_fraction(bit + FRAME_BIT_EXPONENT), total)
                    if c_value is not None:
                        options.setdefault((i, j), {}).setdefault(bit, c_value)

    chosen = {}
    uses = {bit: 0 for bit in FRAME_BITS}
    for bit in sorted(FRAME_BITS, key=lambda bit: sum(bit in by_bit for by_bit in options.values())):
        free = [element for element, by_bit in sorted(options.items()) if bit in by_bit and element not in chosen]
        element = free[(bit * 37) % len(free)]
        chosen[element] = options[element][bit]
        uses[bit] += 1
    for element, by_bit in sorted(options.items()):
        if element not in chosen:
            bit = min(by_bit, key=lambda bit: (uses[bit], (bit * 37 + element[0] * 16 + element[1]) % 97))
            chosen[element] = by_bit[bit]
            uses[bit] += 1

    c_matrix = [[fp32(float(chosen[(i, j)])) for j in range(16)] for i in range(16)]
    return matrix_case(instr_word(E5M2, E5M2), a_matrix, b_matrix, c_matrix)


def frame_runs():
    """Exact results with runs of ones or two separate ones, from each of the three adder paths."""
    a_matrix, b_matrix, product_of = power_operands()
    c_matrix = zeros(16, 16)
    covered = {path: set() for path in range(3)}
    for i in range(16):
        for j in range(16):
            sign, exponent = product_of(i, j)
            path = (i + 2 * j) % 3
            choices = []
            for other in range(exponent - 24, exponent + 25):
                if path == 0 and other < exponent:
                    # C of the other sign and smaller: the sum minus C, ones from 2^other to 2^(exponent-1)
                    c_value, bits = -sign * pow2_fraction(other), range(other, exponent)
                elif path == 1 and other > exponent:
                    # C of the other sign and larger: C minus the sum, ones from 2^exponent to 2^(other-1)
                    c_value, bits = -sign * pow2_fraction(other), range(exponent, other)
                elif path == 2 and other < exponent - 1:
                    # C of the same sign: two ones, no carry
                    c_value, bits = sign * pow2_fraction(other), (other, exponent)
                else:
                    continue
                frame_bits = {bit - FRAME_BIT_EXPONENT for bit in bits}
                result = c_value + sign * pow2_fraction(exponent)
                if c_for(result, sign * pow2_fraction(exponent)) is None or not fp32_exact(result):
                    continue
                choices.append((-len(frame_bits - covered[path]), other, c_value, frame_bits))
            _, _, c_value, frame_bits = min(choices)
            covered[path] |= frame_bits
            c_matrix[i][j] = fp32(float(c_value))
    return matrix_case(instr_word(E5M2, E5M2), a_matrix, b_matrix, c_matrix)


def frame_sweep(part):
    """Every element's accumulator steps through +-2^e, e from -32 to -1 (part 0) or -1 to 30 (part 1).

    All elements of a pass see the same values, so each element puts its leading one at every frame bit
    from 27 to 89 over both parts. Lane 0 of k-step s gives the new value and lane 1 takes back the
    value of k-step s-1, which is lane 0 of k-step s-1 with A negated. Pass p's exponent is
    alpha(p >> 1) + beta(p & 1), with the second alpha 16 and the second beta 8 above the first.
    """
    a_matrix = zeros(16, 32)
    b_matrix = zeros(32, 16)
    for s in range(8):
        exponent = (-32 if part == 0 else -1) + s
        alpha = min(-1, max(-16, exponent + 8))
        beta = exponent - alpha
        a_sign = (s & 1) << 7
        b_sign = (s >> 1 & 1) << 7
        for i in range(16):
            a_matrix[i][4 * s] = fp8(2.0 ** (alpha + 16 * (i >> 3)), E5M2) | a_sign
            if s:
                a_matrix[i][4 * s + 1] = a_matrix[i][4 * s - 4] ^ 0x80
        for j in range(16):
            b_matrix[4 * s][j] = fp8(2.0 ** (beta + 8 * (j >> 3)), E5M2) | b_sign
            if s:
                b_matrix[4 * s + 1][j] = b_matrix[4 * s - 4][j]
    return matrix_case(instr_word(E5M2, E5M2), a_matrix, b_matrix, zeros(16, 16))


def frame_top():
    """Sums of the largest products that take every accumulator to 2^31, 2^32, 2^33, 2^34, 1.5 * 2^34
    and 2^35, frame bits 90 to 94, and then with the accumulator on top to 1.25 * 2^35 and 1.375 * 2^35."""
    lanes_2 = (0x78, 0x78, 0x00, 0x00)        # 2^31 from two products of 2^30
    lanes_4 = (0x78, 0x78, 0x78, 0x78)        # 2^32
    lanes_8 = (0x7B, 0x7B, 0x78, 0x78)        # 8 * 2^30 against B of 1.5, 1.5, 1.5, 1.25 times 2^15
    b_lanes_8 = (0x7A, 0x7A, 0x7A, 0x79)
    steps = ((lanes_2, lanes_4), (lanes_2, lanes_4), (lanes_4, lanes_4), (lanes_8, b_lanes_8),
             (lanes_8, b_lanes_8), (lanes_8, b_lanes_8), (lanes_8, b_lanes_8), (lanes_4, lanes_4))
    a_matrix = zeros(16, 32)
    b_matrix = zeros(32, 16)
    for s, (a_lanes, b_lanes) in enumerate(steps):
        for lane in range(4):
            for i in range(16):
                a_matrix[i][4 * s + lane] = a_lanes[lane]
            for j in range(16):
                b_matrix[4 * s + lane][j] = b_lanes[lane]
    return matrix_case(instr_word(E5M2, E5M2), a_matrix, b_matrix, zeros(16, 16))


def frame_tails(part):
    """C of -(2^-32 - 2^e) with e from -56 + 4 * part to -53 + 4 * part, one per pass, and products of +2^-32
    twice and -2^-32 twice in turn. They leave 2^e alone in the frame at frame bits 3 to 26 over six parts,
    and add 2^-32 to it."""
    a_matrix = zeros(16, 32)
    b_matrix = zeros(32, 16)
    smallest = fp8(2.0 ** -16, E5M2)
    for s in range(8):
        for i in range(16):
            a_matrix[i][4 * s] = smallest | (s >> 1 & 1) << 7
        for j in range(16):
            b_matrix[4 * s][j] = smallest
    c_matrix = [[fp32(-(2.0 ** -32 - 2.0 ** (-56 + 4 * part + 2 * (i >> 3) + (j >> 3)))) for j in range(16)]
                for i in range(16)]
    return matrix_case(instr_word(E5M2, E5M2), a_matrix, b_matrix, c_matrix)


def pow2_fraction(exponent):
    return Fraction(2) ** exponent


def event_lane(index, offset):
    """Lane of a row's (or column's) one special product. Rows r and r + 8 of one element get two lanes,
    and offsets 0 and 2 together give each element all four."""
    return ((index >> 1) + (index >> 3) + offset) % 4


def positive_zero_lanes(a_side, offset):
    """C = -0 and -0 products, but one +0 product per element, in a lane that the row (or column) sets.

    No later product is +0, so a lane whose +0 were taken as -0 would leave -0 in D, where +0 is due.
    """
    one, negative, positive = fp8(1, E4M3), 0x80, 0x00
    if a_side:
        a_matrix = filled(16, 32, negative)
        b_matrix = filled(32, 16, one)
        for i in range(16):
            a_matrix[i][4 * ((i + 3 * (i >> 3)) % 8) + event_lane(i, offset)] = positive
    else:
        a_matrix = filled(16, 32, one)
        b_matrix = filled(32, 16, negative)
        for j in range(16):
            b_matrix[4 * ((3 * j + 1) % 8) + event_lane(j, offset)][j] = positive
    return matrix_case(instr_word(E4M3, E4M3), a_matrix, b_matrix, filled(16, 16, 0x80000000))


def special_lanes(rng, a_side, offset, fmt=E5M2):
    """One infinity or NaN per element, in a lane that the column (or row) sets, among finite values.

    Every fourth row (column) of the other operand is zero, so its infinities give NaN. The other operand
    is positive in rows (columns) 0 to 7 and negative in 8 to 15, so every element sees both signs. In
    E4M3, which has no infinity, the NaN sits among the largest finite values, 416 and 448.
    """
    a_matrix = [[byte & 0x7F | (i >> 3) << 7 for byte in row]
                for i, row in enumerate(random_matrix(rng, 16, 32, fmt, spread=2.0, zero_rate=0.0))]
    b_matrix = [[byte & 0x7F | (j >> 3) << 7 for j, byte in enumerate(row)]
                for row in random_matrix(rng, 32, 16, fmt, spread=2.0, zero_rate=0.0)]
    if fmt == E5M2:
        specials = (0x7C, 0xFC, 0x7D, 0xFF)
    else:
        specials = (0x7F, 0xFF, 0x7F, 0xFF)
    largest = (0x7E, 0xFD, 0xFE, 0x7D)
    for index in range(16):
        k = 4 * ((5 * index + 2) % 8) + event_lane(index, offset)
        special = specials[(index + index // 4) % 2] if index % 4 != 2 else specials[2 + index // 8]
        if a_side:
            if fmt == E4M3:
                a_matrix[index][k & ~3:(k & ~3) + 4] = largest
            a_matrix[index][k] = special
            for row in range(32):
                b_matrix[row][index] = b_matrix[row][index] & 0x80 if index % 4 == 3 else b_matrix[row][index]
        else:
            if fmt == E4M3:
                for lane in range(4):
                    b_matrix[(k & ~3) + lane][index] = largest[lane]
            b_matrix[k][index] = special
            if index % 4 == 3:
                a_matrix[index] = [byte & 0x80 for byte in a_matrix[index]]
    return matrix_case(instr_word(fmt, fmt), a_matrix, b_matrix, random_c(rng))


def negative_zeros():
    """-0 products against C = -0 in every element, k-step and pass, so D is -0 everywhere."""
    return matrix_case(instr_word(E4M3, E4M3), filled(16, 32, 0x80), filled(32, 16, fp8(1, E4M3)),
                       filled(16, 16, 0x80000000))


# BROADCAST AND PERMUTATION CASES

def bcast_cases():
    """Every broadcast size with every block value and every B pattern, under both CONFIG enables and none.

    Size 0 with pattern 0 gives the same result whatever the enables, so block 0 of size 0 takes pattern 4.
    """
    rng = random.Random(0x42434153)
    cases = []
    for bcast_size in range(4):
        for bcast_block in range(8):
            index = 8 * bcast_size + bcast_block
            formats = (index + index // 8) % 4
            a_format, b_format = formats & 1, formats >> 1
            b_pattern = (bcast_block + bcast_size) % 8 if index else 4
            instr = instr_word(a_format, b_format, bcast_size, bcast_block, b_pattern)
            cases.append(matrix_case(instr, random_matrix(rng, 16, 32, a_format),
                                     random_matrix(rng, 32, 16, b_format), random_c(rng), config1=0x0000))
    return cases


# RANDOM CASES

def random_c_with_specials(rng, rate=0.03):
    specials = (0x7FC00000, 0xFFC00001, 0x7F800000, 0xFF800000, 0x00000000, 0x80000000,
                0x00000001, 0x803FFFFF)
    return [[rng.choice(specials) if rng.random() < rate else random_fp32(rng) for _ in range(16)]
            for _ in range(16)]


def random_cases():
    rng = random.Random(0x52414E44)
    cases = []
    for index in range(24):
        a_format, b_format = rng.getrandbits(1), rng.getrandbits(1)
        reserved = rng.getrandbits(22) if index % 2 else 0
        instr = instr_word(a_format, b_format, rng.randrange(4), rng.randrange(8), rng.randrange(8), reserved)
        cases.append(matrix_case(instr, random_matrix(rng, 16, 32, a_format),
                                 random_matrix(rng, 32, 16, b_format), random_c_with_specials(rng)))
    return cases


# MISSING BEAT CASES

def random_mask(rng, density):
    return sum(1 << b for b in range(BEATS) if rng.random() < density)


def gap_cases():
    rng = random.Random(0x47415053)
    masks = (
        (random_mask(rng, 0.7) | 1, ALL_BEATS),
        (ALL_BEATS, random_mask(rng, 0.7)),
        (random_mask(rng, 0.5) | 1, random_mask(rng, 0.5)),
        (ALL_BEATS, random_mask(rng, 0.8) & ~1),
        (0x00000001, ALL_BEATS),
        (ALL_BEATS, 0x00000000),
    )
    cases = []
    for index, (a_mask, b_mask) in enumerate(masks):
        a_format, b_format = index % 2, index // 2 % 2
        instr = instr_word(a_format, b_format, index % 4, rng.randrange(8), rng.randrange(8))
        c_matrix = random_c(rng)
        if index == 5:
            # a missing beat adds +0, so -0 C comes out +0
            c_matrix = [[0x80000000 if (i + j) % 2 else c_matrix[i][j] for j in range(16)] for i in range(16)]
        case = matrix_case(instr, random_matrix(rng, 16, 32, a_format), random_matrix(rng, 32, 16, b_format),
                           c_matrix, a_mask=a_mask, b_mask=b_mask)

        # beats that are not valid carry noise that must not be used
        for b in range(BEATS):
            if not (a_mask >> b) & 1:
                case.a_beats[b] = rng.getrandbits(256)
            if not (b_mask >> b) & 1:
                case.b_beats[b] = rng.getrandbits(256)
        cases.append(case)
    return cases


# PAUSE CASES

def beat_mask(beats):
    return sum(1 << b for b in beats)


PAUSE = beat_mask(range(20, 30))
LAST_TWO = beat_mask((30, 31))


def pause_operands(rng, index):
    """Random operands where rows 3 and 12 keep a -0 accumulator in the even columns until a missing beat adds +0."""
    a_format, b_format = index % 2, index // 2 % 2
    instr = instr_word(a_format, b_format, index % 4, rng.randrange(8), rng.randrange(8))
    a_matrix = random_matrix(rng, 16, 32, a_format)
    b_matrix = random_matrix(rng, 32, 16, b_format)
    c_matrix = random_c(rng)
    for row in (3, 12):
        source = 8 * (row // 8) + broadcast_source(row % 8, index % 4, (instr >> 4) & 7)
        a_matrix[source] = [0x80] * 32
        c_matrix[row] = [0x80000000 if column % 2 == 0 else c_matrix[row][column] for column in range(16)]
    for k in range(32):
        for column in range(0, 16, 2):
            b_matrix[k][column] &= 0x7F
    return instr, pack_a(a_matrix), pack_b(b_matrix), pack_c(c_matrix)


def masked_case(rng, instr, a_beats, b_beats, c_beats, a_mask, b_mask):
    """Case whose beats without a valid carry noise, which the core must not use."""
    a_beats = [beat if (a_mask >> b) & 1 else rng.getrandbits(256) for b, beat in enumerate(a_beats)]
    b_beats = [beat if (b_mask >> b) & 1 else rng.getrandbits(256) for b, beat in enumerate(b_beats)]
    return Case(instr, a_beats, b_beats, c_beats, a_mask=a_mask, b_mask=b_mask)


def late_case(rng, instr, a_beats, b_beats, first):
    """Next product, started by the beats from 'first' to 29 that a collector sends after its pause."""
    late = list(range(first, 30))
    a_late = [a_beats[b] for b in late] + [0] * (BEATS - len(late))
    b_late = [b_beats[b] for b in late] + [0] * (BEATS - len(late))
    mask = beat_mask(range(len(late)))
    return masked_case(rng, instr, a_late, b_late, pack_c(random_c(rng)), mask, mask)


def pause_cases():
    rng = random.Random(0x50415553)
    cases = []

    # Valids at 0 for beats 20 to 29 in A and B, A alone or B alone, for beats 30 and 31, and for both spans
    spans = ((PAUSE, PAUSE), (PAUSE, 0), (0, PAUSE), (LAST_TWO, LAST_TWO), (PAUSE | LAST_TWO, PAUSE | LAST_TWO))
    for index, (a_missing, b_missing) in enumerate(spans):
        instr, a_beats, b_beats, c_beats = pause_operands(rng, index)
        cases.append(masked_case(rng, instr, a_beats, b_beats, c_beats, ALL_BEATS & ~a_missing,
                                 ALL_BEATS & ~b_missing))

    # Case 5: beats 20 to 29 of case 4 sent after it, as beats 0 to 9 of the next product
    cases.append(late_case(rng, instr, a_beats, b_beats, 20))

    # Cases 6 and 7: beats 20 to 29 sent from the cycle of beat 30, so beats 20 and 21 become beats 30 and 31
    # and beats 22 to 29 start the next product
    instr, a_beats, b_beats, c_beats = pause_operands(rng, 6)
    a_sent = a_beats[:20] + [0] * 10 + a_beats[20:22]
    b_sent = b_beats[:20] + [0] * 10 + b_beats[20:22]
    cases.append(masked_case(rng, instr, a_sent, b_sent, c_beats, ALL_BEATS & ~PAUSE, ALL_BEATS & ~PAUSE))
    cases.append(late_case(rng, instr, a_beats, b_beats, 22))

    # Cases 8 and 9: full products
    for index in (8, 9):
        instr, a_beats, b_beats, c_beats = pause_operands(rng, index)
        cases.append(Case(instr, a_beats, b_beats, c_beats))
    return cases


# CONFIGURATION CASES

def finite_in_both(byte):
    return byte - 0x08 if (byte & 0x7F) >= 0x7C else byte


def config_cases():
    rng = random.Random(0x434F4E46)
    settings = (
        (0x0000, E4M3, E4M3),
        (0x001C, E4M3, E4M3),
        (0x0014, E5M2, E4M3),
        (0x0001, E5M2, E5M2),
        (0x0002, E4M3, E5M2),
        (0x000F, E4M3, E5M2),
        (0x0017, E5M2, E4M3),
        (0x0000, E5M2, E5M2),
    )
    cases = []
    for config1, a_format, b_format in settings:
        instr = instr_word(a_format, b_format, rng.randrange(1, 4), rng.randrange(8), rng.randrange(1, 8))
        a_matrix = [[finite_in_both(byte) for byte in row] for row in random_matrix(rng, 16, 32, a_format)]
        b_matrix = [[finite_in_both(byte) for byte in row] for row in random_matrix(rng, 32, 16, b_format)]
        cases.append(matrix_case(instr, a_matrix, b_matrix, random_c(rng), config1=config1))
    return cases


# FIRST PRODUCT AFTER A CORE RESET

def window_cases():
    """A product of finite operands whose D values all differ between the reset CONFIG and 0x0000, and in which
    every k-step changes every D value under both, so that a lost operand beat shows in D.

    Broadcast size 1 from block 1 gives rows 0 to 3 the A lanes of rows 4 to 7, and pattern 3 gives every
    column the B lane two columns along. None of the product's C beats is in time after the reset, so the
    testbench sends this case as traffic ahead of it to leave the same C in staging.
    """
    rng = random.Random(0x57494E44)
    a_matrix = random_matrix(rng, 16, 32, E4M3, spread=2.0, zero_rate=0.0, subnormal_rate=0.0)
    b_matrix = random_matrix(rng, 32, 16, E4M3, spread=2.0, zero_rate=0.0, subnormal_rate=0.0)
    instr = instr_word(E4M3, E4M3, bcast_size=1, bcast_block=1, b_pattern=3)
    case = matrix_case(instr, a_matrix, b_matrix, random_c(rng, spread=2.0), config1=0x0000)

    # Finite D that differs in every value, and again without any one k-step
    results = {config: unpack_d(case.expected(config)) for config in (case.config0, case.config1)}
    for config, d_matrix in results.items():
        assert all(word & 0x7F800000 != 0x7F800000 for row in d_matrix for word in row)
        for s in range(8):
            a_without = [row[:4 * s] + [0] * 4 + row[4 * s + 4:] for row in a_matrix]
            other = unpack_d(product(instr, pack_a(a_without), case.b_beats, case.c_beats, config))
            assert all(word != other[i][j] for i, row in enumerate(d_matrix) for j, word in enumerate(row))
    assert all(word != results[case.config1][i][j] for i, row in enumerate(results[case.config0])
               for j, word in enumerate(row))
    return [case]


# FILE FORMAT

def case_words(case):
    words = [case.instr, case.a_mask, case.b_mask, case.config0, case.config1, 0, 0, 0]
    expected0 = case.expected(case.config0)
    expected1 = expected0 if case.config1 == case.config0 else case.expected(case.config1)
    assert (expected1 == expected0) == (case.config1 == case.config0)
    for beats in (case.a_beats, case.b_beats, case.c_beats, expected0, expected1):
        assert len(beats) == BEATS
        for beat in beats:
            words.extend(lanes(beat))
    assert len(words) == BLOCK_WORDS
    return words


def render(cases):
    words = [len(cases)]
    for case in cases:
        words.extend(case_words(case))
    return ''.join(f'{word:08x}\n' for word in words)


GENERATORS = {
    'arith.hex': arith_cases,
    'bcast.hex': bcast_cases,
    'random.hex': random_cases,
    'gaps.hex': gap_cases,
    'config.hex': config_cases,
    'pause.hex': pause_cases,
    'window.hex': window_cases,
}


def generate(names=None):
    return {name: render(GENERATORS[name]()) for name in (names or GENERATORS)}


def main():
    names = sys.argv[1:] or None
    CASES_DIR.mkdir(parents=True, exist_ok=True)
    for name, text in generate(names).items():
        (CASES_DIR / name).write_text(text)
        print(f'{name}: {int(text.split(None, 1)[0], 16)} products')


if __name__ == '__main__':
    main()

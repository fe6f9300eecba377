# Operator cases worked by hand

from fractions import Fraction as F

import pytest

import attn_formats as fmt


def two(power):
    return F(2) ** power


# BF16 input

@pytest.mark.parametrize("code, value, nan", [
    (0x3F80, F(1), False),                      # exp 127, man 0
    (0xC040, F(-3), False),                     # -(128 + 64) / 128 * 2^1
    (0x0001, two(-133), False),                 # subnormal, 1 * 2^-133
    (0x8000, F(0), False),                      # -0
    (0x7F80, F(448), False),                    # +Inf is taken as 448
    (0xFF80, F(-448), False),                   # -Inf is taken as -448
    (0x7FC0, F(448), True),                     # NaN is +448 with the nan flag
    (0xFFC1, F(448), True),                     # a negative NaN is also +448
])
def test_bf16_value(code, value, nan):
    assert fmt.bf16_value(code) == (value, nan)


# E4M3

@pytest.mark.parametrize("code, value", [
    (0x38, F(1)),                # M = 8, E = 7: 8 * 2^-3
    (0x7E, F(448)),              # M = 14, E = 15: 14 * 2^5
    (0x01, two(-9)),             # subnormal: M = 1, E = max(0, 1) = 1
    (0x07, 7 * two(-9)),
    (0x08, two(-6)),             # smallest normal
    (0x80, F(0)),
    (0xB8, F(-1)),
])
def test_e4m3_value(code, value):
    assert fmt.e4m3_value(code) == value


@pytest.mark.parametrize("value, code", [
    (F(1), 0x38),
    (F(17, 16), 0x38),           # 1 + 1/16 = 8.5 steps of 1/8: tie, even M = 8 gives 1.0
    (F(19, 16), 0x3A),           # 9.5 steps: tie, even M = 10 gives 1.25 (man 2)
    (F(-19, 16), 0xBA),
    (F(447), 0x7E),              # step 32 in [256, 512): 13.97 steps round to 14, 448
    (F(464), 0x7E),              # 14.5 steps: tie, even M = 14 gives 448
    (F(470), 0x7E),              # 14.69 steps round to 15 (480), which saturates to 448
    (F(432), 0x7E),              # 13.5 steps: tie, even M = 14 gives 448
    (F(431), 0x7D),              # 13.47 steps give 13 * 32 = 416 = 1.625 * 2^8: man 5
    (F(1000), 0x7E),
    (F(-1000), 0xFE),
    (two(-9), 0x01),             # smallest subnormal
    (3 * two(-9), 0x03),
    (F(3, 2) * two(-9), 0x02),   # 1.5 steps of 2^-9: tie, even 2
    (F(5, 2) * two(-9), 0x02),   # 2.5 steps: tie, even 2
    (two(-10), 0x00),            # 0.5 steps: tie between 0 and 1 gives 0
    (two(-10) + two(-20), 0x01), # just above half a step
    (-two(-11), 0x00),           # rounds to zero: +0, never 0x80
    (F(15, 2) * two(-9), 0x08),  # 7.5 steps: tie between 7 and 8, even 8 = 2^-6
    (F(31, 2) * two(-9), 0x10),  # 15.5 steps in [2^-6, 2^-5): tie, 16 gives 2^-5 (exp 2)
])
def test_e4m3_from_value(value, code):
    assert fmt.e4m3_from_value(value) == code


def test_e4m3_round_trip_of_every_finite_code():
    for code in range(256):
        if code & 0x7F == 0x7F:
            continue
        expected = 0 if code == 0x80 else code
        assert fmt.e4m3_from_value(fmt.e4m3_value(code)) == expected


# Q2.16 values

@pytest.mark.parametrize("value, code", [
    (F(1, 2) + two(-17), 0x08000),      # 32768.5 units: tie, even 32768
    (F(1, 2) + 3 * two(-17), 0x08002),  # 32769.5 units: tie, even 32770
    (-two(-17), 0x00000),               # -0.5 units: tie, 0
    (-3 * two(-17), 0x3FFFE),           # -1.5 units: tie, -2, in 18 bits
    (F(2), 0x20000),                    # 131072 units wraps to the 18-bit code of -2
])
def test_rne16(value, code):
    assert fmt.rne16(value) == code


def test_rope_step():
    # c = 1, s = 0 copies the step values: (C, S)
    assert fmt.rope_step(0x10000, 0, 0x0FFFF, 0x00324) == (0x0FFFF, 0x00324)

    # c = 0.5, s = 0, C = 3 * 2^-16, S = 2^-16:
    # c' = 0.5 * 3 * 2^-16 = 1.5 units, tie, 2; s' = 0.5 * 2^-16 = 0.5 units, tie, 0
    assert fmt.rope_step(0x08000, 0, 3, 1) == (2, 0)

    # c = -0.5: c' = -1.5 units, tie, -2 (0x3FFFE); s' = -0.5 units, tie, 0
    assert fmt.rope_step(0x38000, 0, 3, 1) == (0x3FFFE, 0)

    # a quarter turn, C = 0 and S = 1: (1, 0) -> (0, 1) -> (-1, 0)
    assert fmt.rope_step(0x10000, 0, 0, 0x10000) == (0, 0x10000)
    assert fmt.rope_step(0, 0x10000, 0, 0x10000) == (0x30000, 0)


def test_rope_rotate():
    # x = 1, y = 0, c = 0.5, s = 56756 / 65536 = 0.86603:
    # x' = 0.5 (0x30); y' = 0.86603, 13.86 steps of 1/16 round to 14: 0.875 = 1.75 * 2^-1 (0x36)
    assert fmt.rope_rotate(0x3F80, 0x0000, 0x08000, 56756) == (0x30, 0x36, False)

    # x = 2, y = 3, c = 0.5, s = 0.25: x' = 1 - 0.75 = 0.25 (0x28), y' = 0.5 + 1.5 = 2 (0x40)
    assert fmt.rope_rotate(0x4000, 0x4040, 0x08000, 0x04000) == (0x28, 0x40, False)

    # x = y = 1, c = 1, s = 1/16: x' = 15/16 exactly (0x37), y' = 17/16, tie, 1.0 (0x38)
    assert fmt.rope_rotate(0x3F80, 0x3F80, 0x10000, 0x01000) == (0x37, 0x38, False)

    # NaN x is +448, Inf y is 448: x' = 448 * 1 - 448 * 0, y' = 448 * 0 + 448 * 1
    assert fmt.rope_rotate(0x7FC0, 0x7F80, 0x10000, 0) == (0x7E, 0x7E, True)

    # -Inf is -448 and raises no flag
    assert fmt.rope_rotate(0xFF80, 0x0000, 0x10000, 0) == (0xFE, 0x00, False)

    # x = -2^-11 (0xBA00), c = 1: a quarter step of 2^-9 rounds to +0, never 0x80
    assert fmt.rope_rotate(0xBA00, 0x0000, 0x10000, 0) == (0x00, 0x00, False)


def test_e4m3_from_scaled():
    # -3 * 2^-12 = -0.375 steps of 2^-9: +0; -5 * 2^-12 = -0.625 steps: -2^-9 (0x81)
    assert fmt.e4m3_from_scaled(-3, -12) == 0x00
    assert fmt.e4m3_from_scaled(-5, -12) == 0x81
    # 29 * 2^4 = 464: tie between 448 and 480, even 448
    assert fmt.e4m3_from_scaled(29, 4) == 0x7E


def test_bf16_to_e4m3():
    # 0x3FC0 = 1.5 exactly: M = 12, E = 7 (0x3C); 0x3F88 = 1.0625: tie, 1.0 (0x38)
    assert fmt.bf16_to_e4m3(0x3FC0) == (0x3C, False)
    assert fmt.bf16_to_e4m3(0x3F88) == (0x38, False)
    assert fmt.bf16_to_e4m3(0xFFC0) == (0x7E, True)


# scores

@pytest.mark.parametrize("q, k, product", [
    (0x38, 0x38, 1 << 18),            # M 8 * 8 << (7 + 7 - 2) = 64 << 12
    (0x01, 0x01, 1),                  # 2^-9 * 2^-9 = 2^-18, one LSB
    (0x7E, 0x7E, 196 << 28),          # 14 * 14 << (15 + 15 - 2) = 448^2 * 2^18 < 2^36
    (0xB8, 0x38, -(1 << 18)),
    (0x80, 0x7E, 0),
])
def test_product_qk(q, k, product):
    assert fmt.product_qk(q, k) == product


def test_partial_score():
    # 1*1 + 2*1 + (-1)*2 + 2^-9*2^-9 = 1 + 2^-18
    assert fmt.partial_score([0x38, 0x40, 0xB8, 0x01], [0x38, 0x38, 0x40, 0x01]) == (1 << 18) + 1

    # the most negative partial score, 4 * -448^2, fits 39 bits
    low = fmt.partial_score([0xFE] * 4, [0x7E] * 4)
    assert low == -4 * (196 << 28)
    assert fmt.to_twos(low, 39) == (1 << 39) + low


@pytest.mark.parametrize("total, code", [
    (1 << 18, 0x3F800000),                    # 1.0
    (1, 0x36800000),                          # 2^-18: biased exponent 109
    (0, 0x00000000),
    ((1 << 41) + (1 << 17), 0x4B000000),      # 2^23 + 0.5: tie, even 2^23
    ((1 << 41) + 3 * (1 << 17), 0x4B000002),  # 2^23 + 1.5: tie, even 2^23 + 2
    (-(1 << 41) - (1 << 17), 0xCB000000),
    ((1 << 42) - 1, 0x4B800000),              # 2^24 - 2^-18 rounds up to 2^24
])
def test_full_score_to_fp32(total, code):
    assert fmt.full_score_to_fp32(total) == code


def test_full_score_range():
    with pytest.raises(OverflowError):
        fmt.full_score_to_fp32(1 << 42)


# FP32

@pytest.mark.parametrize("value, code", [
    (F(1) + two(-24), 0x3F800000),            # tie, even 1.0
    (F(1) + 3 * two(-24), 0x3F800002),        # tie, even 1 + 2^-22
    (two(-126), 0x00800000),                  # smallest normal
    (two(-127), 0x00000000),                  # flushes to +0
    (-two(-130), 0x00000000),                 # flushes to +0, not -0
    (two(-126) - two(-151), 0x00800000),      # (2^24 - 0.5) * 2^-150: tie, even 2^24, normal
    (two(-126) - two(-149), 0x00000000),      # exact 24-bit value below 2^-126: flushed
    (F(-3, 2), 0xBFC00000),
])
def test_fp32_from_value(value, code):
    assert fmt.fp32_from_value(value) == code


def test_fp32_value_and_overflow():
    assert fmt.fp32_value(0x3F800000) == 1
    assert fmt.fp32_value(0xC0400000) == -3
    with pytest.raises(OverflowError):
        fmt.fp32_from_value(two(128))


def test_fp32_scaled_agrees_with_fraction_path():
    for integer in (1, 3, 0xFFFFFF, 0x1FFFFFF, 0x2FFFFFF, 12345678901, -98765432123):
        for exponent in (-160, -150, -40, 0, 20):
            try:
                expected = fmt.fp32_from_value(F(integer) * two(exponent))
            except OverflowError:
                continue
            assert fmt.fp32_from_scaled(integer, exponent) == expected


# running max and shift

def test_running_max():
    # first visible key: s = 2.5, m = ceil(2.5) = 3, shift 0
    assert fmt.running_max(fmt.M_EMPTY, False, 0x40200000) == (3, 0)

    # s = -0.5: ceil is 0
    assert fmt.running_max(fmt.M_EMPTY, False, 0xBF000000) == (0, 0)

    # m = 0, s = 300: m_new = 300, shift = min(300, 255) = 255
    assert fmt.running_max(0, True, 0x43960000) == (300, 255)

    # m = 10, s = 5: no change
    assert fmt.running_max(10, True, 0x40A00000) == (10, 0)

    # m = -5, s = -2.5: ceil -2, shift 3
    assert fmt.running_max(-5, True, 0xC0200000) == (-2, 3)


# probability

def test_exp2_table_entries_used_below():
    table = fmt.EXP2_TABLE
    # 2^12 = 4096; 4096 / sqrt(2) = 2896.31; 2^11 * 2^(1/256) = 2053.55
    assert (table[0], table[128], table[255]) == (4096, 2896, 2054)


@pytest.mark.parametrize("m, score, p", [
    (3, 0x40400000, 0x38),   # d = 0: T[0] * 2^-12 = 1
    (9, 0x00000000, 0x01),   # d = 9: 2^-9, the smallest subnormal
    (10, 0x00000000, 0x00),  # d = 10: 2^-10 is half a step: tie, 0
    (10, 0x3B000000, 0x00),  # d = 10 - 2^-9: 2559.5 / 256, tie, 2560 / 256: n = 10, p = 0
    (10, 0x3BC00000, 0x01),  # d = 10 - 3 * 2^-9: 2557.5 / 256, tie, 2558: n = 9, f = 254,
                             # T = 2059, 2059 * 2^-21 = 0.503 steps of 2^-9 round to 1
    (1, 0x3F000000, 0x33),   # d = 0.5: f = 128, 2896 / 4096 = 0.707, 11.31 steps of 1/16 give 11:
                             # 0.6875 = 1.375 * 2^-1, man 3
    (3, 0x3F000000, 0x23),   # d = 2.5: 2896 * 2^-14 = 0.177, 11.31 steps of 2^-6 give 11:
                             # man 3, exp 4
    (8, 0x3F000000, 0x03),   # d = 7.5: 2896 * 2^-19 = 2.83 steps of 2^-9 round to 3
    (1, 0x3F7F8000, 0x38),   # d = 2^-9 = 0.5 / 256: tie, 0: p = 1
    (1000, 0xC47A0000, 0x00),  # d = 2000
])
def test_probability(m, score, p):
    assert fmt.probability(m, score) == p


def test_probability_zero_from_ten():
    # n >= 10 gives at most T[0] * 2^-22 = 2^-10, which ties to 0
    for whole in range(10, 20):
        for fraction in (0, 1, 255):
            score = fmt.fp32_from_value(-F(whole) - F(fraction, 256))
            assert fmt.probability(0, score) == 0


def test_probability_rejects_score_above_max():
    with pytest.raises(ValueError):
        fmt.probability(0, 0x3F800000)


# accumulators

@pytest.mark.parametrize("o, p, v, shift, first, result", [
    (0x3F800000, 0x38, 0x38, 1, False, 0x3FC00000),  # 1 * 2^-1 + 1 * 1 = 1.5
    (0x40A00000, 0x30, 0xC4, 0, True, 0xBFC00000),   # first: 0.5 * -3, old 5.0 ignored
    (0x40A00000, 0x00, 0xC4, 0, True, 0x00000000),   # first with p = 0: +0
    (0x00800000, 0x00, 0x38, 1, False, 0x00000000),  # 2^-126 * 2^-1: exponent -127, flushed
    (0x00C00000, 0x00, 0x38, 1, False, 0x00000000),  # 1.5 * 2^-127 flushed by its exponent
    (0x01000000, 0x00, 0x38, 1, False, 0x00800000),  # 2^-125 * 2^-1 = 2^-126 kept
    (0x3F800000, 0x00, 0x38, 126, False, 0x00800000),  # 1 * 2^-126 kept
    (0x3F800000, 0x00, 0x38, 127, False, 0x00000000),  # 1 * 2^-127 flushed
    (0x3F800000, 0x30, 0x30, 255, False, 0x3E800000),  # 2^-255 flushed, + 0.5 * 0.5
    (0x4B800000, 0x38, 0x38, 0, False, 0x4B800000),  # 2^24 + 1: tie, even 2^24
    (0x4B800000, 0x38, 0x44, 0, False, 0x4B800002),  # 2^24 + 3: tie, even 2^24 + 4
    (0xBF800000, 0x38, 0x38, 0, False, 0x00000000),  # -1 + 1 = +0
])
def test_update_o(o, p, v, shift, first, result):
    assert fmt.update_o(o, p, v, shift, first) == result


@pytest.mark.parametrize("l, p, shift, first, result", [
    (0x40400000, 0x30, 2, False, 0x3FA00000),  # 3 * 2^-2 + 0.5 = 1.25
    (0x40400000, 0x30, 2, True, 0x3F000000),   # first: 0.5
    (0x4B800000, 0x38, 0, False, 0x4B800000),  # 2^24 + 1: tie, even 2^24
    (0x3F800000, 0x01, 0, False, 0x3F804000),  # 1 + 2^-9: fraction 2^14
    (0x00800000, 0x00, 1, False, 0x00000000),  # 2^-127 flushed
])
def test_update_l(l, p, shift, first, result):
    assert fmt.update_l(l, p, shift, first) == result

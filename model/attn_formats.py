"""Bit-exact number formats and operators of the attention datapath."""

from fractions import Fraction

from exp2_table import exp2_table

E4M3_MAX = 0x7E
FP32_ZERO = 0
M_EMPTY = -(1 << 31)
SHIFT_MAX = 255


# integer rounding helpers

def rne_shift(value, shift):
    """Round value / 2^shift to the nearest integer, ties to even (any sign)."""
    if shift <= 0:
        return value << -shift
    magnitude = -value if value < 0 else value
    if shift > magnitude.bit_length():
        return 0
    quotient = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return -quotient if value < 0 else quotient


def rne_fraction(value, exponent=0):
    """Round value / 2^exponent to the nearest integer, ties to even."""
    scaled = Fraction(value) / Fraction(2) ** exponent
    floor = scaled.numerator // scaled.denominator
    twice_rest = 2 * (scaled - floor)
    if twice_rest > 1 or (twice_rest == 1 and floor & 1):
        floor += 1
    return floor


def from_scaled(integer, exponent):
    return Fraction(integer) * Fraction(2) ** exponent


def floor_log2(integer, exponent):
    return abs(integer).bit_length() - 1 + exponent


# BF16 input

def bf16_value(code):
    """Value of a BF16 code as (Fraction, nan). Inf reads as 448, NaN as +448 with nan set."""
    sign = code >> 15 & 1
    exponent = code >> 7 & 0xFF
    mantissa = code & 0x7F
    if exponent == 0xFF:
        if mantissa:
            return Fraction(448), True
        return Fraction(-448 if sign else 448), False
    if exponent == 0:
        value = Fraction(mantissa, 1 << 133)
    else:
        value = from_scaled(128 + mantissa, exponent - 134)
    return (-value if sign else value), False


def bf16_scaled(code):
    """Same as bf16_value, as (integer, exponent, nan)."""
    sign = code >> 15 & 1
    exponent = code >> 7 & 0xFF
    mantissa = code & 0x7F
    if exponent == 0xFF:
        if mantissa:
            return 448, 0, True
        return (-448 if sign else 448), 0, False
    if exponent == 0:
        integer, power = mantissa, -133
    else:
        integer, power = 128 + mantissa, exponent - 134
    return (-integer if sign else integer), power, False


# E4M3

def e4m3_scaled(code):
    """Value of an E4M3 code as (signed M, E - 10). 0x7F and 0xFF decode as +-480."""
    exponent = code >> 3 & 0xF
    mantissa = code & 7
    significand = mantissa if exponent == 0 else 8 + mantissa
    power = max(exponent, 1) - 10
    return (-significand if code & 0x80 else significand), power


def e4m3_value(code):
    return from_scaled(*e4m3_scaled(code))


def e4m3_from_scaled(integer, exponent):
    """RNE of integer * 2^exponent to the E4M3 grid, then saturation at 448."""
    if integer == 0:
        return 0
    sign = 0x80 if integer < 0 else 0
    magnitude = abs(integer)
    step = max(floor_log2(magnitude, exponent), -6) - 3
    steps = rne_shift(magnitude, step - exponent)
    if steps == 0:
        return 0

    # subnormal and first binade share the step 2^-9, where the code is the step count
    if step == -9 and steps < 8:
        return sign | steps
    if steps == 16:
        steps = 8
        step += 1
    field = step + 10
    if field > 15 or (field == 15 and steps == 15):
        return sign | E4M3_MAX
    return sign | field << 3 | (steps - 8)


def e4m3_from_value(value):
    """RNE of an exact value to E4M3 (subnormals kept, saturating at 448, rounds to 0 give 0x00)."""
    value = Fraction(value)
    if value == 0:
        return 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    step = max(exponent, -6) - 3
    steps = rne_fraction(magnitude, step)
    return e4m3_from_scaled(-steps if value < 0 else steps, step)


# Q2.16 cos, sin and step values

def q16_signed(code):
    code &= 0x3FFFF
    return code - (1 << 18) if code & 0x20000 else code


def q16_value(code):
    return Fraction(q16_signed(code), 1 << 16)


def rne16(value):
    """Round an exact value to a multiple of 2^-16 (ties to even) and wrap to 18 bits."""
    return rne_fraction(value, -16) & 0x3FFFF


def rope_step(cos, sin, step_cos, step_sin):
    """One recurrence step: (RNE16(c*C - s*S), RNE16(s*C + c*S)), all 18-bit codes."""
    c = q16_signed(cos)
    s = q16_signed(sin)
    big_c = q16_signed(step_cos)
    big_s = q16_signed(step_sin)
    new_cos = rne_shift(c * big_c - s * big_s, 16) & 0x3FFFF
    new_sin = rne_shift(s * big_c + c * big_s, 16) & 0x3FFFF
    return new_cos, new_sin


def rope_rotate(x_code, y_code, cos, sin):
    """Rotate one BF16 pair: (E4M3(x*c - y*s), E4M3(x*s + y*c), nan)."""
    x, x_power, x_nan = bf16_scaled(x_code)
    y, y_power, y_nan = bf16_scaled(y_code)
    c = q16_signed(cos)
    s = q16_signed(sin)

    # common exponent for the exact sums
    base = min(x_power, y_power)
    x <<= x_power - base
    y <<= y_power - base
    power = base - 16
    x_out = e4m3_from_scaled(x * c - y * s, power)
    y_out = e4m3_from_scaled(x * s + y * c, power)
    return x_out, y_out, x_nan or y_nan


def bf16_to_e4m3(code):
    """V element conversion: (E4M3 code, nan)."""
    integer, power, nan = bf16_scaled(code)
    return e4m3_from_scaled(integer, power), nan


# scores

def product_qk(q_code, k_code):
    """Exact product of two E4M3 codes as a signed integer with LSB 2^-18."""
    q, q_power = e4m3_scaled(q_code)
    k, k_power = e4m3_scaled(k_code)
    return (q * k) << (q_power + k_power + 18)


PRODUCT = [[product_qk(q, k) for k in range(256)] for q in range(256)]


def dot_product(q_codes, k_codes):
    """Exact sum of products (signed integer, LSB 2^-18)."""
    total = 0
    for q, k in zip(q_codes, k_codes, strict=True):
        total += PRODUCT[q][k]
    return total


def partial_score(q_codes, k_codes):
    """Exact sum of the tile's four products, within the 39-bit range."""
    if len(q_codes) != 4:
        raise ValueError("a tile holds four columns")
    total = dot_product(q_codes, k_codes)
    to_twos(total, 39)
    return total


def to_twos(value, width):
    if not -(1 << (width - 1)) <= value < 1 << (width - 1):
        raise OverflowError(f"{value} does not fit {width} bits")
    return value & ((1 << width) - 1)


def from_twos(code, width):
    code &= (1 << width) - 1
    return code - (1 << width) if code >> (width - 1) else code


def full_score_to_fp32(total):
    """43-bit exact sum (signed integer, LSB 2^-18) rounded once to an FP32 code."""
    to_twos(total, 43)
    return fp32_from_scaled(total, -18)


# FP32

def fp32_scaled(code):
    """Value of an FP32 code as (integer, exponent). Inf and NaN are never produced."""
    exponent = code >> 23 & 0xFF
    fraction = code & 0x7FFFFF
    if exponent == 0xFF:
        raise ValueError(f"FP32 Inf or NaN {code:#010x}")
    if exponent == 0:
        integer, power = fraction, -149
    else:
        integer, power = (1 << 23) | fraction, exponent - 150
    return (-integer if code >> 31 & 1 else integer), power


def fp32_value(code):
    return from_scaled(*fp32_scaled(code))


def fp32_from_scaled(integer, exponent):
    """RNE of integer * 2^exponent to 24 significant bits, then +0 below 2^-126."""
    if integer == 0:
        return FP32_ZERO
    sign = 1 << 31 if integer < 0 else 0
    magnitude = abs(integer)
    drop = magnitude.bit_length() - 24
    significand = rne_shift(magnitude, drop)
    power = exponent + drop + 23
    if significand == 1 << 24:
        significand >>= 1
        power += 1
    if power < -126:
        return FP32_ZERO
    if power > 127:
        raise OverflowError("FP32 overflow")
    return sign | (power + 127) << 23 | (significand & 0x7FFFFF)


def fp32_from_value(value):
    """RNE of an exact value to FP32, +0 for a rounded magnitude below 2^-126."""
    value = Fraction(value)
    if value == 0:
        return FP32_ZERO
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    significand = rne_fraction(magnitude, exponent - 23)
    return fp32_from_scaled(-significand if value < 0 else significand, exponent - 23)


def fp32_scale_down(code, shift):
    """code * 2^-shift exactly, or +0 where the exponent would fall below -126."""
    integer, power = fp32_scaled(code)
    if integer == 0 or floor_log2(integer, power) - shift < -126:
        return 0, 0
    return integer, power - shift


def add_scaled(a, a_power, b, b_power):
    base = min(a_power, b_power)
    return (a << (a_power - base)) + (b << (b_power - base)), base


# softmax

def score_ceiling(score_code):
    integer, power = fp32_scaled(score_code)
    if power >= 0:
        return integer << power
    return -((-integer) >> -power)


def running_max(m_old, seen, score_code):
    """(m_new, shift) for a visible key; seen is False while the row has no visible key."""
    ceiling = score_ceiling(score_code)
    if not seen:
        return ceiling, 0
    m_new = max(m_old, ceiling)
    return m_new, min(m_new - m_old, SHIFT_MAX)


EXP2_TABLE = exp2_table()


def split_distance(m_new, score_code):
    """d = m_new - s rounded RNE to 2^-8, returned as (n, f)."""
    integer, power = fp32_scaled(score_code)
    if power >= 0:
        distance, power = m_new - (integer << power), 0
    else:
        distance = (m_new << -power) - integer
    if distance < 0:
        raise ValueError("score above the running max")
    steps = rne_shift(distance, -(power + 8))
    return steps >> 8, steps & 0xFF


def probability(m_new, score_code):
    """p = E4M3(T[f] * 2^(-12-n)) as an E4M3 code."""
    whole, fraction = split_distance(m_new, score_code)
    if whole > 64:
        return 0
    return e4m3_from_scaled(EXP2_TABLE[fraction], -12 - whole)


# accumulators

def update_o(o_code, p_code, v_code, shift, first):
    """O_new = RNE32(O * 2^-shift + p*v); first loads p*v alone."""
    product = PRODUCT[p_code][v_code]
    if first:
        return fp32_from_scaled(product, -18)
    scaled, power = fp32_scale_down(o_code, shift)
    return fp32_from_scaled(*add_scaled(scaled, power, product, -18))


def update_l(l_code, p_code, shift, first):
    """l_new = RNE32(l * 2^-shift + p); first loads p alone."""
    p, p_power = e4m3_scaled(p_code)
    if first:
        return fp32_from_scaled(p, p_power)
    scaled, power = fp32_scale_down(l_code, shift)
    return fp32_from_scaled(*add_scaled(scaled, power, p, p_power))

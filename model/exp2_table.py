"""Table of 2^-f/256 for the probability, held to 12 fraction bits."""

from decimal import Decimal, localcontext


def exp2_table():
    """Return T[f] = RNE(2^(12 - f/256)) for f = 0 to 255.

    Each entry is decided at 60 significant digits, and we check that it is
    at least 2^-40 away from a tie, so that the rounding cannot depend on the
    precision. An exact integer bracket confirms the nearest integer:
    (2t - 1)^256 < 2^(3328 - f) < (2t + 1)^256.
    """
    table = []
    with localcontext() as context:
        context.prec = 60
        margin = Decimal(2) ** -40
        half = Decimal(1) / 2
        for f in range(256):
            value = Decimal(2) ** (Decimal(12) - Decimal(f) / 256)
            floor = int(value)
            fraction = value - floor
            assert abs(fraction - half) > margin, f
            entry = floor + 1 if fraction > half else floor
            power = 1 << (3328 - f)
            assert (2 * entry - 1) ** 256 < power < (2 * entry + 1) ** 256, f
            table.append(entry)
    return table

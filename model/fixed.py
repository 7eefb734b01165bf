"""Integer operations shared by the slice and the normalizer (x at scale s stands for x * 2**s)."""

import numpy as np

MANT_MAX = 32767
WRITE_LIMIT = 32766
EXP_MIN = -128
EXP_MAX = 127

RSQRT_TABLE_BITS = 10
RSQRT_IN_FRAC = 22
RSQRT_OUT_FRAC = 24


def bitlen(value):
    return int(value).bit_length()


def shift(value, amount):
    """Multiply by 2**amount: exact to the left, floor to the right."""
    if isinstance(value, np.ndarray):
        if amount >= 0:
            if not np.any(value):
                return np.zeros_like(value)
            assert amount < 62 and int(np.max(np.abs(value))) < (1 << (62 - amount))
            return value << amount
        return value >> min(-amount, 63)
    return value << amount if amount >= 0 else value >> -amount


def ceil_shift(value, amount):
    """Multiply a non-negative integer by 2**amount, rounding up."""
    if amount >= 0:
        return value << amount
    return -((-value) >> -amount)


def round_shift(value, amount):
    """Divide by 2**amount and round half up; amount <= 0 is an exact left shift."""
    if amount <= 0:
        return shift(value, -amount)
    return shift(value + (1 << (amount - 1)), -amount)


def component_max(*arrays):
    peak = 0
    for array in arrays:
        if np.size(array):
            peak = max(peak, int(np.max(np.abs(array))))
    return peak


def round_amount(peak, bits):
    """Smallest right shift s >= 0 after which peak rounds to fewer than bits - 1 bits."""
    amount = max(0, bitlen(peak) - (bits - 1))
    if round_shift(peak, amount) >= (1 << (bits - 1)):
        amount += 1
    return amount


def round16_amount(peak):
    """Smallest right shift s >= 0 after which peak rounds to at most MANT_MAX."""
    return round_amount(peak, 16)


def round16(re, im):
    """Round a complex block to 16-bit mantissas with one shared shift.

    Returns (re, im, amount): the block stands for mantissa * 2**amount in
    the units of the input.
    """
    amount = round16_amount(component_max(re, im))
    return round_shift(re, amount), round_shift(im, amount), amount


def fit_exponent(bound, limit):
    """Smallest u (of either sign) with bound <= limit * 2**u, for bound >= 1."""
    u = bitlen(bound) - bitlen(limit)
    if (bound > (limit << u)) if u >= 0 else ((bound << -u) > limit):
        u += 1
    return u


def combine(parts, width=22):
    """Add exact sums that stand at different scales.

    parts is a list of (re, im, scale) with Python integers. The result
    scale puts the largest part just under 2**width; every part is shifted
    to it (exact to the left, floor to the right) and the parts are added.
    Parts equal to zero take no part in choosing the scale.
    """
    tops = [scale + bitlen(max(abs(re), abs(im))) for re, im, scale in parts if re or im]
    if not tops:
        return 0, 0, 0
    target = max(tops) - width
    total_re = sum(shift(re, scale - target) for re, im, scale in parts)
    total_im = sum(shift(im, scale - target) for re, im, scale in parts)
    return total_re, total_im, target


def _rsqrt_table():
    # Entry i covers x in [i/16, (i+1)/16), taken at the middle of the interval.
    table = {}
    for index in range(16, 64):
        middle = (index + 0.5) / 16.0
        table[index] = int(round((1 << RSQRT_TABLE_BITS) / middle ** 0.5))
    return table


RSQRT_TABLE = _rsqrt_table()


def rsqrt_mantissa(x):
    """1/sqrt(x * 2**-22) for 2**22 <= x < 2**24, as an integer with 24 fraction bits."""
    y = RSQRT_TABLE[x >> (RSQRT_IN_FRAC - 4)] << (RSQRT_OUT_FRAC - RSQRT_TABLE_BITS)
    for _ in range(2):
        # Newton step y * (3 - x y^2) / 2, each product truncated
        square = (y * y) >> RSQRT_OUT_FRAC
        product = (x * square) >> RSQRT_IN_FRAC
        y = (y * ((3 << RSQRT_OUT_FRAC) - product)) >> (RSQRT_OUT_FRAC + 1)
    return y


def rsqrt(value, scale):
    """Reciprocal square root of value * 2**scale for an integer value > 0.

    Returns (y, y_scale) with y < 2**24 and 1/sqrt(value * 2**scale)
    close to y * 2**y_scale.
    """
    assert value > 0
    amount = 24 - bitlen(value)
    if (scale - amount) % 2:
        amount -= 1
    x = shift(value, amount)
    half = (scale - amount + RSQRT_IN_FRAC) // 2
    return rsqrt_mantissa(x), -RSQRT_OUT_FRAC - half


def ratio(numerator, denominator, scale):
    """sqrt(numerator / (denominator * 2**scale)) as numerator * rsqrt(numerator * denominator).

    Both inputs are non-negative integers. Returns (mantissa, scale) with a
    mantissa of at most 24 bits, or (0, 0) when the numerator is zero.
    """
    if numerator == 0:
        return 0, 0
    y, y_scale = rsqrt(numerator * denominator, scale)
    product = numerator * y
    amount = round_amount(product, 25)
    return round_shift(product, amount), y_scale + amount


def rsqrt_vector(x):
    """rsqrt_mantissa over a numpy array, for the exhaustive error check."""
    table = np.zeros(64, dtype=np.int64)
    for index, entry in RSQRT_TABLE.items():
        table[index] = entry
    y = table[x >> (RSQRT_IN_FRAC - 4)] << (RSQRT_OUT_FRAC - RSQRT_TABLE_BITS)
    for _ in range(2):
        square = (y * y) >> RSQRT_OUT_FRAC
        product = (x * square) >> RSQRT_IN_FRAC
        y = (y * ((3 << RSQRT_OUT_FRAC) - product)) >> (RSQRT_OUT_FRAC + 1)
    return y


if __name__ == "__main__":
    every_x = np.arange(1 << 22, 1 << 24, dtype=np.int64)
    result = rsqrt_vector(every_x)
    exact = 2.0 ** RSQRT_OUT_FRAC / np.sqrt(every_x * 2.0 ** -RSQRT_IN_FRAC)
    error = (result - exact) / exact
    print(f"rsqrt over all inputs: worst relative error {np.abs(error).max():.3e}, "
          f"largest excess {error.max():.3e}, largest output {int(result.max())}")

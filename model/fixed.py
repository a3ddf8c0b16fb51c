"""Integer helpers shared by the reference model and the generators."""

from fractions import Fraction

WORD_BITS = 24


def rne(x, s):
    if s <= 0:
        return x
    q = x >> s
    r = x - (q << s)
    half = 1 << (s - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q


def sat(x, bits=WORD_BITS):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_fraction(value):
    # round() on a Fraction rounds half to even
    return round(value)


RECIP_SEED = [round_fraction(Fraction(2 ** 31, 257 + 2 * i)) for i in range(128)]
WARP_SEED = [round_fraction(Fraction(2 ** 53) / (3 * 2 ** 28 + Fraction(2 * i + 1, 2) * 2 ** 22))
             for i in range(128)]


def recip(x):
    """Solve reciprocal: returns (result, exponent, zero flag)."""
    if x == 0:
        return 0, 0, 1
    q = abs(x)
    z = 0
    while (q << z) < (1 << 23):
        z += 1
    qn = q << z
    y0 = RECIP_SEED[(qn >> 16) & 127]
    dd = rne((1 << 47) - qn * y0, 23)
    y1 = min(rne(y0 * dd, 23), (1 << 23) - 1)
    return (-y1 if x < 0 else y1), z, 0


def warp_recip(w):
    i = (w - 3 * (1 << 28)) >> 22
    y0 = WARP_SEED[i]
    dd = rne((1 << 54) - w * y0, 30)
    return rne(y0 * dd, 23)


def mac(a, b, c, shift, neg=False, exponent=0, suppress=False):
    if suppress:
        return c
    product = rne(a * b, max(0, shift - exponent))
    return sat(c - product if neg else c + product)

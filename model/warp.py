"""Warp lane: per-pixel mapping, seam blend, bilinear sampling and the pixel format."""

from .fixed import rne, warp_recip

SEAM_WEIGHTS = {0: [], 1: [16], 2: [16, 8], 3: [16, 11, 5], 4: [16, 12, 8, 4]}

# Ranges the warp lane's datapath holds; a case that leaves them is refused.
NARROW_LIMIT = 1 << 26
COORDINATE_LIMIT = 1 << 21


class RangeError(Exception):
    pass


def map_pixel(h, c, r):
    """Source coordinate (xs, ys) in 1/32 texel for column c (may be c +- 8) and row r."""
    x = (h[2] << 10) + h[0] * c + h[1] * r
    y = (h[5] << 10) + h[3] * c + h[4] * r
    w = (1 << 30) + h[6] * c + h[7] * r
    if not 3 << 28 <= w < 5 << 28:
        raise RangeError(f"W = {w} outside 2^30 +- 2^28")
    x_narrow, y_narrow = rne(x, 8), rne(y, 8)
    if max(abs(x_narrow), abs(y_narrow)) >= NARROW_LIMIT:
        raise RangeError("X' or Y' beyond 26 bits")
    y1 = warp_recip(w)
    xs, ys = rne(x_narrow * y1, 30), rne(y_narrow * y1, 30)
    if max(abs(xs), abs(ys)) >= COORDINATE_LIMIT:
        raise RangeError("source coordinate beyond 22 bits")
    return xs, ys


def band(c, seam, has_left, has_right):
    """(neighbour side, distance) of column c, or None outside the seam bands."""
    if has_left and c < seam:
        return "left", c
    if has_right and 7 - c < seam:
        return "right", 7 - c
    return None


def blend(own, other, weight):
    return own + rne(weight * (other - own), 5)


def source_point(tile, c, r):
    """Blended source coordinate of pixel (c, r) of a tile description."""
    xs, ys = map_pixel(tile["h_self"], c, r)
    where = band(c, tile["seam"], tile["left"], tile["right"])
    if where is None:
        return xs, ys
    side, distance = where
    if side == "left":
        xn, yn = map_pixel(tile["h_left"], c + 8, r)
    else:
        xn, yn = map_pixel(tile["h_right"], c - 8, r)
    weight = SEAM_WEIGHTS[tile["seam"]][distance]
    return blend(xs, xn, weight), blend(ys, yn, weight)


def clamp(value, top):
    return max(0, min(top, value))


def taps(xb, yb, width, height):
    """Clamped tap columns and rows and the two 5-bit fractions."""
    ix, iy = xb >> 5, yb >> 5
    return (clamp(ix, width - 1), clamp(ix + 1, width - 1), clamp(iy, height - 1),
            clamp(iy + 1, height - 1), xb & 31, yb & 31)


def filter_texels(t00, t10, t01, t11, fx, fy):
    pixel = 0
    for channel in range(3):
        shift = 8 * channel
        a, b, c, d = ((t >> shift) & 255 for t in (t00, t10, t01, t11))
        top = a * (32 - fx) + b * fx
        bottom = c * (32 - fx) + d * fx
        value = top * (32 - fy) + bottom * fy
        pixel |= rne(1027 * value, 18) << (20 - 10 * channel)
    return pixel

"""Warp lane: per-pixel mapping, seam blend and bilinear sampling."""

from .fixed import rne, warp_recip

SEAM_WEIGHTS = {1: [16], 2: [16, 8], 3: [16, 11, 5], 4: [16, 12, 8, 4]}


def map_pixel(h, c, r):
    """Source coordinate (xs, ys) in 1/32 texel for column c (may be c +- 8) and row r."""
    x = (h[2] << 10) + h[0] * c + h[1] * r
    y = (h[5] << 10) + h[3] * c + h[4] * r
    w = (1 << 30) + h[6] * c + h[7] * r
    y1 = warp_recip(w)
    return rne(rne(x, 8) * y1, 30), rne(rne(y, 8) * y1, 30)

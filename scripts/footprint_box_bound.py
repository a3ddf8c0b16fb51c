"""Check that the footprint stage may keep its prefetch boxes in clamped blocks.

The stage widens each mapped point, shifts it down to a block and clamps it to
the source image before the point joins its box. That equals clamping the box
of the points only if the widened, clamped block never decreases as the point
grows and fits the box field, with the empty box above every low edge and below
every high edge. All of it is checked here for every value of the point
register and every image width, with the constants read from the RTL.

Run as python3 scripts/footprint_box_bound.py [--box-bits B] [--no-upper-clamp].
Either option breaks the design on purpose, and the check must then fail.
"""

import argparse
import re
import sys

import numpy as np

RTL = "rtl/rpu_footprint.sv"


def rtl_constants(path):
    text = open(path).read()

    def field(pattern):
        match = re.search(pattern, text)
        if not match:
            sys.exit(f"{path}: nothing matches {pattern!r}")
        return match.groups()

    cut = int(field(r"localparam int CUT_MARGIN = (\d+);")[0])
    margin = int(field(r"parameter int PF_MARGIN = (\d+)")[0])
    point_bits = int(field(r"logic signed \[(\d+):0\] point_x_q;")[0]) + 1
    box_bits = int(field(r"logic \[(\d+):0\] bx_lo;")[0]) + 1
    shift = int(field(r"block = 13'\(fine >>> (\d+)\);")[0])
    empty_low, empty_high = field(r"BOX_EMPTY = '\{bx_lo: \d+'h([0-9a-f]+), bx_hi: \d+'h([0-9a-f]+)")
    return cut, margin, point_bits, box_bits, shift, int(empty_low, 16), int(empty_high, 16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--box-bits", type=int, help="box field width instead of the RTL's")
    parser.add_argument("--no-upper-clamp", action="store_true",
                        help="keep the low block bits instead of clamping to the image")
    args = parser.parse_args()

    cut, margin, point_bits, box_bits, shift, empty_low, empty_high = rtl_constants(RTL)
    if args.box_bits is not None:
        box_bits = args.box_bits
        empty_low = (1 << box_bits) - 1
    low_widen = cut + 256 * margin
    high_widen = cut + 256 * (margin + 1)
    print(f"point {point_bits} bits, widen -{low_widen} / +{high_widen}, block shift {shift}, "
          f"box field {box_bits} bits, empty box {empty_low} / {empty_high}")

    points = np.arange(-(1 << (point_bits - 1)), 1 << (point_bits - 1), dtype=np.int64)
    failures = []
    for last in range(256):
        for edge, widen in (("low", -low_widen), ("high", high_widen)):
            block = (points + widen) >> shift
            if args.no_upper_clamp:
                clamped = np.where(block < 0, 0, block & 0xFF)
            else:
                clamped = np.clip(block, 0, last)
            where = f"last block {last}, {edge} edge"
            falls = np.flatnonzero(np.diff(clamped) < 0)
            if falls.size:
                at = falls[0]
                failures.append(f"{where}: point {points[at]} gives block {clamped[at]}, "
                                f"point {points[at] + 1} gives {clamped[at + 1]}")
            if clamped.max() >= (1 << box_bits):
                failures.append(f"{where}: block {clamped.max()} needs more than {box_bits} bits")
            if edge == "low" and clamped.max() > empty_low:
                failures.append(f"{where}: block {clamped.max()} lies above the empty box")
            if edge == "high" and clamped.min() < empty_high:
                failures.append(f"{where}: block {clamped.min()} lies below the empty box")
        if len(failures) >= 10:
            break

    for failure in failures:
        print("FAIL", failure)
    if failures:
        print(f"footprint box bound: {len(failures)} failures")
        return 1
    print("footprint box bound: every point value and image width passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

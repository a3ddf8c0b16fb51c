"""The solve engine's operation lists: row setup (A and b) and the per-tile plane fit."""

from .fixed import rne, sat, to_signed
from .oplist import Frac, Program, exponent

ONE = 1 << 22
SEVEN = 7 << 20
CONSTANTS = {"ONE": (ONE, 22), "C7": (SEVEN, 20)}
CONST_WORDS = [ONE, SEVEN, 0, 0]

MOMENTS = ["n", "su", "sv", "suu", "svv", "suv", "sd", "sud", "svd"]
POSE = ["R00", "R01", "R02", "R10", "R11", "R12", "R20", "R21", "R22", "t0", "t1", "t2"]
INTRINSICS = ["fx", "fy", "cx", "cy"]

# input word index of every named input
INPUT_WORDS = {name: index for index, name in enumerate(MOMENTS)}
INPUT_WORDS.update({"tx": 10, "ty": 11})
INPUT_WORDS.update({name: 12 + index for index, name in enumerate(POSE)})
INPUT_WORDS.update({name: 24 + index for index, name in enumerate(INTRINSICS)})
INPUT_WORDS.update({"ONE": 28, "C7": 29})

# values the setup program leaves in registers for the loop, with their fraction bits
ROW_FRACS = {"A00": 22, "A01": 22, "A02": 10, "A10": 22, "A11": 22, "A12": 10,
             "A20": 30, "A21": 30, "A22": 22, "b0": 14, "b1": 14, "b2": 16, "ONE": 22}
TILE_INPUTS = MOMENTS + ["tx", "ty", "C7"]


def setup_program():
    inputs = {name: Frac(22) for name in POSE[:9]}
    inputs.update({name: Frac(16) for name in POSE[9:]})
    inputs.update({name: Frac(8) for name in INTRINSICS})
    inputs["ONE"] = Frac(CONSTANTS["ONE"][1])
    p = Program(inputs)

    p.recip("yfx", "fx")
    p.recip("yfy", "fy")

    # K R, columns 0 and 1 of rows 0 and 1
    for row, (focal, centre) in enumerate([("fx", "cx"), ("fy", "cy")]):
        for col in range(2):
            p.chain(f"KR{row}{col}", [(focal, f"R{row}{col}", 0, False),
                                       (centre, f"R2{col}", 0, False)], 10)

    # divide by the focal lengths
    for row in range(2):
        p.chain(f"A{row}0", [(f"KR{row}0", "yfx", 0, False)], 22)
        p.chain(f"A{row}1", [(f"KR{row}1", "yfy", 0, False)], 22)
    p.chain("A20", [("R20", "yfx", 0, False)], 30)
    p.chain("A21", [("R21", "yfy", 0, False)], 30)

    # third column
    for row, (focal, centre) in enumerate([("fx", "cx"), ("fy", "cy")]):
        p.chain(f"A{row}2", [(focal, f"R{row}2", 0, False), (centre, "R22", 0, False),
                             ("cx", f"A{row}0", 0, True), ("cy", f"A{row}1", 0, True)], 10)
    p.chain("A22", [("R22", "ONE", 0, False), ("cx", "A20", 0, True), ("cy", "A21", 0, True)], 22)

    # b = K t
    p.chain("b0", [("fx", "t0", 0, False), ("cx", "t2", 0, False)], 14)
    p.chain("b1", [("fy", "t1", 0, False), ("cy", "t2", 0, False)], 14)
    return p


# where each row value comes from at the end of the setup program
ROW_SOURCES = {name: name for name in ROW_FRACS}
ROW_SOURCES["b2"] = "t2"


def tile_program():
    inputs = {name: Frac(0) for name in MOMENTS + ["tx", "ty"]}
    inputs["C7"] = Frac(CONSTANTS["C7"][1])
    inputs.update({name: Frac(frac) for name, frac in ROW_FRACS.items()})
    p = Program(inputs)

    p.recip("yn", "n")

    # cofactors of the moment matrix, exact
    p.chain("C00", [("suu", "svv", 0, False), ("suv", "suv", 0, True)], 0)
    p.chain("C01", [("sv", "suv", 0, False), ("su", "svv", 0, True)], 0)
    p.chain("C02", [("su", "suv", 0, False), ("suu", "sv", 0, True)], 0)
    p.chain("C11", [("n", "svv", 0, False), ("sv", "sv", 0, True)], 0)
    p.chain("C12", [("su", "sv", 0, False), ("n", "suv", 0, True)], 0)
    p.chain("C22", [("n", "suu", 0, False), ("su", "su", 0, True)], 0)

    # determinant, scaled down by the sample count's exponent so that it fits
    det_frac = exponent("yn") - 22
    p.chain("det", [("n", "C00", 0, False), ("su", "C01", 0, False), ("sv", "C02", 0, False)],
            det_frac)
    p.recip("ydet", "det")
    p.chain("chk", [("det", "ONE", -2, False)], det_frac)
    p.recip("guard", "chk")

    # slope numerators, normalized by the determinant's exponent
    q_frac = exponent("ydet") - 20
    # A saturated partial sum of a numerator marks the tile too.
    p.chain("qb", [("C01", "sd", 0, False), ("C11", "sud", 0, False), ("C12", "svd", 0, False)],
            q_frac, watch=True)
    p.chain("qg", [("C02", "sd", 0, False), ("C12", "sud", 0, False), ("C22", "svd", 0, False)],
            q_frac, watch=True)

    # plane slopes per pixel
    # The exponent of n is taken again from a late copy of n, because a slot can be
    # held for at most II cycles.
    p.chain("ncopy", [("n", "ONE", 0, False)], 0)
    p.recip("yn2", "ncopy")
    # A slope at or above the limit marks the tile, which then takes the plane of a
    # singular tile: every slope term below is skipped.
    p.chain("m0", [("qb", "ydet", 1, False)], 8, exponent_of={"yn": "yn2"}, limit=True)
    p.chain("m1", [("qg", "ydet", 1, False)], 8, exponent_of={"yn": "yn2"}, limit=True)

    # mean depth and centroid in source half-pixels
    p.chain("mean", [("sd", "yn2", 0, False)], 3)
    p.chain("cu", [("C7", "ONE", 0, False), ("tx", "ONE", 4, False), ("su", "yn", 0, False)], 10)
    p.chain("cv", [("C7", "ONE", 0, False), ("ty", "ONE", 4, False), ("sv", "yn", 0, False)], 10)

    # plane offset at the frame origin
    # Slope terms are skipped when the guard's zero flag marks a singular tile, or when
    # the tile is marked.
    live = ("guard", 0)
    p.chain("m2g", [("m0", "cu", -1, True), ("m1", "cv", -1, True)], 3, start="mean", pred=live)

    # s = 1 - m.b
    p.chain("one", [("ONE", "ONE", 0, False)], 21)
    p.chain("s", [("m0", "b0", -12, True, live), ("m1", "b1", -12, True, live),
                  ("m2g", "b2", -12, True, None)], 21, start="one")

    # A T, third column
    p.chain("a20", [("A02", "ONE", 0, False), ("tx", "A00", 3, False), ("ty", "A01", 3, False)], 10)
    p.chain("a21", [("A12", "ONE", 0, False), ("tx", "A10", 3, False), ("ty", "A11", 3, False)], 10)
    p.chain("a22", [("A22", "ONE", 0, False), ("tx", "A20", 3, False), ("ty", "A21", 3, False)], 22)

    # g = m^T A T
    columns = [("A00", "A10", "A20", 8), ("A01", "A11", "A21", 8), ("a20", "a21", "a22", 3)]
    for j, (top, middle, bottom, frac) in enumerate(columns):
        p.chain(f"g{j}", [("m0", top, 0, False, live), ("m1", middle, 0, False, live),
                          ("m2g", bottom, 0, False, None)], frac)

    # last column of H = s A T + b g^T, while a2 is fresh
    for i, frac in enumerate([9, 9, 21]):
        p.chain(f"H{i}2", [(f"b{i}", "g2", -12, False), ("s", f"a2{i}", 0, False)], frac)

    # reciprocal of H22 with one more Newton step
    p.recip("yh", "H22")
    p.chain("e", [("H22", "yh", 0, False)], 22)
    p.chain("yc", [("yh", "ONE", 1, False)], p.frac("yh") - 1)
    p.chain("y2", [("yh", "e", 0, True)], p.frac("yh") - 1, start="yc")

    # h = (s / H22) A T + (b / H22) g^T for the first two columns
    p.chain("sy", [("s", "y2", 0, False)], 21)
    for i in range(3):
        p.chain(f"by{i}", [(f"b{i}", "y2", 0, False)], ROW_FRACS[f"b{i}"])
    at = [["A00", "A01"], ["A10", "A11"], ["A20", "A21"]]
    out_fracs = [20, 20, 10, 20, 20, 10, 30, 30]
    for index in range(8):
        i, j = divmod(index, 3)
        if j == 2:
            p.chain(f"h{index}", [(f"H{i}2", "y2", 0, False)], out_fracs[index])
        else:
            p.chain(f"h{index}", [(f"by{i}", f"g{j}", -12, False), ("sy", at[i][j], 0, False)],
                    out_fracs[index])
        p.output(index, f"h{index}")
    return p


SETUP = setup_program()
TILE = tile_program()


def narrow_pose(words):
    return [sat(rne(to_signed(w, 32), 8)) for w in words]


def row_values(pose_words, intrinsics, stats=None):
    """Row constants from the twelve pose words and the intrinsics registers (fx fy cx cy)."""
    values = dict(zip(POSE, narrow_pose(pose_words)))
    values.update(zip(INTRINSICS, [to_signed(v, 24) for v in intrinsics]))
    values["ONE"] = ONE
    env = SETUP.evaluate(values, stats)
    return {name: env[source] for name, source in ROW_SOURCES.items()}


def tile_values(moments, tx, ty, row):
    values = dict(zip(MOMENTS, moments))
    values.update({"tx": tx, "ty": ty, "C7": SEVEN})
    values.update(row)
    return values


def solve_tile(moments, tx, ty, row, stats=None, marks=None, saturated=None):
    """The eight homography words of a tile, as signed integers.

    saturated, when given, receives the indices of the entries that saturate.
    """
    env = TILE.evaluate(tile_values(moments, tx, ty, row), stats, marks, saturated)
    return [env[TILE.outputs[index]] for index in range(8)]

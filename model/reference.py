"""Double-precision evaluation of the solve mathematics, for accuracy checks."""

import math
from fractions import Fraction

from .fixed import rne, sat, to_signed


def moment_matrix(moments):
    n, su, sv, suu, svv, suv, sd, sud, svd = moments
    return [[n, su, sv], [su, suu, suv], [sv, suv, svv]], [sd, sud, svd]


def det3(m):
    return (m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1])
            - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
            + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]))


def solve3(m, r):
    det = Fraction(det3(m))
    result = []
    for k in range(3):
        mk = [[r[i] if j == k else m[i][j] for j in range(3)] for i in range(3)]
        result.append(Fraction(det3(mk)) / det)
    return result


def plane(moments, tx, ty):
    """m in source pixel coordinates, inverse depth in 1/m."""
    matrix, rhs = moment_matrix(moments)
    n = moments[0]
    if n == 0:
        return [0.0, 0.0, 0.0]
    if det3(matrix) == 0:
        return [0.0, 0.0, float(Fraction(moments[6], n)) / 4096]
    alpha, beta, gamma = solve3(matrix, rhs)
    m2 = alpha - beta * (16 * tx + 7) - gamma * (16 * ty + 7)
    return [float(2 * beta) / 4096, float(2 * gamma) / 4096, float(m2) / 4096]


def matmul(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def pose_from_words(words):
    """Pose as the engine holds it after narrowing each word on arrival."""
    narrowed = [sat(rne(to_signed(w, 32), 8)) for w in words]
    rotation = [[narrowed[3 * i + j] / 2 ** 22 for j in range(3)] for i in range(3)]
    translation = [narrowed[9 + i] / 2 ** 16 for i in range(3)]
    return rotation, translation


def homography(moments, tx, ty, pose_words, intrinsics):
    fx, fy, cx, cy = [to_signed(v, 24) / 256 for v in intrinsics]
    rotation, translation = pose_from_words(pose_words)
    k = [[fx, 0, cx], [0, fy, cy], [0, 0, 1]]
    k_inv = [[1 / fx, 0, -cx / fx], [0, 1 / fy, -cy / fy], [0, 0, 1]]
    a = matmul(matmul(k, rotation), k_inv)
    b = [sum(k[i][j] * translation[j] for j in range(3)) for i in range(3)]
    m = plane(moments, tx, ty)
    s = 1 - sum(m[i] * b[i] for i in range(3))
    left = [[(s if i == j else 0) + b[i] * m[j] for j in range(3)] for i in range(3)]
    t = [[1, 0, 8 * tx], [0, 1, 8 * ty], [0, 0, 1]]
    h = matmul(matmul(left, a), t)
    return [[h[i][j] / h[2][2] for j in range(3)] for i in range(3)]


def map_pixel(h, c, r):
    x = h[0][0] * c + h[0][1] * r + h[0][2]
    y = h[1][0] * c + h[1][1] * r + h[1][2]
    w = h[2][0] * c + h[2][1] * r + h[2][2]
    return x / w, y / w


def rotation_matrix(axis, angle):
    norm = math.sqrt(sum(v * v for v in axis))
    x, y, z = (v / norm for v in axis)
    c, s = math.cos(angle), math.sin(angle)
    return [[c + x * x * (1 - c), x * y * (1 - c) - z * s, x * z * (1 - c) + y * s],
            [y * x * (1 - c) + z * s, c + y * y * (1 - c), y * z * (1 - c) - x * s],
            [z * x * (1 - c) - y * s, z * y * (1 - c) + x * s, c + z * z * (1 - c)]]


def pose_words(rotation, translation):
    words = [round(rotation[i][j] * 2 ** 30) & 0xFFFFFFFF for i in range(3) for j in range(3)]
    words += [round(v * 2 ** 24) & 0xFFFFFFFF for v in translation]
    return words

"""Cosine and sine of a 16-bit fraction of a turn, bit-exact to slrx_sincos."""

import math

from .fixed import narrow

LATENCY = 5                      # cycles from angle to registered outputs

TABLE_POINTS = 17                # sin and cos at i * pi / 64, i = 0 to 16
TABLE_FRACTION = 17              # table entries in Q1.17
RADIAN_STEP = 6434               # 2 pi * 2^10, turns the offset into 2^-19 radians

SIN_TABLE = [math.floor(math.sin(i * math.pi / 64) * (1 << TABLE_FRACTION) + 0.5)
             for i in range(TABLE_POINTS)]
COS_TABLE = [math.floor(math.cos(i * math.pi / 64) * (1 << TABLE_FRACTION) + 0.5)
             for i in range(TABLE_POINTS)]


def octant_values(folded):
    """sin and cos of folded * 2 pi / 65536 for folded in 0..8192, in 2^-19 units."""
    index = (folded + 256) >> 9
    offset = folded - (index << 9)
    delta = (offset * RADIAN_STEP + 64) >> 7

    sin_point = SIN_TABLE[index]
    cos_point = COS_TABLE[index]

    # first order
    sin_slope = ((cos_point >> 4) * (delta >> 1)) >> 12
    cos_slope = ((sin_point >> 4) * (delta >> 1)) >> 12

    # second order
    half_square = ((abs(delta) >> 5) ** 2) >> 8
    sin_bend = ((sin_point >> 9) * half_square) >> 10
    cos_bend = ((cos_point >> 9) * half_square) >> 10

    sin_value = (sin_point << 2) + sin_slope - sin_bend
    cos_value = (cos_point << 2) - cos_slope - cos_bend
    return sin_value, cos_value


def sincos(angle):
    """Return (cos, sin) in Q1.15 of angle / 65536 turns, rounded half up and saturated."""
    angle = int(angle) & 0xFFFF
    octant = angle >> 13
    residue = angle & 0x1FFF
    folded = 8192 - residue if octant & 1 else residue

    sin_value, cos_value = octant_values(folded)

    # octant mapping
    if (octant ^ (octant >> 1)) & 1:
        sin_value, cos_value = cos_value, sin_value
    if ((octant >> 1) ^ (octant >> 2)) & 1:
        cos_value = -cos_value
    if octant & 4:
        sin_value = -sin_value

    return narrow(cos_value, 4, 16), narrow(sin_value, 4, 16)


def error_report():
    """Largest error and share of exactly rounded results over all 65,536 angles."""
    worst = 0.0
    exact = 0
    for angle in range(1 << 16):
        cos_out, sin_out = sincos(angle)
        theta = angle * 2 * math.pi / 65536
        cos_true = math.cos(theta) * 32768
        sin_true = math.sin(theta) * 32768
        worst = max(worst, abs(cos_out - min(cos_true, 32767)), abs(sin_out - min(sin_true, 32767)))
        cos_round = min(math.floor(cos_true + 0.5), 32767)
        sin_round = min(math.floor(sin_true + 0.5), 32767)
        exact += int(cos_out == cos_round) + int(sin_out == sin_round)
    return worst, exact / (2 << 16)


if __name__ == "__main__":
    largest, share = error_report()
    print(f"sincos largest error {largest:.4f} LSB, exactly rounded {100 * share:.2f} %")
    if largest >= 1.0:
        raise SystemExit("sincos error reaches one LSB")

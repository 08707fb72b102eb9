import numpy as np

from .gold import gold_sequence
from .sincos import sincos
from .tx import PSCCH_PHI, largest_prime_below

PSCCH_LENGTH = 24
PSCCH_SHIFTS = (0, 3, 6, 9)
DMRS_SYMBOLS = (2, 5, 8, 11)

# PSSCH sizes in PRBs: 2^a 3^b 5^c from 3 to 48
PSSCH_PRBS = (3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25, 27, 30, 32, 36, 40, 45, 48)

ANGLE_BITS = 16
PHASE_FRACTION = 10              # extra fraction bits of the scaled Zadoff-Chu phase
HALF_TURN = 1 << (ANGLE_BITS - 1)

# Cyclic shift n_cs * k / 12 of a turn, k mod 12, rounded half up
SHIFT_ANGLES = tuple((65536 * j + 6) // 12 for j in range(12))


def zc_constants(length):
    """N_ZC, the scale K = round(2^26 / N_ZC) and the modulus N_ZC * K of a PSSCH length."""
    prime = largest_prime_below(length)
    scale = ((1 << (ANGLE_BITS + PHASE_FRACTION + 1)) // prime + 1) // 2
    return prime, scale, prime * scale


def hopping_groups(n_id, subframe_number):
    """Sequence group u of the four DMRS symbols: f_gh from the Gold sequence, plus f_ss."""
    c_init = n_id // 30
    f_ss = (n_id >> 4) % 30
    bits = gold_sequence(c_init, 8 * 4 * (subframe_number + 1))
    groups = []
    for index in range(4):
        offset = 8 * (4 * subframe_number + index)
        f_gh = sum(int(bits[offset + i]) << i for i in range(8)) % 30
        groups.append((f_gh + f_ss) % 30)
    return groups


def zc_root(prime, group):
    """q = floor(N_ZC (u + 1) / 31 + 1/2) in integers."""
    return (2 * prime * (group + 1) + 31) // 62


def pscch_angles(shift_index):
    """Angles of the 24 PSCCH reference samples with cyclic shift 3 * shift_index."""
    n_cs = PSCCH_SHIFTS[shift_index]
    return [(8192 * PSCCH_PHI[k] + SHIFT_ANGLES[(n_cs * k) % 12]) % 65536
            for k in range(PSCCH_LENGTH)]


def pssch_angles(length, n_id, subframe_number, index):
    """Angles of the PSSCH reference of DMRS symbol index (0 to 3)."""
    prime, scale, modulus = zc_constants(length)
    root = zc_root(prime, hopping_groups(n_id, subframe_number)[index])
    n_cs = (n_id // 2) % 8
    cover = HALF_TURN if (n_id & 1) and (index & 1) else 0
    angles = []
    for k in range(length):
        # k (k + 1) / 2 mod N_ZC repeats with period N_ZC, so no wrap of k is needed
        phase = (root * (k * (k + 1) // 2) % prime) * scale % modulus
        zc_angle = (phase + (1 << (PHASE_FRACTION - 1))) >> PHASE_FRACTION
        angles.append((-zc_angle + SHIFT_ANGLES[(n_cs * k) % 12] + cover) % 65536)
    return angles


def reference(angles):
    """Q1.15 cosine and sine of each angle, as two integer arrays."""
    values = [sincos(angle) for angle in angles]
    return (np.array([c for c, _ in values], dtype=np.int64),
            np.array([s for _, s in values], dtype=np.int64))


def pscch_reference(shift_index):
    return reference(pscch_angles(shift_index))


def pssch_reference(length, n_id, subframe_number, index):
    return reference(pssch_angles(length, n_id, subframe_number, index))

"""Fixed-point rules shared by every unit: round half up, then saturate."""

import numpy as np


def saturate(value, bits, signed=True):
    if signed:
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
    else:
        low = 0
        high = (1 << bits) - 1
    return np.clip(np.asarray(value, dtype=object), low, high).astype(np.int64) \
        if np.ndim(value) else int(min(max(int(value), low), high))


def round_shift(value, shift):
    """Arithmetic right shift by `shift` with rounding half up."""
    if shift <= 0:
        return value
    if np.ndim(value):
        array = np.asarray(value, dtype=object)
        return np.array([(int(x) + (1 << (shift - 1))) >> shift for x in array.flat],
                        dtype=object).reshape(array.shape)
    return (int(value) + (1 << (shift - 1))) >> shift


def narrow(value, shift, bits, signed=True):
    """Round half up by `shift` bits, then saturate to `bits`."""
    return saturate(round_shift(value, shift), bits, signed)


def to_words(samples_i, samples_q):
    """Pack 8 samples a word: sample s in bits 32s+31..32s, I low, Q high."""
    words = []
    for base in range(0, len(samples_i), 8):
        word = 0
        for slot in range(8):
            i_part = int(samples_i[base + slot]) & 0xFFFF
            q_part = int(samples_q[base + slot]) & 0xFFFF
            word |= (i_part | (q_part << 16)) << (32 * slot)
        words.append(word)
    return words


def from_word(word):
    """Unpack one 256-bit word into lists of 8 I and 8 Q values."""
    samples_i = []
    samples_q = []
    for slot in range(8):
        field = (word >> (32 * slot)) & 0xFFFFFFFF
        samples_i.append(_signed16(field & 0xFFFF))
        samples_q.append(_signed16(field >> 16))
    return samples_i, samples_q


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value
